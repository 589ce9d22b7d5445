# Release 1.2 ECO on the routed release 1.1 top: a second repair round on sign-off's
# extraction of the flush database, a buffer at the driver of each net that the
# extraction shows above the slew aim, and spare clusters where the top's own logic
# is. Every start cell that the repair does not resize stays in place; only the nets
# whose pins changed, the tie nets and the nets that the router finds without pin
# access are routed again.

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(SPARE_STAGE)
load_design [dict get {edit 6_final.odb route 6_0_top_spare_place.odb fill 6_0_top_spare_route.odb} $stage] 6_final.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source [file join [file dirname [info script]] spare_procs.tcl]

# Timing from sign-off's extraction of the flush database, each corner on its own
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  set spef $::env(ECO_SPEF_DIR)/[dict get {slow SS fast FF} $corner].spef
  if {![file exists $spef]} {
    error "top spare eco: no sign-off parasitics $spef"
  }
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  read_spef -corner $corner $spef
  sta::set_path_divider /
}
est::set_parasitics_src placement
proc ::report_slack {when} {
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    puts "top spare eco $when, $corner: setup [sta::format_time [sta::worst_slack_scene $scene max] 1],\
      hold [sta::format_time [sta::worst_slack_scene $scene min] 1]"
  }
}

# Nets and pins before the edits, to find the nets that must be routed again
proc ::net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      lassign [[$iterm getInst] getLocation] x y
      lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]@$x,$y,[[[$iterm getInst] getMaster] getName]"
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

switch $stage {
edit {
::report_slack before
# Start cells, nets and fill, kept for the later stages, then the fill comes out
set before [::net_pins]
set record [open $::env(RESULTS_DIR)/6_0_top_spare_nets.txt w]
puts $record $before
close $record
set before_insts [::spare_cells_now]
set record [open $::env(RESULTS_DIR)/6_0_spare_start.txt w]
puts $record $before_insts
close $record
set fill [::spare_take_fill]
set record [open $::env(RESULTS_DIR)/6_0_spare_fill.txt w]
puts $record [join $fill "\n"]
close $record
# Pins that an earlier run of the stage found without access point (TOP_SPARE_NO_ACCESS),
# so that the route needn't stop on them again
file delete -force $::env(RESULTS_DIR)/6_0_spare_no_access.txt
if {[info exists ::env(TOP_SPARE_NO_ACCESS)] && [string trim $::env(TOP_SPARE_NO_ACCESS)] ne ""} {
  set record [open $::env(RESULTS_DIR)/6_0_spare_no_access.txt w]
  puts $record [join [split [string trim $::env(TOP_SPARE_NO_ACCESS)]] "\n"]
  close $record
}
set_dont_use $::env(DONT_USE_CELLS)

# Slews on sign-off's extraction: a signal net whose worst load pin is above the aim
# (TOP_SPARE_SLEW_AIM, ps, 5% under the 320 ps limit) gets ECO_SLEW_BUFFER beside its
# driver, which then drives the long wire. Nets of the clock tree (signal type CLOCK)
# are left to it.
proc ::net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
set aim $::env(TOP_SPARE_SLEW_AIM)
set worst_slew 0
set over {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [string match spare_* [$net getName]]} {
    continue
  }
  set driver [::net_driver $net]
  if {$driver eq "" || [[[$driver getInst] getMaster] getType] ne "CORE"} {
    continue
  }
  set net_worst 0
  set worst_pin ""
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {![llength $pin]} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew > $net_worst} {
      set net_worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  set worst_slew [expr {max($worst_slew, $net_worst)}]
  if {$net_worst > $aim} {
    dict set over [$net getName] [list $net $driver $worst_pin $net_worst]
  }
}
puts [format "top spare eco: worst load pin slew %.1f ps on sign-off's extraction, %d nets above %s ps" \
  $worst_slew [dict size $over] $aim]
set buffered 0
dict for {name found} $over {
  lassign $found net driver pin slew
  # A net into a clock pin is part of the tree, which the stage leaves alone
  set clock_load 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      set clock_load 1
    }
  }
  if {$clock_load} {
    puts "top spare eco: $pin at $slew ps is on a net into a clock pin, left to the tree"
    continue
  }
  puts [format "top spare eco: %s at %.1f ps, net %s gets %s beside its driver %s" $pin $slew $name \
    $::env(ECO_SLEW_BUFFER) [[$driver getInst] getName]]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(ECO_SLEW_BUFFER)] margin_eco_slew_$buffered]
  $buffer setLocation {*}[[$driver getInst] getLocation]
  $buffer setPlacementStatus PLACED
  set short [odb::dbNet_create $block margin_eco_slew_net_$buffered]
  $driver disconnect
  $driver connect $short
  odb::dbITerm_connect [$buffer findITerm A] $short
  odb::dbITerm_connect [$buffer findITerm Y] $net
  incr buffered
}
# No estimate of every net here: the nets that the stage has not touched keep sign-off's
# parasitics through the repair, and the resizer estimates only those that changed
::report_slack "after $buffered slew buffers"

# Second repair round, with the clock tree left alone, aiming at release 1.0's margins
repair_timing -setup -hold -setup_margin $::env(TOP_SPARE_SETUP_MARGIN) \
  -hold_margin $::env(TOP_SPARE_HOLD_MARGIN) -repair_tns 100
::report_slack "repaired (placement estimates on changed nets)"

# The repair's own cells take the stage's prefix, so that the frozen check can name them
set repair 0
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_insts $name]} {
    if {![string match margin_eco_* $name]} {
      $inst rename margin_eco_repair_$repair
      incr repair
    }
  } elseif {[lindex [dict get $before_insts $name] 0] ne [[$inst getMaster] getName]} {
    lappend resized $name
  }
}
puts "top spare eco: the repair added $repair cells and resized [llength $resized]: [lsort $resized]"

# Spare clusters where the top's own logic is: the core in squares of TOP_SPARE_PITCH
# um, and a cluster in each square that holds at least TOP_SPARE_LOGIC standard cells
# of the top (taps, fill and decaps aside), at the cell nearest the square's centre.
# Squares under the partitions hold no top cell, and those beside an SRAM take a
# point in a row, so no cluster lands in a macro or its halo.
set pitch [expr {round($::env(TOP_SPARE_PITCH) * $dbu)}]
set core [$block getCoreArea]
set squares {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [string match TAPCELL* [$master getName]]
      || [string match DECAP* [$master getName]] || [string match margin_eco_* [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  dict lappend squares [format "x%02dy%02d" [expr {($x - [$core xMin]) / $pitch}] [expr {($y - [$core yMin]) / $pitch}]] [list $x $y]
}
set points {}
set served 0
foreach key [lsort [dict keys $squares]] {
  set cells [dict get $squares $key]
  if {[llength $cells] < $::env(TOP_SPARE_LOGIC)} {
    continue
  }
  regexp {x(\d+)y(\d+)} $key -> column row
  set cx [expr {[$core xMin] + $pitch / 2 + [scan $column %d] * $pitch}]
  set cy [expr {[$core yMin] + $pitch / 2 + [scan $row %d] * $pitch}]
  set best {}
  foreach cell $cells {
    lassign $cell x y
    set distance [expr {hypot($x - $cx, $y - $cy)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set point $cell
    }
  }
  dict set points $key $point
  incr served [llength $cells]
}
puts [format "top spare eco: squares of %.2f um, %d of them with at least %d top cells (%d cells in all) take a cluster" \
  [expr {double($pitch) / $dbu}] [dict size $points] $::env(TOP_SPARE_LOGIC) $served]
set added [::spare_create $points]
puts "top spare eco: [dict size $points] clusters, [llength $added] cells"

# Legal sites for the new and resized cells alone
::spare_legalize $before_insts
puts [format "top spare eco: spare cells placed up to %.2f um from their point" \
  [expr {double([::spare_spread $points $added]) / $dbu}]]
::report_slack "placed (placement estimates on changed nets)"
orfs_write_db $::env(RESULTS_DIR)/6_0_top_spare_place.odb
}

route {
# Tie nets, the nets whose pins changed or moved since the start, and the nets of pins
# that an earlier route found without access, routed again inside the incremental route
set record [open $::env(RESULTS_DIR)/6_0_top_spare_nets.txt]
set before [read $record]
close $record
proc ::remake_net {net} {
  set block [ord::get_db_block]
  set name [$net getName]
  set type [$net getSigType]
  set iterms [$net getITerms]
  set bterms [$net getBTerms]
  foreach iterm $iterms {
    $iterm disconnect
  }
  foreach bterm $bterms {
    $bterm disconnect
  }
  odb::dbNet_destroy $net
  set net [odb::dbNet_create $block $name]
  $net setSigType $type
  foreach iterm $iterms {
    $iterm connect $net
  }
  foreach bterm $bterms {
    $bterm connect $net
  }
  return $net
}
source $::env(PLATFORM_DIR)/fastroute.tcl
global_route -start_incremental
set points {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_([^_]+)_} [$inst getName] -> cluster]} {
    dict set points $cluster {}
  }
}
set tied [::spare_tie $points]
global_connect
set after [::net_pins]
set changed 0
dict for {name pins} $after {
  if {[string match spare_* $name]} {
    continue
  }
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    set net [$block findNet $name]
    if {[$net getWire] eq "NULL" && ![llength [$net getGuides]]} {
      # A net that the edit session made has no guide, and the incremental route of a
      # new session passes it by (in a first run, 109 such nets stayed unrouted): it is
      # made again inside the window, with its name, type and pins
      ::remake_net $net
    } else {
      ::route_again $net
    }
    incr changed
  }
}
set again [::spare_no_access_nets]
global_route -end_incremental
puts "top spare eco: $tied spare inputs tied, [expr {2 * [dict size $points]}] tie nets, $changed changed nets and\
  [dict size $again] nets for pin access routed again: [dict keys $again]"
::spare_detailed_route $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log $::env(REPORTS_DIR)/5_route_drc_top_spare.rpt \
  "top spare eco"
orfs_write_db $::env(RESULTS_DIR)/6_0_top_spare_route.odb
}

fill {
set record [open $::env(RESULTS_DIR)/6_0_spare_start.txt]
set before_insts [read $record]
close $record
set record [open $::env(RESULTS_DIR)/6_0_spare_fill.txt]
set fill [split [string trim [read $record]] "\n"]
close $record
lassign [::spare_fill_back $fill] dropped kept
puts "top spare eco: $dropped fill cells gave way to new cells, $kept went back"
check_placement -verbose
set moved [::spare_moved $before_insts]
puts "top spare eco: [llength $moved] start cells moved or changed: [lsort $moved]"
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(RESULTS_DIR)/6_1_fill.sdc $::env(RESULTS_DIR)/6_final.sdc
}

default {
error "top spare eco: SPARE_STAGE is $stage, not edit, route or fill"
}
}
