# Branches of a clock onto one arrival: delay ahead of their roots

# A branch root is an instance that TREE_BALANCE_ROOTS names (glob patterns) or a clock
# gate. Each register and SRAM clock pin belongs to the first root above it, and those
# with none above belong to the trunk, which takes no delay. A hardened partition's
# registers arrive at its clock pin plus their own range inside it. Each branch's arrivals
# span a range at the slow corner, and we put the middle of every range on the trunk's
# middle, or on the latest branch's where the trunk clocks no register, with
# TREE_BALANCE_BUFFER cells ahead of the early roots; a late root gives back a cell that
# an earlier stage put ahead of it. Where a root and a root above it are both off, the
# upper one goes first. Each stage sets ::tree_balance_before and ::tree_balance_after,
# the commands around the edits: legalizing and, after global routing, routing the
# changed nets.

# The clock arrival helpers come with the constraints, which a later stage no longer sources
if {[info commands ::clock_arrival::latencies] eq ""} {
  source /opt/signoff/sdc.tcl
}

proc ::partition_insertion {} {
  # The registers' own range where the partition wrote it, else the view's clock tree paths
  set range $::env(ACQ_CORR_VIEWS)/acq_corr_clock.txt
  if {[file exists $range]} {
    set file [open $range]
    lassign [read $file] low high
    close $file
    return [list [expr {$low * 1e-12}] [expr {$high * 1e-12}]]
  }
  set view [open $::env(ACQ_CORR_VIEWS)/acq_corr_slow.lib]
  set text [read $view]
  close $view
  set paths {}
  foreach kind {min max} {
    set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $kind]
    if {![regexp $pattern $text -> value]} {
      utl::error FLW 931 "no $kind clock tree path in the partition's slow view"
    }
    lappend paths [expr {$value * 1e-12}]
  }
  return $paths
}

proc ::is_branch_root {inst} {
  set name [$inst getName]
  foreach pattern $::env(TREE_BALANCE_ROOTS) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return [string match ICG* [[$inst getMaster] getName]]
}

# The clock input of a buffer, inverter or clock gate
proc ::clock_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
      return $iterm
    }
  }
  return ""
}

# The first branch root above a net, or "" at the clock port
proc ::root_above {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[::is_branch_root $driver]} {
      return $driver
    }
    set input [::clock_input $driver]
    if {$input eq "" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
}

# {root {arrivals}}, slow corner, with the partitions' registers at their range's ends
proc ::branch_arrivals {} {
  set branches {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    if {$clock ne "clk"} {
      continue
    }
    dict for {pin corners} $pins {
      if {![dict exists $corners slow]} {
        continue
      }
      set root [::root_above [[sta::sta_to_db_pin $pin] getNet]]
      dict lappend branches [expr {$root eq "" ? "" : [$root getName]}] [dict get $corners slow]
    }
  }
  set partitions [get_cells -quiet -filter "ref_name == acq_corr"]
  if {[llength $partitions]} {
    lassign [::partition_insertion] inner_min inner_max
  }
  foreach pin [expr {[llength $partitions] ? [get_pins -of_objects $partitions -filter "lib_pin_name == clk"] : {}}] {
    set at [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk slow]
    set root [::root_above [[sta::sta_to_db_pin $pin] getNet]]
    dict lappend branches [$root getName] [expr {$at + $inner_min}] [expr {$at + $inner_max}]
  }
  set srams [get_cells -quiet -filter "ref_name =~ fakeram*"]
  foreach pin [expr {[llength $srams] ? [get_pins -of_objects $srams -filter "lib_pin_name == clk"] : {}}] {
    set root [::root_above [[sta::sta_to_db_pin $pin] getNet]]
    dict lappend branches [expr {$root eq "" ? "" : [$root getName]}] \
      [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk slow]
  }
  return $branches
}

proc ::balance_branches {label} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set tolerance [expr {$::env(TREE_BALANCE_TOLERANCE) * 1e-12}]
  set step [expr {$::env(TREE_BALANCE_STEP) * 1e-12}]
  for {set round 1} {1} {incr round} {
    set branches [::branch_arrivals]
    set centers {}
    set low 1
    set high 0
    dict for {root times} $branches {
      set first [tcl::mathfunc::min {*}$times]
      set last [tcl::mathfunc::max {*}$times]
      dict set centers $root [expr {($first + $last) / 2}]
      set low [expr {min($low, $first)}]
      set high [expr {max($high, $last)}]
    }
    # The target is the trunk's registers where there are any, since they take no delay,
    # else the latest branch. It stays that of the first round, so that rounding up a
    # delay never lifts it.
    if {$round == 1} {
      set target [expr {[dict exists $centers ""] ? [dict get $centers ""] : [tcl::mathfunc::max {*}[dict values $centers]]}]
    }
    puts [format "Clock %s, round %d: %d branches, registers %.1f to %.1f ps, spread %.1f ps, target %.1f ps" \
      $label $round [dict size $branches] [expr {$low * 1e12}] [expr {$high * 1e12}] \
      [expr {($high - $low) * 1e12}] [expr {$target * 1e12}]]

    # Delay for each root, from the top down: a root takes no more than the earliest
    # branch below it can use, and its children take the rest
    set parents {}
    set depths {}
    dict for {root center} $centers {
      set chain {}
      if {$root eq ""} {
        dict set parents $root {}
        dict set depths $root -1
        continue
      }
      set above [::root_above [[::clock_input [$block findInst $root]] getNet]]
      while {$above ne ""} {
        lappend chain [$above getName]
        set above [::root_above [[::clock_input $above] getNet]]
      }
      dict set parents $root $chain
      dict set depths $root [llength $chain]
    }
    set given {}
    set moves {}
    set order [lsort -integer -index 0 [lmap root [dict keys $centers] {list [dict get $depths $root] $root}]]
    foreach root [lmap pair $order {lindex $pair 1}] {
      if {$root eq ""} {
        continue
      }
      set room 1
      dict for {branch center} $centers {
        if {$branch ne $root && $root ni [dict get $parents $branch]} {
          continue
        }
        set used 0
        foreach above [dict get $parents $branch] {
          if {[dict exists $given $above]} {
            set used [expr {$used + [dict get $given $above]}]
          }
        }
        set room [expr {min($room, $target - $center - $used)}]
      }
      set count [expr {int($room / $step + 0.5)}]
      if {$room > $tolerance && $count > 0} {
        dict set given $root [expr {$count * $step}]
        lappend moves [list [$block findInst $root] $count $room]
      }
    }

    # A late branch gives back one delay cell of an earlier round, the upper root first
    set removals {}
    dict for {root center} $centers {
      if {$root eq "" || $center - $target <= $tolerance + $step / 2} {
        continue
      }
      set upper 0
      foreach above [dict get $parents $root] {
        if {[dict exists $centers $above] && [dict get $centers $above] - $target > $tolerance + $step / 2} {
          set upper 1
        }
      }
      set input [[::clock_input [$block findInst $root]] getNet]
      foreach iterm [$input getITerms] {
        if {!$upper && [$iterm isOutputSignal] && [string match clkbal_* [[$iterm getInst] getName]]} {
          lappend removals [[$iterm getInst] getName]
          puts [format "Clock %s: %.1f ps late, one delay less ahead of %s" $label [expr {($center - $target) * 1e12}] $root]
        }
      }
    }
    if {(![llength $moves] && ![llength $removals]) || $round > $::env(TREE_BALANCE_ROUNDS)} {
      break
    }

    eval $::tree_balance_before
    if {[llength $removals]} {
      remove_buffers {*}$removals
    }
    foreach move $moves {
      lassign $move inst count room
      lassign [$inst getLocation] x y
      set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
      set pin [sta::find_pin [$inst getName]/[[[::clock_input $inst] getMTerm] getName]]
      for {set k 0} {$k < $count} {incr k} {
        set index [incr ::tree_balance_buffers]
        insert_buffer -buffer_cell $::env(TREE_BALANCE_BUFFER) -net [[[::clock_input $inst] getNet] getName] \
          -load_pins [list $pin] -location $location \
          -buffer_name clkbal_${label}_$index -net_name clknet_bal_${label}_$index
      }
      puts [format "Clock %s: %.1f ps early, %d delays ahead of %s" $label [expr {$room * 1e12}] $count [$inst getName]]
    }
    eval $::tree_balance_after
  }
  foreach root [lsort -dictionary [dict keys $centers]] {
    set times [dict get $branches $root]
    puts [format "Clock %s: %-40s %5d registers, %.1f to %.1f ps" $label [expr {$root eq "" ? "(trunk)" : $root}] [llength $times] \
      [expr {[tcl::mathfunc::min {*}$times] * 1e12}] [expr {[tcl::mathfunc::max {*}$times] * 1e12}]]
  }
}
