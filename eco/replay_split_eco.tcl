# Trial ECO on the routed release 1.2 top, not part of any release: each net from the
# replay reader that reaches the rep_* pins of two partitions on one side gets a buffer
# (REPLAY_BUFFER) for that side, 4 um under the partitions' south edge at the mean x of
# the pins, which then drives them (eco/replay_split_estimate.tcl estimates the same
# split on placement). Every other cell stays LOCKED in place; the fill gives way at
# the new cells' sites and goes back; only the nets whose pins changed and those that
# the router finds without pin access are routed again. Three sessions, as the spare
# stages (SPARE_STAGE = edit, route, fill).

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(SPARE_STAGE)
load_design [dict get {edit 6_final.odb route 6_0_split_place.odb fill 6_0_split_route.odb} $stage] 6_final.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source [file join [file dirname [info script]] spare_procs.tcl]

# Timing from sign-off's extraction of the start database, each corner on its own
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  set spef $::env(ECO_SPEF_DIR)/[dict get {slow SS fast FF} $corner].spef
  if {![file exists $spef]} {
    error "replay split: no sign-off parasitics $spef"
  }
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  read_spef -corner $corner $spef
  sta::set_path_divider /
}
est::set_parasitics_src placement
proc ::report_slack {when} {
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    puts "replay split $when, $corner: setup [sta::format_time [sta::worst_slack_scene $scene max] 1],\
      hold [sta::format_time [sta::worst_slack_scene $scene min] 1]"
  }
}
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
set record [open $::env(RESULTS_DIR)/6_0_split_nets.txt w]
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
file delete -force $::env(RESULTS_DIR)/6_0_spare_no_access.txt

set master [[ord::get_db] findMaster $::env(REPLAY_BUFFER)]
set sides {left {u_corr0 u_corr1} right {u_corr2 u_corr3}}
set y [expr {[[[$block findInst u_corr0] getBBox] yMin] - round(4 * $dbu)}]
set nets {}
foreach name {u_corr0 u_corr1 u_corr2 u_corr3} {
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm isInputSignal] && [string match rep_* [[$iterm getMTerm] getName]]} {
      dict set nets [[$iterm getNet] getName] [$iterm getNet]
    }
  }
}
set added {}
dict for {name net} $nets {
  foreach {side members} $sides {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getInst] getName] in $members} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] < 2} {
      continue
    }
    set sum 0
    foreach iterm $loads {
      set box [$iterm getBBox]
      incr sum [expr {([$box xMin] + [$box xMax]) / 2}]
    }
    set index [llength $added]
    set buffer [odb::dbInst_create $block $master replay_split_$index]
    $buffer setLocation [expr {$sum / [llength $loads]}] $y
    $buffer setPlacementStatus PLACED
    set branch [odb::dbNet_create $block replay_split_net_$index]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $branch
    }
    odb::dbITerm_connect [$buffer findITerm Y] $branch
    odb::dbITerm_connect [$buffer findITerm A] $net
    lappend added $buffer
  }
}
puts "replay split: [llength $added] buffers ($::env(REPLAY_BUFFER)) on [dict size $nets] nets into rep_* pins"
::spare_legalize $before_insts
set far 0
foreach buffer $added {
  lassign [$buffer getLocation] x y_now
  set far [expr {max($far, abs($y_now - $y))}]
}
puts [format "replay split: buffers legalized up to %.2f um off their row" [expr {double($far) / $dbu}]]
::report_slack "placed (placement estimates on changed nets)"
orfs_write_db $::env(RESULTS_DIR)/6_0_split_place.odb
}

route {
set record [open $::env(RESULTS_DIR)/6_0_split_nets.txt]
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
      ::remake_net $net
    } else {
      ::route_again $net
    }
    incr changed
  }
}
set again [::spare_no_access_nets]
global_route -end_incremental
puts "replay split: $changed changed nets and [dict size $again] nets for pin access routed again: [dict keys $again]"
::spare_detailed_route $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log $::env(REPORTS_DIR)/5_route_drc_split.rpt \
  "replay split"
orfs_write_db $::env(RESULTS_DIR)/6_0_split_route.odb
}

fill {
set record [open $::env(RESULTS_DIR)/6_0_spare_start.txt]
set before_insts [read $record]
close $record
set record [open $::env(RESULTS_DIR)/6_0_spare_fill.txt]
set fill [split [string trim [read $record]] "\n"]
close $record
lassign [::spare_fill_back $fill] dropped kept
puts "replay split: $dropped fill cells gave way to new cells, $kept went back"
check_placement -verbose
set moved [::spare_moved $before_insts]
puts "replay split: [llength $moved] start cells moved or changed: [lsort $moved]"
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(RESULTS_DIR)/6_1_fill.sdc $::env(RESULTS_DIR)/6_final.sdc
}

default {
error "replay split: SPARE_STAGE is $stage, not edit, route or fill"
}
}
