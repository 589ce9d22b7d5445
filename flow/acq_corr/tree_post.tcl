# After the partition's tree: the common steps, then the gated branches onto the free ones

# The tree builder clocks the registers behind the bank and shadow gates about 50 ps before
# the free ones (r09: the carrier wipe at 301 ps launched into a correlator cell at 248 ps,
# and setup failed by 16.7 ps after routing). Delay ahead of each gate puts its branch on
# the free registers' arrival.
source $::env(TREE_REPAIR_TCL)
source $::env(TREE_BALANCE_TCL)

set ::tree_balance_before {}
set ::tree_balance_after {detailed_placement; estimate_parasitics -placement}
::balance_branches cts

# Timing again with the gated branches moved
estimate_parasitics -placement
repair_timing_helper
detailed_placement
estimate_parasitics -placement

# Clock pins: the leaf driver of a register pin over TREE_CLOCK_SLEW at the slow corner takes
# the next larger clock buffer. The routed wires add about a quarter, and the limit at sign-off
# is 60 ps at the typical corner (r08: one pin at 66.0 ps).
set sizes $::env(TREE_CLOCK_BUFFERS)
set upsized {}
foreach pin [sta::all_registers -clock_pins] {
  if {[get_property $pin slew_max] <= $::env(TREE_CLOCK_SLEW)} {
    continue
  }
  foreach iterm [[[sta::sta_to_db_pin $pin] getNet] getITerms] {
    if {![$iterm isOutputSignal] || [dict exists $upsized [[$iterm getInst] getName]]} {
      continue
    }
    set driver [$iterm getInst]
    set index [lsearch -exact $sizes [[$driver getMaster] getName]]
    if {$index >= 0 && $index + 1 < [llength $sizes]} {
      replace_cell [$driver getName] [lindex $sizes [expr {$index + 1}]]
      dict set upsized [$driver getName] 1
    }
  }
}
puts "Clock leaf drivers upsized for slew: [dict size $upsized]"
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
