# acq_corr correlator partition in release 1.2: the release 1.0 layout with spare
# clusters added by an all-layer ECO (eco/spare_eco.tcl), under the bench of the
# patched top of release 1.1
include = "signoff/acq_corr.limits.toml"
design = "build/release_1_1/acq_corr.json"

[vars]
part = "build/flow/acq_corr/results/asap7/acq_corr/spare"
start = "build/flow/acq_corr/results/asap7/acq_corr/eco"

# The netlist is release 1.0's synthesis: the spares are cells of the layout only
[files]
synth = "$start/1_2_yosys.v"
odb = "$part/6_final.odb"
gds = "$part/6_final.gds"

# The start is the database that the spare stage read. Pins, outline, every start
# cell's place and the clock tree stay. Of the layers only V5 and M6 are kept: they
# carry the grid and no signal wire, while M1, M2 and M5 hold the grid's rails and
# straps beside the tie nets and the wires routed again, and are left to the grid and
# IR checks.
[frozen]
start = "$start/6_final.odb"
keep = ["pins", "outline", "placement", "clock_tree"]
layers = ["V5", "M6"]
except = ["spare_*"]
reason = "the spare clusters are new cells, each named spare_CLUSTER_KIND, with their tie nets; no start cell moves"

# The stage's own targets: 75 clusters of 14 cells, and nothing of the start removed,
# resized or moved. The stage routes 151 nets again (150 tie nets and one without pin
# access); the router also redraws wires beside them, and the first full run of the
# stage counted 460 nets whose wires changed.
[[goal]]
figure = "cells_added"
max = 1050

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
max = 500

# Modes
[[mode]]
name = "func"
sdc = ["constraints/acq_corr/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/acq_corr/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/acq_corr/bist.sdc"]

# Port budgets
# Every port meets a register of the top's, so each side gets half the cycle.
[[timing.port]]
name = "*"
modes = ["func", "bist"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Sum SRAMs
[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace plain ones after floorplan, and the chains are stitched after global placement"


# IR sources: the top feeds the partition where its M7 straps cross our M6 straps.
# Listed by flow/acq_corr/ir_sources.tcl from the floorplan; both grids count from the partition's origin.
[power]
# VDD: 242 crossings on 22 straps
sources.VDD = [
  ["M6", 8.100, 1.977], ["M6", 18.900, 1.977], ["M6", 29.700, 1.977], ["M6", 40.500, 1.977], ["M6", 51.300, 1.977], ["M6", 62.100, 1.977], ["M6", 72.900, 1.977], ["M6", 83.700, 1.977], ["M6", 94.500, 1.977], ["M6", 105.300, 1.977], ["M6", 116.100, 1.977],
  ["M6", 8.100, 7.377], ["M6", 18.900, 7.377], ["M6", 29.700, 7.377], ["M6", 40.500, 7.377], ["M6", 51.300, 7.377], ["M6", 62.100, 7.377], ["M6", 72.900, 7.377], ["M6", 83.700, 7.377], ["M6", 94.500, 7.377], ["M6", 105.300, 7.377], ["M6", 116.100, 7.377],
  ["M6", 8.100, 12.777], ["M6", 18.900, 12.777], ["M6", 29.700, 12.777], ["M6", 40.500, 12.777], ["M6", 51.300, 12.777], ["M6", 62.100, 12.777], ["M6", 72.900, 12.777], ["M6", 83.700, 12.777], ["M6", 94.500, 12.777], ["M6", 105.300, 12.777], ["M6", 116.100, 12.777],
  ["M6", 8.100, 18.177], ["M6", 18.900, 18.177], ["M6", 29.700, 18.177], ["M6", 40.500, 18.177], ["M6", 51.300, 18.177], ["M6", 62.100, 18.177], ["M6", 72.900, 18.177], ["M6", 83.700, 18.177], ["M6", 94.500, 18.177], ["M6", 105.300, 18.177], ["M6", 116.100, 18.177],
  ["M6", 8.100, 23.577], ["M6", 18.900, 23.577], ["M6", 29.700, 23.577], ["M6", 40.500, 23.577], ["M6", 51.300, 23.577], ["M6", 62.100, 23.577], ["M6", 72.900, 23.577], ["M6", 83.700, 23.577], ["M6", 94.500, 23.577], ["M6", 105.300, 23.577], ["M6", 116.100, 23.577],
  ["M6", 8.100, 28.977], ["M6", 18.900, 28.977], ["M6", 29.700, 28.977], ["M6", 40.500, 28.977], ["M6", 51.300, 28.977], ["M6", 62.100, 28.977], ["M6", 72.900, 28.977], ["M6", 83.700, 28.977], ["M6", 94.500, 28.977], ["M6", 105.300, 28.977], ["M6", 116.100, 28.977],
  ["M6", 8.100, 34.377], ["M6", 18.900, 34.377], ["M6", 29.700, 34.377], ["M6", 40.500, 34.377], ["M6", 51.300, 34.377], ["M6", 62.100, 34.377], ["M6", 72.900, 34.377], ["M6", 83.700, 34.377], ["M6", 94.500, 34.377], ["M6", 105.300, 34.377], ["M6", 116.100, 34.377],
  ["M6", 8.100, 39.777], ["M6", 18.900, 39.777], ["M6", 29.700, 39.777], ["M6", 40.500, 39.777], ["M6", 51.300, 39.777], ["M6", 62.100, 39.777], ["M6", 72.900, 39.777], ["M6", 83.700, 39.777], ["M6", 94.500, 39.777], ["M6", 105.300, 39.777], ["M6", 116.100, 39.777],
  ["M6", 8.100, 45.177], ["M6", 18.900, 45.177], ["M6", 29.700, 45.177], ["M6", 40.500, 45.177], ["M6", 51.300, 45.177], ["M6", 62.100, 45.177], ["M6", 72.900, 45.177], ["M6", 83.700, 45.177], ["M6", 94.500, 45.177], ["M6", 105.300, 45.177], ["M6", 116.100, 45.177],
  ["M6", 8.100, 50.577], ["M6", 18.900, 50.577], ["M6", 29.700, 50.577], ["M6", 40.500, 50.577], ["M6", 51.300, 50.577], ["M6", 62.100, 50.577], ["M6", 72.900, 50.577], ["M6", 83.700, 50.577], ["M6", 94.500, 50.577], ["M6", 105.300, 50.577], ["M6", 116.100, 50.577],
  ["M6", 8.100, 55.977], ["M6", 18.900, 55.977], ["M6", 29.700, 55.977], ["M6", 40.500, 55.977], ["M6", 51.300, 55.977], ["M6", 62.100, 55.977], ["M6", 72.900, 55.977], ["M6", 83.700, 55.977], ["M6", 94.500, 55.977], ["M6", 105.300, 55.977], ["M6", 116.100, 55.977],
  ["M6", 8.100, 61.377], ["M6", 18.900, 61.377], ["M6", 29.700, 61.377], ["M6", 40.500, 61.377], ["M6", 51.300, 61.377], ["M6", 62.100, 61.377], ["M6", 72.900, 61.377], ["M6", 83.700, 61.377], ["M6", 94.500, 61.377], ["M6", 105.300, 61.377], ["M6", 116.100, 61.377],
  ["M6", 8.100, 66.777], ["M6", 18.900, 66.777], ["M6", 29.700, 66.777], ["M6", 40.500, 66.777], ["M6", 51.300, 66.777], ["M6", 62.100, 66.777], ["M6", 72.900, 66.777], ["M6", 83.700, 66.777], ["M6", 94.500, 66.777], ["M6", 105.300, 66.777], ["M6", 116.100, 66.777],
  ["M6", 8.100, 72.177], ["M6", 18.900, 72.177], ["M6", 29.700, 72.177], ["M6", 40.500, 72.177], ["M6", 51.300, 72.177], ["M6", 62.100, 72.177], ["M6", 72.900, 72.177], ["M6", 83.700, 72.177], ["M6", 94.500, 72.177], ["M6", 105.300, 72.177], ["M6", 116.100, 72.177],
  ["M6", 8.100, 77.577], ["M6", 18.900, 77.577], ["M6", 29.700, 77.577], ["M6", 40.500, 77.577], ["M6", 51.300, 77.577], ["M6", 62.100, 77.577], ["M6", 72.900, 77.577], ["M6", 83.700, 77.577], ["M6", 94.500, 77.577], ["M6", 105.300, 77.577], ["M6", 116.100, 77.577],
  ["M6", 8.100, 82.977], ["M6", 18.900, 82.977], ["M6", 29.700, 82.977], ["M6", 40.500, 82.977], ["M6", 51.300, 82.977], ["M6", 62.100, 82.977], ["M6", 72.900, 82.977], ["M6", 83.700, 82.977], ["M6", 94.500, 82.977], ["M6", 105.300, 82.977], ["M6", 116.100, 82.977],
  ["M6", 8.100, 88.377], ["M6", 18.900, 88.377], ["M6", 29.700, 88.377], ["M6", 40.500, 88.377], ["M6", 51.300, 88.377], ["M6", 62.100, 88.377], ["M6", 72.900, 88.377], ["M6", 83.700, 88.377], ["M6", 94.500, 88.377], ["M6", 105.300, 88.377], ["M6", 116.100, 88.377],
  ["M6", 8.100, 93.777], ["M6", 18.900, 93.777], ["M6", 29.700, 93.777], ["M6", 40.500, 93.777], ["M6", 51.300, 93.777], ["M6", 62.100, 93.777], ["M6", 72.900, 93.777], ["M6", 83.700, 93.777], ["M6", 94.500, 93.777], ["M6", 105.300, 93.777], ["M6", 116.100, 93.777],
  ["M6", 8.100, 99.177], ["M6", 18.900, 99.177], ["M6", 29.700, 99.177], ["M6", 40.500, 99.177], ["M6", 51.300, 99.177], ["M6", 62.100, 99.177], ["M6", 72.900, 99.177], ["M6", 83.700, 99.177], ["M6", 94.500, 99.177], ["M6", 105.300, 99.177], ["M6", 116.100, 99.177],
  ["M6", 8.100, 104.577], ["M6", 18.900, 104.577], ["M6", 29.700, 104.577], ["M6", 40.500, 104.577], ["M6", 51.300, 104.577], ["M6", 62.100, 104.577], ["M6", 72.900, 104.577], ["M6", 83.700, 104.577], ["M6", 94.500, 104.577], ["M6", 105.300, 104.577], ["M6", 116.100, 104.577],
  ["M6", 8.100, 109.977], ["M6", 18.900, 109.977], ["M6", 29.700, 109.977], ["M6", 40.500, 109.977], ["M6", 51.300, 109.977], ["M6", 62.100, 109.977], ["M6", 72.900, 109.977], ["M6", 83.700, 109.977], ["M6", 94.500, 109.977], ["M6", 105.300, 109.977], ["M6", 116.100, 109.977],
  ["M6", 8.100, 115.377], ["M6", 18.900, 115.377], ["M6", 29.700, 115.377], ["M6", 40.500, 115.377], ["M6", 51.300, 115.377], ["M6", 62.100, 115.377], ["M6", 72.900, 115.377], ["M6", 83.700, 115.377], ["M6", 94.500, 115.377], ["M6", 105.300, 115.377], ["M6", 116.100, 115.377],
]
# VSS: 242 crossings on 22 straps
sources.VSS = [
  ["M6", 2.700, 1.593], ["M6", 13.500, 1.593], ["M6", 24.300, 1.593], ["M6", 35.100, 1.593], ["M6", 45.900, 1.593], ["M6", 56.700, 1.593], ["M6", 67.500, 1.593], ["M6", 78.300, 1.593], ["M6", 89.100, 1.593], ["M6", 99.900, 1.593], ["M6", 110.700, 1.593],
  ["M6", 2.700, 6.993], ["M6", 13.500, 6.993], ["M6", 24.300, 6.993], ["M6", 35.100, 6.993], ["M6", 45.900, 6.993], ["M6", 56.700, 6.993], ["M6", 67.500, 6.993], ["M6", 78.300, 6.993], ["M6", 89.100, 6.993], ["M6", 99.900, 6.993], ["M6", 110.700, 6.993],
  ["M6", 2.700, 12.393], ["M6", 13.500, 12.393], ["M6", 24.300, 12.393], ["M6", 35.100, 12.393], ["M6", 45.900, 12.393], ["M6", 56.700, 12.393], ["M6", 67.500, 12.393], ["M6", 78.300, 12.393], ["M6", 89.100, 12.393], ["M6", 99.900, 12.393], ["M6", 110.700, 12.393],
  ["M6", 2.700, 17.793], ["M6", 13.500, 17.793], ["M6", 24.300, 17.793], ["M6", 35.100, 17.793], ["M6", 45.900, 17.793], ["M6", 56.700, 17.793], ["M6", 67.500, 17.793], ["M6", 78.300, 17.793], ["M6", 89.100, 17.793], ["M6", 99.900, 17.793], ["M6", 110.700, 17.793],
  ["M6", 2.700, 23.193], ["M6", 13.500, 23.193], ["M6", 24.300, 23.193], ["M6", 35.100, 23.193], ["M6", 45.900, 23.193], ["M6", 56.700, 23.193], ["M6", 67.500, 23.193], ["M6", 78.300, 23.193], ["M6", 89.100, 23.193], ["M6", 99.900, 23.193], ["M6", 110.700, 23.193],
  ["M6", 2.700, 28.593], ["M6", 13.500, 28.593], ["M6", 24.300, 28.593], ["M6", 35.100, 28.593], ["M6", 45.900, 28.593], ["M6", 56.700, 28.593], ["M6", 67.500, 28.593], ["M6", 78.300, 28.593], ["M6", 89.100, 28.593], ["M6", 99.900, 28.593], ["M6", 110.700, 28.593],
  ["M6", 2.700, 33.993], ["M6", 13.500, 33.993], ["M6", 24.300, 33.993], ["M6", 35.100, 33.993], ["M6", 45.900, 33.993], ["M6", 56.700, 33.993], ["M6", 67.500, 33.993], ["M6", 78.300, 33.993], ["M6", 89.100, 33.993], ["M6", 99.900, 33.993], ["M6", 110.700, 33.993],
  ["M6", 2.700, 39.393], ["M6", 13.500, 39.393], ["M6", 24.300, 39.393], ["M6", 35.100, 39.393], ["M6", 45.900, 39.393], ["M6", 56.700, 39.393], ["M6", 67.500, 39.393], ["M6", 78.300, 39.393], ["M6", 89.100, 39.393], ["M6", 99.900, 39.393], ["M6", 110.700, 39.393],
  ["M6", 2.700, 44.793], ["M6", 13.500, 44.793], ["M6", 24.300, 44.793], ["M6", 35.100, 44.793], ["M6", 45.900, 44.793], ["M6", 56.700, 44.793], ["M6", 67.500, 44.793], ["M6", 78.300, 44.793], ["M6", 89.100, 44.793], ["M6", 99.900, 44.793], ["M6", 110.700, 44.793],
  ["M6", 2.700, 50.193], ["M6", 13.500, 50.193], ["M6", 24.300, 50.193], ["M6", 35.100, 50.193], ["M6", 45.900, 50.193], ["M6", 56.700, 50.193], ["M6", 67.500, 50.193], ["M6", 78.300, 50.193], ["M6", 89.100, 50.193], ["M6", 99.900, 50.193], ["M6", 110.700, 50.193],
  ["M6", 2.700, 55.593], ["M6", 13.500, 55.593], ["M6", 24.300, 55.593], ["M6", 35.100, 55.593], ["M6", 45.900, 55.593], ["M6", 56.700, 55.593], ["M6", 67.500, 55.593], ["M6", 78.300, 55.593], ["M6", 89.100, 55.593], ["M6", 99.900, 55.593], ["M6", 110.700, 55.593],
  ["M6", 2.700, 60.993], ["M6", 13.500, 60.993], ["M6", 24.300, 60.993], ["M6", 35.100, 60.993], ["M6", 45.900, 60.993], ["M6", 56.700, 60.993], ["M6", 67.500, 60.993], ["M6", 78.300, 60.993], ["M6", 89.100, 60.993], ["M6", 99.900, 60.993], ["M6", 110.700, 60.993],
  ["M6", 2.700, 66.393], ["M6", 13.500, 66.393], ["M6", 24.300, 66.393], ["M6", 35.100, 66.393], ["M6", 45.900, 66.393], ["M6", 56.700, 66.393], ["M6", 67.500, 66.393], ["M6", 78.300, 66.393], ["M6", 89.100, 66.393], ["M6", 99.900, 66.393], ["M6", 110.700, 66.393],
  ["M6", 2.700, 71.793], ["M6", 13.500, 71.793], ["M6", 24.300, 71.793], ["M6", 35.100, 71.793], ["M6", 45.900, 71.793], ["M6", 56.700, 71.793], ["M6", 67.500, 71.793], ["M6", 78.300, 71.793], ["M6", 89.100, 71.793], ["M6", 99.900, 71.793], ["M6", 110.700, 71.793],
  ["M6", 2.700, 77.193], ["M6", 13.500, 77.193], ["M6", 24.300, 77.193], ["M6", 35.100, 77.193], ["M6", 45.900, 77.193], ["M6", 56.700, 77.193], ["M6", 67.500, 77.193], ["M6", 78.300, 77.193], ["M6", 89.100, 77.193], ["M6", 99.900, 77.193], ["M6", 110.700, 77.193],
  ["M6", 2.700, 82.593], ["M6", 13.500, 82.593], ["M6", 24.300, 82.593], ["M6", 35.100, 82.593], ["M6", 45.900, 82.593], ["M6", 56.700, 82.593], ["M6", 67.500, 82.593], ["M6", 78.300, 82.593], ["M6", 89.100, 82.593], ["M6", 99.900, 82.593], ["M6", 110.700, 82.593],
  ["M6", 2.700, 87.993], ["M6", 13.500, 87.993], ["M6", 24.300, 87.993], ["M6", 35.100, 87.993], ["M6", 45.900, 87.993], ["M6", 56.700, 87.993], ["M6", 67.500, 87.993], ["M6", 78.300, 87.993], ["M6", 89.100, 87.993], ["M6", 99.900, 87.993], ["M6", 110.700, 87.993],
  ["M6", 2.700, 93.393], ["M6", 13.500, 93.393], ["M6", 24.300, 93.393], ["M6", 35.100, 93.393], ["M6", 45.900, 93.393], ["M6", 56.700, 93.393], ["M6", 67.500, 93.393], ["M6", 78.300, 93.393], ["M6", 89.100, 93.393], ["M6", 99.900, 93.393], ["M6", 110.700, 93.393],
  ["M6", 2.700, 98.793], ["M6", 13.500, 98.793], ["M6", 24.300, 98.793], ["M6", 35.100, 98.793], ["M6", 45.900, 98.793], ["M6", 56.700, 98.793], ["M6", 67.500, 98.793], ["M6", 78.300, 98.793], ["M6", 89.100, 98.793], ["M6", 99.900, 98.793], ["M6", 110.700, 98.793],
  ["M6", 2.700, 104.193], ["M6", 13.500, 104.193], ["M6", 24.300, 104.193], ["M6", 35.100, 104.193], ["M6", 45.900, 104.193], ["M6", 56.700, 104.193], ["M6", 67.500, 104.193], ["M6", 78.300, 104.193], ["M6", 89.100, 104.193], ["M6", 99.900, 104.193], ["M6", 110.700, 104.193],
  ["M6", 2.700, 109.593], ["M6", 13.500, 109.593], ["M6", 24.300, 109.593], ["M6", 35.100, 109.593], ["M6", 45.900, 109.593], ["M6", 56.700, 109.593], ["M6", 67.500, 109.593], ["M6", 78.300, 109.593], ["M6", 89.100, 109.593], ["M6", 99.900, 109.593], ["M6", 110.700, 109.593],
  ["M6", 2.700, 114.993], ["M6", 13.500, 114.993], ["M6", 24.300, 114.993], ["M6", 35.100, 114.993], ["M6", 45.900, 114.993], ["M6", 56.700, 114.993], ["M6", 67.500, 114.993], ["M6", 78.300, 114.993], ["M6", 89.100, 114.993], ["M6", 99.900, 114.993], ["M6", 110.700, 114.993],
]

# SRAMs of the top, simulated in the top's bench around this partition
[[macro]]
name = "fakeram7_256x256"
model = ["tb/macros/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.sv"]

# The partition's clock gates take scan_en as their test enable, so test_mode reaches
# nothing inside it; the port stays because the interface gives every partition one.
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the clock gates open on scan_en in shift, so test_mode has no load in the partition; the port follows the interface"

# Planted faults in the flush logic, each a patch over the patched copy
[[fault]]
name = "flush_drops_planned_read"
build = "make -s fault-source FAULT=tests/faults/flush_drops_planned_read.patch"
fails = "bench:run/test=flush"

[[fault]]
name = "flush_keeps_read_in_f"
build = "make -s fault-source FAULT=tests/faults/flush_keeps_read_in_f.patch"
fails = "bench:run/test=flush"

[[fault]]
name = "flush_keeps_port_register"
build = "make -s fault-source FAULT=tests/faults/flush_keeps_port_register.patch"
fails = "bench:run/test=flush"

[[fault]]
name = "flush_drops_taken_in_f"
build = "make -s fault-source FAULT=tests/faults/flush_drops_taken_in_f.patch"
fails = "bench:run/test=flush"

[[fault]]
name = "flush_pending_one_more"
build = "make -s fault-source FAULT=tests/faults/flush_pending_one_more.patch"
fails = "bench:run/test=flush"

[[fault]]
name = "flush_pending_one_less"
build = "make -s fault-source FAULT=tests/faults/flush_pending_one_less.patch"
fails = "bench:run/test=flush"

[[fault]]
name = "flush_empty_not_counted"
build = "make -s fault-source FAULT=tests/faults/flush_empty_not_counted.patch"
fails = "bench:run/test=flush"

[[fault]]
name = "flush_full_ready_low"
build = "make -s fault-source FAULT=tests/faults/flush_full_ready_low.patch"
fails = "bench:run/test=flush"

[[fault]]
name = "flush_before_arm"
build = "make -s fault-source FAULT=tests/faults/flush_before_arm.patch"
fails = "bench:run/test=flush"

