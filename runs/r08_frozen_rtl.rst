r08: the partition on the frozen RTL
====================================

r07 was built from 3945eb8, before the BIST start register moved into
``mbist_engine`` (86c97bc), so its gate-level ``mbist_fault`` run missed by
one clock edge, and its first sign-off run left 17 input hold paths at
-4.9 ps and four slow-corner slews over 320 ps. r08 is the partition from
the RTL of e902743 (the freeze commit; the partition's RTL is that of
86c97bc) with two flow changes:

- After the tree, the flow repairs input hold against 20 ps more than the
  constraints ask (flow/acq_corr/tree_timing.tcl). Sign-off picks the port
  budgets' reference register again on the routed layout, and in r07 that
  register was clocked 15 ps before the one chosen at the tree, so the input
  paths had less hold margin at sign-off than in the flow.
- Repair keeps 15% of slew and 10% of load in hand (SLEW_MARGIN,
  CAP_MARGIN), since the extracted wires read slower than the estimates that
  the repair saw.

``make abstract-acq_corr`` took 66 minutes on 8 threads, with the top's
trial runs sharing the machine:

=================  ==========  ===========
stage              wall        peak memory
=================  ==========  ===========
synthesis          2 min 23    0.5 GB
global placement   7 min 53    1.2 GB
clock tree         1 min 46    1.2 GB
global route       8 min 01    1.7 GB
detailed route     38 min 42   16.8 GB
final report       3 min 56    2.2 GB
=================  ==========  ===========

Synthesis gave 48,702 cells (7,047 um2). The tree step inserted 2,717 hold
buffers and found no setup violation (+90 ps slow, +8.6 ps hold fast under
the 10 ps hold margin and the 20 ps input margin). Global route had no
overflow (25.5% of the M2 to M5 resources, 306,997 um); its repair added
295 hold buffers. Detailed route ended clean after seven passes (11,852,
1,189, 757, 12, 2, 2 and 0 violations), 224,667 um of wire and 499,848 vias.

Final timing in the flow, with the SPEF read at each corner::

    final slow: setup 20.0, hold 22.8
    final fast: setup 296.5, hold -4.3

The fast-corner hold figure is scan_in[0] into its first flop, read against
the flow's extra 20 ps of input margin, so the path holds 15.7 ps at the
constraints' own budget.

.. image:: ../doc/pictures/acq_corr_routed.png
   :width: 320

The routed partition: the two sum SRAMs at the north-center, the bin banks
west and east, the data pins on the south edge and the test pins on the
north edge.

Sign-off
--------

``signoff run signoff/acq_corr.toml --record`` on the routed database
gives SIGNOFF OPEN: 25 checks pass, DRC and LVS among them, and the two
open ones are listed below. Setup is +20.0 ps and hold +6.0 ps over all
modes and corners, the virus run draws 29.3 mW, and the static IR drop is
0.44% (3.1 mV) against the partition's 0.6% share. Coverage is 98.5% of
lines and 99.2% of branches, and the mutants check catches 29 of 30 and 16
of 20.

====================================  ===============  ===============
item                                  r07              r08
====================================  ===============  ===============
worst setup, all modes                +28.4 ps         +20.0 ps
worst hold, all modes                 -4.9 ps          +6.0 ps
slow-corner slews over 320 ps         4                0
clock pins over 60 ps at typical      1 (81.4 ps)      1 (66.0 ps)
gate-level runs passing               22 of 23         23 of 23
standard-cell area                    7,195 um2        7,231 um2
utilization, final                    57.5%            57.7%
====================================  ===============  ===============

Two items stay open, listed in signoff/pending:

- One clock pin, ``g_bin[0].u_bank.g_delay[6].u_cell.chain_out[1]``,
  reaches 66.0 ps at the typical corner against 60 ps. Its flop stands apart
  from the rest of its leaf's sinks after the repairs that followed the
  tree.
- The proof against the RTL (``rtl``) finds four registers whose next state
  differs and 4,005 that it can't match. Synthesis merged registers that
  have no reset and share a next state, ``u_mbist.check_odd[0]`` into
  ``u_mbist.bist_addr[0]`` among them (the netlist's ``check_odd[1]`` takes
  ``bist_addr[0]`` as its D). In the RTL the two can start apart, in the
  netlist they can't. The same BIST logic passed this check in r07,
  though, so that merge may not be the whole cause, and the cause is not
  settled. Equivalence with the synthesized netlist passes, and so does
  every gate-level bench run, ``mbist`` and ``mbist_fault`` among them.

The views were written as in r07, one corner a session from the final SDC
without ``set_driving_cell``. The slow view's clock tree paths are 205 to
281 ps, the fast view's 126 to 183 ps.
