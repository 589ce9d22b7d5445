# Final timing with the extracted parasitics annotated at each corner

# The stock report reads the SPEF once, which leaves the fast corner's hold a few ps off
# sign-off's, so we read it for every corner.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
foreach corner $::env(CORNERS) {
  set scene [sta::find_scene $corner]
  puts "final $corner: setup [sta::format_time [sta::worst_slack_scene $scene max] 1],\
    hold [sta::format_time [sta::worst_slack_scene $scene min] 1]"
}
report_tns
report_clock_skew
report_checks -path_delay max -digits 1
report_checks -path_delay min -digits 1

# Registers' clock arrival at the slow corner, for the level above: its tree balances the
# partition's registers, not the clock gates and SRAMs that the view's clock tree paths include
if {[info exists ::env(CLOCK_RANGE_FILE)]} {
  if {[info commands ::clock_arrival::latencies] eq ""} {
    source /opt/signoff/sdc.tcl
  }
  set times {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin corners} $pins {
      if {[dict exists $corners slow]} {
        lappend times [dict get $corners slow]
      }
    }
  }
  set range [open $::env(RESULTS_DIR)/$::env(CLOCK_RANGE_FILE) w]
  puts $range [format "%.3f %.3f" [expr {[tcl::mathfunc::min {*}$times] * 1e12}] [expr {[tcl::mathfunc::max {*}$times] * 1e12}]]
  close $range
  puts [format "Registers' clock arrival at the slow corner: %.1f to %.1f ps, %d registers" \
    [expr {[tcl::mathfunc::min {*}$times] * 1e12}] [expr {[tcl::mathfunc::max {*}$times] * 1e12}] [llength $times]]
}
