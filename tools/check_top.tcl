# Floorplan targets of braille_acq that sign-off does not measure
# Usage: CHECK_ODB=top.odb [CHECK_PIN_ORDER=order.txt] openroad -no_init -exit tools/check_top.tcl

set failures {}
set root [file dirname [file dirname [file normalize [info script]]]]
if {[info exists ::env(CHECK_PIN_ORDER)]} {
  set order_file $::env(CHECK_PIN_ORDER)
} else {
  set order_file [file join $root flow braille_acq pin_order.txt]
}

# A database that can't be read fails the check like any other finding
if {![info exists ::env(CHECK_ODB)] || ![file isfile $::env(CHECK_ODB)]} {
  puts "TOP FAIL no database: set CHECK_ODB to a braille_acq database"
  exit 1
}
if {[catch {read_db $::env(CHECK_ODB)} message]} {
  puts "TOP FAIL $::env(CHECK_ODB) could not be read: $message"
  exit 1
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

proc um {value} {
  return [expr {double($value) / $::micron}]
}

proc result {ok text} {
  puts "TOP [expr {$ok ? "PASS" : "FAIL"}] $text"
  if {!$ok} {
    lappend ::failures $text
  }
}

# Outline
set ratio [expr {double([$die dx]) / [$die dy]}]
result [expr {[$die dx] == 2 * [$die dy]}] \
  [format "outline %.3f x %.3f um, %.4f:1 (2:1 required)" [um [$die dx]] [um [$die dy]] $ratio]

# Partitions
# Four copies in one row under the north edge, all R0. Their channels to each other, to
# the core's sides and to its north edge hold the port buffers and the nets that come
# down from the north pins, and must each be at most 12 um wide.
set channel_limit 12.0
set spine_width 20.0
set partitions {}
set others {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  if {[$master getName] eq "acq_corr"} {
    lappend partitions [list [[$inst getBBox] xMin] $inst]
  } else {
    lappend others $inst
  }
}
set partitions [lmap pair [lsort -integer -index 0 $partitions] {lindex $pair 1}]
result [expr {[llength $partitions] == 4}] \
  "[llength $partitions] acq_corr instances, west to east: [lmap inst $partitions {$inst getName}] (4 required)"

if {[llength $partitions]} {
  set row_bottom [[[lindex $partitions 0] getBBox] yMin]
  foreach inst $partitions {
    set box [$inst getBBox]
    if {![$inst isPlaced]} {
      result 0 "[$inst getName] is not placed"
    }
    if {[$inst getOrient] ne "R0"} {
      result 0 "[$inst getName] is [$inst getOrient], R0 required"
    }
    if {[$box yMin] != $row_bottom} {
      result 0 [format "[$inst getName] stands at y %.3f um, out of the row at %.3f um" [um [$box yMin]] [um $row_bottom]]
    }
  }

  # Channels: west side, between neighbours, east side, north
  set west [lindex $partitions 0]
  set east [lindex $partitions end]
  set channels [list [list "core west edge to [$west getName]" [expr {[[$west getBBox] xMin] - [$core xMin]}]]]
  foreach left [lrange $partitions 0 end-1] right [lrange $partitions 1 end] {
    lappend channels [list "[$left getName] to [$right getName]" [expr {[[$right getBBox] xMin] - [[$left getBBox] xMax]}]]
  }
  lappend channels [list "[$east getName] to core east edge" [expr {[$core xMax] - [[$east getBBox] xMax]}]]
  set row_top [tcl::mathfunc::max {*}[lmap inst $partitions {[$inst getBBox] yMax}]]
  lappend channels [list "partition row to core north edge" [expr {[$core yMax] - $row_top}]]
  foreach channel $channels {
    lassign $channel name gap
    result [expr {$gap > 0 && [um $gap] <= $channel_limit}] \
      [format "channel %s %.3f um (more than 0, at most %.0f um)" $name [um $gap] $channel_limit]
  }

  # Spine band under the row: no other macro reaches into it
  set lowest [tcl::mathfunc::min {*}[lmap inst $partitions {[$inst getBBox] yMin}]]
  set highest_other [$core yMin]
  set nearest "core south edge"
  foreach inst $others {
    if {[[$inst getBBox] yMax] > $highest_other} {
      set highest_other [[$inst getBBox] yMax]
      set nearest [$inst getName]
    }
  }
  result [expr {[um [expr {$lowest - $highest_other}]] >= $spine_width}] \
    [format "spine band %.3f um from the partition row down to %s (at least %.0f um)" \
      [um [expr {$lowest - $highest_other}]] $nearest $spine_width]
}

# Pin sides
proc pin_place {bterm} {
  global die
  set box ""
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] ne "NONE" && [llength [$bpin getBoxes]]} {
      set box [lindex [$bpin getBoxes] 0]
      set layer [[$box getTechLayer] getName]
      break
    }
  }
  if {$box eq ""} {
    return {unplaced 0 ""}
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  if {[$box yMin] <= [$die yMin]} {
    set side south
  } elseif {[$box yMax] >= [$die yMax]} {
    set side north
  } elseif {[$box xMin] <= [$die xMin]} {
    set side west
  } elseif {[$box xMax] >= [$die xMax]} {
    set side east
  } else {
    set side inside
  }
  return [list $side $x $layer]
}

# South order
# Each line of the order file names a port or a bus; a bus runs west to east from bit 0
set south {}
set listed [dict create]
if {[catch {open $order_file} stream]} {
  result 0 "pin order file $order_file can't be read"
} else {
  foreach line [split [read $stream] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    set bits {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {$name eq $line} {
        lappend bits [list 0 $bterm]
      } elseif {[regexp {^(.*)\[(\d+)\]$} $name -> base bit] && $base eq $line} {
        lappend bits [list $bit $bterm]
      }
    }
    if {![llength $bits]} {
      result 0 "$line in the pin order file names no port"
    }
    foreach pair [lsort -integer -index 0 $bits] {
      lappend south [list $line [lindex $pair 1]]
      dict set listed [[lindex $pair 1] getName] 1
    }
  }
  close $stream
}

set previous ""
set inversions 0
set group_spans [dict create]
set misplaced 0
foreach entry $south {
  lassign $entry group bterm
  lassign [pin_place $bterm] side x
  if {$side ne "south"} {
    incr misplaced
    if {$misplaced <= 5} {
      result 0 "[$bterm getName] of the south order is $side"
    }
    continue
  }
  if {![dict exists $group_spans $group]} {
    dict set group_spans $group [list $x $x 0]
  }
  lassign [dict get $group_spans $group] low high count
  dict set group_spans $group [list [expr {min($low, $x)}] [expr {max($high, $x)}] [incr count]]
  if {$previous ne ""} {
    lassign $previous previous_name previous_x
    if {$x <= $previous_x} {
      incr inversions
      if {$inversions <= 5} {
        result 0 [format "[$bterm getName] at x %.3f um is not east of $previous_name at %.3f um" [um $x] [um $previous_x]]
      }
    }
  }
  set previous [list [$bterm getName] $x]
}
dict for {group span} $group_spans {
  lassign $span low high count
  puts [format "south %-10s %3d %-4s from x %8.3f to %8.3f um" $group $count [expr {$count == 1 ? "pin" : "pins"}] [um $low] [um $high]]
}
result [expr {[llength $south] > 0 && $inversions == 0 && $misplaced == 0}] \
  "south order: [llength $south] pins of [file tail $order_file], $misplaced off the south edge, $inversions out of order"

# Every other signal pin on the north edge, and no pin above M7
set max_level [[$tech findLayer M7] getRoutingLevel]
set counts [dict create ring 0 test 0 clock_reset 0 other 0]
set stray 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  lassign [pin_place $bterm] side x layer
  if {$side ne "unplaced" && [[$tech findLayer $layer] getRoutingLevel] > $max_level} {
    result 0 "pin $name is on $layer, above M7"
  }
  if {[dict exists $listed $name]} {
    continue
  }
  if {[regexp {^ring_} $name]} {
    set class ring
  } elseif {[regexp {^(scan_|test_mode|mbist_)} $name]} {
    set class test
  } elseif {$name in {clk rst_n}} {
    set class clock_reset
  } else {
    set class other
  }
  dict incr counts $class
  if {$side ne "north"} {
    incr stray
    if {$stray <= 5} {
      result 0 "pin $name ($class) is $side, north required"
    }
  }
}
result [expr {$stray == 0 && [dict get $counts ring] > 0 && [dict get $counts test] > 0}] \
  "north pins: [dict get $counts ring] ring, [dict get $counts test] test, [dict get $counts clock_reset] clock and reset, [dict get $counts other] other; $stray elsewhere"

# Routing layers
# Signal wires and route guides stay on M7 and below; supply wires may use M8 and M9
set supply_level [[$tech findLayer M9] getRoutingLevel]
set decoder [odb::dbWireDecoder]
set routed 0
set guided 0
set signal_layers [dict create]
set supply_layers [dict create]
set high_nets 0
foreach net [$block getNets] {
  set supply [expr {[$net getSigType] in {POWER GROUND}}]
  set limit [expr {$supply ? $supply_level : $max_level}]
  set top 0
  set layers {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set layer [$via getTopLayer]
      } else {
        set layer [$box getTechLayer]
      }
      dict set layers [$layer getName] [$layer getRoutingLevel]
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    incr routed
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
      if {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
        set layer [$decoder getLayer]
      } elseif {$opcode == $::odb::dbWireDecoder_TECH_VIA} {
        set layer [[$decoder getTechVia] getTopLayer]
      } elseif {$opcode == $::odb::dbWireDecoder_VIA} {
        set layer [[$decoder getVia] getTopLayer]
      } else {
        continue
      }
      dict set layers [$layer getName] [$layer getRoutingLevel]
    }
  }
  set guides [$net getGuides]
  if {[llength $guides]} {
    incr guided
    foreach guide $guides {
      dict set layers [[$guide getLayer] getName] [[$guide getLayer] getRoutingLevel]
    }
  }
  dict for {name level} $layers {
    if {$supply} {
      dict incr supply_layers $name
    } else {
      dict incr signal_layers $name
    }
    set top [expr {max($top, $level)}]
  }
  if {$top > $limit} {
    incr high_nets
    if {$high_nets <= 5} {
      result 0 "[expr {$supply ? "supply" : "signal"}] net [$net getName] reaches [lsort [dict keys $layers]], above [expr {$supply ? "M9" : "M7"}]"
    }
  }
}
if {$routed == 0 && $guided == 0} {
  puts "routing layers: not checked, [file tail $::env(CHECK_ODB)] holds no routed signal wire and no route guide"
} else {
  result [expr {$high_nets == 0}] \
    "routing layers: $routed nets routed, $guided with guides; signal nets on [lsort [dict keys $signal_layers]]; $high_nets nets above their top layer"
}
puts "supply layers: [lsort [dict keys $supply_layers]]"

# Verdict
if {[llength $failures]} {
  puts "TOP FAIL [llength $failures] failures in all"
  exit 1
}
puts "TOP PASS [$block getName]"
