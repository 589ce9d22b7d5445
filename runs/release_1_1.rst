Release 1.1: one ``make signoff`` from a clean checkout, with the flush ECO
===========================================================================

The release 1.1 run is ``make -j3 signoff`` on a fresh clone of commit
d8ac43b with an empty build/ folder (a plain folder), at the Makefile's
thread counts (eight for each flow stage and sign-off run, seven for the
flush ECO), with the locked limits reachable. One call rebuilt release 1.0
(the partition ``acq_corr`` from RTL to GDS with its ECO and views, the top
``braille_acq`` on those views with both rounds of its ECO), signed off both
1.0 levels, ran the own checks on the 1.0 top, applied the flush patches to
a copy of the RTL and bench, synthesized the patched top, ran the flush ECO
on the 1.0 top's final database, signed off both 1.1 configurations and ran
the own checks on the 1.1 top. Nothing came from an earlier build. Then
``signoff run --release`` ran on both 1.1 configurations, each into a folder
of its own, and ``make handoff`` wrote the views. The log carries a time
stamp on every line.

``make -j3 signoff`` started at 08:27:18 and ended at 12:45:59 UTC on
2026-12-22 with exit status 0: 4 hours 19 minutes of wall time. With -j3
the partition's two sign-off runs (1.0 and 1.1) ran beside the top's flow,
and the 1.0 top's sign-off beside the flush ECO.

Release 1.0, rebuilt
--------------------

Every line of the partition's ECO and of both top ECO rounds equals the
release 1.0 run's (runs/release_1_0.rst)::

    eco before, slow: setup 13.9, hold 25.7          (partition)
    eco: 30 cells new or changed, 848 nets beside them route again
    eco before, slow: setup -6.6, hold 3.4           (top, round 1)
    eco: 160 cells new or changed, 1685 nets beside them route again
    eco before, fast: setup 308.2, hold 16.2         (top, round 2)
    eco: 24 cells new or changed, 248 nets beside them route again

Sign-off inside ``make signoff``::

    09:38:32 SIGNOFF PASS acq_corr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    12:01:47 SIGNOFF PASS braille_acq: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both judged ``lock`` and ``record`` and passed, so every recorded figure
of release 1.0 came out again. The own checks on the 1.0 top all passed:
four-state (0 of 6 outputs X or Z), toggle ratio 1.265, scan shift (8 and
38 chains), SLVT 0%, check-top, utilization 58.0%, flat timing (``FLAT PASS
at 6_final: 6 of 6 sessions pass, setup +17.5 ps, hold +9.7 ps, skew 80.7
ps (bist fast), in a partition 29.7 ps``) and total drop (1.98% VDD, 2.19%
VSS at 1.25 times virus power).

The flush ECO
-------------

The ECO stage ran from 11:31 to 12:12 (41 minutes, detailed routing 31 of
them) on the 1.0 top's final database (variant eco). Its lines equal e01's
(runs/e01_flush_eco.rst)::

    flush eco before, slow: setup 19.5, hold 40.6
    flush eco before, fast: setup 308.2, hold 18.5
    flush eco: 183 cells added, 154 of them the synthesized flush logic
    flush eco after the edits, slow: setup -760.9, hold 39.9
    flush eco repaired (placement estimates on changed nets), slow: setup 25.5, hold 39.9
    flush eco repaired (placement estimates on changed nets), fast: setup 262.2, hold 20.0
    flush eco: the repair added 89 cells and resized 37
    flush eco: 455 nets changed, 1511 nets beside new or resized cells, all routed again
    flush eco: 0 route markers left

Sign-off of release 1.1
-----------------------

Inside ``make signoff``, at eight threads::

    09:41:01 SIGNOFF PASS acq_corr_1_1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    12:41:03 SIGNOFF PASS braille_acq_1_1: 31 passed; not applicable: antenna, rebuilt, faults

``record`` passed at both (17 and 18 items), against the rows that e01
wrote in runs/signoff.csv. Lines of the top's run::

    PASS  frozen       11 of 11 items passed, 86 s
    PASS  slack        63 of 63 items passed, 107 s
    PASS  equiv        6 of 6 items passed, 165 s
    PASS  gatesim      24 of 24 items passed, 420 s
    PASS  mutants      2 of 2 items passed, 1176 s
    PASS  drc          3 of 3 items passed, 1733 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        7 of 7 items passed, 0 s

``signoff run --release``, each into a folder of its own::

    acq_corr_1_1 (11:05 to 11:31, four threads)
    SIGNOFF PASS acq_corr_1_1: 30 passed; not applicable: antenna, rebuilt, levels, faults

    braille_acq_1_1 (14:12 to 14:54, six threads)
    SIGNOFF PASS braille_acq_1_1: 31 passed; not applicable: antenna, rebuilt, faults

Own checks on the 1.1 top, all PASS: four-state (0 of 6, on the patched
RTL), toggle ratio 1.265 (patched RTL), scan shift (38 chains of 56 to 860
flops, none outside), SLVT 0%, check-top (channels 9.97 to 10.13 um, 166
south pins in order), utilization 58.0%, flat timing (``FLAT PASS at
6_final: 6 of 6 sessions pass, setup +12.7 ps (bist slow), hold +9.3 ps
(bist fast), skew 80.1 ps (bist fast), in a partition 29.7 ps``; 64.7 ps
across the hierarchy at the slow corner) and total drop (1.98% VDD, 2.19%
VSS).

``make handoff`` (14:13 to 14:17, exit status 0) wrote release 1.1's views: the partition
from its final database (eco) and the top from the flush ECO's database
(variant flush), with the manifest naming release 1.1 and each source.

Figures
-------

==========================  =====================  =====================
figure                      release 1.0            release 1.1
==========================  =====================  =====================
setup, slow corner          +19.5 ps               +12.7 ps
hold, fast corner           +18.5 ps               +9.3 ps
flat setup / hold           +17.5 / +9.7 ps        +12.7 / +9.3 ps
worst data pin slew         319 ps (320)           318.8 ps (320)
worst clock pin, typical    37.9 ps                36.8 ps
IR VDD / VSS, top           1.16% / 1.35%          1.16% / 1.35%
power, virus                161.2 mW               161.2 mW
total drop at 1.25x         1.98% / 2.19%          1.98% / 2.19%
top cell area               2,757.5 um2            2,788.9 um2
cells added / removed       --                     273 / 8
cells resized / moved       --                     37 / 2
nets routed again           --                     1,713
coverage, lines/branches    99.5% / 99.2%          99.5% / 99.2%
mutants, all / control      30 of 30, 20 of 20     30 of 30, 20 of 20
sustained, cycles per four  10,242                 10,242
==========================  =====================  =====================

Every 1.1 figure equals e01's. The partition's figures are release 1.0's
(setup +14.1 ps, hold +9.7 ps, 0.43% and 0.41% of drop), since its layout
is unchanged.

What failed or was not checked
------------------------------

- Setup and hold at the top are met but below release 1.0's margins, for
  the causes in runs/e01_flush_eco.rst.
- The sign-off's draw of mutants puts none in the flush logic. Draws with
  other seeds show gaps in the bench: ``--seed 3`` caught 24 of 30 and
  ``--seed 4`` 25 of 30 over all modules (bar 26) on these sources, with
  survivors in release 1.0 logic and in the partition (for ``--seed 4``:
  a reset value of ``promised``, ``center_phase[12]``, address bit 5 of the
  register port, the queue SRAM's BIST write enable, and in control logic
  ``&corr_bist_done`` into ``mbist_done`` among six). They have no test
  yet.
