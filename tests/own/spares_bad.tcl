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
# The edit needs the cluster's cells and tie nets free of dont_touch
foreach net [$block getNets] {
  if {[string match spare_${cluster}_* [$net getName]]} {
    $net setDoNotTouch 0
  }
}
switch $::env(SPARES_BAD) {
  cluster {
    foreach name $spares {
      if {[string match spare_${cluster}_* $name]} {
        set inst [$block findInst $name]
        $inst setDoNotTouch 0
        odb::dbInst_destroy $inst
      }
    }
    puts "spares_bad: cluster $cluster removed"
  }
  used {
    set net [odb::dbNet_create $block probe_net]
    foreach kind {nand2 inv1} {
      [$block findInst spare_${cluster}_$kind] setDoNotTouch 0
    }
    [[$block findInst spare_${cluster}_nand2] findITerm Y] connect $net
    [[$block findInst spare_${cluster}_inv1] findITerm A] connect $net
    foreach kind {nand2 inv1} {
      [$block findInst spare_${cluster}_$kind] setDoNotTouch 1
    }
    puts "spares_bad: spare_${cluster}_nand2/Y drives spare_${cluster}_inv1/A"
  }
  default {
    puts "spares_bad: SPARES_BAD is $::env(SPARES_BAD), not cluster or used"
    exit 1
  }
}
write_db $::env(SPARES_OUT)
