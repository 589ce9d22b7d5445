# ECO on a routed level: clock branches and clock pin slews, slews, setup and hold
# against the extracted wires, then an incremental route of the nets that changed

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set block [ord::get_db_block]

# Timing from the extracted wires, each corner read on its own: sign-off's own
# extraction of this database where ECO_SPEF_DIR names its parasitics folder (SS.spef
# for the slow corner, FF.spef for the fast one), else the flow's. On t16 the flow's
# wires showed three clock pins over 50 ps at the slow corner, and sign-off, with its
# via resistances, fourteen over 60 ps at the typical one.
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  if {[info exists ::env(ECO_SPEF_DIR)] && $::env(ECO_SPEF_DIR) ne ""} {
    set spef $::env(ECO_SPEF_DIR)/[dict get {slow SS fast FF typ TT} $corner].spef
    if {![file exists $spef]} {
      error "eco: no sign-off parasitics $spef"
    }
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
    read_spef -corner $corner $spef
    sta::set_path_divider /
    puts "eco: $corner corner from $spef"
  } else {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
  }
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

# Clock pins over ECO_CLOCK_SLEW at the slow corner. A register far from its leaf
# driver (r10: one flop 24 um from the other eight sinks of its leaf, at 60.8 ps at
# the typical corner behind the largest buffer) moves to the nearest leaf of the same
# clock root, where that leaf's driver is less than half as far. The others' leaf
# driver takes the next larger clock buffer.
proc ::leaf_root {name} {
  if {[regexp {^clknet_(?:leaf_[0-9]+|[0-9]+_[0-9]+__leaf)_(.+)$} $name -> root]} {
    return $root
  }
  return ""
}
proc ::net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
set leaves {}
foreach net [$block getNets] {
  set root [::leaf_root [$net getName]]
  set driver [::net_driver $net]
  if {$root ne "" && $driver ne ""} {
    dict lappend leaves $root $net
  }
}
proc ::distance {a b} {
  lassign [[$a getInst] getLocation] ax ay
  lassign [[$b getInst] getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}
set sizes $::env(TREE_CLOCK_BUFFERS)
set upsized {}
foreach pin [sta::all_registers -clock_pins] {
  if {[get_property $pin slew_max] <= $::env(ECO_CLOCK_SLEW)} {
    continue
  }
  set sink [sta::sta_to_db_pin $pin]
  set net [$sink getNet]
  set root [::leaf_root [$net getName]]
  set driver [::net_driver $net]
  if {$root ne "" && $driver ne ""} {
    set here [::distance $sink $driver]
    set best ""
    foreach other [dict get $leaves $root] {
      if {$other eq $net} {
        continue
      }
      set far [::distance $sink [::net_driver $other]]
      if {$far * 2 < $here && ($best eq "" || $far < $best_far)} {
        set best $other
        set best_far $far
      }
    }
    if {$best ne ""} {
      puts [format "eco: %s at %.1f ps, %.1f um from its leaf driver, moves to %s at %.1f um" [get_full_name $pin] \
        [get_property $pin slew_max] [expr {$here / 1000.0}] [$best getName] [expr {$best_far / 1000.0}]]
      $sink disconnect
      $sink connect $best
      continue
    }
  }
  foreach iterm [$net getITerms] {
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
