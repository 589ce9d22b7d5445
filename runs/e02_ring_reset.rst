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

eco/ring_reset_eco.tcl (``make eco-ring``) is written and has not run. It
starts from the release 1.2 top, which a clean build reaches only after
the partition, the top's flow, both release 1.0 ECO rounds, the flush ECO
and the spare stage. On this machine that build runs at about half the
release 1.2 run's pace (partition synthesis 3:29 against 1:31, global
placement 13:07 against 6:38, and the detailed route's first two
iterations alone 29 minutes against 30:48 for the whole route in release
1.0). The 1.2 top had not been rebuilt when this record was written, so
neither the ECO nor the 1.3 sign-off has run.

The rebuild on a clean clone of 0327151 (``make -j2 signoff-acq_corr_1_2
spare-braille_acq``) had reached the top's first release 1.0 ECO round by
then. On the way the partition's spare stage printed the same lines as in
the release 1.2 run (75 clusters, 1050 cells, 2100 spare inputs tied, 150
tie nets and 1 net for pin access routed again: net4016, 0 route markers,
1502 fill cells gave way and 55913 went back, 0 start cells moved), and
the partition's 1.2 configuration signed off again with setup +14.2 ps and
hold +9.8 ps, as in release 1.2::

    SIGNOFF PASS acq_corr_1_2: 30 passed; not applicable: lock, antenna, rebuilt, levels

(lock is not applicable in a clone outside the project's folder.)

Trial of the edit session
-------------------------

To try the script before the 1.2 top exists, its edit session ran on that
rebuild's base top (the flow's routed top before any ECO, not a release
database), with the flow's own extraction standing in for sign-off's, the
release 1.3 synthesis for the new flops' names, and three threads. It ran
in a minute::

    ring reset eco: u_ring_node.core_reset on clknet_3_7__leaf_ring_clk after u_core_reset_ring.rst,
      1 loads moved from _02735_, chained ahead of u_ring_node.state\[2\]$_DFF_P_
    ring reset eco: u_acq_regs.ring_reset on clknet_2_1_0_clk_north_net_regs after u_ring_reset_core.rst,
      3 loads moved from _02753_, chained ahead of u_acq_regs.u_req_sync.meta$_SDFF_PP0_
    ring reset eco: u_ring_node.req$_SDFFE_PP0P_ D through ring_eco_req_clear with _02735_
    ring reset eco: 5 cells added, the repair added 47 and resized 1: wire9996

The five cells land within 2 um of the synchronizer flops. The repair's 47
cells belong to the base top, which misses setup by 6.6 ps and hold by 3.6
ps before any ECO. The 1.2 top meets both by more than the stage's 15 ps
margins at sign-off, so there only the new paths can take repair cells.
The synthesis of the 1.3 sources names the new flops
``u_ring_node.core_reset$_DFF_P_`` and ``u_acq_regs.ring_reset$_DFF_P_``,
as the 1.3 configuration's except list has them, and keeps
``u_ring_node.req$_SDFFE_PP0P_``. Its route session, with 110 nets to
route because of that repair, was still running when this record was
written, and no figure of it is used.
