# outline and floorplan of the three-tone block

# Outline fixed at the first synthesis, 53% utilization at the floorplan after the scan swap,
# by the rules of the four-tone block. The die is 16 M7 reservation periods wide, whose ratio
# of 1.66:1 lies nearer 1.6 than the 1.46:1 of 15 periods, and the core has 423 rows.
export DIE_AREA  = 0 0 196.608 118.530
export CORE_AREA = 2.052 2.160 194.508 116.370

# memory rows
# tones 0 and 1 start east of the three tone bands, tone 2 east of the AHB slave
export QRX_STATS_WEST       = 48
export QRX_NORTH_STATS_WEST = 55
# The north row is mirrored about the x axis. Upright, its clock pins stood at the top of the
# die, where only leaf nets of the trees pass, and the memories of tone 2 came 8 to 14 ps
# later than their target, which took 82 hold cells at their inputs.
export QRX_NORTH_ROW_MIRROR = 1
# The 8.1 um between the tone 1 power memory and the tone 0 kernel memory, two memory backs,
# left 4.1 um of rows inside the halos, where 75 integrator cells lay up to 21.5 um from the
# nearest spare cluster of their clock. Gaps under 9 um are blocked.
export QRX_NARROW_GAP = 9

# spare cells
# Clusters are planned per clock after global placement: a site where a cluster fits that
# reaches most registers of the clock not yet reached within the planning reach, until the
# cover is met or no site adds the gain. The planning reach stays under the 18 um of the
# rule, because detailed placement and repair move registers after the plan.
export QRX_SPARE_PLAN_REACH   = 15
export QRX_SPARE_PLAN_COVER   = 0.99
export QRX_SPARE_PLAN_GAIN    = 8
export QRX_SPARE_PLAN_SPACING = 6
export QRX_SPARE_PLAN_MINIMUM = 2

# clock tree
# The clk_qtr registers that capture from clk_half move up their tree too. In the first tree of
# qrx3 the solvers' registers came up to 17.6 ps after the statistics registers at FF, and the
# paths between them took 47 hold cells.
export QRX_CROSSING_LIFT_SOURCES = clk_smp clk_half
# A memory clock that comes more than 25 ps ahead of its target gets delay cells in front of its
# gate. On the clk_half mux output the tone 2 statistics memories came up to 41 ps ahead of their
# target and the domain's skew at SS to 97.7 ps, and one tree level lower they came 21 ps late
# and took 378 more hold cells at the tree.
export QRX_MEMORY_CLOCK_WINDOW = 25
# A memory whose search within the reach leaves it late searches again up to 60 um. On the first
# release 2.3 tree the tone 0 kernel memory's write clock came 18.7 ps after its target.
export QRX_MEMORY_CLOCK_FAR_REACH = 60
