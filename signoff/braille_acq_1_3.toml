# Braille-ACQ top level, release 1.3: the release 1.2 top with each cross-domain reset
# copy registered once more in its destination clock, as an ECO on the routed top
# (eco/ring_reset_eco.tcl, a change of metal and vias only on release 1.2's spare cells),
# placing the release 1.2 partition. Modes, budgets and macros
# are those of release 1.2; the design is the release 1.3 patched copy.
include = ["signoff/braille_acq.limits.toml", "signoff/braille_acq.bumps.toml"]
design = "build/release_1_3/design.json"
patience = 3

[vars]
top = "build/flow/braille_acq/results/asap7/braille_acq/ring"
start = "build/flow/braille_acq/results/asap7/braille_acq/spare"
corr_views = "build/flow/acq_corr/views_1_2"
corr_lef = "build/flow/braille_acq/acq_corr_lef/acq_corr.lef"
corr = "build/flow/acq_corr/results/asap7/acq_corr/spare"

# The ECO's database, and the synthesis of the patched RTL that equiv proves it against
[files]
synth = "build/release_1_3/synth/1_2_yosys.v"
odb = "$top/6_final.odb"
gds = "$top/6_final.gds"

# The release 1.2 top is the start. The ECO is a change of metal and vias only: it
# takes release 1.2's spare cells, so every cell and the fill keep their places.
[frozen]
start = "$start/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["V7", "M8", "V8", "M9"]
except = [
  # The two spare flops that became the registered copies, each a new sink of its clock's tree
  "spare_x18y21_sdfh", "spare_x17y21_sdfh",
]
reason = "each reset copy is registered by a spare flop of release 1.2, which leaves its tie net for a leaf of its destination clock's tree and so becomes a new sink of that tree"

# The stage's own targets: no cell added, removed, resized or moved, and the nets whose
# pins change (each copy's net, the new nets of the spare cells, the clusters' tie nets,
# the clock leaves, scan enables and chain links that the flops join, and the request
# flop's D net) with the wires that the router redraws beside them
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 80

# Modes
[[mode]]
name = "func"
sdc = ["constraints/braille_acq/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/braille_acq/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/braille_acq/bist.sdc"]

# Budgets that the specification leaves to us. In shift the core clock is ten
# times slower and every core port keeps its share of the cycle. The test
# controls are timed like the core ports, and chain 37 like the ring ports.
# In func and bist nobody samples the scan ports, so the neighbours take
# only 100 ps of the cycle.
[[timing.port]]
name = ["smp_valid", "smp_data*", "res_ready"]
modes = ["shift"]
input_ns = [0.0, 4.5]

[[timing.port]]
name = ["cand_valid", "cand_data*"]
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["res_valid", "res_data*", "smp_ready", "cand_ready"]
modes = ["shift"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["scan_in[37]"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = ["scan_out[37]"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["scan_en", "test_mode", "mbist_en"]
modes = ["func", "bist"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = ["mbist_done", "mbist_fail"]
modes = ["func", "bist"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["scan_in*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.1]

[[timing.port]]
name = ["scan_out*"]
modes = ["func", "bist"]
output_ns = [0.0, 0.1]

[[timing.port]]
name = ["scan_in*", "scan_en", "test_mode", "mbist_en"]
modes = ["shift"]
input_ns = [0.0, 4.5]

[[timing.port]]
name = ["scan_out*", "mbist_done", "mbist_fail"]
modes = ["shift"]
output_ns = [0.0, 5.0]

# A neighbouring block's mid-size buffer drives each input, and each output
# sees a neighbour's pin and a short wire
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Crossings between ring_clk and clk
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.req"]
reason = "the ring's request line, taken into the core by a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_acq_regs.ack", "u_acq_regs.link_up"]
reason = "the core's acknowledge and link lines, taken into the ring node by a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.req_write", "u_ring_node.req_addr", "u_ring_node.req_wdata"]
reason = "the request word, held from before the request line rises until the acknowledge is seen"

[[crossing]]
scheme = "qualified"
from = ["u_acq_regs.resp_status", "u_acq_regs.resp_rdata"]
reason = "the response word, written once with the acknowledge and held until the next request"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
reason = "both resets are asynchronous at the pin and are released by a reset synchronizer in each domain; the copy that each synchronizer brings into the other domain is registered once more in its destination clock before the handshake reads it, and the core reset's copy itself also resets the ring node's request line"

# The candidate word's bits 18:0 are reserved
[[allow]]
what = "unread_input"
names = ["cand_data[0]", "cand_data[1]", "cand_data[2]", "cand_data[3]", "cand_data[4]", "cand_data[5]", "cand_data[6]", "cand_data[7]", "cand_data[8]", "cand_data[9]", "cand_data[10]", "cand_data[11]", "cand_data[12]", "cand_data[13]", "cand_data[14]", "cand_data[15]", "cand_data[16]", "cand_data[17]", "cand_data[18]"]
reason = "the interface reserves candidate bits 18:0 and the queue ignores them"

# Scan is stitched in the layout
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's flops become scan flops after the floorplan and are stitched after global placement"

# Memories and the partition
[[macro]]
name = "fakeram7_256x256"
model = ["tb/macros/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.sv"]

[[macro]]
name = "acq_corr"
lef = "$corr_lef"
gds = "$corr/6_final.gds"
report = "build/signoff/acq_corr_1_2/report.json"
lib = { slow = "$corr_views/acq_corr_slow.lib", typical = "$corr_views/acq_corr_typ.lib", fast = "$corr_views/acq_corr_fast.lib" }

# Planted faults in the flush logic, each a patch over the release 1.3 copy
[[fault]]
name = "flush_drops_planned_read"
build = "make -s fault-source-1.3 FAULT=tests/faults/flush_drops_planned_read.patch"
fails = "bench:run/test=flush"

[[fault]]
name = "flush_keeps_read_in_f"
build = "make -s fault-source-1.3 FAULT=tests/faults/flush_keeps_read_in_f.patch"
fails = "bench:run/test=flush"

[[fault]]
name = "flush_keeps_port_register"
build = "make -s fault-source-1.3 FAULT=tests/faults/flush_keeps_port_register.patch"
fails = "bench:run/test=flush"

[[fault]]
name = "flush_drops_taken_in_f"
build = "make -s fault-source-1.3 FAULT=tests/faults/flush_drops_taken_in_f.patch"
fails = "bench:run/test=flush"

[[fault]]
name = "flush_pending_one_more"
build = "make -s fault-source-1.3 FAULT=tests/faults/flush_pending_one_more.patch"
fails = "bench:run/test=flush"

[[fault]]
name = "flush_pending_one_less"
build = "make -s fault-source-1.3 FAULT=tests/faults/flush_pending_one_less.patch"
fails = "bench:run/test=flush"

[[fault]]
name = "flush_empty_not_counted"
build = "make -s fault-source-1.3 FAULT=tests/faults/flush_empty_not_counted.patch"
fails = "bench:run/test=flush"

[[fault]]
name = "flush_full_ready_low"
build = "make -s fault-source-1.3 FAULT=tests/faults/flush_full_ready_low.patch"
fails = "bench:run/test=flush"

[[fault]]
name = "flush_before_arm"
build = "make -s fault-source-1.3 FAULT=tests/faults/flush_before_arm.patch"
fails = "bench:run/test=flush"

