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
# The resizer times every net that it leaves alone on these wires, and a net that it
# changes on the placement estimate. Without this it used wire load models, that is no
# wires at all: t17's ECO began its setup repair at -0.1 ps where the extraction read
# -25.2 ps, and ended at -36.0 ps. The global router's estimate would need global routes,
# which a routed database no longer has (RSZ-0074 in a trial on t18).
est::set_parasitics_src placement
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

# Instances in a box, from a grid of 10 um bins
proc ::eco_insts_in {x1 y1 x2 y2} {
  if {![info exists ::eco_bins]} {
    set ::eco_bins {}
    foreach inst [[ord::get_db_block] getInsts] {
      set box [$inst getBBox]
      for {set bx [expr {[$box xMin] / 10000}]} {$bx <= [$box xMax] / 10000} {incr bx} {
        for {set by [expr {[$box yMin] / 10000}]} {$by <= [$box yMax] / 10000} {incr by} {
          dict lappend ::eco_bins $bx,$by $inst
        }
      }
    }
  }
  set found {}
  for {set bx [expr {$x1 / 10000}]} {$bx <= $x2 / 10000} {incr bx} {
    for {set by [expr {$y1 / 10000}]} {$by <= $y2 / 10000} {incr by} {
      if {![dict exists $::eco_bins $bx,$by]} {
        continue
      }
      foreach inst [dict get $::eco_bins $bx,$by] {
        set box [$inst getBBox]
        if {[$box xMax] >= $x1 && [$box xMin] <= $x2 && [$box yMax] >= $y1 && [$box yMin] <= $y2} {
          dict set found $inst 1
        }
      }
    }
  }
  return [dict keys $found]
}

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

# The branches again, where the level asks for it (ECO_BALANCE). In t17's ECO three
# rounds moved every branch of the top by 17 ps each and left the spread at 82.2 ps, which
# the registers inside one branch set, so the top leaves it out.
if {![info exists ::env(ECO_BALANCE)] || $::env(ECO_BALANCE)} {
  ::balance_branches eco
}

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
set far_sinks {}
foreach pin [sta::all_registers -clock_pins] {
  if {[get_property $pin slew_max] <= $::env(ECO_CLOCK_SLEW)} {
    continue
  }
  set sink [sta::sta_to_db_pin $pin]
  set net [$sink getNet]
  set root [::leaf_root [$net getName]]
  set driver [::net_driver $net]
  # A leaf whose name gives no root (t17: clknet_2_3_0_u_snapshot_writer..., ten sinks 61
  # to 72 um from their driver, 72.2 ps at the typical corner after an upsize) can still
  # give its far sinks a leaf of their own
  if {$driver ne ""} {
    set here [::distance $sink $driver]
    set best ""
    foreach other [expr {$root ne "" ? [dict get $leaves $root] : {}}] {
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
    # Only a buffer is copied, never a clock gate
    if {$here > $::env(ECO_CLOCK_REACH) * 1000 && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      dict lappend far_sinks $net $sink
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

# Sinks further than ECO_CLOCK_REACH from their leaf driver with no nearer leaf (t16: five
# BIST flops 66 um from theirs, at 126.8 ps at the typical corner) get a leaf of their
# own: a copy of the driver at their centre, on the same input net, takes them and the
# leaf's other sinks within 10 um of them
set split 0
dict for {net sinks} $far_sinks {
  set driver [[::net_driver $net] getInst]
  set group {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [[[$iterm getInst] getMaster] getType] ne "CORE"} {
      continue
    }
    foreach sink $sinks {
      if {[::distance $iterm $sink] <= 10000} {
        lappend group $iterm
        break
      }
    }
  }
  set sum_x 0
  set sum_y 0
  foreach iterm $group {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set copy [odb::dbInst_create $block [$driver getMaster] clksplit_$split]
  $copy setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
  $copy setPlacementStatus PLACED
  set leaf [odb::dbNet_create $block clksplit_net_$split]
  $leaf setSigType CLOCK
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal]} {
      odb::dbITerm_connect [$copy findITerm [[$iterm getMTerm] getName]] [$iterm getNet]
    } elseif {[$iterm isOutputSignal]} {
      odb::dbITerm_connect [$copy findITerm [[$iterm getMTerm] getName]] $leaf
    }
  }
  foreach iterm $group {
    $iterm disconnect
    $iterm connect $leaf
  }
  puts [format "eco: %d sinks of %s, up to %.1f um from %s, take a leaf of their own (clksplit_%d)" \
    [llength $group] [$net getName] [expr {[tcl::mathfunc::max {*}[lmap sink $sinks {::distance $sink [::net_driver $net]}]] / 1000.0}] \
    [$driver getName] $split]
  incr split
}

# Slews first, with the partition's margins, then setup and hold with the flow's hold margin
# The setup margin (ECO_SETUP_MARGIN, ps) allows for the route of the changed nets.
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0}]
repair_design -slew_margin 15 -cap_margin 10

# A net that the resizer left over the slew limit on its extracted wires is one whose route
# is much longer than its placement estimate (t19: _05104_, 42 um apart and 42 fF of wire
# around a snapshot SRAM, 417 ps at the slow corner from an OA211x2, the largest of its
# kind). Its driver gets a buffer beside it, ECO_SLEW_BUFFER, which drives the long wire.
if {[info exists ::env(ECO_SLEW_BUFFER)] && $::env(ECO_SLEW_BUFFER) ne ""} {
  set buffered {}
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set report [sta::redirect_string_end]
  # The nets first, since a pin's net changes once its driver is buffered
  set violators {}
  foreach line [split $report "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> name]} {
      set pin [sta::find_pin $name]
      if {$pin ne "NULL" && $pin ne ""} {
        set net [[sta::sta_to_db_pin $pin] getNet]
        if {$net ne "NULL" && ![dict exists $violators [$net getName]]} {
          dict set violators [$net getName] [list $pin $net]
        }
      }
    }
  }
  dict for {name found} $violators {
    lassign $found pin net
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    set driver [::net_driver $net]
    if {$driver eq "" || [[[$driver getInst] getMaster] getType] ne "CORE"} {
      continue
    }
    puts [format "eco: %s over the slew limit, net %s gets %s beside its driver %s" [get_full_name $pin] \
      [$net getName] $::env(ECO_SLEW_BUFFER) [[$driver getInst] getName]]
    set index [dict size $buffered]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(ECO_SLEW_BUFFER)] ecoslew_$index]
    $buffer setLocation {*}[[$driver getInst] getLocation]
    $buffer setPlacementStatus PLACED
    set short [odb::dbNet_create $block ecoslew_net_$index]
    $driver disconnect
    $driver connect $short
    odb::dbITerm_connect [$buffer findITerm A] $short
    odb::dbITerm_connect [$buffer findITerm Y] $net
    dict set buffered [$net getName] 1
  }
}
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $::env(HOLD_SLACK_MARGIN) -repair_tns 100
foreach corner $::env(CORNERS) {
  set scene [sta::find_scene $corner]
  puts "eco repaired, $corner (the placement estimate on changed nets): setup\
    [sta::format_time [sta::worst_slack_scene $scene max] 1], hold [sta::format_time [sta::worst_slack_scene $scene min] 1]"
}
report_check_types -max_slew -max_capacitance -violators
if {[info exists ::env(ECO_DRY_RUN)] && $::env(ECO_DRY_RUN)} {
  puts "eco: dry run, the repairs are not placed, routed or written"
  exit
}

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

# Nets of the cells beside a new, resized or moved one lose their wires too: their pins'
# access can change, and the router otherwise stops on a pin without an access point
# (DRT-1231, t16's first top ECO, on u_code_multiply.lower[9]/SE beside a hold buffer)
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_insts $name] || [dict get $before_insts $name] ne [[$inst getMaster] getName]} {
    lappend moved [$inst getBBox]
  }
}
set reach_x 1000
set reach_y 300
set beside 0
foreach box $moved {
  set x1 [expr {[$box xMin] - $reach_x}]
  set y1 [expr {[$box yMin] - $reach_y}]
  set x2 [expr {[$box xMax] + $reach_x}]
  set y2 [expr {[$box yMax] + $reach_y}]
  foreach inst [::eco_insts_in $x1 $y1 $x2 $y2] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} {
        continue
      }
      odb::dbWire_destroy [$net getWire]
      incr beside
    }
  }
}
puts "eco: [llength $moved] cells new or changed, $beside nets beside them route again"
global_route -end_incremental

# Should the router still stop on a pin without an access point, every signal net
# loses its wires and is routed again on its guides
if {[catch {detailed_route -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) -verbose 1 \
      -output_drc $::env(REPORTS_DIR)/5_route_drc_eco.rpt} message]} {
  puts "eco: detailed route stopped ($message); every signal net is routed again"
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) -verbose 1 \
    -output_drc $::env(REPORTS_DIR)/5_route_drc_eco.rpt
}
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
