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

# spare cells
# one cluster at the centre of each cell of an 8 x 5 grid over the core, 24.1 x 22.6 um
export QRX_SPARE_COLUMNS = 8
export QRX_SPARE_ROWS    = 5
