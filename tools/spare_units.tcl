# Spares within reach of each unit of a level, for the plan's largest change per unit.
# openroad -no_init -exit tools/spare_units.tcl, with SPARES_DB (a final database with
# spares), SPARES_DISTANCE (reach in um) and SPARES_UNITS (instance name prefixes).
# A cluster counts for a unit when its centre is within reach of one of the unit's
# cells; it prints the unit's cells, clusters, and so its free flops and gates.
read_db $::env(SPARES_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {$::env(SPARES_DISTANCE) * $dbu}]
set clusters {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_([^_]+)_} [$inst getName] -> cluster]} {
    set box [$inst getBBox]
    dict lappend clusters $cluster [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
if {![dict size $clusters]} {
  puts "spare_units: no spare cells in $::env(SPARES_DB)"
  exit 1
}
set centres {}
dict for {cluster points} $clusters {
  set sx 0
  set sy 0
  foreach point $points {
    lassign $point x y
    incr sx $x
    incr sy $y
  }
  lappend centres [list $cluster [expr {$sx / [llength $points]}] [expr {$sy / [llength $points]}]]
}
puts [format "%-28s %8s %9s" unit cells clusters]
foreach prefix $::env(SPARES_UNITS) {
  set near {}
  set cells 0
  foreach inst [$block getInsts] {
    if {[string first $prefix [$inst getName]] != 0 || [[$inst getMaster] isFiller]} {
      continue
    }
    incr cells
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach centre $centres {
      lassign $centre cluster cx cy
      if {abs($cx - $x) <= $reach && abs($cy - $y) <= $reach && hypot($cx - $x, $cy - $y) <= $reach} {
        dict set near $cluster 1
      }
    }
  }
  puts [format "%-28s %8d %9d" $prefix $cells [dict size $near]]
}
