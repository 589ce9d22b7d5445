e02: registered reset copies (release 1.3 sources)
==================================================

Each reset is brought into the other clock domain by a ``reset_sync``
(``u_core_reset_ring`` in ``ring_clk``, ``u_ring_reset_core`` in ``clk``),
whose output rises as soon as the pin falls. In releases 1.0 to 1.2 the ring
node reads the core copy as data (``core_down`` steers ``state``, ``req``,
``status`` and ``req_wdata``), and ``acq_regs`` reads the ring copy in the
capture gate's enable and in the ``access`` register's ring reset branch. A
reset edge just before a clock edge can reach one of these registers a cycle
before another. Two outcomes are bad: ``req`` set while the node leaves
CHECK for SEND_HEADER, so the core never sees the line low after its reset
and the ring answers 01 for good, and ``access`` set while the capture gate
stayed shut, so the previous arm or flush is done again.

Bench
-----

tests/units/tb_ring_reset.sv (Icarus) runs the ring node and the register
bank with the top's four synchronizers. A reset pin falls 0.1 ns before a
clock edge, and the chosen registers take their value at that edge from a
shadow instance whose copy arrives 0.3 ns late. ``make ring-reset`` first
runs it on release 1.1's copy (the sources of releases 1.1 and 1.2), where
every skewed case must fail and every control pass, then on release 1.3's,
where all must pass::

    core_req_late: FAIL (read of ID after the core reset still answered 01/0000 after 4 reads)
    core_status_late: FAIL (read of ID caught by the core reset answered 00/0000)
    ring_arm_replay: FAIL (one write of CMD = 1 gave 2 arm and 0 flush pulses)
    ring_flush_replay: FAIL (one write of CMD = 2 gave 0 arm and 2 flush pulses)
    core_req_late_control: PASS
    ...
    core_req_late: PASS            (release 1.3, all eight runs)

Fix
---

The first patch registered each copy once more in its destination clock
and let only that flop reach the handshake. The skew bench passed on it,
but the top bench's ``reset_core`` run failed::

    fail run/test=reset_core: BENCH FAIL, after: ERROR 21975.637 ns: reset pulse at
    21806.769 ns, 1.0 ns after the data beat of an arm: register 0x02 is 0032, expected
    0030 under mask 003f

The arm caught by a 1 ns core reset was performed. The node was in CHECK,
and at the next ring edge it did not yet see the registered copy, so it
raised ``req``. The core had left its short reset a few ns earlier and seen
the line low, so it took the request as a new one. Without the register
the node saw the copy at that edge and never raised the line.

eco/ring_reset_rtl.patch therefore does two things. Every register of the
access sequence reads the registered copy (``core_reset``), so they see one
value of it in a cycle, and the copy itself also resets ``req``, a
synchronous reset of that one flop. A late view of the copy by ``req``
alone is harmless: the line is then either raised in WAIT, while the core
is still in reset, and dropped at the next edge, or never raised. In
``acq_regs`` the capture gate, ``access`` and the ring reset branch read
the registered ``ring_reset``.

Function sign-off of release 1.3
--------------------------------

``signoff run signoff/braille_acq_1_3.toml --only
lock,design,bench,coverage,mutants,faults -j 5`` on cf9d4ab's sources::

    PASS  bench        16 of 16 items passed, 170 s
    PASS  coverage     3 of 3 items passed, 179 s    (lines 99.49%, branches 99.18%)
    PASS  mutants      2 of 2 items passed, 614 s    (30 of 30, 20 of 20)
    PASS  faults       9 of 9 items passed, 530 s
    SIGNOFF PARTIAL braille_acq_1_3 (not signed off): 6 passed

The own four-state check on the 1.3 sources reads ``PASS four_state: 0 of
6 control outputs X or Z``. The bench's sustained run still gives 10,242
cycles for four candidates.

Layout
------

Start databases
~~~~~~~~~~~~~~~

A clean clone of 0327151 (``make -j2 signoff-acq_corr_1_2
spare-braille_acq``, pulled to 2368460 before the top's spare stage, with
no change to any input of the stages) rebuilt the release 1.2 partition
and top: the partition's flow and ECO, its spare stage and views, the
top's flow, both release 1.0 ECO rounds, the flush ECO and the top's spare
stage. The build was stopped during the top spare stage's final report,
after its fill session had written 6_1_fill.odb; the report and GDS
(``do-6_report do-gds`` with the stage's own settings, the last line of
its make recipe) then ran by hand, 15:08 to 15:23. Both spare stages
printed release 1.2's lines::

    spare: 75 clusters, 1050 cells
    spare: 2100 spare inputs tied, 150 tie nets and 1 nets for pin access routed again: net4016
    spare: 0 route markers left
    spare: 1502 fill cells gave way to spares, 55913 went back
    spare: 0 start cells moved or changed
    top spare eco before, slow: setup 12.7, hold 40.0
    top spare eco before, fast: setup 307.7, hold 9.3
    top spare eco: worst load pin slew 497.3 ps on sign-off's extraction, 31 nets above 304 ps
    top spare eco: the repair added 78 cells and resized 2: _15279_ place4563
    top spare eco: 88 clusters, 1232 cells
    top spare eco: 2464 spare inputs tied, 176 tie nets, 223 changed nets and 1 nets for pin access routed again: net6388
    top spare eco: 0 route markers left
    top spare eco: 1699 fill cells gave way to new cells, 204857 went back
    top spare eco: 2 start cells moved or changed: _15279_ place4563

``eco/start_check.py --for 1.3 --record`` then wrote their lines and
netlist and DEF hashes to eco/release_starts.txt (241ac58)::

    PASS start_check: 33 lines equal the record (acq_corr 1.0, braille_acq 1.0, braille_acq 1.1, acq_corr 1.2, braille_acq 1.2: ECO lines, netlist and DEF hashes)

The rebuilt 1.2 top signs off again with release 1.2's figures (``signoff
run signoff/braille_acq_1_2.toml -j 6``, 15:25 to 17:09, beside the ECO;
the record check compares them with runs/signoff.csv)::

    figures: ... setup_slack_ns=0.025295 hold_slack_ns=0.019461 timed_endpoints=24164 ...
    SIGNOFF PASS braille_acq_1_2: 31 passed; not applicable: lock, antenna, rebuilt

(lock is not applicable in a clone outside the project's folder.)

The ECO
~~~~~~~

Release 1.2 put spare clusters into both levels so that a later change
could be one of metal and vias only, and this one needs two flops, two
inverters and one AND. eco/ring_reset_eco.tcl (4d0105f) therefore takes
spares and adds no cell. A first form of the script placed five new cells
in fill sites; its edit session ran once on the rebuilt 1.2 top (5 cells
added, the repair added none) and was stopped in its route session when
the spare form replaced it, so none of its figures is used.

``make eco-ring`` on the clone at 4d0105f, 15:50 to 17:20 (edit to 15:55,
route to 17:02, the placement check, then the final report and GDS). The
edit session::

    ring reset eco before, slow: setup 25.3, hold 40.1
    ring reset eco before, fast: setup 307.7, hold 19.5
    ring reset eco: cluster x18y21 for inv1 sdfh, 9.4 um of wire to the farthest load
    ring reset eco: u_ring_node.core_reset is spare_x18y21_sdfh on clknet_3_7__leaf_ring_clk after
      u_core_reset_ring.rst through spare_x18y21_inv1, 1 loads moved from _02735_, chained ahead of u_ring_node.state\[3\]$_DFF_P_
    ring reset eco: cluster x17y21 for inv1 sdfh, 13.7 um of wire to the farthest load
    ring reset eco: u_acq_regs.ring_reset is spare_x17y21_sdfh on clknet_2_1_0_clk_north_net_regs after
      u_ring_reset_core.rst through spare_x17y21_inv1, 3 loads moved from _02753_, chained ahead of u_acq_regs.resp_status\[1\]$_DFFE_PP_
    ring reset eco: cluster x18y21 for ao21, 9.9 um of wire to the farthest load
    ring reset eco: u_ring_node.req$_SDFFE_PP0P_ D through spare_x18y21_ao21 with _02735_
    ring reset eco: 5 spare cells used: spare_x17y21_inv1 spare_x17y21_sdfh spare_x18y21_ao21 spare_x18y21_inv1 spare_x18y21_sdfh
    ring reset eco after the edits (placement estimates on changed nets), slow: setup 25.3, hold 40.1
    ring reset eco after the edits (placement estimates on changed nets), fast: setup 307.7, hold 19.5

The new paths, on sign-off's extraction of the 1.2 top with placement
estimates on the changed nets, each against the stage's 15 ps margin::

    ring reset eco: spare_x18y21_sdfh/D setup slack 9819.2 ps
    ring reset eco: spare_x18y21_sdfh/QN setup slack 9440.2 ps
    ring reset eco: spare_x18y21_sdfh/D hold slack 33.0 ps
    ring reset eco: spare_x18y21_sdfh/QN hold slack 24.9 ps
    ring reset eco: spare_x17y21_sdfh/D setup slack 819.6 ps
    ring reset eco: spare_x17y21_sdfh/QN setup slack 693.9 ps
    ring reset eco: spare_x17y21_sdfh/D hold slack 35.3 ps
    ring reset eco: spare_x17y21_sdfh/QN hold slack 20.7 ps
    ring reset eco: u_ring_node.req$_SDFFE_PP0P_/D setup slack 9624.7 ps
    ring reset eco: u_ring_node.req$_SDFFE_PP0P_/QN setup slack 811.6 ps
    ring reset eco: u_ring_node.req$_SDFFE_PP0P_/D hold slack 45.8 ps
    ring reset eco: u_ring_node.req$_SDFFE_PP0P_/QN hold slack 29.9 ps

The route and placement
sessions::

    ring reset eco: 15 changed nets and 0 nets for pin access routed again: _00452_ _01817_ _02735_ _02753_ _04228_
      clknet_2_1_0_clk_north_net_regs clknet_3_7__leaf_ring_clk net6405 ring_eco_req_clear_d ring_eco_u_acq_regs_ring_reset_d
      ring_eco_u_acq_regs_ring_reset_qn ring_eco_u_ring_node_core_reset_d ring_eco_u_ring_node_core_reset_qn spare_x17y21_lo spare_x18y21_lo
    ring reset eco: 0 route markers left
    ring reset eco: 0 start cells moved or changed:

The detailed route took four iterations (84, 51, 51, then 0 markers) and
67 minutes, beside the 1.2 sign-off. The first route session had stopped
at once with ODB-0370: reconnecting a cluster's tie net, to route it
again, touched its free spares, which are ``dont_touch``. The route
session now lifts that flag only while it reconnects such a net.

.. image:: ../doc/pictures/ring_eco_cells.png
   :width: 640

``make picture-ring``: the spare cells taken (yellow), the two
synchronizers and the request flop (green) and the ECO's new nets, in the
box around them.

Sign-off of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/braille_acq_1_3.toml -j 8 --record`` on the clone
(its first rows for braille_acq_1_3 in runs/signoff.csv, so ``record``
had nothing to compare with),
with ``make own-checks-1.3``'s checks beside it.

The first full run (at 4d0105f, 17:20 to 18:19, stopped after its verdict
was settled) failed one item of gatesim::

    FAIL  gatesim      23 of 24 items passed, 1044 s
            fail synth/test=mbist_fault,...: fails from seed2: BENCH FAIL, after: BIST finished after 3198 cycles, fail 1

In the 1.3 synthesised netlist's power-up draw seed2, the result macro's
run read ``mbist_fail`` low: the SRAM models counted BIST runs from writes
before the reset too, the weakness listed for release 1.0's top
(runs/g01_gatesim_releases.rst). Every other check that had finished
passed, among them slack, equiv, frozen (12 of 12), bench, coverage, lvs,
ir, routing and rtl. 0d563a6 changed the models' run count, and
``signoff run --only gatesim`` on the same databases then passed 24 of
24, seed2 included, with every planted fault found in its own run.

The second full run, on 559eb8c's bench, 18:40 to 20:08::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 48 s
    PASS  structure    7 of 7 items passed, 89 s
    PASS  crossings    9 of 9 items passed, 180 s
    PASS  placement    4 of 4 items passed, 194 s
    PASS  parasitics   3 of 3 items passed, 201 s
    PASS  electrical   19 of 19 items passed, 203 s
    PASS  slack        63 of 63 items passed, 212 s
    PASS  corners      14 of 14 items passed, 215 s
    PASS  frozen       12 of 12 items passed, 225 s
    PASS  design       14 of 14 items passed, 231 s
    PASS  equiv        6 of 6 items passed, 353 s
    PASS  exceptions   3 of 3 items passed, 533 s
    PASS  clocks       24 of 24 items passed, 628 s
    PASS  grid         7 of 7 items passed, 658 s
    PASS  bench        16 of 16 items passed, 658 s
    PASS  constrained  26 of 26 items passed, 684 s
    PASS  sdc          30 of 30 items passed, 723 s
    PASS  power        4 of 4 items passed, 894 s
    PASS  coverage     3 of 3 items passed, 968 s
    PASS  macros       15 of 15 items passed, 1103 s
    PASS  lvs          7 of 7 items passed, 1382 s
    PASS  gatesim      24 of 24 items passed, 1656 s
    PASS  ir           2 of 2 items passed, 1741 s
    PASS  routing      6 of 6 items passed, 1762 s
    PASS  rtl          6 of 6 items passed, 1767 s
    PASS  mutants      2 of 2 items passed, 2567 s
    PASS  drc          3 of 3 items passed, 4540 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       9 of 9 items passed, 723 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: bench_cycles_per_four=10242 bench_virus_from_ns=21495 bench_virus_to_ns=31219 synth_cells=15645 die_area_um2=1.4261e+05 core_area_um2=1.3917e+05 cell_area_um2=2965.9 wire_length_um=4.2385e+05 power_mw=161.25 period_ns=1 setup_slack_ns=0.025092 hold_slack_ns=0.01944 timed_endpoints=24176 exceptions=14 excepted_endpoints=240 max_delays_ns=1
    SIGNOFF PASS braille_acq_1_3: 30 passed; not applicable: lock, antenna, rebuilt, record

(lock, left out above, is not applicable in the clone; ``signoff run --only lock`` passes
on the 1.3 configuration in the project.)

Own checks on the 1.3 top (tools/checks.mk, by hand in the clone as
``own-checks-1.3`` and ``checks-1.3`` run them)::

    PASS scan_shift: 8 of 8 chains shift through, 858 to 860 flops a chain (limit 1000), 0 flops outside the chains
    PASS scan_shift: 38 of 38 chains shift through, 57 to 860 flops a chain (limit 1000), 0 flops outside the chains; ...
      30806 registers, 30412 in chains, 0 left out; ...; 386 spare flops, clock on a tie net, stay out by design
    SPARES PASS .../acq_corr/spare/6_final.odb: 75 clusters of 14 cells, all free, every point of the logic area (rows) within 10.5 um
    SPARES PASS .../braille_acq/ring/6_final.odb: 88 clusters of 14 cells, all free but the 5 listed as used, every point of the logic area (cells) within 12 um
    spares-bad: the check failed on all three bad inputs, as it must
    scan-shift-spare-cut: scan shift failed with a spare's clock cut, as it must
    TOP PASS braille_acq
    UTILIZATION PASS acq_corr 59.0% (target 54%, 50% to 60%)
    PASS vt_share: SLVT 0.0% (L 23.2%, R 76.8%; limit 25%)
    PASS vt_share: SLVT 0.0% (L 11.7%, R 88.3%; limit 25%)
    PASS lef_compare: header, 258 pins and the obstructions on 6 routing layers are equal
    PASS four_state: 0 of 6 control outputs X or Z, sampled in 2019 clk cycles from inside the reset (released at 37.3 ns)
    FLAT PASS at 6_final: 6 of 6 sessions pass, setup +17.7 ps (bist slow), hold +9.8 ps (bist fast), skew 80.2 ps (bist fast), in a partition 30.0 ps (u_corr2, bist slow)
    VDD       0.432%       1.156%   1.588%   1.985%    13.9        2.20%  PASS   (total-drop, acq_corr_1_2 and braille_acq_1_3)
    VSS       0.406%       1.348%   1.754%   2.193%    15.3        2.43%  PASS
    TOTAL-DROP PASS

The top's shortest chain (37) is one flop longer than in release 1.2 (57
against 56), and two spare flops left the 388 that stood off the chains.
The toggle ratio was not measured again on this run (its Verilator build
had not finished after 80 minutes beside the sign-off and was stopped);
the 1.3 sources read 1.265 in the function sign-off above, and the layout
does not enter it. ``flat-timing-spare-cut``, a test of the flat timing
check on a bad partition netlist, did not run again: the partition is
release 1.2's, on which it failed as it must in the release 1.2 run.
