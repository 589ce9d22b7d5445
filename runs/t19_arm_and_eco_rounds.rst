t19: the arm decoded ahead of its register, and the ECO on extracted wires
==========================================================================

t18 (the partition LEF with obstructions at the layer's minimum width) had
the first clean detailed route of the top, with setup at -25.3 ps in its
final report. t19 is the top from synthesis on r11's views (commit 802b53e),
then two rounds of the routed ECO. Every run was at eight threads.

The top's worst path
--------------------

t18's final report, and the same path in t17, ran from
``u_acq_regs.address[1]`` to ``u_snapshot_writer.capturing``::

    u_acq_regs.address[1]$_DFF_P_/QN      SDFHx4     (210, 259)
    wire10299/Y                           BUFx16f    (264, 211)    58.0 ps of wire
    _15296_/Y                             NAND2x2    (213, 133)
    wire10289/Y                           BUFx16f    (264, 164)    51.2 ps of wire
    _20407_/Y                             OR3x1      (212, 260)
    place4758/Y                           BUFx8      (215, 259)
    _20410_/Y                             AND2x4     (215, 130)   159.9 ps of wire, 481 ps slew
    u_snapshot_writer.capturing/D         SDFHx1     (216, 124)
                                                    slack -25.33 ps

The register block sits by the ring pins on the north edge and the snapshot
writer in the centre. The arm rule (``arm = access && write && address ==
CMD && arm_bit && !capturing && (!snap_valid || pending == 0)``) mixed the
decoded address with the snapshot writer's state in one cone, and the placer
put its gates at both ends, so the path crossed about 130 um of die three
times in one cycle. The arm command is now decoded ahead of its capture
register, from the held request word (rtl/top/acq_regs.sv), so that the arm
is two registers of the register block ANDed with the snapshot writer's
state. The function is cycle for cycle the same: the bench passes 15 of 15
with cycles_per_four 10,242, and the mutants 30 of 30 and 20 of 20
(``signoff run --only lock,design,bench`` and ``--only coverage,mutants``).
In t19 after its second ECO round, timed by OpenSTA on the sign-off
command's extraction, the endpoint ``u_snapshot_writer.capturing`` meets
setup by 173.3 ps at the slow corner.

Flow
----

Stages (ORFS logs): synthesis 0:37, global placement 6:30, clock tree 2:46,
global route 8:31, detailed route 46:52 (peak 19.2 GB), final report 4:55.
Global routing had no overflow and read setup +0.5 ps on
``u_acq_regs.address[1]`` into ``u_acq_regs.resp_rdata[6]``. Detailed
routing ended with no marker (7292, 1100, ..., 0). The final report read
setup -27.3 ps with -447 ps TNS on 37 endpoints, the worst
``g_result_slice[0].u_slice.out_valid`` into its ``out_data[34]``: an SDFHx1
that drives the slice's data enables through 51 loads.

The ECO on the extracted wires (R34)
------------------------------------

The ECO read sign-off's extraction and printed its own report from it, but
the resizer had no parasitics source and timed every repair on wire load
models (EST-0027). t17's setup repair began at -0.1 ps where the extraction
read -25.2 ps. A trial on t18 showed the fix: with the parasitics source set
to placement after the extraction is read, nets that the resizer leaves
alone keep their extracted wires, and a changed net gets the placement
estimate::

    eco before, slow: setup -25.3, hold 4.6
    [INFO RSZ-0034] Found 41 slew violations.
    [INFO RSZ-0038] Inserted 18 buffers in 32 nets.
    eco repaired, slow (the placement estimate on changed nets): setup 16.6, hold 32.6

The source ``detailed_routing`` would estimate changed nets from global
routes, which a routed database no longer has: the resizer stopped with
RSZ-0074 (a net routed to one pin of two). The trial's own detailed route
was stopped by the kernel for memory (20 GB) beside t19's route and r12.

Round 1 (``make eco-braille_acq`` of 770d875, one round then), on the
sign-off command's extraction of t19's routed database::

    eco before, slow: setup -27.3, hold -1.6
    eco before, fast: setup 278.3, hold -2.4
    eco: 5 sinks of clknet_2_3_0_clk_north_net_regs, up to 85.2 um from ..., take a leaf of their own (clksplit_0)
    eco: 6 sinks of clknet_2_3_0_clk_column_2_net, up to 51.6 um from ..., take a leaf of their own (clksplit_1)
    [INFO RSZ-0038] Inserted 25 buffers in 41 nets.
    [INFO RSZ-0032] Inserted 126 hold buffers.
    eco repaired, slow (the placement estimate on changed nets): setup 19.2, hold 48.3
    eco: 174 cells new or changed, 1749 nets beside them route again

The incremental route took 32 minutes and ended clean (4406, 358, 209, 5, 1,
1, 0). The branch balance was left out (ECO_BALANCE 0): in t17's ECO it
moved every branch 17 ps later a round and left the spread at 82.2 ps,
which the registers of one branch set. A leaf whose net name gives no root
(``clknet_2_3_0_...``) now gets its far sinks split off as well; in t17 such
a leaf had been upsized and still read 72.2 ps at the typical corner.

The sign-off run of round 1 read setup -10.0 ps on one endpoint,
``u_acq_regs.address[0]`` into ``u_acq_regs.resp_rdata[3]`` (the read
multiplexer of the status registers, whose inputs come from the centre),
and four slews over 320 ps, worst ``_14407_/B`` at 417 ps: a two-pin net
whose pins are 42 um apart and whose route around a snapshot SRAM carries
41.7 fF, driven by an OA211x2. The resizer takes such a net for short, from
its placement estimate, and leaves it. Hold (+18.2 ps), the clock pins, the
route, DRC, LVS and IR passed.

Round 2 (flow/common/eco.tcl of 49c38f9, by a script with the same steps as
the make rule, into the variant eco2) read the extraction of round 1. A net
still over the slew limit after repair_design now gets a BUFx6f beside its
driver (ECO_SLEW_BUFFER)::

    eco before, slow: setup -10.0, hold 33.4
    eco: _14407_/B over the slew limit, net _05104_ gets BUFx6f_ASAP7_75t_R beside its driver _14406_
    eco: _14359_/B over the slew limit, net _05059_ gets BUFx6f_ASAP7_75t_R beside its driver _14358_
    eco: _19281_/A over the slew limit, net net5556 gets BUFx6f_ASAP7_75t_R beside its driver place5557
    eco repaired, slow (the placement estimate on changed nets): setup 15.4, hold 33.4
    eco: 23 cells new or changed, 483 nets beside them route again

Its route ended clean (1412, 184, 136, 15, 1, 1, 0) and the final report
read setup +11.8 ps with no TNS. The make rule now runs both rounds (eco1,
then eco).

Sign-off of round 2
-------------------

The first run on eco2 (``--record``) failed only on four pending rows that
no longer had anything to hold (routing, slack, electrical, clock slews);
those rows were removed and the run repeated::

    PASS  slack        ...  setup +11.8 ps (u_acq_regs.address[0] to resp_rdata[3]), hold +19.7 ps at the fast corner
    PASS  electrical   ...  0 pins over; worst place5416/Y 314.7 ps at the slow corner
    PASS  clocks       ...  0 of 2896 pins over 60 ps at the typical corner, worst 34.7 ps
    PASS  routing      ...  0 violations
    PASS  ir           ...  1.157% VDD (u_corr2), 1.349% VSS (u_corr1) at 161.4 mW
    PASS  drc          ...  ran 258 rules
    PASS  lvs          ...  0 shorts, 0 of 22142 nets open
    PASS  gatesim      ...  mbist and mbist_fault pass on the final netlist
    PASS  levels       ...  build/signoff/acq_corr/report.json says PASS

The repeated run (``--record``, figures in runs/signoff.csv)::

    figures: ... power_mw=161.38 period_ns=1 setup_slack_ns=0.011806 hold_slack_ns=0.019676 timed_endpoints=24104 exceptions=14 excepted_endpoints=228 max_delays_ns=1
    SIGNOFF PASS braille_acq: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The partition's sign-off was run again on r11 at 770d875 for the ``levels``
check, which had found r11's report older than the change to
rtl/top/acq_regs.sv: ``SIGNOFF PASS acq_corr: 29 passed``.

Own checks on eco2 (``make own-checks CHECKS_STAGE=6_final
TOP_VARIANT=eco2 CORR_VARIANT=base``)::

    PASS four_state: 0 of 6 control outputs X or Z, sampled in 2019 clk cycles from inside the reset (released at 37.3 ns)
    PASS toggle_ratio: virus/sustained = 1.265 (limit 1.2)
    PASS scan_shift: 8 of 8 chains shift through, 858 to 860 flops a chain (limit 1000), 0 flops outside the chains
    PASS vt_share: SLVT 0.0% (L 23.3%, R 76.7%; limit 25%)
    PASS vt_share: SLVT 0.0% (L 12.1%, R 87.9%; limit 25%)
    TOP PASS braille_acq
    UTILIZATION PASS acq_corr 58.3% (target 54%, 50% to 60%)
    PASS scan_shift: 38 of 38 chains shift through, 56 to 860 flops a chain (limit 1000), 0 flops outside the chains; ...

Flat timing (``make flat-timing TOP_VARIANT=eco2 CORR_VARIANT=base``, with
the reference registers of the first eco2 sign-off run copied aside, since
the repeated run empties its folder)::

    FLAT PASS at 6_final: 6 of 6 sessions pass, setup +11.8 ps (bist slow), hold +9.1 ps (bist fast), skew 71.0 ps (bist slow), in a partition 50.5 ps (u_corr3, bist slow)

Total drop (``make total-drop``, r11 and t19)::

    VDD       0.432%       1.157%   1.589%   1.987%    13.9        2.21%  PASS
    VSS       0.406%       1.349%   1.756%   2.195%    15.4        2.44%  PASS

The make rule's two rounds
--------------------------

After the sign-off above, ``make eco-braille_acq`` (commit 217865c, the
two-round rule) ran on t19's routed database once more, into the variants
eco1 and eco; eco2 stays the signed-off database. Its first round now also
buffered the three slow nets, and its route took 48 minutes beside a CI
run::

    eco before, slow: setup -27.3, hold -1.6
    eco: _14407_/B over the slew limit, net _05104_ gets BUFx6f_ASAP7_75t_R beside its driver _14406_
    eco repaired, slow (the placement estimate on changed nets): setup 19.2, hold 48.3
    eco: 177 cells new or changed, 1785 nets beside them route again

Its final report read setup +8.95 ps with no TNS. The second round read the
sign-off command's extraction of that (``eco before, slow: setup 8.9, hold
33.5``), repaired to +26.6 ps on estimates with 14 hold buffers and 16 cells
new or changed, and routed again. Its route had not ended when this record
was written (its second pass at 70% with 460 markers, after 33 minutes),
so the rule's second round has no final figure yet, and the rule has not
run end to end.

Left open
---------

- The two top paths that set the margin, the status read multiplexer and
  the result slices' data enables, cross from the north edge to the centre
  and back in one cycle; the ECO buffers them but leaves 11.8 ps.
- The ECO routes again every net beside a new or resized cell (1,749 in
  round 1), which takes most of its route time.
- t19 stands on r11's views. The clean rebuild of the partition (r12) reads
  setup +14.1 ps, and the top has not been built on its views yet.
