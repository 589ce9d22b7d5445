Release 1.0: one ``make signoff`` and ``make handoff`` from a clean checkout
============================================================================

The release run is ``make -j2 signoff`` followed by ``make handoff`` on a
fresh clone of commit 155c098, with an empty build/ folder (a plain folder,
not a link), at the Makefile's eight threads. It rebuilds the partition
``acq_corr`` from RTL to GDS with its routed ECO, its views and its sign-off,
then the top ``braille_acq`` on those views with both rounds of its routed
ECO, the top's sign-off, the own checks, flat timing and the total drop of
both levels, and then writes the hand-off views of both levels. Every
stage of both levels ran in this one call; nothing was taken from an
earlier build. The log carries a time stamp on every line.

It started at 10:43:53 and ended at 16:00:14 UTC with exit status 0:
5 hours 16 minutes of wall time, the partition's flow alone for the first
hour, then the top's flow beside the partition's sign-off.

The checkout stood where the locked limits' source could not be reached,
so the partition's sign-off inside ``make signoff`` (which ran at 11:57)
reads ``lock`` as not applicable. The source was made reachable beside the
clone at 12:38, before the top's sign-off, and ``signoff lock`` in the clone
printed ``LOCK PASS`` (0 of 2 locked files missing or changed). The
partition's ``signoff run --release`` (below) judged ``lock`` and passed.

Partition ``acq_corr``
----------------------

Stages (ORFS logs, elapsed time)::

    1_2_yosys            1:31
    3_3_place_gp         6:38
    4_1_cts              2:47
    5_1_grt              7:25
    5_2_route           30:48   (peak 16.9 GB)
    6_report             2:08
    ECO 6_report         1:47

The ECO on the routed database, from the sign-off command's extraction::

    eco before, slow: setup 13.9, hold 25.7
    eco before, fast: setup 310.3, hold 6.2
    eco repaired, slow (the placement estimate on changed nets): setup 13.9, hold 25.7
    eco repaired, fast (the placement estimate on changed nets): setup 310.3, hold 10.0
    eco: 30 cells new or changed, 848 nets beside them route again

These lines, the cell count and every sign-off figure below equal r12's:
the flow repeats exactly at a fixed thread count.

Sign-off inside ``make signoff`` (11:57 to 12:11)::

    PASS  slack        54 of 54 items passed, 177 s
    PASS  clocks       15 of 15 items passed, 569 s
    PASS  rtl          6 of 6 items passed, 658 s
    PASS  gatesim      22 of 22 items passed, 717 s
    PASS  drc          3 of 3 items passed, 721 s
    PASS  ir           2 of 2 items passed, 750 s
    PASS  mutants      2 of 2 items passed, 825 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS acq_corr: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``signoff run signoff/acq_corr.toml --release`` on the same build, into a
folder of its own (12:39 to 13:08)::

    SIGNOFF PASS acq_corr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Figures (report.json of the sign-off run):

==========================  ==============================================
setup, slow corner          +14.1 ps (every mode)
hold, fast corner           +9.7 ps
clock skew                  29.7 ps; port registers within 15.7 ps
worst clock pin, typical    24.8 ps (0 of 6,878 pins over 60 ps)
static drop                 0.432% VDD, 0.406% VSS (3.02 and 2.84 mV) at
                            29.3 mW
cells                       48,670 at synthesis, 51,867 placed
utilization                 58.0% (sign-off's figure)
router markers, DRC, LVS    0; clean; 0 shorts, 0 opens, 0 untapped wells
coverage                    653 of 653 lines, 245 of 245 branches
mutants                     29 of 30 (1 equivalent), 17 of 20 control
gate simulation             every bench run on the synthesized and the
                            final netlist, from four initial states:
                            ``final/test=mbist`` and
                            ``final/test=mbist_fault`` pass
==========================  ==============================================

Top ``braille_acq``
-------------------

The top was built on the partition views that this run wrote.

Stages (ORFS logs, elapsed time)::

    1_2_yosys            0:23
    3_3_place_gp         4:34
    4_1_cts              1:55
    5_1_grt              5:31
    5_2_route           53:13   (peak 18.9 GB, 0 markers)
    6_report             6:39
    ECO 1 6_report       5:33
    ECO 2 6_report       7:01

Global route read setup +5.5 ps and hold +19.7 ps after its repairs; the
final report of the routed database read setup -6.6 ps (TNS -6.6 ps). The
two ECO rounds of ``make eco-braille_acq``, each on the sign-off command's
extraction of the round before::

    round 1 (13:15 to 14:04)
    eco before, slow: setup -6.6, hold 3.4
    eco before, fast: setup 287.0, hold -3.6
    eco: 4 sinks of clknet_2_3_0_clk_north_net_regs, up to 85.4 um from clkbuf_2_3_0_clk_north_net_regs, take a leaf of their own (clksplit_0)
    eco: 6 sinks of clknet_2_3_0_clk_column_2_net, up to 42.0 um from clkbuf_2_3_0_clk_column_2_net, take a leaf of their own (clksplit_1)
    eco repaired, slow (the placement estimate on changed nets): setup 20.1, hold 42.4
    eco repaired, fast (the placement estimate on changed nets): setup 310.5, hold 20.0
    eco: 160 cells new or changed, 1685 nets beside them route again
    final report: worst slack max 19.32

    round 2 (14:05 to 14:55)
    eco before, slow: setup 19.3, hold 40.6
    eco before, fast: setup 308.2, hold 16.2
    eco repaired, fast (the placement estimate on changed nets): setup 308.2, hold 20.0
    eco: 24 cells new or changed, 248 nets beside them route again
    final report: worst slack max 19.48

Both routes ended with 0 markers. This is the first run of the make rule's
two rounds from end to end; t19's second round had been run by a script.

Sign-off inside ``make signoff`` (14:55 to 15:37)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        63 of 63 items passed, 121 s
    PASS  gatesim      22 of 22 items passed, 439 s
    PASS  clocks       24 of 24 items passed, 476 s
    PASS  ir           2 of 2 items passed, 867 s
    PASS  lvs          7 of 7 items passed, 875 s
    PASS  routing      6 of 6 items passed, 1022 s
    PASS  mutants      2 of 2 items passed, 1158 s
    PASS  drc          3 of 3 items passed, 2522 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS braille_acq: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``signoff run signoff/braille_acq.toml --release`` on the same build, into
a folder of its own at four threads, started at 15:43 beside the own
checks and was stopped at 16:33 while its DRC still ran, to end the
session's work in time. Its checks that had ended all passed (lock, size,
structure, design, equiv, placement, grid, crossings, parasitics,
electrical, slack, corners, power, clocks, constrained, exceptions, sdc,
lvs, bench, ir, coverage, macros, routing, gatesim, rtl, mutants); drc,
levels, goals and record were not reached.

The same command was run again to its end on the same build of 155c098
(the release checkout and its build/, unchanged since the run above), at
eight threads and alone on the machine, from 22:18:08 to 22:47:57 UTC on
2026-12-21. Every check passed, drc in 1,784 s (the deck on 292 of the
die's 1,458 windows, drawn at random as in every top run), and its figures
equal those above::

    PASS  drc          3 of 3 items passed, 1784 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS braille_acq: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The ``levels`` item read the partition's ``--release`` report, which was
the newest PASS of ``acq_corr`` in the build at that time.

Figures (report.json of the sign-off run):

==========================  ==============================================
setup, slow corner          +19.5 ps, ``u_acq_regs.address[0]`` to
                            ``u_acq_regs.resp_rdata[0]`` (func and bist)
hold                        +18.5 ps at the fast corner; +43.3 ps at the
                            slow corner
output setup                +68.0 ps (``mbist_fail``)
worst slew, slow corner     319 ps against 320 ps, 0 pins over
worst clock pin, typical    37.9 ps, 0 of 2,896 pins over 60 ps
port registers              within 34.6 ps of their mean (limit 50 ps)
static drop                 1.155% VDD at ``u_corr2``, 1.347% VSS at
                            ``u_corr1`` (8.09 and 9.43 mV) at 161.2 mW
cells                       15,496 at synthesis, 20,522 placed (the
                            partitions and SRAMs as one cell each)
router markers, DRC, LVS    0; clean; 0 shorts, 0 opens, 0 untapped wells
coverage                    1,150 of 1,156 lines, 473 of 477 branches
mutants                     30 of 30 (1 equivalent), 20 of 20 control
gate simulation             ``final/test=mbist`` and
                            ``final/test=mbist_fault`` pass, with every
                            other bench run, from four initial states
==========================  ==============================================

Own checks, flat timing and total drop
--------------------------------------

``make signoff`` then ran the own checks on both final databases (15:37 to
15:50), flat timing (15:50 to 15:54) and the total drop::

    PASS four_state: 0 of 6 control outputs X or Z, sampled in 2019 clk cycles from inside the reset (released at 37.3 ns)
    PASS toggle_ratio: virus/sustained = 1.265 (limit 1.2)
    PASS scan_shift: 8 of 8 chains shift through, 858 to 860 flops a chain (limit 1000), 0 flops outside the chains
    PASS vt_share: SLVT 0.0% (L 23.6%, R 76.4%; limit 25%)
    PASS vt_share: SLVT 0.0% (L 12.0%, R 88.0%; limit 25%)
    TOP PASS south order: 166 pins of pin_order.txt, 0 off the south edge, 0 out of order
    TOP PASS braille_acq
    UTILIZATION PASS acq_corr 58.0% (target 54%, 50% to 60%)
    PASS scan_shift: 38 of 38 chains shift through, 56 to 860 flops a chain (limit 1000), 0 flops outside the chains; partitions u_corr0, u_corr1, u_corr2, u_corr3 simulated whole from their own netlist (acq_corr_6_final.v)
    func slow: PASS setup +17.5 ps, TNS 0.0 ps, hold +25.8 ps, failing endpoints 0 setup and 0 hold, skew 64.6 ps, in a partition 29.7 ps (u_corr2), SRAM clock pins clk 443.7 to 488.0 ps, 0 unannotated
    func fast: PASS setup +300.4 ps, TNS 0.0 ps, hold +9.7 ps, failing endpoints 0 setup and 0 hold, skew 80.7 ps, in a partition 23.0 ps (u_corr2), SRAM clock pins clk 276.6 to 310.6 ps, 0 unannotated
    FLAT PASS at 6_final: 6 of 6 sessions pass, setup +17.5 ps (bist slow), hold +9.7 ps (bist fast), skew 80.7 ps (bist fast), in a partition 29.7 ps (u_corr2, bist slow)
    rail    acq_corr  braille_acq      sum    x1.25      mV  % of 0.63 V  verdict
    VDD       0.432%       1.155%   1.588%   1.984%    13.9        2.20%  PASS
    VSS       0.406%       1.347%   1.754%   2.192%    15.3        2.43%  PASS
    TOTAL-DROP PASS

The shift and bist sessions of flat timing read as func does at each
corner, but for shift's setup (+669.4 ps slow, +843.1 ps fast). The
channels of check-top run from 9.97 to 10.13 um, 8.10 um to the core's
north edge, and the spine band is 35.32 um deep.

Hand-off
--------

``make handoff`` (15:54 to 16:00) wrote build/handoff/acq_corr and
build/handoff/braille_acq, each with its GDS, LEF abstract, final netlist,
Liberty and SPEF at the slow, typical and fast corners, the SDC of func,
shift and bist, manifest.txt and SHA256SUMS (139 MB and 157 MB).
``sha256sum -c`` on both folders found every file intact. The top's
manifest opens::

    braille_acq hand-off from build/flow/braille_acq/results/asap7/braille_acq/eco at commit 155c098

Pictures
--------

``make ir-maps`` and ``make picture-braille_acq FLOW_VARIANT=eco`` (then
the ``convert`` line of ``make pictures``) in the release checkout drew
doc/pictures/ir_*.png and doc/pictures/braille_acq_routed.png from this
run's sign-off folders and the top's ECO database.
