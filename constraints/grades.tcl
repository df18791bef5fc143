# Speed grades of the block, times in ps. This table is the only place where a grade's
# periods are written: the functional constraints of each grade read it, and
# scripts/grade_design.py writes each grade's design description from it.
# Each entry gives the clk_smp period and the setup uncertainty of clk_smp, clk_half and
# clk_qtr, 3% of each period. clk_half and clk_qtr divide clk_smp by 2 and 4. hclk and
# scan_clk are the same at both grades and stand in the mode files.
set qrx_grades {
    1100 {clk_smp 909 smp_setup 27.3 half_setup 54.5 qtr_setup 109}
    1200 {clk_smp 833 smp_setup 25 half_setup 50 qtr_setup 100}
}
