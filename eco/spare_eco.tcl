# Release 1.2 ECO on the routed release 1.0 partition: spare cells. Clusters of spares
# on a regular grid over the standard-cell area go into the fill, every other cell stays
# where it is, and only the clusters' tie nets are routed.

source $::env(SCRIPTS_DIR)/load.tcl
set start [expr {[info exists ::env(SPARE_START)] ? $::env(SPARE_START) : "edit"}]
load_design [dict get {edit 6_final.odb route 6_0_spare_place.odb fill 6_0_spare_route.odb} $start] 6_final.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Cluster mix: kind, master and the tie that holds its inputs
set mix {
  sdfh  SDFHx2_ASAP7_75t_R  lo
  icg   ICGx2_ASAP7_75t_R   lo
  nand2 NAND2x2_ASAP7_75t_R lo
  nor2  NOR2x2_ASAP7_75t_R  hi
  aoi21 AOI21x1_ASAP7_75t_R lo
  oai21 OAI21x1_ASAP7_75t_R hi
  ao21  AO21x2_ASAP7_75t_R  lo
  oa21  OA21x2_ASAP7_75t_R  hi
  xor2  XOR2x2_ASAP7_75t_R  lo
  inv1  INVx2_ASAP7_75t_R   lo
  inv2  INVx2_ASAP7_75t_R   hi
  buf   BUFx6f_ASAP7_75t_R  lo
}
set ties {lo {TIELOx1_ASAP7_75t_R L} hi {TIEHIx1_ASAP7_75t_R H}}
set columns [expr {[info exists ::env(SPARE_COLUMNS)] ? $::env(SPARE_COLUMNS) : 9}]

# Timing before, on the flow's extraction of the start database
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
proc ::report_slack {when} {
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    puts "spare $when, $corner: setup [sta::format_time [sta::worst_slack_scene $scene max] 1],\
      hold [sta::format_time [sta::worst_slack_scene $scene min] 1]"
  }
}
::report_slack before

# Grid points
# The grid divides the core into equal squares and takes their centres, so that no
# point of the core is more than half a square's diagonal from one. Points in a macro
# or its row halo are left out: the rows beside it are closer to a neighbouring point.
set core [$block getCoreArea]
set pitch [expr {([$core xMax] - [$core xMin]) / $columns}]
set rows [expr {int(round(double([$core yMax] - [$core yMin]) / $pitch))}]
set pitch_y [expr {([$core yMax] - [$core yMin]) / $rows}]
set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
      [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
  }
}
set points {}
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set x [expr {[$core xMin] + $pitch / 2 + $column * $pitch}]
    set y [expr {[$core yMin] + $pitch_y / 2 + $row * $pitch_y}]
    set free 1
    foreach keepout $keepouts {
      lassign $keepout x1 y1 x2 y2
      if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
        set free 0
      }
    }
    if {$free} {
      dict set points [format "x%02dy%02d" $column $row] [list $x $y]
    }
  }
}
puts [format "spare: grid of %d x %d at %.2f x %.2f um, %d points outside the macros" $columns $rows \
  [expr {double($pitch) / $dbu}] [expr {double($pitch_y) / $dbu}] [dict size $points]]

# Cells before the edit, kept with the saved stages
if {$start eq "edit"} {
  set before_insts {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isFiller]} {
      lassign [$inst getLocation] x y
      dict set before_insts [$inst getName] [list [[$inst getMaster] getName] $x $y [$inst getOrient]]
    }
  }
  set record [open $::env(RESULTS_DIR)/6_0_spare_start.txt w]
  puts $record $before_insts
  close $record
} else {
  set record [open $::env(RESULTS_DIR)/6_0_spare_start.txt]
  set before_insts [read $record]
  close $record
}

if {$start eq "edit"} {
  # Fill out, kept aside to go back where no spare lands
  set fill {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} {
      lassign [$inst getLocation] x y
      lappend fill [list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient]]
    }
  }
  remove_fillers

  # Spares at their grid point
  set added {}
  dict for {cluster point} $points {
    lassign $point x y
    foreach {kind master tie} $mix {
      set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] spare_${cluster}_$kind]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      lappend added $inst
    }
    foreach {tie cell} $ties {
      set inst [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $cell 0]] spare_${cluster}_tie$tie]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      lappend added $inst
    }
  }
  puts "spare: [dict size $points] clusters, [llength $added] cells"

  # Legal sites for the spares alone
  set fixed {}
  foreach inst [$block getInsts] {
    if {[dict exists $before_insts [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend fixed $inst
    }
  }
  detailed_placement
  foreach inst $fixed {
    $inst setPlacementStatus PLACED
  }
  set far 0
  foreach inst $added {
    regexp {^spare_(x\d+y\d+)_} [$inst getName] -> cluster
    lassign [dict get $points $cluster] x y
    lassign [$inst getLocation] cell_x cell_y
    set far [expr {max($far, abs($cell_x - $x) + abs($cell_y - $y))}]
  }
  puts [format "spare: cells placed up to %.2f um from their grid point" [expr {double($far) / $dbu}]]

  set record [open $::env(RESULTS_DIR)/6_0_spare_fill.txt w]
  puts $record [join $fill "\n"]
  close $record
  orfs_write_db $::env(RESULTS_DIR)/6_0_spare_place.odb
}

# A pin's net by the name that the router prints, and a net routed again
proc ::pin_net {name} {
  set cut [string last / $name]
  set inst [[ord::get_db_block] findInst [string range $name 0 [expr {$cut - 1}]]]
  if {$inst eq "NULL" || [$inst findITerm [string range $name [expr {$cut + 1}] end]] eq "NULL"} {
    error "spare: no pin $name"
  }
  return [[$inst findITerm [string range $name [expr {$cut + 1}] end]] getNet]
}
proc ::route_again {net} {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set iterm [lindex [$net getITerms] 0]
  $iterm disconnect
  $iterm connect $net
}

if {$start ne "fill"} {
  # Tie nets, connected inside the incremental route so that only they are routed again
  source $::env(PLATFORM_DIR)/fastroute.tcl
  global_route -start_incremental
  set tied 0
  dict for {cluster point} $points {
    foreach {tie cell} $ties {
      set net [$block findNet spare_${cluster}_$tie]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block spare_${cluster}_$tie]
      }
      lassign $cell master pin
      set inst [$block findInst spare_${cluster}_tie$tie]
      [$inst findITerm $pin] connect $net
      dict set tie_nets $cluster $tie $net
    }
    foreach {kind master tie} $mix {
      set inst [$block findInst spare_${cluster}_$kind]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
          $iterm connect [dict get $tie_nets $cluster [expr {$kind in {sdfh icg} ? "lo" : $tie}]]
          incr tied
        }
      }
    }
  }
  global_connect
  puts "spare: $tied spare inputs tied"

  # Pins that an earlier route of this stage found without access (SPARE_NO_ACCESS,
  # INSTANCE/PIN as the router printed them): their nets are routed again
  set again {}
  if {[info exists ::env(SPARE_NO_ACCESS)]} {
    foreach name [split [string trim $::env(SPARE_NO_ACCESS)]] {
      if {$name ne ""} {
        set net [::pin_net $name]
        dict set again [$net getName] $net
      }
    }
  }
  dict for {name net} $again {
    ::route_again $net
  }

  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
      $inst setDoNotTouch 1
    }
  }
  foreach net [$block getNets] {
    if {[string match spare_* [$net getName]]} {
      $net setDoNotTouch 1
    }
  }
  global_route -end_incremental
  puts "spare: [expr {2 * [dict size $points] + [dict size $again]}] nets routed again,\
    [dict size $again] of them for pin access: [dict keys $again]"

  # A pin that loses its access point next to a spare stops the router (DRT-1231 in
  # release 1.0's ECO, on nets that were not touched). Those nets lose their wires and
  # go through the incremental route once more.
  set rounds 0
  while {[catch {detailed_route -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) -verbose 1 \
        -output_drc $::env(REPORTS_DIR)/5_route_drc_spare.rpt} message]} {
    incr rounds
    # The error names only its code: the pins are in the log
    set log [open $::env(LOG_DIR)/6_0_spare_eco.log]
    set text [read $log]
    close $log
    set nets {}
    foreach {-> name} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
      set net [::pin_net $name]
      if {$net ne "NULL" && ![dict exists $again [$net getName]]} {
        dict set nets [$net getName] $net
      }
    }
    if {$rounds > 3 || [dict size $nets] == 0} {
      error "spare: detailed route stopped: $message"
    }
    global_route -start_incremental
    dict for {name net} $nets {
      ::route_again $net
      dict set again $name $net
    }
    global_route -end_incremental
    puts "spare: [dict size $nets] nets without pin access routed again: [dict keys $nets]"
  }
  set markers [llength [lsearch -all [split [exec cat $::env(REPORTS_DIR)/5_route_drc_spare.rpt] "\n"] "violation type:*"]]
  puts "spare: $markers route markers left"
  orfs_write_db $::env(RESULTS_DIR)/6_0_spare_route.odb
}
set spare_cells [lmap inst [$block getInsts] {expr {[string match spare_* [$inst getName]] ? $inst : [continue]}}]

# Fill back where no spare landed, then in the sites that are left
set record [open $::env(RESULTS_DIR)/6_0_spare_fill.txt]
set fill [split [string trim [read $record]] "\n"]
close $record
set boxes {}
foreach inst $spare_cells {
  set box [$inst getBBox]
  lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set kept 0
set dropped 0
foreach piece $fill {
  lassign $piece name master x y orient
  set master [[ord::get_db] findMaster $master]
  set x2 [expr {$x + [$master getWidth]}]
  set y2 [expr {$y + [$master getHeight]}]
  set covered 0
  foreach box $boxes {
    lassign $box bx1 by1 bx2 by2
    if {$x < $bx2 && $x2 > $bx1 && $y < $by2 && $y2 > $by1} {
      set covered 1
      break
    }
  }
  if {$covered} {
    incr dropped
    continue
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr kept
}
puts "spare: $dropped fill cells gave way to spares, $kept went back"
filler_placement -prefix SPARE_FILL_ $::env(FILL_CELLS)
global_connect
if {[catch {check_placement -verbose} message]} {
  puts "spare: placement check failed: $message"
}
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before_insts $name] && ![[$inst getMaster] isFiller]} {
    lassign [$inst getLocation] x y
    if {[dict get $before_insts $name] ne [list [[$inst getMaster] getName] $x $y [$inst getOrient]]} {
      puts "spare: $name moved or changed"
      incr moved
    }
  }
}
puts "spare: $moved start cells moved or changed"
::report_slack "after (start extraction, placement estimates on the tie nets)"
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(RESULTS_DIR)/6_1_fill.sdc $::env(RESULTS_DIR)/6_final.sdc
