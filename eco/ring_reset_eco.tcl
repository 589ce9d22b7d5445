# Release 1.3 ECO on the routed release 1.2 top, a change of metal and vias only: each
# cross-domain reset copy is registered once more in its destination clock by release
# 1.2's spare cells. For each copy, the cluster with a free flop and inverter nearest
# the copy's synchronizer and loads gives both: the synchronizer drives the inverter,
# the inverter the flop, and the flop's output takes over every load that the copy
# had. The flop joins a scan chain of its own clock ahead of the nearest chained flop on
# the copy's clock leaf. The core reset copy also clears the ring node's request flop
# through a spare AO21 at its D pin. No cell is added, moved or resized, the fill stays,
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

# Free spare cells by cluster: the cluster's point is its flop's place
set clusters {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_(x\d+y\d+)_(\w+)$} [$inst getName] -> cluster kind] && ![string match tie* $kind]} {
    dict set clusters $cluster $kind $inst
  }
}
if {![dict size $clusters]} {
  error "ring reset eco: the start database has no spare cells"
}
proc ::free_spare {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
      return 0
    }
    if {([$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK")
        && ([$iterm getNet] eq "NULL" || ![string match spare_* [[$iterm getNet] getName]])} {
      return 0
    }
  }
  return 1
}
proc ::distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}
# The cluster that holds free cells of every kind asked for, at the least wire from the
# driver through the cluster to the farthest load
proc ::take_spares {kinds driver loads} {
  set best ""
  dict for {cluster cells} $::clusters {
    set cost ""
    foreach kind $kinds {
      if {![dict exists $cells $kind] || ![::free_spare [dict get $cells $kind]]} {
        set cost ""
        break
      }
      set point [dict get $cells $kind]
      set far 0
      foreach load $loads {
        set far [expr {max($far, [::distance $point $load])}]
      }
      set cost [expr {[::distance $driver $point] + $far}]
    }
    if {$cost ne "" && ($best eq "" || $cost < $least)} {
      set best $cluster
      set least $cost
    }
  }
  if {$best eq ""} {
    error "ring reset eco: no cluster has a free $kinds"
  }
  set taken {}
  foreach kind $kinds {
    set inst [dict get $::clusters $best $kind]
    $inst setDoNotTouch 0
    lappend taken $inst
    lappend ::used $inst
  }
  puts [format "ring reset eco: cluster %s for %s, %.1f um of wire to the farthest load" $best $kinds \
    [expr {double($least) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
  return $taken
}
# A spare input leaves its tie net for a net of the change
proc ::retie {inst pin net} {
  set iterm [$inst findITerm $pin]
  set tie [$iterm getNet]
  $tie setDoNotTouch 0
  $iterm disconnect
  $tie setDoNotTouch 1
  $iterm connect $net
}

# Each copy's new register is a spare flop, and a spare inverter gives it the copy: the
# synchronizer's QN is the copy's inverse, and the flop's QN is then the registered
# inverse for the copy's old loads. The synthesis of the patched RTL must have each
# register as a plain flop.
set used {}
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
  lassign [::take_spares {inv1 sdfh} $source [lmap iterm $loads {$iterm getInst}]] invert flop
  set stem ring_eco_[string map {. _} $register]
  set d_net [odb::dbNet_create $block ${stem}_d]
  set q_net [odb::dbNet_create $block ${stem}_qn]
  ::retie $invert A $root
  [$invert findITerm Y] connect $d_net
  ::retie $flop D $d_net
  ::retie $flop CLK $clock
  [$flop findITerm QN] connect $q_net
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $q_net
  }
  dict set registers $register $flop

  # Scan: ahead of the nearest chained flop on the same clock leaf
  set next ""
  foreach iterm [$clock getITerms] {
    set peer [$iterm getInst]
    if {$peer eq $flop || ![string match SDFH* [[$peer getMaster] getName]]
        || [[$peer findITerm SI] getNet] eq "NULL" || [string match spare_* [$peer getName]]} {
      continue
    }
    set distance [::distance $peer $flop]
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
  ::retie $flop SI $chain_in
  ::retie $flop SE [[$next findITerm SE] getNet]
  [$next findITerm SI] connect $q_net
  puts "ring reset eco: $register is [$flop getName] on [$clock getName] after $copy through [$invert getName],\
    [llength $loads] loads moved from [$root getName], chained ahead of [$next getName]"
}

# The core reset copy itself also resets the request line: a spare AO21, whose B input
# stays on its low tie, ANDs the synchronizer's QN, the copy's inverse, into the request
# flop's D pin
set request [::register u_ring_node.req]
set copy_n [[[::register u_core_reset_ring.rst] findITerm QN] getNet]
set next_state [[$request findITerm D] getNet]
lassign [::take_spares ao21 [::register u_core_reset_ring.rst] [list $request]] gate
set cleared [odb::dbNet_create $block ring_eco_req_clear_d]
::retie $gate A1 $copy_n
::retie $gate A2 $next_state
[$gate findITerm Y] connect $cleared
[$request findITerm D] disconnect
[$request findITerm D] connect $cleared
puts "ring reset eco: [$request getName] D through [$gate getName] with [$copy_n getName]"

# No cell is added, moved or resized: a change of metal and vias only. The new paths
# must meet the stage's margins as they are.
set record [open $::env(RESULTS_DIR)/6_0_ring_used.txt w]
puts $record [join [lsort [lmap inst $used {$inst getName}]] "\n"]
close $record
puts "ring reset eco: [llength $used] spare cells used: [lsort [lmap inst $used {$inst getName}]]"
::report_slack "after the edits (placement estimates on changed nets)"
set worst {}
foreach register {u_ring_node.core_reset u_acq_regs.ring_reset u_ring_node.req} {
  set name [[dict get $registers $register] getName]
  report_checks -path_delay min_max -to [get_pins $name/D] -format full_clock_expanded
  report_checks -path_delay min_max -from [get_cells $name] -format full_clock_expanded
  foreach {check margin} [list max $::env(RING_SETUP_MARGIN) min $::env(RING_HOLD_MARGIN)] {
    foreach side {D QN} {
      set slack [get_property [get_pins $name/$side] slack_$check]
      puts [format "ring reset eco: %s/%s %s slack %.1f ps" $name $side [dict get {max setup min hold} $check] $slack]
      if {$slack < $margin} {
        lappend worst "$name/$side [dict get {max setup min hold} $check] $slack"
      }
    }
  }
}
if {[llength $worst]} {
  error "ring reset eco: new paths under the stage's margins: $worst"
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
# Nets of pins that an earlier route found without access may hold spares too
rename ::route_again ::route_again_plain
proc ::route_again {net} {
  set held {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getInst] isDoNotTouch]} {
      [$iterm getInst] setDoNotTouch 0
      lappend held [$iterm getInst]
    }
  }
  set net_held [$net isDoNotTouch]
  $net setDoNotTouch 0
  ::route_again_plain $net
  $net setDoNotTouch $net_held
  foreach inst $held {
    $inst setDoNotTouch 1
  }
}
source $::env(PLATFORM_DIR)/fastroute.tcl
global_route -start_incremental
set after [::net_pins]
set changed {}
dict for {name pins} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    set net [$block findNet $name]
    # A net that the edit session made has no guide, and a new session's incremental
    # route passes it by, so it is made again inside the window. A cluster's tie net and
    # its free spares stay dont_touch, which is lifted only while the net is reconnected.
    set held {}
    foreach iterm [$net getITerms] {
      if {[[$iterm getInst] isDoNotTouch]} {
        [$iterm getInst] setDoNotTouch 0
        lappend held [$iterm getInst]
      }
    }
    set net_held [$net isDoNotTouch]
    $net setDoNotTouch 0
    if {[$net getWire] eq "NULL" && ![llength [$net getGuides]]} {
      set net [::remake_net $net]
    } else {
      ::route_again $net
    }
    $net setDoNotTouch $net_held
    foreach inst $held {
      $inst setDoNotTouch 1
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
