# outline and floorplan of the four-tone block

# outline fixed at RTL freeze, 53% utilization then; the die is 18 M7 reservation periods wide
# and the core margins are 38 sites and 8 rows
export DIE_AREA  = 0 0 221.184 136.080
export CORE_AREA = 2.052 2.160 219.132 133.920

# memory rows
# the statistics pairs start 55 um into the core, east of the tone bands, in both rows
export QRX_STATS_WEST       = 55
export QRX_NORTH_STATS_WEST = 55
export QRX_NORTH_ROW_MIRROR = 0
export QRX_NARROW_GAP = 0

# spare cells
# Clusters are planned per clock after global placement: a site where a cluster fits that
# reaches most registers of the clock not yet reached within the planning reach, until the
# cover is met or no site adds the gain. The planning reach stays under the 18 um of the
# rule, because detailed placement and repair move registers after the plan.
# qrx plans at 16 um. At 15 um it took 71 clusters and 1,185 hold cells at the tree stage, at
# 16 um 63 clusters and 906 (run record Spare coverage).
export QRX_SPARE_PLAN_REACH   = 16
export QRX_SPARE_PLAN_COVER   = 0.99
export QRX_SPARE_PLAN_GAIN    = 8
export QRX_SPARE_PLAN_SPACING = 6
export QRX_SPARE_PLAN_MINIMUM = 2

# clock tree
# Near the tone 2 and 3 kernel memories the clk_smp tree has only leaf nets within the memory
# clock reach, and their read clocks came 68 and 37 ps after their targets at the tree stage and
# up to 403.3 ps from the clk_smp port at SS, the latest clk_smp sinks of the candidate layout.
# A memory whose nets within reach are all predicted late may take one up to 60 um further.
export QRX_MEMORY_CLOCK_FAR_REACH = 60
