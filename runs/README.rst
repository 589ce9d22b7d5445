Runs of acq_corr
================

Each row is one flow run of the partition at full size, from the commit named
(with the working tree of the RTL where noted). Slack is at the slow corner
with the flow's constraints (all modes at the 1 GHz clock), OCV derates and
uncertainty in, from the functional constraints and ideal clocks. WNS and TNS
are setup, hold is the worst hold slack at the fast corner, overflow is the
share of tiles that the global placer's routability estimate leaves
overflowed on M2 to M5, and area is the standard-cell area, SRAMs aside.
Figures that rest on the SRAMs' typical-only view are estimates. From r07
on, rows after the clock tree are read with the built tree, the final row
with the extracted parasitics at each corner; overflow is then the global
router's, and DRC the detailed router's count.

======  ==========  =============  =========  =========  =========  ========  =====  ================
run     commit      stage          WNS (ps)   TNS (ns)   hold (ps)  overflow  DRC    area (um2)
======  ==========  =============  =========  =========  =========  ========  =====  ================
r01     af46d3d     synthesis      --         --         --         --        --     7,348 (57,998 cells)
r02     af46d3d     detail place   -13.3      -0.027     +2.0       --        --     --
r03     818e8c8     detail place   +6.8       0          +0.9       4.4%      --     7,122
r04     fe00948     detail place   +1.0       0          +1.4       4.5%      --     7,077
r05     6a695d0     detail place   +43.8      0          +5.3       4.8%      --     6,822
r06     6a695d0     detail place   +44.1      0          +7.0       --        --     6,822
r07     3945eb8     clock tree     +77.5      0          +10.0      --        --     --
r07     3945eb8     final          +28.4      0          +6.7       0         0      7,195 (50,853 cells)
r08     e902743     clock tree     +90.0      0          +8.6       --        --     --
r08     e902743     final          +20.0      0          +6.0       0         0      7,231 (48,702 at synthesis)
r09     c504c1c     final          -16.7      -0.031     +3.2       0         0      --
r10     9ed8cb6     clock tree     +75.3      0          +10.0      --        --     --
r10     9ed8cb6     final          +26.4      0          +7.4       0         0      7,288 (48,670 at synthesis)
r10     01f06f1     ECO, final     +24.9      0          +6.7       --        0      7,315
r11     2aae1a8     ECO, final     +25.8      0          +9.1       --        0      7,319
r12     770d875     ECO, final     +14.1      0          +9.7       --        0      7,266
rel     155c098     ECO, final     +14.1      0          +9.7       --        0      7,266
e01     4c5f05d     1.1 sign-off   +14.1      0          +9.7       --        0      7,266 (rel's layout)
rel1.1  d8ac43b     ECO, final     +14.1      0          +9.7       --        0      7,266
s02     d970496     1.2 sign-off   +14.2      0          +9.8       --        0      7,408 (1,050 spares)
======  ==========  =============  =========  =========  =========  ========  =====  ================

Records
-------

- r01_first_synthesis.rst: first cell count of the partition, at ``DELAYS`` 32 and 28.
- r02_first_placement.rst: one restart flop behind every accumulator misses by 13 ps.
- r03_delays28.rst: ``DELAYS`` 28 and per-cell restart meet timing; the checks pass and fail as meant.
- r04_utilization.rst: the core rounded to the nearest step lands at 54.1%; the reset input now leads.
- r05_ci.rst: the CI target from RTL through every placed check in 20 minutes; a trial global route has no overflow.
- r06_routability.rst: the placer's routability mode costs no time and changes nothing, so it stays.
- r07_first_route.rst: the partition from RTL to GDS in 53 minutes, routed clean, with its views
  and the first full sign-off run.
- r08_frozen_rtl.rst: the partition on the frozen RTL with an input hold margin and slew margin
  in the repairs: hold and slews close at sign-off; the RTL proof and one clock pin stay open.
- r09_after_freeze.rst: the RTL changed for the proof; setup misses by 16.7 ps where the tree
  clocks a gated correlator cell 53 ps before the free register that feeds it.
- r10_gated_branches.rst: gated branches balanced and a routed ECO: setup and hold met, the RTL
  proof passes, and one clock pin stays 0.8 ps over its limit at sign-off.
- r11_far_sink.rst: the ECO moves a clock sink far from its leaf to a nearer leaf; the
  partition's sign-off run gives SIGNOFF PASS.
- r12_clean_rebuild.rst: the partition rebuilt by make from a clean clone in 70 minutes,
  ECO and sign-off included: SIGNOFF PASS.
- release_1_0.rst: the release run, ``make -j2 signoff`` and ``make handoff`` from a clean
  checkout of 155c098: SIGNOFF PASS at both levels, every own check passes.
- e01_flush_eco.rst: release 1.1's flush ECO on the release build's top and the 1.1
  partition configuration on its layout: SIGNOFF PASS for both, at smaller margins.
- release_1_1.rst: the release 1.1 run, ``make -j3 signoff`` from a clean checkout of
  d8ac43b (release 1.0 rebuilt exactly, then the flush ECO), ``signoff run --release`` on
  both 1.1 configurations and ``make handoff``.

Runs of braille_acq
===================

Each row is one flow run of the top, with the same figures as above, from
the commit named. Setup slack is read at the slow corner under the
functional constraints; hold is the worst hold slack, read at the slow corner
up to t04 and at the fast corner from t05. Area is the top's own standard
cells, with the partitions and SRAMs left out.

======  ==========  =============  =========  =========  =========  ========  =====  ================
run     commit      stage          WNS (ps)   TNS (ns)   hold (ps)  overflow  DRC    area (um2)
======  ==========  =============  =========  =========  =========  ========  =====  ================
t01     57c8fe7     detailed pl.   -161       -1.15      +22        40%       --     2,211 (12,249 cells)
t02     9196b7a     detailed pl.   -185       -0.80      +21        40%       --     --
t03     9196b7a     detailed pl.   -54        -0.52      +21        40%       --     --
t04     b79f03f     detailed pl.   +1.5       0          +22        40%       --     --
t05     b79f03f     detailed pl.   +1.1       0          +1.8       39%       --     1,757 (12,239 cells)
t06     27462ce     detailed pl.   -139       -2.06      +3.5       --        --     --
t07     643a9f9     detailed pl.   +10.3      0          +3.7       39%       --     1,789 (12,573 cells)
t08     9baad43     detailed pl.   +23.2      0          +3.7       39%       --     1,788 (12,623 cells)
t09     86c97bc     detailed pl.   +9.0       0          +3.0       39%       --     1,806 (12,647 cells)
t10     0800a3e     clock tree     +7.7       0          +18.4      --        --     2,256 (25,313 cells)
t12     5d15342     clock tree     +8.8       0          +16.2      --        --     2,243 (25,282 cells)
t12     1e89ab5     global route   +1.9       0          +20.0      0%        --     2,434 (27,784 cells)
t13     ce6f2af     clock tree     0.0        0          +17.7      --        --     --
t13     ce6f2af     global route   -23.5      -0.11      --         0%        --     --
t14     abe1e16     clock tree     +1.0       0          +20.0      --        --     --
t14     abe1e16     global route   +5.1       0          +20.0      0%        --     --
t14     abe1e16     detailed rt.   --         --         --         --        --     -- (route stopped, DRT-0255)
t15     105c3ea     clock tree     +0.3       0          +19.8      --        --     --
t15     105c3ea     global route   +5.5       0          +20.2      0%        --     --
t15     105c3ea     final          -56.6      -0.64      -28.9      0%        46     --
t15     a18fee8     ECO, final     -118.3     -0.22      +11.3      --        46     --
tr1     00fce02     global route   +2.5       0          +20.0      0%        --     --
p1      00fce02     global route   --         --         --         53 tiles  --     --
p2      bdb343b     global route   --         --         --         72 tiles  --     --
p3      1c48c72     global route   +9.4       0          +20.0      0%        --     --
t16     1c48c72     clock tree     -17.2      -0.02      +19.2      --        --     --
t16     1c48c72     global route   +2.7       0          +17.5      0%        --     --
t16     1c48c72     final          +13.7      0          -8.5       0%        160    --
t17     dcc3869     global route   +1.9       0          +19.9      0%        --     --
t17     dcc3869     final          -25.2      -0.07      +6.5       0%        462    --
t17     dcc3869     ECO, final     -36.0      -0.12      +13.2      --        462    --
t18     ec43125     global route   +1.9       0          +19.9      0%        --     --
t18     ec43125     detailed rt.   --         --         --         --        0      --
t18     7dc7190     ECO trial      --         --         --         --        --     -- (stopped, out of memory)
t19     802b53e     global route   +0.5       0          --         0%        --     --
t19     802b53e     final          -27.3      -0.45      --         0%        0      --
t19     770d875     ECO 1, final   -10.0      -0.01      +18.2      --        0      --
t19     49c38f9     ECO 2, final   +11.8      0          +19.7      --        0      --
rel     155c098     global route   +5.5       0          +19.7      0%        --     --
rel     155c098     final          -6.6       -0.007     -3.6       0%        0      --
rel     155c098     ECO 1, final   +19.3      0          +16.2      --        0      --
rel     155c098     ECO 2, final   +19.5      0          +18.5      --        0      2,758 (20,522 placed)
e01     4c5f05d     flush ECO      +12.7      0          +9.3       --        0      2,789
rel1.1  d8ac43b     ECO 2, final   +19.5      0          +18.5      --        0      2,758 (release 1.0 top)
rel1.1  d8ac43b     flush ECO      +12.7      0          +9.3       --        0      2,789
s02     542d13f     spare ECO      +25.3      0          +19.5      --        0      2,966 (1,232 spares)
======  ==========  =============  =========  =========  =========  ========  =====  ================

From t10 the figures are read after the clock tree with propagated clocks,
and the overflow is that of the global route itself.
t14 is a trial variant on preliminary views; t15 is the base run on the
partition's final views (r08), and its DRC column is the detailed router's
marker count.

- t01_first_top_placement.rst: the first placement of the top, its floorplan
  figures and the three RTL structures that miss 1 GHz.
- t02_handshake_pins.rst: partition views from its placement, the BIST and
  pin order fixes, and the placement that meets 1 GHz in every mode.
- t06_bist_engines.rst: synthesis merged the two alike BIST engines; kept
  apart, the one BIST start flop is what misses.
- t07_clean_exports.rst: runs on clean exports of the commit; the placement
  meets 1 GHz with 23 ps to spare on the 119.88 um partition.
- t10_clock_tree_and_routes.rst: the clock tree balanced into the
  partitions by their views, the top's own LEF of the partition that the
  router can reach, a global route with no overflow, and the detailed route
  that stops at the partitions' north pins.
- t14_tree_balance.rst: early leaves and the partitions' clock pins delayed
  to the late registers' arrival; mirrored SRAMs placed onto the routing
  tracks.
- t15_first_routed_top.rst: the top routed to GDS and through its first
  full sign-off and flat timing; the misses that the ECO and the next runs
  must close.
- t16_clock_structure.rst: a trial of the designed clock and the grid on
  t15's databases (tr1), three rehearsals of the new RTL on r09's views
  (p1 to p3, two of which overflowed over the partitions), and t16 on r10's
  views with its ECO and sign-off.
- t17_partition_abstract.rst: the partition's LEF closes its routing layers to the top, which
  removes the cause of t16's VSS short; its obstructions then need the layer's minimum width.
- t19_arm_and_eco_rounds.rst: the arm command decoded ahead of its register, and the routed
  ECO on the sign-off command's extraction in two rounds: setup +11.8 ps, no slew or clock
  pin over its limit, and the top's sign-off run passes.

Power virus
===========

- v01_virus_toggles.rst: sample data shaped by the job's carrier and replica
  raise the virus run to 1.265 times the sustained flop toggle rate.

Function checks
===============

- f01_partition_mutants.rst: the partition's bench listed only the virus run,
  so its mutants check caught 20 of 30; with every run, 27 of 30.
- f02_mutant_draws.rst: draws with seeds 2 to 7 on the release 1.1
  configurations, the bench's new tests for their survivors, and nine
  planted flush faults, all caught.
- c01_ci.rst: CI times on clean clones, and the two lanes that brought CI
  back near 20 minutes.

Release 1.2
===========

- s01_partition_spares.rst: a first run of the partition's spare-cell
  stage, 75 clusters of 14 cells, no start cell moved, routed clean.
- s02_spare_eco.rst: release 1.2's stages by make at both levels, the start
  check of the 1.0 and 1.1 databases, ``acq_corr_1_2`` signed off, the top's
  stage and its sign-off, the own checks, and pictures of the spares.
- release_1_2.rst: release 1.2's two runs from clean clones. The second,
  on 88f1c2f, is its release run: one ``make -j2 signoff`` call gives SIGNOFF
  PASS at both 1.2 levels with every own check passing, ``--release``
  passes at both, and ``make handoff`` writes both levels. The first, on
  189e8d0, stopped at a wrong LEF check, and its hand-off failed for the top.
- g01_gatesim_releases.rst: gate simulation of the release 1.0 and 1.1
  configurations on the current bench; release 1.0's top fails
  ``mbist_fault`` at one power-up draw, from the SRAM models' run count.

Release 1.3
===========

- e02_ring_reset.rst: the cross-domain reset copies registered in their
  destination clock, the skew bench that fails on release 1.1's sources
  and passes on 1.3's, a first patch that the top bench's ``reset_core``
  run failed, the function sign-off of the 1.3 configuration, the rebuild
  of the 1.2 databases, the metal-and-via ECO on release 1.2's spares, and
  the 1.3 sign-off (SIGNOFF PASS on the second full run, after the SRAM
  models' BIST run count was fixed) with the own checks.
- release_1_3.rst: release 1.3's release run, one ``make -j2 signoff`` on a
  clean clone of 743a787 that ends in the 1.3 sign-off, ``--release`` and
  the 1.3 hand-off; not finished (the first clone was lost with its
  machine, and a fresh clone reached the ring reset ECO).
