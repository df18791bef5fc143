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
# One cluster at the centre of each cell of a 10 x 5 grid over the core, 21.7 x 26.4 um. Nine
# columns left cells 20.4 um from the nearest cluster behind the kernel memories.
export QRX_SPARE_COLUMNS = 10
export QRX_SPARE_ROWS    = 5
