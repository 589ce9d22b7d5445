# Release 1.2 ECO on the routed release 1.0 partition: spare cells. Clusters of spares
# on a regular grid over the standard-cell area go into the fill, every other cell stays
# where it is, and only the clusters' tie nets and the nets that the router finds
# without pin access are routed. Three sessions, SPARE_STAGE edit, route and fill, each
# from the database that the one before wrote (eco/spare.mk runs them): the detailed
# placer keeps its grid from the spares' legalization and would put new fill over the
# fill that goes back, and the router, once stopped by a pin without access, is started
# again in a new session.

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(SPARE_STAGE)
load_design [dict get {edit 6_final.odb route 6_0_spare_place.odb fill 6_0_spare_route.odb} $stage] 6_final.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source [file join [file dirname [info script]] spare_procs.tcl]
set columns [expr {[info exists ::env(SPARE_COLUMNS)] ? $::env(SPARE_COLUMNS) : 9}]

# Timing on the flow's extraction of the start database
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

switch $stage {
  edit {
    ::report_slack before
    puts [format "spare: grid of %d x %d at %.2f x %.2f um, %d points outside the macros" $columns $rows \
      [expr {double($pitch) / $dbu}] [expr {double($pitch_y) / $dbu}] [dict size $points]]
    # Cells of the start and the fill, kept for the later stages; the fill comes out,
    # the spares go to their grid points and are legalized with every start cell LOCKED
    set before_insts [::spare_cells_now]
    set record [open $::env(RESULTS_DIR)/6_0_spare_start.txt w]
    puts $record $before_insts
    close $record
    set fill [::spare_take_fill]
    set record [open $::env(RESULTS_DIR)/6_0_spare_fill.txt w]
    puts $record [join $fill "\n"]
    close $record
    file delete -force $::env(RESULTS_DIR)/6_0_spare_no_access.txt
    set added [::spare_create $points]
    puts "spare: [dict size $points] clusters, [llength $added] cells"
    ::spare_legalize $before_insts
    puts [format "spare: cells placed up to %.2f um from their grid point" \
      [expr {double([::spare_spread $points $added]) / $dbu}]]
    orfs_write_db $::env(RESULTS_DIR)/6_0_spare_place.odb
  }
  route {
    # Tie nets and the nets of pins without access, connected inside the incremental
    # route so that only they are routed again
    source $::env(PLATFORM_DIR)/fastroute.tcl
    global_route -start_incremental
    set tied [::spare_tie $points]
    global_connect
    set again [::spare_no_access_nets]
    global_route -end_incremental
    puts "spare: $tied spare inputs tied, [expr {2 * [dict size $points]}] tie nets and [dict size $again]\
      nets for pin access routed again: [dict keys $again]"
    ::spare_detailed_route $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log $::env(REPORTS_DIR)/5_route_drc_spare.rpt spare
    orfs_write_db $::env(RESULTS_DIR)/6_0_spare_route.odb
  }
  fill {
    # Fill back where no spare landed, then in the sites that are left
    set record [open $::env(RESULTS_DIR)/6_0_spare_start.txt]
    set before_insts [read $record]
    close $record
    set record [open $::env(RESULTS_DIR)/6_0_spare_fill.txt]
    set fill [split [string trim [read $record]] "\n"]
    close $record
    lassign [::spare_fill_back $fill] dropped kept
    puts "spare: $dropped fill cells gave way to spares, $kept went back"
    check_placement -verbose
    set moved [::spare_moved $before_insts]
    foreach name $moved {
      puts "spare: $name moved or changed"
    }
    puts "spare: [llength $moved] start cells moved or changed"
    ::report_slack "after (start extraction, placement estimates on the tie nets)"
    orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
    orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
    file copy -force $::env(RESULTS_DIR)/6_1_fill.sdc $::env(RESULTS_DIR)/6_final.sdc
  }
  default {
    error "spare: SPARE_STAGE is $stage, not edit, route or fill"
  }
}
