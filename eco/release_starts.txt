# Written by eco/start_check.py --record: the ECO lines and the netlist and DEF
# hashes of the databases that releases 1.2's and 1.3's ECOs start from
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
acq_corr 1.2 6_final.v sha256 465360d0541032818cc4313b5aeef345a3a4941091974760b1ef480351c89ef5
acq_corr 1.2 6_final.def sha256 71356b35743ea5142984540e39013c4a53d432b6292d1bb591d7861351c2a53c
acq_corr 1.2 spare | spare: grid of 9 x 9 at 13.08 x 13.08 um, 75 points outside the macros
acq_corr 1.2 spare | spare: 75 clusters, 1050 cells
acq_corr 1.2 spare | spare: 2100 spare inputs tied, 150 tie nets and 1 nets for pin access routed again: net4016
acq_corr 1.2 spare | spare: 0 route markers left
acq_corr 1.2 spare | spare: 1502 fill cells gave way to spares, 55913 went back
acq_corr 1.2 spare | spare: 0 start cells moved or changed
braille_acq 1.2 6_final.v sha256 a6fcb9aab1f9e6ae34eb3cbecd6bdc2816d57a3eccbe95f3c5a640634c38e2aa
braille_acq 1.2 6_final.def sha256 86de516e8ebe4a44d984e587edc807eaa80055aca0697eea4daa2f6105f7b19f
braille_acq 1.2 spare | top spare eco: worst load pin slew 497.3 ps on sign-off's extraction, 31 nets above 304 ps
braille_acq 1.2 spare | top spare eco: the repair added 78 cells and resized 2: _15279_ place4563
braille_acq 1.2 spare | top spare eco: 88 clusters, 1232 cells
braille_acq 1.2 spare | top spare eco: 2464 spare inputs tied, 176 tie nets, 223 changed nets and 1 nets for pin access routed again: net6388
braille_acq 1.2 spare | top spare eco: 0 route markers left
braille_acq 1.2 spare | top spare eco: 1699 fill cells gave way to new cells, 204857 went back
braille_acq 1.2 spare | top spare eco: 2 start cells moved or changed: _15279_ place4563
