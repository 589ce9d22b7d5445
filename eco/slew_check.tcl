# Worst load-pin slews of a top database on sign-off's extraction at the slow corner,
# the partitions' input pins included (their views carry no slew limit, so the sign-off
# command's electrical check does not judge them). For the ECO records:
# make slew-check SLEW_VARIANT=flush|spare, which sets SLEW_ODB, SLEW_SPEF, SLEW_SDC
# and SLEW_LIBS.
suppress_msg 1212
foreach file $::env(SLEW_LIBS) {
  read_liberty $file
}
read_db $::env(SLEW_ODB)
set ::clock_tree_built 1
read_sdc $::env(SLEW_SDC)
set_propagated_clock [all_clocks]
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(SLEW_SPEF)] 1]
read_spef $::env(SLEW_SPEF)
sta::set_path_divider /
set block [ord::get_db_block]
set worst {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      continue
    }
    set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {[llength $pin]} {
      lappend worst [list [get_property $pin slew_max] [get_full_name $pin] \
        [expr {[[[$iterm getInst] getMaster] isBlock] ? "block" : "cell"}]]
    }
  }
}
if {![llength $worst]} {
  puts "slew_check: no load pins read"
  exit 1
}
set worst [lsort -real -decreasing -index 0 $worst]
foreach kind {cell block} {
  set list [lsearch -all -inline -index 2 $worst $kind]
  set over304 [llength [lmap item $list {expr {[lindex $item 0] > 304 ? 1 : [continue]}}]]
  set over320 [llength [lmap item $list {expr {[lindex $item 0] > 320 ? 1 : [continue]}}]]
  puts [format "slew_check %s pins: worst %.1f ps at %s, %d above 304 ps, %d above 320 ps" $kind \
    [lindex $list 0 0] [lindex $list 0 1] $over304 $over320]
  foreach item [lrange $list 0 4] {
    puts [format "  %.1f ps %s" {*}[lrange $item 0 1]]
  }
}
