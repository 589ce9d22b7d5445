# Release 1.3 ECO on the routed release 1.2 top: each cross-domain reset copy is
# registered once more in its destination clock. The copy's synchronizer flop keeps
# its place and drives a new inverter into the new flop, whose output takes over every
# load that the copy had. The new flops join a scan chain of their own clock beside
# the nearest flop on the copy's clock leaf. The core reset copy also clears the ring
# node's request flop through a new gate at its D pin. Only the new cells are placed,
# and only the nets whose pins changed are routed again.

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(SPARE_STAGE)
load_design [dict get {edit 6_final.odb route 6_0_ring_place.odb fill 6_0_ring_route.odb} $stage] 6_final.sdc
set block [ord::get_db_block]
source [file join [file dirname [info script]] spare_procs.tcl]

# Timing from sign-off's extraction of the release 1.2 top, each corner on its own
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  set spef $::env(ECO_SPEF_DIR)/[dict get {slow SS fast FF} $corner].spef
  if {![file exists $spef]} {
    error "ring reset eco: no sign-off parasitics $spef"
  }
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  read_spef -corner $corner $spef
  sta::set_path_divider /
}
est::set_parasitics_src placement
proc ::report_slack {when} {
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    puts "ring reset eco $when, $corner: setup [sta::format_time [sta::worst_slack_scene $scene max] 1],\
      hold [sta::format_time [sta::worst_slack_scene $scene min] 1]"
  }
}

# Nets and pins, to find the nets that must be routed again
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
set before [::net_pins]
set record [open $::env(RESULTS_DIR)/6_0_ring_nets.txt w]
puts $record $before
close $record
set before_insts [::spare_cells_now]
set record [open $::env(RESULTS_DIR)/6_0_ring_start.txt w]
puts $record $before_insts
close $record
set fill [::spare_take_fill]
set record [open $::env(RESULTS_DIR)/6_0_ring_fill.txt w]
puts $record [join $fill "\n"]
close $record
file delete -force $::env(RESULTS_DIR)/6_0_spare_no_access.txt
set_dont_use $::env(DONT_USE_CELLS)

# Registers by their RTL name, as in the flush ECO
set registers {}
foreach inst [$block getInsts] {
  if {[regexp {^(.+)\$_[A-Z0-9_]+_$} [$inst getName] -> register]} {
    dict set registers [string map {\\ ""} $register] $inst
  }
}
proc ::register {name} {
  if {![dict exists $::registers $name]} {
    error "ring reset eco: no register $name"
  }
  return [dict get $::registers $name]
}
set synth [open $::env(ECO_SYNTH_NETLIST)]
set netlist [read $synth]
close $synth

# The new flop of each copy, named as the synthesis of the patched RTL names it
set scan_flop [[ord::get_db] findMaster SDFHx1_ASAP7_75t_R]
set inverter [[ord::get_db] findMaster INVx2_ASAP7_75t_R]
set added {}
foreach {register copy} {u_ring_node.core_reset u_core_reset_ring.rst u_acq_regs.ring_reset u_ring_reset_core.rst} {
  set pattern "\\\\[string map {. \\.} $register](\\\$_\[A-Z0-9_\]+_) "
  if {![regexp $pattern $netlist -> type]} {
    error "ring reset eco: the patched synthesis has no register $register"
  }
  if {$type ne "\$_DFF_P_"} {
    error "ring reset eco: $register is $type in the patched synthesis, not a plain flop"
  }
  set source [::register $copy]
  set root [[$source findITerm QN] getNet]
  set clock [[$source findITerm CLK] getNet]
  set loads {}
  foreach iterm [$root getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {![llength $loads] || [llength [$root getBTerms]]} {
    error "ring reset eco: [$root getName] has no load or reaches a port"
  }

  # The synchronizer's QN is the inverse of the copy: the inverter gives the copy
  # itself to the new flop, whose QN is then the registered inverse for the old loads
  set stem ring_eco_[string map {. _} $register]
  set flop [odb::dbInst_create $block $scan_flop $register$type]
  dict set registers $register $flop
  set invert [odb::dbInst_create $block $inverter ${stem}_inv]
  set d_net [odb::dbNet_create $block ${stem}_d]
  set q_net [odb::dbNet_create $block ${stem}_qn]
  [$invert findITerm A] connect $root
  [$invert findITerm Y] connect $d_net
  [$flop findITerm D] connect $d_net
  [$flop findITerm CLK] connect $clock
  [$flop findITerm QN] connect $q_net
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $q_net
  }

  # Scan: ahead of the nearest chained flop on the same clock leaf
  lassign [$source getLocation] x y
  set next ""
  foreach iterm [$clock getITerms] {
    set peer [$iterm getInst]
    if {$peer eq $flop || ![string match SDFH* [[$peer getMaster] getName]]
        || [[$peer findITerm SI] getNet] eq "NULL" || [string match spare_* [$peer getName]]} {
      continue
    }
    lassign [$peer getLocation] px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$next eq "" || $distance < $nearest} {
      set next $peer
      set nearest $distance
    }
  }
  if {$next eq ""} {
    error "ring reset eco: no chained flop on [$clock getName]"
  }
  set chain_in [[$next findITerm SI] getNet]
  [$next findITerm SI] disconnect
  [$flop findITerm SI] connect $chain_in
  [$flop findITerm SE] connect [[$next findITerm SE] getNet]
  [$next findITerm SI] connect $q_net
  puts "ring reset eco: $register on [$clock getName] after $copy, [llength $loads] loads moved from\
    [$root getName], chained ahead of [$next getName]"

  # Both new cells start at the synchronizer flop
  foreach inst [list $invert $flop] {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend added $inst
  }
}
# The core reset copy itself also resets the request line: an AND ahead of its D pin
# takes the synchronizer's QN, which is the copy's inverse
set request [::register u_ring_node.req]
set copy_n [[[::register u_core_reset_ring.rst] findITerm QN] getNet]
set next_state [[$request findITerm D] getNet]
set gate [odb::dbInst_create $block [[ord::get_db] findMaster AND2x2_ASAP7_75t_R] ring_eco_req_clear]
set cleared [odb::dbNet_create $block ring_eco_req_clear_d]
[$gate findITerm A] connect $copy_n
[$gate findITerm B] connect $next_state
[$gate findITerm Y] connect $cleared
[$request findITerm D] disconnect
[$request findITerm D] connect $cleared
lassign [$request getLocation] x y
$gate setLocation $x $y
$gate setPlacementStatus PLACED
lappend added $gate
puts "ring reset eco: [$request getName] D through [$gate getName] with [$copy_n getName]"

global_connect
::spare_legalize $before_insts
foreach inst $added {
  lassign [$inst getLocation] x y
  puts [format "ring reset eco: %s placed at %.3f %.3f" [$inst getName] \
    [expr {double($x) / [$block getDbUnitsPerMicron]}] [expr {double($y) / [$block getDbUnitsPerMicron]}]]
}
::report_slack "after the edits (placement estimates on changed nets)"

# Repair of the new paths, with the clock tree left alone. Every start path is above
# these margins at sign-off, so only the new ones can be touched.
repair_timing -setup -hold -setup_margin $::env(RING_SETUP_MARGIN) -hold_margin $::env(RING_HOLD_MARGIN)
::report_slack "repaired (placement estimates on changed nets)"
set repair 0
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_insts $name]} {
    if {![string match ring_eco_* $name] && $inst ni $added} {
      $inst rename ring_eco_repair_$repair
      incr repair
    }
  } elseif {[lindex [dict get $before_insts $name] 0] ne [[$inst getMaster] getName]} {
    lappend resized $name
  }
}
puts "ring reset eco: [llength $added] cells added, the repair added $repair and resized [llength $resized]: [lsort $resized]"
::spare_legalize $before_insts
foreach register {u_ring_node.core_reset u_acq_regs.ring_reset} {
  set name [[dict get $registers $register] getName]
  report_checks -path_delay min_max -to [get_pins $name/D] -format full_clock_expanded
  report_checks -path_delay min_max -from [get_cells $name] -format full_clock_expanded
}
orfs_write_db $::env(RESULTS_DIR)/6_0_ring_place.odb
}

route {
# The nets whose pins changed or moved, and the nets of pins that an earlier route
# found without access, routed again inside the incremental route
set record [open $::env(RESULTS_DIR)/6_0_ring_nets.txt]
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
set after [::net_pins]
set changed {}
dict for {name pins} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    set net [$block findNet $name]
    # A net that the edit session made has no guide, and a new session's incremental
    # route passes it by, so it is made again inside the window
    if {[$net getWire] eq "NULL" && ![llength [$net getGuides]]} {
      ::remake_net $net
    } else {
      ::route_again $net
    }
    lappend changed $name
  }
}
set again [::spare_no_access_nets]
global_route -end_incremental
puts "ring reset eco: [llength $changed] changed nets and [dict size $again] nets for pin access routed again:\
  [lsort $changed] [dict keys $again]"
::spare_detailed_route $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log $::env(REPORTS_DIR)/5_route_drc_ring.rpt \
  "ring reset eco"
orfs_write_db $::env(RESULTS_DIR)/6_0_ring_route.odb
}

fill {
set record [open $::env(RESULTS_DIR)/6_0_ring_start.txt]
set before_insts [read $record]
close $record
set record [open $::env(RESULTS_DIR)/6_0_ring_fill.txt]
set fill [split [string trim [read $record]] "\n"]
close $record
lassign [::spare_fill_back $fill] dropped kept
puts "ring reset eco: $dropped fill cells gave way to new cells, $kept went back"
check_placement -verbose
set moved [::spare_moved $before_insts]
puts "ring reset eco: [llength $moved] start cells moved or changed: [lsort $moved]"
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(RESULTS_DIR)/6_1_fill.sdc $::env(RESULTS_DIR)/6_final.sdc
}

default {
error "ring reset eco: SPARE_STAGE is $stage, not edit, route or fill"
}
}
