# spare_00_00 lies among clk_smp logic at the west edge, spare_04_02 is on clk_qtr
set clock [[[$block findInst spare_04_02_icg0] findITerm CLK] getNet]
[[$block findInst spare_00_00_icg0] findITerm CLK] connect $clock
