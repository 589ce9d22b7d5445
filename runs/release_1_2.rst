Release 1.2: one ``make signoff`` from a clean checkout, with the spare stages
=============================================================================

Release 1.2 had two release runs. The first (on 189e8d0, below under
"First run") signed off both 1.2 levels but stopped at a wrong own check,
and its ``make handoff`` failed for the top. The second, on 88f1c2f, which
fixes both, is the release run of release 1.2.

Second run: the release run, on 88f1c2f
---------------------------------------

``make -j2 signoff`` on a fresh clone of commit 88f1c2f with an empty
build/ folder (a plain folder), at the Makefile's thread counts (eight for
each flow stage, sign-off run and the top's spare stage, seven for the
flush ECO, six for the partition's spare stage), with the locked limits
reachable, then ``make handoff`` in the same clone, from one script, with a
time stamp on every log line. One call rebuilt release 1.0's partition and
top and release 1.1's flush ECO only as far as the 1.2 stages start from
them, checked those databases against eco/release_starts.txt, ran both
spare stages, wrote the 1.2 partition's views, signed off both 1.2
configurations and ran every own check on the 1.2 top. Nothing came from
an earlier build.

``make -j2 signoff`` started at 15:20:01 and ended at 20:57:37 UTC on
2026-12-23 with exit status 0, after 5 hours 38 minutes, and ``make
handoff`` ran from 20:57:37 to 21:01:47 with exit status 0 (4 minutes).
The run took 34 minutes more than the first run's 5 h 4 min to its stop:
beside it ran the side jobs listed below, which shared the cores and slowed
its routes (the top's spare stage routed in 35 minutes against 26).

Stages
~~~~~~

=====================================  ==============  =====================
stage                                  time (UTC)      wall
=====================================  ==============  =====================
partition flow, RTL to routed GDS      15:20 to 15:58  38 min
partition ECO, views                   15:58 to 16:18  20 min
partition spare stage (six threads)    16:18 to 17:00  42 min, 15 of them in
                                                       a route round stopped
                                                       by DRT-1231, as in the
                                                       first run
``acq_corr_1_2`` sign-off              17:00 to 17:20  20 min
top flow, floorplan to routed GDS      16:19 to 17:16  57 min
top ECO round 1 (with its extraction)  17:16 to 17:58  42 min
top ECO round 2 (with its extraction)  17:58 to 18:41  43 min
flush ECO (seven threads)              18:41 to 19:22  41 min
start check                            19:22           under 1 s
top spare stage (with its extraction)  19:22 to 20:07  45 min (route 35)
``braille_acq_1_2`` sign-off           20:07 to 20:49  42 min
own checks on the 1.2 top              20:07 to 20:57  50 min, beside the
                                                       sign-off
``make handoff``                       20:57 to 21:02  4 min
=====================================  ==============  =====================

Lines
~~~~~

The start check::

    19:22:43 PASS start_check: 16 lines equal the record (acq_corr 1.0, braille_acq 1.0, braille_acq 1.1: ECO lines, netlist and DEF hashes)

The ECO lines of release 1.0 and 1.1 and of both spare stages equal the
first run's (below), for example::

    16:01:15 eco before, slow: setup 13.9, hold 25.7                  (partition)
    17:17:46 eco before, slow: setup -6.6, hold 3.4                   (top, round 1)
    18:00:34 eco: 24 cells new or changed, 248 nets beside them route again
    18:43:50 flush eco: 183 cells added, 154 of them the synthesized flush logic
    16:35:00 spare: 2100 spare inputs tied, 150 tie nets and 1 nets for pin access routed again: net4016
    16:57:16 spare: 0 start cells moved or changed
    19:24:38 top spare eco before, slow: setup 12.7, hold 40.0
    19:24:44 top spare eco: worst load pin slew 497.3 ps on sign-off's extraction, 31 nets above 304 ps
    19:24:49 top spare eco: 88 clusters, 1232 cells
    19:25:16 top spare eco: 2464 spare inputs tied, 176 tie nets, 223 changed nets and 1 nets for pin access routed again: net6388
    20:00:30 top spare eco: 0 route markers left
    20:01:32 top spare eco: 2 start cells moved or changed: _15279_ place4563

Sign-off
~~~~~~~~

Inside ``make signoff``, at eight threads::

    17:20:41 SIGNOFF PASS acq_corr_1_2: 31 passed; not applicable: antenna, rebuilt, levels
    20:49:27 SIGNOFF PASS braille_acq_1_2: 32 passed; not applicable: antenna, rebuilt

``record`` passed at both, against the rows of runs/signoff.csv, so every
recorded figure of both 1.2 levels came out as in the first run and in
runs/s02_spare_eco.rst (partition setup +14.2 ps, hold +9.8 ps; top setup
+25.3 ps, hold +19.5 ps).

``signoff run --release`` in the same clone, each into a folder of its own::

    acq_corr_1_2 (17:31 to 18:13, four threads)
    SIGNOFF PASS acq_corr_1_2: 31 passed; not applicable: antenna, rebuilt, levels

    braille_acq_1_2 (20:08 to 21:08, five threads)
    SIGNOFF PASS braille_acq_1_2: 32 passed; not applicable: antenna, rebuilt

Own checks
~~~~~~~~~~

All PASS, inside ``make signoff``::

    20:07:42 PASS four_state: 0 of 6 control outputs X or Z, sampled in 2019 clk cycles from inside the reset (released at 37.3 ns)
    20:32:53 PASS toggle_ratio: virus/sustained = 1.265 (limit 1.2)
    20:34:42 PASS scan_shift: 8 of 8 chains shift through, 858 to 860 flops a chain (limit 1000), 0 flops outside the chains
    20:34:42 6953 registers, 6878 in chains, 0 left out; 75 spare flops, clock on a tie net, stay out by design
    20:34:45 PASS vt_share: SLVT 0.0% (L 23.2%, R 76.8%; limit 25%)
    20:34:49 PASS vt_share: SLVT 0.0% (L 11.7%, R 88.3%; limit 25%)
    20:35:02 TOP PASS braille_acq   (channels 9.972 to 10.128 um, 166 south pins in order, 22708 nets routed with guides)
    20:35:04 UTILIZATION PASS acq_corr 59.0% (target 54%, 50% to 60%)
    20:44:15 PASS scan_shift: 38 of 38 chains shift through, 56 to 860 flops a chain (limit 1000), 0 flops outside the chains; ...
    20:44:19 SPARES PASS .../acq_corr/spare/6_final.odb: 75 clusters of 14 cells, all free, every point of the logic area (rows) within 10.5 um
    20:44:26 SPARES PASS .../braille_acq/spare/6_final.odb: 88 clusters of 14 cells, all free, every point of the logic area (cells) within 12 um
    20:44:35 spares-bad: the check failed on both bad copies, as it must
    20:52:13 scan-shift-spare-cut: scan shift failed with a spare's clock cut, as it must
    20:52:25 PASS lef_compare: header, 258 pins and the obstructions on 6 routing layers are equal
    20:52:25 lef-check-1.2: the comparison failed on the copy with a pin shape moved, as it must
    20:55:51 FLAT PASS at 6_final: 6 of 6 sessions pass, setup +17.7 ps (bist slow), hold +9.8 ps (bist fast), skew 80.1 ps (bist fast), in a partition 30.0 ps (u_corr2, bist slow)
    20:57:37 flat-timing-spare-cut: flat timing failed with a spare's clock cut, as it must
    20:57:37 VDD       0.432%       1.156%   1.588%   1.985%    13.9        2.20%  PASS
    20:57:37 VSS       0.406%       1.348%   1.754%   2.193%    15.3        2.43%  PASS
    20:57:37 TOTAL-DROP PASS

The total drop columns are the partition's, the top's, their sum and the
sum at 1.25 times virus power, against 3%. The cut copy of flat timing
reads 384 spare flops with their clock on a tie net and the four cut ones
without an arrival; the cut copy of scan shift lists the four cut flops
(``u_corr0/spare_x00y00_sdfh`` to ``u_corr3``) outside the chains.

Hand-off
~~~~~~~~

``make handoff`` (20:57:37 to 21:01:47) wrote both levels into
build/handoff, each with GDS, LEF, netlist, Liberty and SPEF at three
corners, the SDC of func, shift and bist, a manifest and SHA256SUMS. The
manifests' first lines::

    acq_corr hand-off of release 1.2 from build/flow/acq_corr/results/asap7/acq_corr/spare at commit 88f1c2f
    braille_acq hand-off of release 1.2 from build/flow/braille_acq/results/asap7/braille_acq/spare at commit 88f1c2f

Each mode SDC read back without a warning in its session, which the recipe
checks.

Beside the run
~~~~~~~~~~~~~~

In other folders, at a lower priority for the kernel's out-of-memory
killer and the scheduler: gate simulation of the release 1.0 and 1.1
configurations in the working checkout (runs/g01_gatesim_releases.rst); a
full sign-off of the replay split trial (``make replay-split-signoff
REPLAY_SPLIT_CORES=4`` in the working checkout), killed for memory at
16:53 beside the release run's routes after 21 checks, with lvs, drc,
electrical, slack, corners, parasitics, routing, ir, power, clocks,
gatesim (24 of 24) and mutants passing, and ``goals`` failing on release
1.2's own ECO goals (cells added 1,409 against at most 1,400, nets routed
again 810 against at most 800), which the trial's 68 buffers exceed; lock,
design, size, equiv, structure, crossings, frozen, placement, grid,
antenna, rebuilt, faults and record did not run. Before the run, ``make
handoff`` was tried with the fix of 88f1c2f on the first run's build
(15:18 to 15:24 for release 1.2, then ``RELEASE=1.1`` 15:26 to 15:30 and
``RELEASE=1.0`` 15:30 to 15:33): all three wrote both levels.

What failed or was not checked
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The replay nets' partition pins stay at up to 502.8 ps (pending row
  replay_pin_slews); the routed split trial is in no release, and its full
  sign-off was killed for memory beside this run (above).
- 22 of the top's 88 clusters stand in the channels between the snapshot
  SRAMs (doc/plan.rst, Spare cells).
- Gate simulation of release 1.0's top on the current bench fails one item
  (runs/g01_gatesim_releases.rst); release 1.0 and 1.1 were not signed off
  again in this run, which builds them only as far as the 1.2 stages start.

First run, on 189e8d0
---------------------

Its two misses, the wrong LEF check and the top's hand-off, are fixed in
fe8ebdd and 88f1c2f, and the second run above passed both. The text below
is the first run's record as it was written.
The release 1.2 run is ``make -j2 signoff`` on a fresh clone of commit
189e8d0 with an empty build/ folder (a plain folder), at the Makefile's
thread counts (eight for each flow stage, sign-off run and the top's spare
stage, seven for the flush ECO, six for the partition's spare stage), with
the locked limits reachable. One call rebuilt release 1.0's partition
``acq_corr`` (RTL to GDS, its ECO and views) and top ``braille_acq`` (flow
and both ECO rounds) and release 1.1's flush ECO only as far as release
1.2's stages start from them, checked those databases against
eco/release_starts.txt, ran both spare stages, wrote the 1.2 partition's
views, signed off both 1.2 configurations and ran every own check on the 1.2
top. Nothing came from an earlier build. Then ``signoff run --release`` ran
on both 1.2 configurations, each into a folder of its own, and ``make
handoff`` wrote release 1.2's views. The log carries a time stamp on every
line.

``make -j2 signoff`` started at 07:33:20 and stopped at 12:37:50 UTC on
2026-12-23 with exit status 2, after 5 hours 4 minutes, at the last own
check of ``own-checks-1.2``: ``lef-check-1.2`` compared the 1.2 partition's
LEF for the top with release 1.0's byte for byte, and they differ in the
obstructions of the implant layers LVTN, LVTP, RVTN and RVTP, which follow
the RVT spares in fill sites. Header, 258 pins and the obstructions on M1
to M6 are equal. The check was wrong, not the layout: commit fe8ebdd
(eco/lef_compare.py) judges the header, pins and routing-layer
obstructions, counts the implant shapes, and fails on a copy with one pin
shape moved. Every step before it had passed, both sign-offs among them.
The clone was brought to fe8ebdd, and the steps that make had not reached
ran by hand, with make's own commands, from 12:40:44 to 12:44:32: flat
timing, flat timing with a spare clock cut, the total drop, and then
``make lef-check-1.2``. With them the run took 5 hours 11 minutes, not one
``make`` call: release 1.2's single-call proof is therefore still open. Beside it ran,
in other folders and at a lower priority for the kernel's out-of-memory
killer: the rerun of the ``braille_acq_1_2`` sign-off in the working
checkout (07:33 to 08:18, six threads, runs/s02_spare_eco.rst), a trial
split of the replay nets on that checkout's 1.2 top (runs/s02_spare_eco.rst;
its route was killed twice for memory beside the release run's routes and
ran to the end on the third start, 10:33 to 11:13), and the two
``--release`` runs below.

Stages
~~~~~~

=====================================  ==============  =====================
stage                                  time (UTC)      wall
=====================================  ==============  =====================
partition flow, RTL to routed GDS      07:33 to 08:13  40 min
partition ECO, views                   08:13 to 08:33  20 min
partition spare stage (six threads)    08:33 to 09:15  42 min, 17 of them in
                                                       a route round stopped
                                                       by DRT-1231
``acq_corr_1_2`` sign-off              09:15 to 09:35  20 min
top flow, floorplan to routed GDS      08:33 to 09:30  57 min
top ECO round 1 (with its extraction)  09:30 to 10:12  42 min
top ECO round 2 (with its extraction)  10:12 to 10:46  34 min
flush ECO (seven threads)              10:46 to 11:22  36 min
start check                            11:22           under 1 s
top spare stage (with its extraction)  11:22 to 11:57  35 min (route 26)
``braille_acq_1_2`` sign-off           11:57 to 12:34  37 min
own checks on the 1.2 top              11:57 to 12:38  41 min, beside the
                                                       sign-off; stopped at
                                                       lef-check-1.2
the rest by hand (see above)           12:40 to 12:45  4 min
=====================================  ==============  =====================

The start check::

    11:22:10 PASS start_check: 16 lines equal the record (acq_corr 1.0, braille_acq 1.0, braille_acq 1.1: ECO lines, netlist and DEF hashes)

Every ECO line of release 1.0 and 1.1 came out as in their release runs
(runs/release_1_0.rst, runs/release_1_1.rst), for example::

    eco before, slow: setup 13.9, hold 25.7                  (partition)
    eco: 30 cells new or changed, 848 nets beside them route again
    eco before, slow: setup -6.6, hold 3.4                   (top, round 1)
    eco: 160 cells new or changed, 1685 nets beside them route again
    eco before, fast: setup 308.2, hold 16.2                 (top, round 2)
    eco: 24 cells new or changed, 248 nets beside them route again
    flush eco: 183 cells added, 154 of them the synthesized flush logic
    flush eco: 455 nets changed, 1511 nets beside new or resized cells, all routed again

The spare stages
~~~~~~~~~~~~~~~~

Their lines equal those of runs/s02_spare_eco.rst, the partition's
route round lost to DRT-1231 at the same pin included::

    spare: grid of 9 x 9 at 13.08 x 13.08 um, 75 points outside the macros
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

Sign-off
~~~~~~~~

Inside ``make signoff``, at eight threads::

    09:34:41 SIGNOFF PASS acq_corr_1_2: 31 passed; not applicable: antenna, rebuilt, levels
    12:34:07 SIGNOFF PASS braille_acq_1_2: 32 passed; not applicable: antenna, rebuilt

``record`` passed at both, against the rows that s02 wrote in
runs/signoff.csv, so every recorded figure of both 1.2 levels came out
again.

``signoff run --release``, each into a folder of its own::

    acq_corr_1_2 (09:35 to 10:14, four threads)
    SIGNOFF PASS acq_corr_1_2: 31 passed; not applicable: antenna, rebuilt, levels

    braille_acq_1_2 (12:04 to 12:57, five threads)
    SIGNOFF PASS braille_acq_1_2: 32 passed; not applicable: antenna, rebuilt

Own checks on the 1.2 top, all PASS (``own-checks-1.2`` inside make, the
rest by hand as above)::

    PASS four_state: 0 of 6 control outputs X or Z, sampled in 2019 clk cycles from inside the reset (released at 37.3 ns)
    PASS toggle_ratio: virus/sustained = 1.265 (limit 1.2)
    PASS vt_share: SLVT 0.0% (L 23.2%, R 76.8%; limit 25%)
    PASS vt_share: SLVT 0.0% (L 11.7%, R 88.3%; limit 25%)
    TOP PASS braille_acq   (outline 2:1, channels 9.972 to 10.128 um, 166 south pins in order, 22708 nets routed with guides)
    UTILIZATION PASS acq_corr 59.0% (target 54%, 50% to 60%)
    SPARES PASS .../acq_corr/spare/6_final.odb: 75 clusters of 14 cells, all free, every point of the logic area (rows) within 10.5 um
    SPARES PASS .../braille_acq/spare/6_final.odb: 88 clusters of 14 cells, all free, every point of the logic area (cells) within 12 um
    spares-bad: the check failed on both bad copies, as it must
    FLAT PASS at 6_final: 6 of 6 sessions pass, setup +17.7 ps (bist slow), hold +9.8 ps (bist fast), skew 80.1 ps (bist fast), in a partition 30.0 ps (u_corr2, bist slow)
    flat-timing-spare-cut: flat timing failed with a spare's clock cut, as it must
    TOTAL-DROP PASS   (VDD 1.985%, VSS 2.193% at 1.25 x virus power, limit 3%)
    PASS lef_compare: header, 258 pins and the obstructions on 6 routing layers are equal

Scan shift passed at both levels (8 chains of 858 to 860 flops in the
partition; 38 chains of 56 to 860 at the top, 388 spare flops off the
chains by design), and failed on the copy with a spare clock cut, as it
must (four flops outside the chains). Flat timing at the slow corner reads
64.8 ps of skew across the hierarchy.

``make handoff`` (12:45 to 12:48, on fe8ebdd) failed: the partition's
views were written, and the top's stopped in its first mode SDC session
(``Error: write_sdc.tcl, 3 cannot read file /acq_corr_slow.lib``): the
session that writes the top's mode SDCs is given no partition views folder
for release 1.2. Release 1.2's hand-off is therefore not written, and
release 1.2 is not released.

What failed or was not checked
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- ``make signoff`` stopped at a wrong own check (lef-check-1.2, fixed in
  fe8ebdd); the remaining own checks ran by hand with make's commands. A
  single ``make signoff`` call from a clean checkout has not yet passed for
  release 1.2.
- ``make handoff`` failed for the top (above); not fixed.
- The replay nets' partition pins stay at up to 502.8 ps (pending row
  replay_pin_slews); the routed split trial in runs/s02_spare_eco.rst is in
  no release.
- 22 of the top's 88 clusters stand in the channels between the snapshot
  SRAMs (doc/plan.rst, Spare cells).
