# Written by eco/start_check.py --record: the ECO lines and the netlist and DEF
# hashes of the databases that release 1.2's ECOs start from
acq_corr 1.0 6_final.v sha256 5e32c67eaf7c9bdf7e481fb8319be89919baace2795c2da0831c961e9a234d4f
acq_corr 1.0 6_final.def sha256 65cdebb61c161f98dac185cf7273a24d55a0d4816d147fa98f0a862f221401ef
acq_corr 1.0 eco | eco: 64 nets to route again
acq_corr 1.0 eco | eco: 30 cells new or changed, 848 nets beside them route again
braille_acq 1.0 6_final.v sha256 e3d7d6bb7f072166453e72995a773926b0f0334e1ac4775f0b528b7793b244c5
braille_acq 1.0 6_final.def sha256 d1ae884e333554f926ba36087eba0c8b055d22581a9f13f494cebb0242ec9d44
braille_acq 1.0 eco1 | eco: 321 nets to route again
braille_acq 1.0 eco1 | eco: 160 cells new or changed, 1685 nets beside them route again
braille_acq 1.0 eco | eco: 48 nets to route again
braille_acq 1.0 eco | eco: 24 cells new or changed, 248 nets beside them route again
braille_acq 1.1 6_final.v sha256 2c505f93e83ce22847e5991cd3e60603b4bdc2c3b54759212476081d5e2729c7
braille_acq 1.1 6_final.def sha256 939042337c72094521d40e8b98cd1e4dc7950008b44a162d477fe3c04f76693e
braille_acq 1.1 flush | flush eco: 183 cells added, 154 of them the synthesized flush logic
braille_acq 1.1 flush | flush eco: the repair added 89 cells and resized 37: _14802_ _15410_ _15923_ _15925_ _15929_ _15943_ _15944_ _15945_ _15948_ _15949_ _15955_ _15956_ _15957_ _15958_ _15959_ _15960_ _15962_ _15963_ _19397_ _19465_ _20517_ _20561_ place5517 place5518 place6103 place6119 place6120 place6121 scan_out_buffer_34 scan_out_buffer_35 {u_acq_regs.access$_SDFF_PP0_} {u_candidate_queue.arrived$_SDFF_PP0_} {u_candidate_queue.planned$_SDFF_PP0_} {u_candidate_queue.read_ptr\[0\]$_SDFFE_PP0P_} {u_candidate_queue.read_ptr\[1\]$_SDFFE_PP0P_} {u_candidate_queue.reading$_SDFF_PP0_} {u_queue_reset.rst$_DFF_P_}
braille_acq 1.1 flush | flush eco: 455 nets changed, 1511 nets beside new or resized cells, all routed again
braille_acq 1.1 flush | flush eco: 0 route markers left
