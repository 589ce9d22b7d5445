# After the top's tree: the common steps, then the early leaves onto the late registers' arrival

source $::env(TREE_REPAIR_TCL)

# Leaves onto the late registers' arrival
# The top's registers spread over about 150 ps after the tree, the early ones near the
# clock's entry in the north and the late ones in the south corners. We delay each early
# leaf by buffers on its driver's clock input until its registers reach the arrival that
# three quarters of the top's registers met after the tree, at the slow corner.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set delay_buffer $::env(TREE_DELAY_BUFFER)
set split_buffer $::env(TREE_SPLIT_BUFFER)
set tolerance [expr {$::env(TREE_LEAF_TOLERANCE) * 1e-12}]

proc ::slow_arrivals {} {
  set arrivals {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    if {$clock ne "clk"} {
      continue
    }
    dict for {pin corners} $pins {
      if {[dict exists $corners slow]} {
        dict set arrivals $pin [dict get $corners slow]
      }
    }
  }
  return $arrivals
}

# The partition's registers by its slow view: the middle of its shortest and longest
# clock tree paths
set view [open $::env(ACQ_CORR_VIEWS)/acq_corr_slow.lib]
set text [read $view]
close $view
set paths {}
foreach kind {min max} {
  set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $kind]
  if {![regexp $pattern $text -> value]} {
    utl::error FLW 931 "no $kind clock tree path in the partition's slow view"
  }
  lappend paths $value
}
set partition_insertion [expr {([lindex $paths 0] + [lindex $paths 1]) / 2 * 1e-12}]
puts [format "Partition insertion delay: %.1f to %.1f ps" {*}$paths]

proc ::quantile {values share} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {int($share * ([llength $sorted] - 1))}]]
}

# The clock net at a register and whether it clocks registers alone
proc ::leaf_of {pin} {
  set net [[sta::sta_to_db_pin $pin] getNet]
  set driver ""
  set pure 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {![string match *DF* [[[$iterm getInst] getMaster] getName]]} {
      set pure 0
    }
  }
  return [list $net $driver $pure]
}

for {set round 1} {$round <= $::env(TREE_LEAF_ROUNDS)} {incr round} {
  set arrivals [::slow_arrivals]
  if {$round == 1} {
    set target [::quantile [dict values $arrivals] 0.75]
  }
  set leaves {}
  dict for {pin time} $arrivals {
    lassign [::leaf_of $pin] net driver pure
    if {$driver ne ""} {
      dict lappend leaves [$net getName] [list $pin $time]
      dict set kinds [$net getName] [list $net $driver $pure]
    }
  }
  set moved 0

  # Partitions: the pin's arrival plus the middle of the view's insertion delay
  foreach pin [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name == acq_corr"] -filter "lib_pin_name == clk"] {
    set at [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    set arrival [expr {[dict get $at clk slow] + $partition_insertion}]
    if {$target - $arrival < $tolerance} {
      continue
    }
    set db_pin [sta::sta_to_db_pin $pin]
    lassign [[$db_pin getInst] getLocation] x y
    set index [incr ::tree_delay_buffers]
    insert_buffer -buffer_cell $split_buffer -net [[$db_pin getNet] getName] -load_pins [list $pin] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name clkpart_$index -net_name clknet_part_$index
    puts [format "Leaf round %d: [get_full_name $pin] %.1f ps early" $round [expr {($target - $arrival) * 1e12}]]
    incr moved
  }

  dict for {name loads} $leaves {
    set times [lmap load $loads {lindex $load 1}]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    if {$target - $mean < $tolerance} {
      continue
    }
    lassign [dict get $kinds $name] net driver pure
    lassign [$driver getLocation] x y
    set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    set index [incr ::tree_delay_buffers]
    if {$pure} {
      # A leaf: one more buffer ahead of its driver
      set input [lindex [lmap iterm [$driver getITerms] {expr {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK} ? $iterm : [continue]}}] 0]
      insert_buffer -buffer_cell $delay_buffer -net [[$input getNet] getName] \
        -load_pins [list [sta::find_pin "[$driver getName]/[[$input getMTerm] getName]"]] \
        -location $location -buffer_name clkdelay_$index -net_name clknet_delay_$index
    } else {
      # Registers on a net that also drives the tree below: a leaf of their own first
      insert_buffer -buffer_cell $split_buffer -net $name -load_pins [lmap load $loads {lindex $load 0}] \
        -location $location -buffer_name clksplit_$index -net_name clknet_split_$index
    }
    incr moved
  }
  puts [format "Leaf round %d: target %.1f ps, %d leaves delayed" $round [expr {$target * 1e12}] $moved]
  if {!$moved} {
    break
  }
  estimate_parasitics -placement
}

# Timing again with the gated branches moved
detailed_placement
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
