# Layout picture

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]

# Gather the bounding box of each spare island
set prefix $::env(SPARE_PREFIX)
array set islands {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match $prefix* $name]} continue
  if {![regexp {^(x\d+_y\d+)_} [string range $name [string length $prefix] end] -> island]} continue
  set box [$inst getBBox]
  set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[info exists islands($island)]} {
    lassign $islands($island) x0 y0 x1 y1
    set corners [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
                   [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
  }
  set islands($island) $corners
}

# Mark each island with a frame and a fill on the top layer
# The headless image takes no highlight, ruler or label, so the marks are
# routing obstructions of the pad layer, which is drawn above the routing
# and holds no shape of this block. They live only in this session. Each
# frame is made three times, because the layer is drawn translucent. An
# island placed on top of an earlier one gets a wider frame around it, so
# that both stay visible.
set layer [[ord::get_db_tech] findLayer Pad]
set units [$block getDefUnits]
set half [expr {round(3.5 * $units)}]
set width [expr {round(0.9 * $units)}]
set marked {}
foreach island [lsort -dictionary [array names islands]] {
  lassign $islands($island) x0 y0 x1 y1
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {($y0 + $y1) / 2}]
  set size $half
  foreach centre $marked {
    lassign $centre other_x other_y
    if {abs($x - $other_x) < 2 * $half && abs($y - $other_y) < 2 * $half} {
      incr size [expr {2 * $width}]
    }
  }
  lappend marked [list $x $y]
  set left [expr {min($x0, $x - $size)}]
  set right [expr {max($x1, $x + $size)}]
  set bottom [expr {min($y0, $y - $size)}]
  set top [expr {max($y1, $y + $size)}]
  for {set copy 0} {$copy < 3} {incr copy} {
    odb::dbObstruction_create $block $layer $left $bottom $right [expr {$bottom + $width}]
    odb::dbObstruction_create $block $layer $left [expr {$top - $width}] $right $top
    odb::dbObstruction_create $block $layer $left $bottom [expr {$left + $width}] $top
    odb::dbObstruction_create $block $layer [expr {$right - $width}] $bottom $right $top
  }
  odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1
}
puts "picture: [array size islands] spare islands marked"

# Hide the supply straps, which would cover the cells
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE_FILE)
