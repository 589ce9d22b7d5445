# IR source points of acq_corr: where the top's M7 straps cross the partition's M6 straps
#   IR_ODB=DATABASE IR_OUT=FILE openroad -no_init -exit flow/acq_corr/ir_sources.tcl

# The top's macro grid over each partition counts its M7 straps from the partition's
# origin: VSS at 2.7 um and VDD at 8.1 um, then every 10.8 um. Each crossing with an M6
# strap of the same net is a point where the top feeds the partition.
set pitch 10.8
set offsets {VSS 2.7 VDD 8.1}

read_db $::env(IR_ODB)
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]

set out [open $::env(IR_OUT) w]
puts $out "\[power\]"
foreach net {VDD VSS} {
  set straps {}
  foreach wire [[$block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M6"} {
        lappend straps [list [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}] \
          [expr {[$box xMin] / $micron}] [expr {[$box xMax] / $micron}]]
      }
    }
  }
  set lines {}
  set points 0
  foreach y [lsort -real -unique [lmap strap $straps {lindex $strap 0}]] {
    set row {}
    for {set k 0} {[dict get $offsets $net] + $k * $pitch < [$die xMax] / $micron} {incr k} {
      set x [expr {[dict get $offsets $net] + $k * $pitch}]
      foreach strap $straps {
        lassign $strap strap_y left right
        if {$strap_y == $y && $x >= $left && $x <= $right} {
          lappend row [format {["M6", %.3f, %.3f]} $x $y]
          incr points
          break
        }
      }
    }
    if {[llength $row]} {
      lappend lines "  [join $row {, }],"
    }
  }
  puts $out "# $net: $points crossings on [llength $lines] straps"
  puts $out "sources.$net = \["
  puts $out [join $lines "\n"]
  puts $out "\]"
}
close $out
