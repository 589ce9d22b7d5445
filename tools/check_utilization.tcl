# Utilization of a partition database of any stage against its flow target
# Usage: CHECK_ODB=6_final.odb CHECK_CONFIG=flow/acq_corr/config.mk openroad -no_init -exit tools/check_utilization.tcl

foreach name {CHECK_ODB CHECK_CONFIG} {
  if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
    puts "UTILIZATION FAIL $name names no file"
    exit 1
  }
}
if {[catch {read_db $::env(CHECK_ODB)} message]} {
  puts "UTILIZATION FAIL $::env(CHECK_ODB) could not be read: $message"
  exit 1
}
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {double($value) / $::micron}]
}

# Target
set target ""
set config [open $::env(CHECK_CONFIG)]
foreach line [split [read $config] "\n"] {
  regexp {^export\s+CORE_UTILIZATION_TARGET\s*:?=\s*(\S+)} $line -> target
}
close $config
if {$target eq ""} {
  puts "UTILIZATION FAIL $::env(CHECK_CONFIG) sets no CORE_UTILIZATION_TARGET"
  exit 1
}

# Area
# Counted as the placement check counts it: every instance but fillers, decaps and antenna
# diodes (CORE_SPACER and CORE_ANTENNACELL), macros and taps included
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set areas [dict create cells 0.0 macros 0.0 taps 0.0]
set left_out 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {$type in {CORE_SPACER CORE_ANTENNACELL}} {
    incr left_out
    continue
  }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    dict set areas macros [expr {[dict get $areas macros] + $area}]
  } elseif {$type eq "CORE_WELLTAP"} {
    dict set areas taps [expr {[dict get $areas taps] + $area}]
  } else {
    dict set areas cells [expr {[dict get $areas cells] + $area}]
  }
}
set used [expr {[dict get $areas cells] + [dict get $areas macros] + [dict get $areas taps]}]
set utilization [expr {100.0 * $used / $core_area}]
puts [format "%s: cells %.1f um2, macros %.1f um2, taps %.1f um2 on a %.2f x %.2f um core; %d fillers, decaps and diodes not counted" \
  [file tail $::env(CHECK_ODB)] [dict get $areas cells] [dict get $areas macros] [dict get $areas taps] \
  [um [$core dx]] [um [$core dy]] $left_out]

# Verdict
# The same band as at placement: 4 points under the target to 6 over it, for the tree and repairs
set failures {}
if {$target != 54} {
  lappend failures "CORE_UTILIZATION_TARGET is $target, not the specification's 54"
}
set low [expr {$target - 4}]
set high [expr {$target + 6}]
if {$utilization < $low || $utilization > $high} {
  lappend failures [format "utilization %.1f%% is outside %s%% to %s%%" $utilization $low $high]
}
if {abs([$core dx] - [$core dy]) > 0} {
  lappend failures "the core is not square"
}
foreach failure $failures {
  puts "UTILIZATION FAIL $failure"
}
puts [format "UTILIZATION %s [$block getName] %.1f%% (target %s%%, %s%% to %s%%)" \
  [expr {[llength $failures] ? "FAIL" : "PASS"}] $utilization $target $low $high]
exit [expr {[llength $failures] ? 1 : 0}]
