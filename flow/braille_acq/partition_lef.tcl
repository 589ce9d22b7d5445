# acq_corr's LEF for the top: the whole block closed on its routing layers, except
# a clearance around each signal pin and the supply pins themselves
#   LEF_ODB=DATABASE LEF_OUT=FILE openroad -no_init -exit flow/braille_acq/partition_lef.tcl

# The stock abstract covers every layer that the partition uses with the block's
# shapes, bloated, its pins included. The detailed router then finds no access point
# for the block's first signal pin (DRT-0073), and the top's grid fills the gaps
# between the shapes. abstract_lef.py keeps the stock pins and writes one obstruction
# a layer with those clearances cut out, at the layer's minimum width for its rules.
read_db $::env(LEF_ODB)
write_abstract_lef $::env(LEF_OUT).stock
set tech [ord::get_db_tech]
set widths {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend widths [$layer getName]=[expr {[$layer getWidth] / double([$tech getDbUnitsPerMicron])}]
  }
}
puts [exec python3 [file dirname [info script]]/abstract_lef.py $::env(LEF_OUT).stock $::env(LEF_OUT) {*}$widths]
file delete $::env(LEF_OUT).stock
