# Estimate for the replay nets' slews (pending row replay_pin_slews), not a stage: each
# net from the replay reader to the partitions' rep_* pins is a broadcast to all four
# partitions across the die. This splits each such net in a scratch session into a left
# and a right branch, each behind one buffer placed under the partitions' south edge
# between its two partitions' pins, legalizes only the new buffers, and prints the
# load-pin slews of those nets before and after on placement estimates (the platform's
# layer resistance and capacitance) at the slow corner. Nothing is written back.
# make replay-split-estimate, which sets SLEW_ODB, SLEW_SDC, SLEW_LIBS, REPLAY_BUFFER.
suppress_msg 1212
foreach file $::env(SLEW_LIBS) {
  read_liberty $file
}
read_db $::env(SLEW_ODB)
set ::clock_tree_built 1
read_sdc $::env(SLEW_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set master [[ord::get_db] findMaster $::env(REPLAY_BUFFER)]
set partitions {u_corr0 u_corr1 u_corr2 u_corr3}
set sides {left {u_corr0 u_corr1} right {u_corr2 u_corr3}}

# Nets into a partition's rep_* pin
set nets {}
foreach name $partitions {
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm isInputSignal] && [string match rep_* [[$iterm getMTerm] getName]]} {
      dict set nets [[$iterm getNet] getName] 1
    }
  }
}
if {![dict size $nets]} {
  puts "replay split: no net into a rep_* pin"
  exit 1
}

proc ::load_slews {nets} {
  set slews {}
  foreach name $nets {
    foreach iterm [[[ord::get_db_block] findNet $name] getITerms] {
      if {[$iterm isInputSignal]} {
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        lappend slews [list [get_property $pin slew_max] [get_full_name $pin]]
      }
    }
  }
  return [lsort -real -decreasing -index 0 $slews]
}
proc ::report_slews {when slews} {
  set over304 0
  set over320 0
  foreach item $slews {
    if {[lindex $item 0] > 304} { incr over304 }
    if {[lindex $item 0] > 320} { incr over320 }
  }
  puts [format "replay split %s: %d load pins, worst %.1f ps at %s, %d above 304 ps, %d above 320 ps" \
    $when [llength $slews] [lindex $slews 0 0] [lindex $slews 0 1] $over304 $over320]
  foreach item [lrange $slews 0 3] {
    puts [format "  %.1f ps %s" {*}$item]
  }
}

estimate_parasitics -placement
::report_slews "before, on placement estimates" [::load_slews [dict keys $nets]]

# One buffer for each side that a net reaches at two partitions, at the mean x of
# those pins and 4 um under the partitions' south edge
set y [expr {[[[$block findInst u_corr0] getBBox] yMin] - round(4 * $dbu)}]
set added {}
set branches {}
foreach name [dict keys $nets] {
  set net [$block findNet $name]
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
    lappend branches [$branch getName]
  }
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![[$inst getMaster] isFiller]
      && [lsearch -exact $added $inst] < 0} {
    $inst setPlacementStatus LOCKED
  }
}
# The fill gives way (fillers are left PLACED, so that remove_fillers takes them)
remove_fillers
detailed_placement
estimate_parasitics -placement
puts "replay split: [llength $added] buffers ($::env(REPLAY_BUFFER)) on [dict size $nets] nets"
::report_slews "after, on placement estimates" [::load_slews [concat [dict keys $nets] $branches]]
