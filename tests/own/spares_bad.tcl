# A bad copy of a level's final database for tools/check_spares.tcl, which must fail
# on it: SPARES_BAD = cluster (one cluster's cells removed) or used (one spare's output
# drives a new net into a free input of another spare, as a metal-only change would
# use it). SPARES_DB is read, SPARES_OUT written.
read_db $::env(SPARES_DB)
set block [ord::get_db_block]
set spares [lsort [lmap inst [$block getInsts] {expr {[string match spare_* [$inst getName]] ? [$inst getName] : [continue]}}]]
if {![llength $spares]} {
  puts "spares_bad: no spare cells in $::env(SPARES_DB)"
  exit 1
}
regexp {^spare_([^_]+)_} [lindex $spares [expr {[llength $spares] / 2}]] -> cluster
switch $::env(SPARES_BAD) {
  cluster {
    foreach name $spares {
      if {[string match spare_${cluster}_* $name]} {
        odb::dbInst_destroy [$block findInst $name]
      }
    }
    puts "spares_bad: cluster $cluster removed"
  }
  used {
    set net [odb::dbNet_create $block probe_net]
    [[$block findInst spare_${cluster}_nand2] findITerm Y] connect $net
    [[$block findInst spare_${cluster}_inv1] findITerm A] connect $net
    puts "spares_bad: spare_${cluster}_nand2/Y drives spare_${cluster}_inv1/A"
  }
  default {
    puts "spares_bad: SPARES_BAD is $::env(SPARES_BAD), not cluster or used"
    exit 1
  }
}
write_db $::env(SPARES_OUT)
