# ECO on a routed level: clock branches and clock pin slews, slews, setup and hold
# against the extracted wires, then an incremental route of the nets that changed

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set block [ord::get_db_block]

# Timing from the extracted wires, each corner read on its own
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
foreach corner $::env(CORNERS) {
  set scene [sta::find_scene $corner]
  puts "eco before, $corner: setup [sta::format_time [sta::worst_slack_scene $scene max] 1],\
    hold [sta::format_time [sta::worst_slack_scene $scene min] 1]"
}

# Clock branches on the extracted wires. The delay cells go beside each root, so their
# short new nets read as ideal wires until the route and extraction that follow.
source $::env(TREE_BALANCE_TCL)
set ::tree_balance_before {}
set ::tree_balance_after {}

# Nets and their pins before the edits, so that each changed net gets its wires again
proc ::net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      lassign [[$iterm getInst] getLocation] x y
      lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]@$x,$y,[[$iterm getInst] getMaster]"
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}
set before [::net_pins]
set before_insts {}
foreach inst [$block getInsts] {
  dict set before_insts [$inst getName] [[$inst getMaster] getName]
}

remove_fillers
global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)

::balance_branches eco

# Clock pins: the leaf driver of a register pin over ECO_CLOCK_SLEW at the slow corner
# takes the next larger clock buffer
set sizes $::env(TREE_CLOCK_BUFFERS)
set upsized {}
foreach pin [sta::all_registers -clock_pins] {
  if {[get_property $pin slew_max] <= $::env(ECO_CLOCK_SLEW)} {
    continue
  }
  foreach iterm [[[sta::sta_to_db_pin $pin] getNet] getITerms] {
    if {![$iterm isOutputSignal] || [dict exists $upsized [[$iterm getInst] getName]]} {
      continue
    }
    set driver [$iterm getInst]
    set index [lsearch -exact $sizes [[$driver getMaster] getName]]
    if {$index >= 0 && $index + 1 < [llength $sizes]} {
      puts [format "eco: %s at %.1f ps, %s from %s to %s" [get_full_name $pin] [get_property $pin slew_max] \
        [$driver getName] [[$driver getMaster] getName] [lindex $sizes [expr {$index + 1}]]]
      replace_cell [$driver getName] [lindex $sizes [expr {$index + 1}]]
      dict set upsized [$driver getName] 1
    }
  }
}

# Slews first, with the partition's margins, then setup and hold with the flow's hold margin
repair_design -slew_margin 15 -cap_margin 10
repair_timing -setup -hold -setup_margin 0 -hold_margin $::env(HOLD_SLACK_MARGIN) -repair_tns 100

# Only new and resized cells move
set fixed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before_insts $name]
      && [dict get $before_insts $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend fixed $inst
  }
}
detailed_placement
foreach inst $fixed {
  $inst setPlacementStatus PLACED
}

# Wires of every net whose pins changed or moved
set after [::net_pins]
set changed 0
dict for {name pins} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr changed
  }
}
puts "eco: $changed nets to route again"
global_route -end_incremental

detailed_route -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) -verbose 1 \
  -output_drc $::env(REPORTS_DIR)/5_route_drc_eco.rpt
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

foreach corner $::env(CORNERS) {
  set scene [sta::find_scene $corner]
  puts "eco after, $corner (placement estimates on the new nets): setup\
    [sta::format_time [sta::worst_slack_scene $scene max] 1], hold [sta::format_time [sta::worst_slack_scene $scene min] 1]"
}
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
