set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set step_y [expr { 8 * [$site getHeight] }]

# memories by wrapper and tone
set memories [dict create]
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set name [$inst getName]
  if { ![regexp {u_(sum|power|kernel)_mem} $name -> kind] } {
    error "macro $name belongs to no sum, power or kernel memory"
  }
  if { ![regexp {tone[^[:alnum:]]*([0-9]+)} $name -> tone] && ![regexp {\[([0-9]+)\]} $name -> tone] } {
    error "macro $name has no tone index"
  }
  if { [dict exists $memories $kind $tone] } {
    error "two $kind memories for tone $tone"
  }
  dict set memories $kind $tone $inst
}
set tones [dict size [dict get $memories kernel]]
foreach kind {sum power} {
  if { [dict size [dict get $memories $kind]] != $tones } {
    error "[dict size [dict get $memories $kind]] $kind memories for $tones tones"
  }
}

# With QRX_NORTH_ROW_MIRROR = 1 the memories of the north row are mirrored about the x axis,
# so that their clock pins, at the north end of the pin edge, face the centre band.
proc place_memory { inst x y orientation } {
  set block [ord::get_db_block]
  if { $::env(QRX_NORTH_ROW_MIRROR) && $y > [[$block getCoreArea] yMin] } {
    set orientation [dict get {R0 MX MY R180} $orientation]
    # the mirror puts the pins between the M4 tracks, so the memory moves up onto them
    set tech_m4 [[[ord::get_db] getTech] findLayer M4]
    set pitch [$tech_m4 getPitch]
    set origin [lindex [[$block findTrackGrid $tech_m4] getGridY] 0]
    foreach mterm [[$inst getMaster] getMTerms] {
      if { [$mterm getSigType] == "SIGNAL" } {
        set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
        break
      }
    }
    set centre [expr { $y + [[$inst getMaster] getHeight] - ([$box yMin] + [$box yMax]) / 2 }]
    set y [expr { $y + ($pitch - ($centre - $origin) % $pitch) % $pitch }]
  }
  set core [$block getCoreArea]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set x [expr { [$core xMin] + round(double($x - [$core xMin]) / $site_width) * $site_width }]
  set dbu [$block getDefUnits]
  place_macro -macro_name [$inst getName] -location [list [expr { $x / double($dbu) }] \
    [expr { $y / double($dbu) }]] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# pairs face each other across a channel that holds the tone's own logic: the lower
# memory is mirrored so that its pins, on the west edge in R0, turn east
# The tone bands set where the pairs start in each row (QRX_STATS_WEST and QRX_NORTH_STATS_WEST).
set channel [expr { 14 * $dbu }]
set stats_west [expr { [$core xMin] + round($::env(QRX_STATS_WEST) * $dbu) }]
set north_stats_west [expr { [$core xMin] + round($::env(QRX_NORTH_STATS_WEST) * $dbu) }]
set kernel_zone [expr { 52 * $dbu }]

foreach tone [lsort -integer [dict keys [dict get $memories sum]]] {
  set sum [dict get $memories sum $tone]
  set power [dict get $memories power $tone]
  set width [[$sum getMaster] getWidth]
  set height [[$sum getMaster] getHeight]
  # The two pairs abut back to back. A memory is no whole number of sites wide, so the
  # second pair starts a site east of the first pair's placed east edge, rounded up onto the
  # site grid, which leaves 74 nm between them and clears the M4 spacing and corner rules.
  # Rounded to the nearest site instead, the pairs of qrx3 stood 20 nm apart.
  set x [expr { $tone < 2 ? $stats_west : $north_stats_west }]
  if { $tone % 2 == 1 } {
    set east [expr { [[[dict get $memories power [expr { $tone - 1 }]] getBBox] xMax] + $site_width - [$core xMin] }]
    set x [expr { [$core xMin] + (($east + $site_width - 1) / $site_width) * $site_width }]
  }
  if { $tone < 2 } {
    set y [$core yMin]
  } else {
    set y [expr { [$core yMin] + (([$core yMax] - $height - [$core yMin]) / $step_y) * $step_y }]
  }
  place_memory $sum $x $y MY
  place_memory $power [expr { $x + $width + $channel }] $y R0
}

# kernel pairs: the lower tone mirrored on the west, the upper tone on the east
foreach {lower upper} {0 1 2 3} {
  if { ![dict exists $memories kernel $lower] } {
    continue
  }
  set first [dict get $memories kernel $lower]
  set width [[$first getMaster] getWidth]
  set height [[$first getMaster] getHeight]
  set x [expr { [$core xMax] - $kernel_zone / 2 - $width - $channel / 2 }]
  if { $lower < 2 } {
    set y [$core yMin]
  } else {
    set y [expr { [$core yMin] + (([$core yMax] - $height - [$core yMin]) / $step_y) * $step_y }]
  }
  place_memory $first $x $y MY
  if { [dict exists $memories kernel $upper] } {
    place_memory [dict get $memories kernel $upper] [expr { $x + $width + $channel }] $y R0
  }
}

# narrow gaps
# A gap between two memories in a row that is narrower than QRX_NARROW_GAP holds no spare
# cluster, so cells placed there lie farther than the spares' reach. Such a gap is blocked
# to placement.
set boxes [lmap inst [$block getInsts] { expr { [[$inst getMaster] isBlock] ? [$inst getBBox] : [continue] } }]
set narrow [expr { round($::env(QRX_NARROW_GAP) * $dbu) }]
set blocked 0
foreach west $boxes {
  foreach east $boxes {
    set gap [expr { [$east xMin] - [$west xMax] }]
    set bottom [expr { max([$west yMin], [$east yMin]) }]
    set top [expr { min([$west yMax], [$east yMax]) }]
    if { $gap <= 0 || $gap >= $narrow || $top <= $bottom } {
      continue
    }
    # soft, because the end caps of the rows in the gap are fixed there
    [odb::dbBlockage_create $block [$west xMax] $bottom [$east xMin] $top] setSoft
    incr blocked
  }
}
puts "macros: $blocked gaps narrower than $::env(QRX_NARROW_GAP) um blocked"
