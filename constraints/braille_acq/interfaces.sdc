# Clocks, port budgets and crossings of braille_acq, shared by every mode (ps, fF)

# Core clock
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Ring clock
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAMs have only a typical view, so we derate them twice as much
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_*]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Budgets count from the mean clock arrival. In shift the core clock runs ten
# times slower, and the core ports keep the same share of the cycle. Flat timing
# of the whole hierarchy names the reference registers that the top's own
# analysis chose, since the partitions' registers would move the mean.
source /opt/signoff/sdc.tcl
if {[info exists ::port_reference(clk)] && [info exists ::port_reference(ring_clk)]} {
    set outside [list -clock clk -reference_pin [get_pins $::port_reference(clk)]]
    set ring_outside [list -clock ring_clk -reference_pin [get_pins $::port_reference(ring_clk)]]
} else {
    set outside [at_mean_arrival clk]
    set ring_outside [at_mean_arrival ring_clk]
}
set share [expr {$clk_period / 1000.0}]

# Sample port
set_input_delay {*}$outside -min 0 [get_ports {smp_valid smp_data[*]}]
set_input_delay {*}$outside -max [expr {450 * $share}] [get_ports {smp_valid smp_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports smp_ready]
set_output_delay {*}$outside -max [expr {500 * $share}] [get_ports smp_ready]

# Candidate port
set_input_delay {*}$outside -min 0 [get_ports {cand_valid cand_data[*]}]
set_input_delay {*}$outside -max [expr {400 * $share}] [get_ports {cand_valid cand_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports cand_ready]
set_output_delay {*}$outside -max [expr {500 * $share}] [get_ports cand_ready]

# Result port
set_output_delay {*}$outside -min 0 [get_ports {res_valid res_data[*]}]
set_output_delay {*}$outside -max [expr {500 * $share}] [get_ports {res_valid res_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports res_ready]
set_input_delay {*}$outside -max [expr {450 * $share}] [get_ports res_ready]

# Configuration ring
set_input_delay {*}$ring_outside -min 0 [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring_outside -max 5000 [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring_outside -max 5000 [get_ports {ring_out_valid ring_out_data[*]}]

# Test controls on the core clock, timed like the core ports
set_input_delay {*}$outside -min 0 [get_ports {scan_en test_mode mbist_en}]
set_input_delay {*}$outside -max [expr {450 * $share}] [get_ports {scan_en test_mode mbist_en}]
set_output_delay {*}$outside -min 0 [get_ports {mbist_done mbist_fail}]
set_output_delay {*}$outside -max [expr {500 * $share}] [get_ports {mbist_done mbist_fail}]

# Scan chains 0 to 36 on the core clock, with the mode's scan budgets
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 37} {incr chain} {
    lappend core_scan_in [get_ports "scan_in\[$chain\]"]
    lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$outside -min 0 $core_scan_in
set_input_delay {*}$outside -max $scan_in_budget $core_scan_in
set_output_delay {*}$outside -min 0 $core_scan_out
set_output_delay {*}$outside -max $scan_out_budget $core_scan_out

# Scan chain 37 on the ring clock, timed like the ring ports
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[37]}]
set_input_delay {*}$ring_outside -max 5000 [get_ports {scan_in[37]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[37]}]
set_output_delay {*}$ring_outside -max 5000 [get_ports {scan_out[37]}]

# Ring handshake. The request and response lines pass through two-flop
# synchronizers, and the words beside them are held while their line is up,
# so we bound every path between the clocks to one core cycle and drop hold.
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk] 1000
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk] 1000
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# Resets are asynchronous at the pin and end at their reset synchronizers,
# so we bound the wire to one core cycle and drop hold
set_max_delay -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}] 1000
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
