# acq_corr flow timing once the tree is built

# Sign-off holds scan_en and test_mode constant in every mode, so none of their paths is
# timed there. With the clock's latency in, their half-cycle port budget no longer covers
# the fan-out to every scan flop and clock gate, and repair would stall on paths that
# never switch at speed, so the flow leaves them out.
set_false_path -from [get_ports {scan_en test_mode}]

# Input hold margin
# Sign-off picks the port budgets' reference register again on the routed layout, and in
# r07 it clocked 15 ps before the one chosen here, so 17 input paths missed hold there.
# The flow repairs input hold against 20 ps more.
set_input_delay {*}[at_mean_arrival clk] -min -20 [get_ports {rep_valid rep_start rep_data* job_valid job_data* res_ready rst scan_in* mbist_en}]
