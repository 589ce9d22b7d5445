# Flat timing of braille_acq with its partitions in one mode at one corner, and clock skew across the hierarchy

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set top $::env(FLAT_TOP)
set partition $::env(FLAT_PARTITION)
set instances $::env(FLAT_INSTANCES)
set top_spef $::env(FLAT_TOP_SPEF)
set partition_spef $::env(FLAT_PARTITION_SPEF)
set stem $::env(FLAT_OUT)/${mode}_$corner
file mkdir $::env(FLAT_OUT)
file delete -force $stem.result

# Limits: clock spread (ps), and drivers with a load but no parasitics
set skew_limit 100.0
set partition_skew_limit 80.0
set unannotated_limit 5

proc fail {reason} {
  puts "$::mode $::corner: FAIL $reason"
  exit 1
}

proc ps {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

# Inputs
if {![llength $::env(FLAT_LIBERTY)] || ![llength $::env(FLAT_NETLISTS)]} { fail "no Liberty or no netlist named" }
foreach file [concat $::env(FLAT_LIBERTY) $::env(FLAT_NETLISTS) $top_spef $partition_spef $::env(FLAT_SDC)] {
  if {![file isfile $file]} { fail "no file $file" }
}
if {$top_spef eq ""} {
  puts "$mode $corner: trial on a netlist without the top's parasitics, not the check"
}

# Libraries and netlists
# Each kit library repeats a warning on its output pins' timing groups.
suppress_msg 1212
foreach file $::env(FLAT_LIBERTY) {
  read_liberty $file
}
foreach file $::env(FLAT_NETLISTS) {
  read_verilog $file
}
if {![link_design -no_black_boxes $top]} { fail "$top does not link, a cell or module has no definition" }

# Partition instances
set found [get_cells -quiet -hierarchical -filter "ref_name == $partition"]
if {[llength $found] != [llength $instances]} {
  fail "[llength $found] instances of $partition, [llength $instances] expected ($instances)"
}
foreach instance $instances {
  set cell [get_cells -quiet $instance]
  if {![llength $cell] || [get_property $cell ref_name] ne $partition} { fail "no instance $instance of $partition" }
  if {![llength [get_cells -quiet $instance/*]]} { fail "$instance is not linked to the netlist of $partition" }
}

# Parasitics go in once, before the SDC. Read a second time after it, the partitions'
# nets carried about twice their load: on t17 a partition path read -199.4 ps that reads
# +25.8 ps alone, and the top's worst path matched the flow only with one reading.
if {$top_spef ne ""} {
  read_spef $top_spef
}
if {$partition_spef ne ""} {
  foreach instance $instances {
    read_spef -path $instance $partition_spef
  }
}

# Port budgets count from the reference registers that sign-off's run of the top chose
# in this mode and corner (its effective SDC). The mean arrival of every register in the
# flat netlist is mostly the partitions', up to 60 ps earlier than the top's own.
set effective $::env(FLAT_REFERENCE)/$mode/[dict get {slow SS fast FF} $corner]/effective.sdc
if {![file isfile $effective]} { fail "no sign-off SDC $effective for the port references" }
set handle [open $effective]
set text [read $handle]
close $handle
foreach clock {clk ring_clk} {
  set pattern [string map [list CLOCK $clock] {set_input_delay [^\n]*-clock \[get_clocks \{CLOCK\}\] [^\n]*-reference_pin \[get_pins \{([^\n\}]+)\}\]}]
  if {![regexp $pattern $text -> pin]} {
    fail "no reference pin of $clock in $effective"
  }
  set ::port_reference($clock) $pin
  puts "$mode $corner: ports of $clock count from $pin"
}

# Constraints of the mode, with the built clock tree
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# OpenSTA passes no clock edge through an ICG whose SE is held at 1, so in shift mode the
# registers behind the gates would go unclocked. We hold SE at 0 instead, which times the
# same clock path through the gate, and silence the warning that this differs from scan_en.
suppress_msg 1521
set gates [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates]} {
  set_case_analysis 0 [get_pins -of_objects $gates -filter "lib_pin_name == SE"]
}

# Annotation
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set report [open $stem.rpt w]
puts $report "$mode $corner: $top, $::env(FLAT_SDC)\n\n$annotation"
set section ""
set found {}
set drivers {}
set partial 0
foreach line [split $annotation \n] {
  if {[regexp {^Found (\d+) (partially )?unannotated drivers} $line -> count which]} {
    set section [expr {$which eq "" ? "whole" : "partial"}]
    dict set found $section $count
  } elseif {[regexp {^ (\S+)$} $line -> name]} {
    if {$section eq "whole"} { lappend drivers $name }
    if {$section eq "partial"} { incr partial }
  }
}
if {![dict exists $found whole] || ![dict exists $found partial]
    || [llength $drivers] != [dict get $found whole] || $partial != [dict get $found partial]} {
  fail "no figures in the parasitic annotation report"
}

# A driver with no load (a clock tree's dummy load, a spare tie cell, an unused input) has no wire
# in the SPEF, so only drivers with a load count as unannotated.
set unannotated $partial
foreach name $drivers {
  if {[llength [get_pins -quiet $name]]} {
    set net [get_nets -quiet -of_objects [get_pins $name]]
  } elseif {[llength [get_ports -quiet $name]]} {
    set net [get_nets -quiet $name]
  } else {
    fail "no pin or port $name from the annotation report"
  }
  if {$net eq "" || $net eq "NULL"} continue
  if {[llength [get_pins -quiet -of_objects $net -filter "direction != output"]]
      || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
    incr unannotated
  }
}

# Slack
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
set tns [sta::total_negative_slack_cmd max]
set setup_failing [sta::endpoint_violation_count max]
set hold_failing [sta::endpoint_violation_count min]
foreach value [list $setup $hold] {
  if {![string is double -strict $value] || abs($value) > 1e-6} { fail "no constrained path or an unreadable slack ($value)" }
}
if {![string is double -strict $tns]} { fail "an unreadable TNS ($tns)" }
foreach side {max min} {
  set path [lindex [find_timing_paths -path_delay $side -sort_by_slack] 0]
  puts "$mode $corner: worst $side path [get_full_name [get_property $path startpoint]] to\
    [get_full_name [get_property $path endpoint]], slack [format %.1f [get_property $path slack]] ps"
}
close $report
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $stem.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $stem.rpt

# Clock arrival at every register: the mean of the early and late arrival of its active edge.
# all_registers leaves the clock gates out.
set arrivals [open $stem.arrivals w]
set groups {}
set clocked {}
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  foreach edge {rise fall} {
    foreach pin [all_registers -edge_triggered -${edge}_clock $clock -clock_pins] {
      set name [get_full_name $pin]
      set late [get_property $pin arrival_max_$edge]
      set early [get_property $pin arrival_min_$edge]
      if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6 || abs($early) > 1e6} continue
      set arrival [expr {($early + $late) / 2.0}]
      puts $arrivals [format "%s %s %.1f" $name $clock_name $arrival]
      dict set clocked $name 1
      set group top
      foreach instance $instances {
        if {[string match $instance/* $name]} { set group $instance }
      }
      if {[string match fakeram7_* [get_property [get_cells -of_objects $pin] ref_name]]} {
        set group SRAM
      }
      dict lappend groups "$clock_name $group" $arrival
      if {$group ne "SRAM"} {
        dict lappend groups "$clock_name hierarchy" $arrival
      }
    }
  }
}
# A spare flop (release 1.2) has no clock by design: it is named spare_CLUSTER_KIND and its
# clock pin is on a net that a tie cell drives. Such pins are listed apart; any other pin
# without an arrival, a spare's whose clock has left its tie net included, fails.
proc spare_clock {pin} {
  set cell [get_cells -of_objects $pin]
  if {![string match spare_* [lindex [split [get_full_name $cell] /] end]]} { return 0 }
  set net [get_nets -quiet -of_objects $pin]
  if {![llength $net]} { return 0 }
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    if {[string match TIE*x* [get_property [get_cells -of_objects $driver] ref_name]]} { return 1 }
  }
  return 0
}
set unclocked 0
set spares 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {![dict exists $clocked [get_full_name $pin]]} {
    if {[spare_clock $pin]} {
      puts $arrivals "[get_full_name $pin] spare, clock on a tie net"
      incr spares
    } else {
      puts $arrivals "[get_full_name $pin] unclocked"
      incr unclocked
    }
  }
}
close $arrivals
puts "$mode $corner: [dict size $clocked] register clock pins with an arrival, $spares spare flops with their clock on a tie net, $unclocked other pins without an arrival"
if {$unclocked} { fail "$unclocked register clock pins without a clock arrival, see $stem.arrivals" }

# Spread of the arrivals by clock, over the hierarchy, the top's own registers, each partition and the SRAMs
set report [open $stem.rpt a]
puts $report "\nclock arrival, mean of early and late (ps)\n"
puts $report [format "%-10s %-12s %9s %9s %9s %9s" clock group registers earliest latest spread]
set spread {}
foreach key [lsort [dict keys $groups]] {
  set values [dict get $groups $key]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  dict set spread $key [expr {$high - $low}]
  dict set range $key [format "%.1f to %.1f ps" $low $high]
  puts $report [format "%-10s %-12s %9d %9.1f %9.1f %9.1f" {*}$key [llength $values] $low $high [expr {$high - $low}]]
}
close $report

# Verdict
set failures {}
if {$setup < 0} { lappend failures "setup" }
if {$hold < 0} { lappend failures "hold" }
if {$unannotated > $unannotated_limit} { lappend failures "$unannotated unannotated drivers" }
set worst_hierarchy 0
set worst_partition 0
set worst_instance none
dict for {key value} $spread {
  lassign $key clock group
  if {$group eq "hierarchy"} {
    if {$value > $skew_limit} { lappend failures "$clock skew" }
    if {$value > $worst_hierarchy} { set worst_hierarchy $value }
  } elseif {$group in $instances} {
    if {$value > $partition_skew_limit} { lappend failures "$clock skew in $group" }
    if {$value > $worst_partition} { set worst_partition $value; set worst_instance $group }
  }
}
set srams {}
dict for {key value} $range {
  if {[lindex $key 1] eq "SRAM"} { lappend srams "[lindex $key 0] $value" }
}
set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
set figures [format "setup %+.1f ps, TNS %.1f ps, hold %+.1f ps, failing endpoints %d setup and %d hold, skew %.1f ps, in a partition %.1f ps (%s), SRAM clock pins %s, %d unannotated" \
  [ps $setup] [ps $tns] [ps $hold] $setup_failing $hold_failing $worst_hierarchy $worst_partition $worst_instance [join $srams "; "] $unannotated]
if {$top_spef eq ""} {
  set verdict "TRIAL $verdict"
}
puts "$mode $corner: $verdict $figures[expr {[llength $failures] ? " ([join $failures ", "])" : ""}]"
set result [open $stem.result w]
puts $result [join [list $mode $corner [lindex $verdict end] [expr {$top_spef eq ""}] [ps $setup] [ps $tns] [ps $hold] \
  $setup_failing $hold_failing [format %.1f $worst_hierarchy] [format %.1f $worst_partition] $worst_instance $unannotated]]
close $result
exit [expr {[llength $failures] > 0}]
