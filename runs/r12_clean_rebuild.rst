r12: the partition rebuilt from a clean checkout
================================================

r11 was made by hand from r10's database (see r11_far_sink.rst), so its
result had not come from the committed files in one run. r12 is
``make signoff-acq_corr`` on a fresh clone of commit 770d875 with an empty
build/ folder, at the Makefile's eight threads: synthesis, the flow to GDS,
the ECO once on the routed database (flow/common/eco.tcl as of 7dc7190, with
the resizer on sign-off's extraction, R34), the views, and the sign-off
command. It started at 05:21:50 and ended at 06:32:06 (70 minutes of wall
time, beside the top's t19 on the same machine).

An earlier try, ``make -j2 signoff`` on a clone of 7dc7190, stopped after
5 s: make passed -j2 on to ORFS, whose goals ``do-yosys-canonicalize`` and
``do-yosys`` then ran side by side, and Yosys read a canonical RTLIL that did
not exist yet::

    ERROR: File `build/flow/acq_corr/results/asap7/acq_corr/base/1_1_yosys_canonicalize.rtlil' not found or is a directory

Every ORFS call in the Makefile now runs with -j1 (commit 770d875).

Stages (ORFS logs, elapsed time)::

    1_2_yosys            1:31
    3_3_place_gp         5:40
    4_1_cts              1:50
    5_1_grt              4:40
    5_2_route           24:09   (peak 16.96 GB)
    6_report             1:39

The ECO::

    eco before, slow: setup 13.9, hold 25.7
    eco before, fast: setup 310.3, hold 6.2
    Clock eco, round 1: 6 branches, registers 259.7 to 303.3 ps, spread 43.6 ps, target 276.3 ps
    eco: g_bin[0].u_bank.g_delay[10].u_cell.chain_out[0]$_DFF_P_/CLK at 69.9 ps, 26.2 um from its leaf driver, moves to ...
    eco repaired, fast (the placement estimate on changed nets): setup 310.3, hold 10.0
    eco: 30 cells new or changed, 848 nets beside them route again

Sign-off of the result::

    PASS  slack        54 of 54 items passed
    PASS  clocks       15 of 15 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS acq_corr: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``lock`` reads not applicable here because the clone stands where the
locked limits' source is out of reach; in the project's own checkout it
passes (r11). Figures, from the run's report.json: setup +14.1 ps at the slow
corner (r11: +25.8 ps), hold +9.7 ps at the fast corner (r11: +9.1 ps),
skew 29.7 ps, worst clock pin 24.8 ps at the typical corner, drop 0.43% on
VDD and 0.41% on VSS at 29.3 mW, 58.0% utilization, 0 router markers,
mutants 29 of 30 and 17 of 20.

So the partition's sign-off holds when it is rebuilt from the committed
files in one run. The top's t19 was built on r11's views, not on r12's; the
release run builds the top on the partition that it rebuilds itself.
