# acq_corr's LEF for the top, with the partition's own shapes as obstructions
#   LEF_ODB=DATABASE LEF_OUT=FILE openroad -no_init -exit flow/braille_acq/partition_lef.tcl

# The stock abstract covers every layer that the partition uses with one obstruction over
# the whole block, its pins included. The detailed router then finds no access point for
# the block's first signal pin (DRT-0073), whatever its shape, place, net or pin order.
# With the real shapes as obstructions every pin is reached.
read_db $::env(LEF_ODB)
write_abstract_lef $::env(LEF_OUT).merged

# The merged obstructions also cover the wire that joins each pin inside the block, so a
# top wire that ends on a pin sees a foreign shape in its end-of-line keep-out (t15: 46
# markers at the north pins). The exact shapes of the pin layers let pin_wires.py move
# each pin's own wire into the pin.
write_abstract_lef -bloat_factor 0 $::env(LEF_OUT).exact
puts [exec python3 [file dirname [info script]]/pin_wires.py $::env(LEF_OUT).merged $::env(LEF_OUT).exact $::env(LEF_OUT)]
file delete $::env(LEF_OUT).merged $::env(LEF_OUT).exact
