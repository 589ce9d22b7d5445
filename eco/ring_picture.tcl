# Picture of the ring reset ECO on the routed release 1.3 top: the box around the spare
# cells that it took and the synchronizers that feed them, 10 um wider on each side,
# with the spares taken in the first highlight group, the synchronizers and the ring
# node's request flop in the second, and the ECO's new nets in the third.
# openroad -gui -no_init eco/ring_picture.tcl with PICTURE_ODB, PICTURE_USED (the ECO's
# list of spares taken) and PICTURE_STEM.

read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set stream [open $::env(PICTURE_USED)]
set used [lsearch -all -inline -not [split [string trim [read $stream]] "\n"] {}]
close $stream
set marked {}
foreach name $used {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "ring picture: no cell $name"
  }
  select -type Inst -name $name -highlight 0
  lappend marked $inst
}
foreach pattern {u_core_reset_ring.rst* u_ring_reset_core.rst* u_ring_node.req$*} {
  select -type Inst -name $pattern -highlight 1
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend marked $inst
    }
  }
}
select -type Net -name ring_eco_* -highlight 2
gui::clear_selections

set die [$block getDieArea]
set x1 [$die xMax]
set y1 [$die yMax]
set x2 [$die xMin]
set y2 [$die yMin]
foreach inst $marked {
  set box [$inst getBBox]
  set x1 [expr {min($x1, [$box xMin])}]
  set y1 [expr {min($y1, [$box yMin])}]
  set x2 [expr {max($x2, [$box xMax])}]
  set y2 [expr {max($y2, [$box yMax])}]
}
set scale [$block getDbUnitsPerMicron]
set margin [expr {10 * $scale}]
set area [list [expr {max($x1 - $margin, [$die xMin]) / double($scale)}] [expr {max($y1 - $margin, [$die yMin]) / double($scale)}] \
  [expr {min($x2 + $margin, [$die xMax]) / double($scale)}] [expr {min($y2 + $margin, [$die yMax]) / double($scale)}]]
puts "ring picture: [llength $marked] cells in $area"
save_image -area $area -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} $::env(PICTURE_STEM)_cells.png
exit
