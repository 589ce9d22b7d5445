# acq_corr correlator partition
include = "signoff/acq_corr.limits.toml"
design = "designs/acq_corr.json"

[files]
synth = "build/flow/acq_corr/results/asap7/acq_corr/base/1_2_yosys.v"
odb = "build/flow/acq_corr/results/asap7/acq_corr/base/6_final.odb"
gds = "build/flow/acq_corr/results/asap7/acq_corr/base/6_final.gds"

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
# VDD: 484 crossings on 22 straps
sources.VDD = [
  ["M6", 4.050, 1.977], ["M6", 9.450, 1.977], ["M6", 14.850, 1.977], ["M6", 20.250, 1.977], ["M6", 25.650, 1.977], ["M6", 31.050, 1.977], ["M6", 36.450, 1.977], ["M6", 41.850, 1.977], ["M6", 47.250, 1.977], ["M6", 52.650, 1.977], ["M6", 58.050, 1.977], ["M6", 63.450, 1.977], ["M6", 68.850, 1.977], ["M6", 74.250, 1.977], ["M6", 79.650, 1.977], ["M6", 85.050, 1.977], ["M6", 90.450, 1.977], ["M6", 95.850, 1.977], ["M6", 101.250, 1.977], ["M6", 106.650, 1.977], ["M6", 112.050, 1.977], ["M6", 117.450, 1.977],
  ["M6", 4.050, 7.377], ["M6", 9.450, 7.377], ["M6", 14.850, 7.377], ["M6", 20.250, 7.377], ["M6", 25.650, 7.377], ["M6", 31.050, 7.377], ["M6", 36.450, 7.377], ["M6", 41.850, 7.377], ["M6", 47.250, 7.377], ["M6", 52.650, 7.377], ["M6", 58.050, 7.377], ["M6", 63.450, 7.377], ["M6", 68.850, 7.377], ["M6", 74.250, 7.377], ["M6", 79.650, 7.377], ["M6", 85.050, 7.377], ["M6", 90.450, 7.377], ["M6", 95.850, 7.377], ["M6", 101.250, 7.377], ["M6", 106.650, 7.377], ["M6", 112.050, 7.377], ["M6", 117.450, 7.377],
  ["M6", 4.050, 12.777], ["M6", 9.450, 12.777], ["M6", 14.850, 12.777], ["M6", 20.250, 12.777], ["M6", 25.650, 12.777], ["M6", 31.050, 12.777], ["M6", 36.450, 12.777], ["M6", 41.850, 12.777], ["M6", 47.250, 12.777], ["M6", 52.650, 12.777], ["M6", 58.050, 12.777], ["M6", 63.450, 12.777], ["M6", 68.850, 12.777], ["M6", 74.250, 12.777], ["M6", 79.650, 12.777], ["M6", 85.050, 12.777], ["M6", 90.450, 12.777], ["M6", 95.850, 12.777], ["M6", 101.250, 12.777], ["M6", 106.650, 12.777], ["M6", 112.050, 12.777], ["M6", 117.450, 12.777],
  ["M6", 4.050, 18.177], ["M6", 9.450, 18.177], ["M6", 14.850, 18.177], ["M6", 20.250, 18.177], ["M6", 25.650, 18.177], ["M6", 31.050, 18.177], ["M6", 36.450, 18.177], ["M6", 41.850, 18.177], ["M6", 47.250, 18.177], ["M6", 52.650, 18.177], ["M6", 58.050, 18.177], ["M6", 63.450, 18.177], ["M6", 68.850, 18.177], ["M6", 74.250, 18.177], ["M6", 79.650, 18.177], ["M6", 85.050, 18.177], ["M6", 90.450, 18.177], ["M6", 95.850, 18.177], ["M6", 101.250, 18.177], ["M6", 106.650, 18.177], ["M6", 112.050, 18.177], ["M6", 117.450, 18.177],
  ["M6", 4.050, 23.577], ["M6", 9.450, 23.577], ["M6", 14.850, 23.577], ["M6", 20.250, 23.577], ["M6", 25.650, 23.577], ["M6", 31.050, 23.577], ["M6", 36.450, 23.577], ["M6", 41.850, 23.577], ["M6", 47.250, 23.577], ["M6", 52.650, 23.577], ["M6", 58.050, 23.577], ["M6", 63.450, 23.577], ["M6", 68.850, 23.577], ["M6", 74.250, 23.577], ["M6", 79.650, 23.577], ["M6", 85.050, 23.577], ["M6", 90.450, 23.577], ["M6", 95.850, 23.577], ["M6", 101.250, 23.577], ["M6", 106.650, 23.577], ["M6", 112.050, 23.577], ["M6", 117.450, 23.577],
  ["M6", 4.050, 28.977], ["M6", 9.450, 28.977], ["M6", 14.850, 28.977], ["M6", 20.250, 28.977], ["M6", 25.650, 28.977], ["M6", 31.050, 28.977], ["M6", 36.450, 28.977], ["M6", 41.850, 28.977], ["M6", 47.250, 28.977], ["M6", 52.650, 28.977], ["M6", 58.050, 28.977], ["M6", 63.450, 28.977], ["M6", 68.850, 28.977], ["M6", 74.250, 28.977], ["M6", 79.650, 28.977], ["M6", 85.050, 28.977], ["M6", 90.450, 28.977], ["M6", 95.850, 28.977], ["M6", 101.250, 28.977], ["M6", 106.650, 28.977], ["M6", 112.050, 28.977], ["M6", 117.450, 28.977],
  ["M6", 4.050, 34.377], ["M6", 9.450, 34.377], ["M6", 14.850, 34.377], ["M6", 20.250, 34.377], ["M6", 25.650, 34.377], ["M6", 31.050, 34.377], ["M6", 36.450, 34.377], ["M6", 41.850, 34.377], ["M6", 47.250, 34.377], ["M6", 52.650, 34.377], ["M6", 58.050, 34.377], ["M6", 63.450, 34.377], ["M6", 68.850, 34.377], ["M6", 74.250, 34.377], ["M6", 79.650, 34.377], ["M6", 85.050, 34.377], ["M6", 90.450, 34.377], ["M6", 95.850, 34.377], ["M6", 101.250, 34.377], ["M6", 106.650, 34.377], ["M6", 112.050, 34.377], ["M6", 117.450, 34.377],
  ["M6", 4.050, 39.777], ["M6", 9.450, 39.777], ["M6", 14.850, 39.777], ["M6", 20.250, 39.777], ["M6", 25.650, 39.777], ["M6", 31.050, 39.777], ["M6", 36.450, 39.777], ["M6", 41.850, 39.777], ["M6", 47.250, 39.777], ["M6", 52.650, 39.777], ["M6", 58.050, 39.777], ["M6", 63.450, 39.777], ["M6", 68.850, 39.777], ["M6", 74.250, 39.777], ["M6", 79.650, 39.777], ["M6", 85.050, 39.777], ["M6", 90.450, 39.777], ["M6", 95.850, 39.777], ["M6", 101.250, 39.777], ["M6", 106.650, 39.777], ["M6", 112.050, 39.777], ["M6", 117.450, 39.777],
  ["M6", 4.050, 45.177], ["M6", 9.450, 45.177], ["M6", 14.850, 45.177], ["M6", 20.250, 45.177], ["M6", 25.650, 45.177], ["M6", 31.050, 45.177], ["M6", 36.450, 45.177], ["M6", 41.850, 45.177], ["M6", 47.250, 45.177], ["M6", 52.650, 45.177], ["M6", 58.050, 45.177], ["M6", 63.450, 45.177], ["M6", 68.850, 45.177], ["M6", 74.250, 45.177], ["M6", 79.650, 45.177], ["M6", 85.050, 45.177], ["M6", 90.450, 45.177], ["M6", 95.850, 45.177], ["M6", 101.250, 45.177], ["M6", 106.650, 45.177], ["M6", 112.050, 45.177], ["M6", 117.450, 45.177],
  ["M6", 4.050, 50.577], ["M6", 9.450, 50.577], ["M6", 14.850, 50.577], ["M6", 20.250, 50.577], ["M6", 25.650, 50.577], ["M6", 31.050, 50.577], ["M6", 36.450, 50.577], ["M6", 41.850, 50.577], ["M6", 47.250, 50.577], ["M6", 52.650, 50.577], ["M6", 58.050, 50.577], ["M6", 63.450, 50.577], ["M6", 68.850, 50.577], ["M6", 74.250, 50.577], ["M6", 79.650, 50.577], ["M6", 85.050, 50.577], ["M6", 90.450, 50.577], ["M6", 95.850, 50.577], ["M6", 101.250, 50.577], ["M6", 106.650, 50.577], ["M6", 112.050, 50.577], ["M6", 117.450, 50.577],
  ["M6", 4.050, 55.977], ["M6", 9.450, 55.977], ["M6", 14.850, 55.977], ["M6", 20.250, 55.977], ["M6", 25.650, 55.977], ["M6", 31.050, 55.977], ["M6", 36.450, 55.977], ["M6", 41.850, 55.977], ["M6", 47.250, 55.977], ["M6", 52.650, 55.977], ["M6", 58.050, 55.977], ["M6", 63.450, 55.977], ["M6", 68.850, 55.977], ["M6", 74.250, 55.977], ["M6", 79.650, 55.977], ["M6", 85.050, 55.977], ["M6", 90.450, 55.977], ["M6", 95.850, 55.977], ["M6", 101.250, 55.977], ["M6", 106.650, 55.977], ["M6", 112.050, 55.977], ["M6", 117.450, 55.977],
  ["M6", 4.050, 61.377], ["M6", 9.450, 61.377], ["M6", 14.850, 61.377], ["M6", 20.250, 61.377], ["M6", 25.650, 61.377], ["M6", 31.050, 61.377], ["M6", 36.450, 61.377], ["M6", 41.850, 61.377], ["M6", 47.250, 61.377], ["M6", 52.650, 61.377], ["M6", 58.050, 61.377], ["M6", 63.450, 61.377], ["M6", 68.850, 61.377], ["M6", 74.250, 61.377], ["M6", 79.650, 61.377], ["M6", 85.050, 61.377], ["M6", 90.450, 61.377], ["M6", 95.850, 61.377], ["M6", 101.250, 61.377], ["M6", 106.650, 61.377], ["M6", 112.050, 61.377], ["M6", 117.450, 61.377],
  ["M6", 4.050, 66.777], ["M6", 9.450, 66.777], ["M6", 14.850, 66.777], ["M6", 20.250, 66.777], ["M6", 25.650, 66.777], ["M6", 31.050, 66.777], ["M6", 36.450, 66.777], ["M6", 41.850, 66.777], ["M6", 47.250, 66.777], ["M6", 52.650, 66.777], ["M6", 58.050, 66.777], ["M6", 63.450, 66.777], ["M6", 68.850, 66.777], ["M6", 74.250, 66.777], ["M6", 79.650, 66.777], ["M6", 85.050, 66.777], ["M6", 90.450, 66.777], ["M6", 95.850, 66.777], ["M6", 101.250, 66.777], ["M6", 106.650, 66.777], ["M6", 112.050, 66.777], ["M6", 117.450, 66.777],
  ["M6", 4.050, 72.177], ["M6", 9.450, 72.177], ["M6", 14.850, 72.177], ["M6", 20.250, 72.177], ["M6", 25.650, 72.177], ["M6", 31.050, 72.177], ["M6", 36.450, 72.177], ["M6", 41.850, 72.177], ["M6", 47.250, 72.177], ["M6", 52.650, 72.177], ["M6", 58.050, 72.177], ["M6", 63.450, 72.177], ["M6", 68.850, 72.177], ["M6", 74.250, 72.177], ["M6", 79.650, 72.177], ["M6", 85.050, 72.177], ["M6", 90.450, 72.177], ["M6", 95.850, 72.177], ["M6", 101.250, 72.177], ["M6", 106.650, 72.177], ["M6", 112.050, 72.177], ["M6", 117.450, 72.177],
  ["M6", 4.050, 77.577], ["M6", 9.450, 77.577], ["M6", 14.850, 77.577], ["M6", 20.250, 77.577], ["M6", 25.650, 77.577], ["M6", 31.050, 77.577], ["M6", 36.450, 77.577], ["M6", 41.850, 77.577], ["M6", 47.250, 77.577], ["M6", 52.650, 77.577], ["M6", 58.050, 77.577], ["M6", 63.450, 77.577], ["M6", 68.850, 77.577], ["M6", 74.250, 77.577], ["M6", 79.650, 77.577], ["M6", 85.050, 77.577], ["M6", 90.450, 77.577], ["M6", 95.850, 77.577], ["M6", 101.250, 77.577], ["M6", 106.650, 77.577], ["M6", 112.050, 77.577], ["M6", 117.450, 77.577],
  ["M6", 4.050, 82.977], ["M6", 9.450, 82.977], ["M6", 14.850, 82.977], ["M6", 20.250, 82.977], ["M6", 25.650, 82.977], ["M6", 31.050, 82.977], ["M6", 36.450, 82.977], ["M6", 41.850, 82.977], ["M6", 47.250, 82.977], ["M6", 52.650, 82.977], ["M6", 58.050, 82.977], ["M6", 63.450, 82.977], ["M6", 68.850, 82.977], ["M6", 74.250, 82.977], ["M6", 79.650, 82.977], ["M6", 85.050, 82.977], ["M6", 90.450, 82.977], ["M6", 95.850, 82.977], ["M6", 101.250, 82.977], ["M6", 106.650, 82.977], ["M6", 112.050, 82.977], ["M6", 117.450, 82.977],
  ["M6", 4.050, 88.377], ["M6", 9.450, 88.377], ["M6", 14.850, 88.377], ["M6", 20.250, 88.377], ["M6", 25.650, 88.377], ["M6", 31.050, 88.377], ["M6", 36.450, 88.377], ["M6", 41.850, 88.377], ["M6", 47.250, 88.377], ["M6", 52.650, 88.377], ["M6", 58.050, 88.377], ["M6", 63.450, 88.377], ["M6", 68.850, 88.377], ["M6", 74.250, 88.377], ["M6", 79.650, 88.377], ["M6", 85.050, 88.377], ["M6", 90.450, 88.377], ["M6", 95.850, 88.377], ["M6", 101.250, 88.377], ["M6", 106.650, 88.377], ["M6", 112.050, 88.377], ["M6", 117.450, 88.377],
  ["M6", 4.050, 93.777], ["M6", 9.450, 93.777], ["M6", 14.850, 93.777], ["M6", 20.250, 93.777], ["M6", 25.650, 93.777], ["M6", 31.050, 93.777], ["M6", 36.450, 93.777], ["M6", 41.850, 93.777], ["M6", 47.250, 93.777], ["M6", 52.650, 93.777], ["M6", 58.050, 93.777], ["M6", 63.450, 93.777], ["M6", 68.850, 93.777], ["M6", 74.250, 93.777], ["M6", 79.650, 93.777], ["M6", 85.050, 93.777], ["M6", 90.450, 93.777], ["M6", 95.850, 93.777], ["M6", 101.250, 93.777], ["M6", 106.650, 93.777], ["M6", 112.050, 93.777], ["M6", 117.450, 93.777],
  ["M6", 4.050, 99.177], ["M6", 9.450, 99.177], ["M6", 14.850, 99.177], ["M6", 20.250, 99.177], ["M6", 25.650, 99.177], ["M6", 31.050, 99.177], ["M6", 36.450, 99.177], ["M6", 41.850, 99.177], ["M6", 47.250, 99.177], ["M6", 52.650, 99.177], ["M6", 58.050, 99.177], ["M6", 63.450, 99.177], ["M6", 68.850, 99.177], ["M6", 74.250, 99.177], ["M6", 79.650, 99.177], ["M6", 85.050, 99.177], ["M6", 90.450, 99.177], ["M6", 95.850, 99.177], ["M6", 101.250, 99.177], ["M6", 106.650, 99.177], ["M6", 112.050, 99.177], ["M6", 117.450, 99.177],
  ["M6", 4.050, 104.577], ["M6", 9.450, 104.577], ["M6", 14.850, 104.577], ["M6", 20.250, 104.577], ["M6", 25.650, 104.577], ["M6", 31.050, 104.577], ["M6", 36.450, 104.577], ["M6", 41.850, 104.577], ["M6", 47.250, 104.577], ["M6", 52.650, 104.577], ["M6", 58.050, 104.577], ["M6", 63.450, 104.577], ["M6", 68.850, 104.577], ["M6", 74.250, 104.577], ["M6", 79.650, 104.577], ["M6", 85.050, 104.577], ["M6", 90.450, 104.577], ["M6", 95.850, 104.577], ["M6", 101.250, 104.577], ["M6", 106.650, 104.577], ["M6", 112.050, 104.577], ["M6", 117.450, 104.577],
  ["M6", 4.050, 109.977], ["M6", 9.450, 109.977], ["M6", 14.850, 109.977], ["M6", 20.250, 109.977], ["M6", 25.650, 109.977], ["M6", 31.050, 109.977], ["M6", 36.450, 109.977], ["M6", 41.850, 109.977], ["M6", 47.250, 109.977], ["M6", 52.650, 109.977], ["M6", 58.050, 109.977], ["M6", 63.450, 109.977], ["M6", 68.850, 109.977], ["M6", 74.250, 109.977], ["M6", 79.650, 109.977], ["M6", 85.050, 109.977], ["M6", 90.450, 109.977], ["M6", 95.850, 109.977], ["M6", 101.250, 109.977], ["M6", 106.650, 109.977], ["M6", 112.050, 109.977], ["M6", 117.450, 109.977],
  ["M6", 4.050, 115.377], ["M6", 9.450, 115.377], ["M6", 14.850, 115.377], ["M6", 20.250, 115.377], ["M6", 25.650, 115.377], ["M6", 31.050, 115.377], ["M6", 36.450, 115.377], ["M6", 41.850, 115.377], ["M6", 47.250, 115.377], ["M6", 52.650, 115.377], ["M6", 58.050, 115.377], ["M6", 63.450, 115.377], ["M6", 68.850, 115.377], ["M6", 74.250, 115.377], ["M6", 79.650, 115.377], ["M6", 85.050, 115.377], ["M6", 90.450, 115.377], ["M6", 95.850, 115.377], ["M6", 101.250, 115.377], ["M6", 106.650, 115.377], ["M6", 112.050, 115.377], ["M6", 117.450, 115.377],
]
# VSS: 484 crossings on 22 straps
sources.VSS = [
  ["M6", 1.350, 1.593], ["M6", 6.750, 1.593], ["M6", 12.150, 1.593], ["M6", 17.550, 1.593], ["M6", 22.950, 1.593], ["M6", 28.350, 1.593], ["M6", 33.750, 1.593], ["M6", 39.150, 1.593], ["M6", 44.550, 1.593], ["M6", 49.950, 1.593], ["M6", 55.350, 1.593], ["M6", 60.750, 1.593], ["M6", 66.150, 1.593], ["M6", 71.550, 1.593], ["M6", 76.950, 1.593], ["M6", 82.350, 1.593], ["M6", 87.750, 1.593], ["M6", 93.150, 1.593], ["M6", 98.550, 1.593], ["M6", 103.950, 1.593], ["M6", 109.350, 1.593], ["M6", 114.750, 1.593],
  ["M6", 1.350, 6.993], ["M6", 6.750, 6.993], ["M6", 12.150, 6.993], ["M6", 17.550, 6.993], ["M6", 22.950, 6.993], ["M6", 28.350, 6.993], ["M6", 33.750, 6.993], ["M6", 39.150, 6.993], ["M6", 44.550, 6.993], ["M6", 49.950, 6.993], ["M6", 55.350, 6.993], ["M6", 60.750, 6.993], ["M6", 66.150, 6.993], ["M6", 71.550, 6.993], ["M6", 76.950, 6.993], ["M6", 82.350, 6.993], ["M6", 87.750, 6.993], ["M6", 93.150, 6.993], ["M6", 98.550, 6.993], ["M6", 103.950, 6.993], ["M6", 109.350, 6.993], ["M6", 114.750, 6.993],
  ["M6", 1.350, 12.393], ["M6", 6.750, 12.393], ["M6", 12.150, 12.393], ["M6", 17.550, 12.393], ["M6", 22.950, 12.393], ["M6", 28.350, 12.393], ["M6", 33.750, 12.393], ["M6", 39.150, 12.393], ["M6", 44.550, 12.393], ["M6", 49.950, 12.393], ["M6", 55.350, 12.393], ["M6", 60.750, 12.393], ["M6", 66.150, 12.393], ["M6", 71.550, 12.393], ["M6", 76.950, 12.393], ["M6", 82.350, 12.393], ["M6", 87.750, 12.393], ["M6", 93.150, 12.393], ["M6", 98.550, 12.393], ["M6", 103.950, 12.393], ["M6", 109.350, 12.393], ["M6", 114.750, 12.393],
  ["M6", 1.350, 17.793], ["M6", 6.750, 17.793], ["M6", 12.150, 17.793], ["M6", 17.550, 17.793], ["M6", 22.950, 17.793], ["M6", 28.350, 17.793], ["M6", 33.750, 17.793], ["M6", 39.150, 17.793], ["M6", 44.550, 17.793], ["M6", 49.950, 17.793], ["M6", 55.350, 17.793], ["M6", 60.750, 17.793], ["M6", 66.150, 17.793], ["M6", 71.550, 17.793], ["M6", 76.950, 17.793], ["M6", 82.350, 17.793], ["M6", 87.750, 17.793], ["M6", 93.150, 17.793], ["M6", 98.550, 17.793], ["M6", 103.950, 17.793], ["M6", 109.350, 17.793], ["M6", 114.750, 17.793],
  ["M6", 1.350, 23.193], ["M6", 6.750, 23.193], ["M6", 12.150, 23.193], ["M6", 17.550, 23.193], ["M6", 22.950, 23.193], ["M6", 28.350, 23.193], ["M6", 33.750, 23.193], ["M6", 39.150, 23.193], ["M6", 44.550, 23.193], ["M6", 49.950, 23.193], ["M6", 55.350, 23.193], ["M6", 60.750, 23.193], ["M6", 66.150, 23.193], ["M6", 71.550, 23.193], ["M6", 76.950, 23.193], ["M6", 82.350, 23.193], ["M6", 87.750, 23.193], ["M6", 93.150, 23.193], ["M6", 98.550, 23.193], ["M6", 103.950, 23.193], ["M6", 109.350, 23.193], ["M6", 114.750, 23.193],
  ["M6", 1.350, 28.593], ["M6", 6.750, 28.593], ["M6", 12.150, 28.593], ["M6", 17.550, 28.593], ["M6", 22.950, 28.593], ["M6", 28.350, 28.593], ["M6", 33.750, 28.593], ["M6", 39.150, 28.593], ["M6", 44.550, 28.593], ["M6", 49.950, 28.593], ["M6", 55.350, 28.593], ["M6", 60.750, 28.593], ["M6", 66.150, 28.593], ["M6", 71.550, 28.593], ["M6", 76.950, 28.593], ["M6", 82.350, 28.593], ["M6", 87.750, 28.593], ["M6", 93.150, 28.593], ["M6", 98.550, 28.593], ["M6", 103.950, 28.593], ["M6", 109.350, 28.593], ["M6", 114.750, 28.593],
  ["M6", 1.350, 33.993], ["M6", 6.750, 33.993], ["M6", 12.150, 33.993], ["M6", 17.550, 33.993], ["M6", 22.950, 33.993], ["M6", 28.350, 33.993], ["M6", 33.750, 33.993], ["M6", 39.150, 33.993], ["M6", 44.550, 33.993], ["M6", 49.950, 33.993], ["M6", 55.350, 33.993], ["M6", 60.750, 33.993], ["M6", 66.150, 33.993], ["M6", 71.550, 33.993], ["M6", 76.950, 33.993], ["M6", 82.350, 33.993], ["M6", 87.750, 33.993], ["M6", 93.150, 33.993], ["M6", 98.550, 33.993], ["M6", 103.950, 33.993], ["M6", 109.350, 33.993], ["M6", 114.750, 33.993],
  ["M6", 1.350, 39.393], ["M6", 6.750, 39.393], ["M6", 12.150, 39.393], ["M6", 17.550, 39.393], ["M6", 22.950, 39.393], ["M6", 28.350, 39.393], ["M6", 33.750, 39.393], ["M6", 39.150, 39.393], ["M6", 44.550, 39.393], ["M6", 49.950, 39.393], ["M6", 55.350, 39.393], ["M6", 60.750, 39.393], ["M6", 66.150, 39.393], ["M6", 71.550, 39.393], ["M6", 76.950, 39.393], ["M6", 82.350, 39.393], ["M6", 87.750, 39.393], ["M6", 93.150, 39.393], ["M6", 98.550, 39.393], ["M6", 103.950, 39.393], ["M6", 109.350, 39.393], ["M6", 114.750, 39.393],
  ["M6", 1.350, 44.793], ["M6", 6.750, 44.793], ["M6", 12.150, 44.793], ["M6", 17.550, 44.793], ["M6", 22.950, 44.793], ["M6", 28.350, 44.793], ["M6", 33.750, 44.793], ["M6", 39.150, 44.793], ["M6", 44.550, 44.793], ["M6", 49.950, 44.793], ["M6", 55.350, 44.793], ["M6", 60.750, 44.793], ["M6", 66.150, 44.793], ["M6", 71.550, 44.793], ["M6", 76.950, 44.793], ["M6", 82.350, 44.793], ["M6", 87.750, 44.793], ["M6", 93.150, 44.793], ["M6", 98.550, 44.793], ["M6", 103.950, 44.793], ["M6", 109.350, 44.793], ["M6", 114.750, 44.793],
  ["M6", 1.350, 50.193], ["M6", 6.750, 50.193], ["M6", 12.150, 50.193], ["M6", 17.550, 50.193], ["M6", 22.950, 50.193], ["M6", 28.350, 50.193], ["M6", 33.750, 50.193], ["M6", 39.150, 50.193], ["M6", 44.550, 50.193], ["M6", 49.950, 50.193], ["M6", 55.350, 50.193], ["M6", 60.750, 50.193], ["M6", 66.150, 50.193], ["M6", 71.550, 50.193], ["M6", 76.950, 50.193], ["M6", 82.350, 50.193], ["M6", 87.750, 50.193], ["M6", 93.150, 50.193], ["M6", 98.550, 50.193], ["M6", 103.950, 50.193], ["M6", 109.350, 50.193], ["M6", 114.750, 50.193],
  ["M6", 1.350, 55.593], ["M6", 6.750, 55.593], ["M6", 12.150, 55.593], ["M6", 17.550, 55.593], ["M6", 22.950, 55.593], ["M6", 28.350, 55.593], ["M6", 33.750, 55.593], ["M6", 39.150, 55.593], ["M6", 44.550, 55.593], ["M6", 49.950, 55.593], ["M6", 55.350, 55.593], ["M6", 60.750, 55.593], ["M6", 66.150, 55.593], ["M6", 71.550, 55.593], ["M6", 76.950, 55.593], ["M6", 82.350, 55.593], ["M6", 87.750, 55.593], ["M6", 93.150, 55.593], ["M6", 98.550, 55.593], ["M6", 103.950, 55.593], ["M6", 109.350, 55.593], ["M6", 114.750, 55.593],
  ["M6", 1.350, 60.993], ["M6", 6.750, 60.993], ["M6", 12.150, 60.993], ["M6", 17.550, 60.993], ["M6", 22.950, 60.993], ["M6", 28.350, 60.993], ["M6", 33.750, 60.993], ["M6", 39.150, 60.993], ["M6", 44.550, 60.993], ["M6", 49.950, 60.993], ["M6", 55.350, 60.993], ["M6", 60.750, 60.993], ["M6", 66.150, 60.993], ["M6", 71.550, 60.993], ["M6", 76.950, 60.993], ["M6", 82.350, 60.993], ["M6", 87.750, 60.993], ["M6", 93.150, 60.993], ["M6", 98.550, 60.993], ["M6", 103.950, 60.993], ["M6", 109.350, 60.993], ["M6", 114.750, 60.993],
  ["M6", 1.350, 66.393], ["M6", 6.750, 66.393], ["M6", 12.150, 66.393], ["M6", 17.550, 66.393], ["M6", 22.950, 66.393], ["M6", 28.350, 66.393], ["M6", 33.750, 66.393], ["M6", 39.150, 66.393], ["M6", 44.550, 66.393], ["M6", 49.950, 66.393], ["M6", 55.350, 66.393], ["M6", 60.750, 66.393], ["M6", 66.150, 66.393], ["M6", 71.550, 66.393], ["M6", 76.950, 66.393], ["M6", 82.350, 66.393], ["M6", 87.750, 66.393], ["M6", 93.150, 66.393], ["M6", 98.550, 66.393], ["M6", 103.950, 66.393], ["M6", 109.350, 66.393], ["M6", 114.750, 66.393],
  ["M6", 1.350, 71.793], ["M6", 6.750, 71.793], ["M6", 12.150, 71.793], ["M6", 17.550, 71.793], ["M6", 22.950, 71.793], ["M6", 28.350, 71.793], ["M6", 33.750, 71.793], ["M6", 39.150, 71.793], ["M6", 44.550, 71.793], ["M6", 49.950, 71.793], ["M6", 55.350, 71.793], ["M6", 60.750, 71.793], ["M6", 66.150, 71.793], ["M6", 71.550, 71.793], ["M6", 76.950, 71.793], ["M6", 82.350, 71.793], ["M6", 87.750, 71.793], ["M6", 93.150, 71.793], ["M6", 98.550, 71.793], ["M6", 103.950, 71.793], ["M6", 109.350, 71.793], ["M6", 114.750, 71.793],
  ["M6", 1.350, 77.193], ["M6", 6.750, 77.193], ["M6", 12.150, 77.193], ["M6", 17.550, 77.193], ["M6", 22.950, 77.193], ["M6", 28.350, 77.193], ["M6", 33.750, 77.193], ["M6", 39.150, 77.193], ["M6", 44.550, 77.193], ["M6", 49.950, 77.193], ["M6", 55.350, 77.193], ["M6", 60.750, 77.193], ["M6", 66.150, 77.193], ["M6", 71.550, 77.193], ["M6", 76.950, 77.193], ["M6", 82.350, 77.193], ["M6", 87.750, 77.193], ["M6", 93.150, 77.193], ["M6", 98.550, 77.193], ["M6", 103.950, 77.193], ["M6", 109.350, 77.193], ["M6", 114.750, 77.193],
  ["M6", 1.350, 82.593], ["M6", 6.750, 82.593], ["M6", 12.150, 82.593], ["M6", 17.550, 82.593], ["M6", 22.950, 82.593], ["M6", 28.350, 82.593], ["M6", 33.750, 82.593], ["M6", 39.150, 82.593], ["M6", 44.550, 82.593], ["M6", 49.950, 82.593], ["M6", 55.350, 82.593], ["M6", 60.750, 82.593], ["M6", 66.150, 82.593], ["M6", 71.550, 82.593], ["M6", 76.950, 82.593], ["M6", 82.350, 82.593], ["M6", 87.750, 82.593], ["M6", 93.150, 82.593], ["M6", 98.550, 82.593], ["M6", 103.950, 82.593], ["M6", 109.350, 82.593], ["M6", 114.750, 82.593],
  ["M6", 1.350, 87.993], ["M6", 6.750, 87.993], ["M6", 12.150, 87.993], ["M6", 17.550, 87.993], ["M6", 22.950, 87.993], ["M6", 28.350, 87.993], ["M6", 33.750, 87.993], ["M6", 39.150, 87.993], ["M6", 44.550, 87.993], ["M6", 49.950, 87.993], ["M6", 55.350, 87.993], ["M6", 60.750, 87.993], ["M6", 66.150, 87.993], ["M6", 71.550, 87.993], ["M6", 76.950, 87.993], ["M6", 82.350, 87.993], ["M6", 87.750, 87.993], ["M6", 93.150, 87.993], ["M6", 98.550, 87.993], ["M6", 103.950, 87.993], ["M6", 109.350, 87.993], ["M6", 114.750, 87.993],
  ["M6", 1.350, 93.393], ["M6", 6.750, 93.393], ["M6", 12.150, 93.393], ["M6", 17.550, 93.393], ["M6", 22.950, 93.393], ["M6", 28.350, 93.393], ["M6", 33.750, 93.393], ["M6", 39.150, 93.393], ["M6", 44.550, 93.393], ["M6", 49.950, 93.393], ["M6", 55.350, 93.393], ["M6", 60.750, 93.393], ["M6", 66.150, 93.393], ["M6", 71.550, 93.393], ["M6", 76.950, 93.393], ["M6", 82.350, 93.393], ["M6", 87.750, 93.393], ["M6", 93.150, 93.393], ["M6", 98.550, 93.393], ["M6", 103.950, 93.393], ["M6", 109.350, 93.393], ["M6", 114.750, 93.393],
  ["M6", 1.350, 98.793], ["M6", 6.750, 98.793], ["M6", 12.150, 98.793], ["M6", 17.550, 98.793], ["M6", 22.950, 98.793], ["M6", 28.350, 98.793], ["M6", 33.750, 98.793], ["M6", 39.150, 98.793], ["M6", 44.550, 98.793], ["M6", 49.950, 98.793], ["M6", 55.350, 98.793], ["M6", 60.750, 98.793], ["M6", 66.150, 98.793], ["M6", 71.550, 98.793], ["M6", 76.950, 98.793], ["M6", 82.350, 98.793], ["M6", 87.750, 98.793], ["M6", 93.150, 98.793], ["M6", 98.550, 98.793], ["M6", 103.950, 98.793], ["M6", 109.350, 98.793], ["M6", 114.750, 98.793],
  ["M6", 1.350, 104.193], ["M6", 6.750, 104.193], ["M6", 12.150, 104.193], ["M6", 17.550, 104.193], ["M6", 22.950, 104.193], ["M6", 28.350, 104.193], ["M6", 33.750, 104.193], ["M6", 39.150, 104.193], ["M6", 44.550, 104.193], ["M6", 49.950, 104.193], ["M6", 55.350, 104.193], ["M6", 60.750, 104.193], ["M6", 66.150, 104.193], ["M6", 71.550, 104.193], ["M6", 76.950, 104.193], ["M6", 82.350, 104.193], ["M6", 87.750, 104.193], ["M6", 93.150, 104.193], ["M6", 98.550, 104.193], ["M6", 103.950, 104.193], ["M6", 109.350, 104.193], ["M6", 114.750, 104.193],
  ["M6", 1.350, 109.593], ["M6", 6.750, 109.593], ["M6", 12.150, 109.593], ["M6", 17.550, 109.593], ["M6", 22.950, 109.593], ["M6", 28.350, 109.593], ["M6", 33.750, 109.593], ["M6", 39.150, 109.593], ["M6", 44.550, 109.593], ["M6", 49.950, 109.593], ["M6", 55.350, 109.593], ["M6", 60.750, 109.593], ["M6", 66.150, 109.593], ["M6", 71.550, 109.593], ["M6", 76.950, 109.593], ["M6", 82.350, 109.593], ["M6", 87.750, 109.593], ["M6", 93.150, 109.593], ["M6", 98.550, 109.593], ["M6", 103.950, 109.593], ["M6", 109.350, 109.593], ["M6", 114.750, 109.593],
  ["M6", 1.350, 114.993], ["M6", 6.750, 114.993], ["M6", 12.150, 114.993], ["M6", 17.550, 114.993], ["M6", 22.950, 114.993], ["M6", 28.350, 114.993], ["M6", 33.750, 114.993], ["M6", 39.150, 114.993], ["M6", 44.550, 114.993], ["M6", 49.950, 114.993], ["M6", 55.350, 114.993], ["M6", 60.750, 114.993], ["M6", 66.150, 114.993], ["M6", 71.550, 114.993], ["M6", 76.950, 114.993], ["M6", 82.350, 114.993], ["M6", 87.750, 114.993], ["M6", 93.150, 114.993], ["M6", 98.550, 114.993], ["M6", 103.950, 114.993], ["M6", 109.350, 114.993], ["M6", 114.750, 114.993],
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
