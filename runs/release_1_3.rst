Release 1.3: one ``make signoff`` from a clean checkout
=======================================================

Release 1.3's layout was first signed off on databases that were put
together step by step (runs/e02_ring_reset.rst). Its release run is one
``make -j2 signoff`` on a fresh clone of 743a787 with an empty build/
folder (a plain folder), at the Makefile's thread counts, with the locked
limits reachable. The call rebuilds release 1.0's partition and top and
release 1.1's flush ECO as far as the 1.2 stages start from them, checks
those databases against eco/release_starts.txt, runs both spare stages,
signs off the 1.2 partition, runs the ring reset ECO on the 1.2 top, signs
off the 1.3 top and runs every own check on it. ``signoff run --release``
on the 1.3 configuration and ``make handoff RELEASE=1.3`` follow in the
same clone. The log carries a time stamp on every line.

The first clone ran on a machine at about half the pace of the release 1.2
run (the partition's flow took 101 minutes against 38), where the whole
call takes about 13 hours, longer than one working period of the machine,
whose processes end with it. It was resumed once with the same command in
the same clone. Finished stages kept their content stamps, and a stage
that was cut off ran again from its start. The machine was then replaced,
and the clone and its build folder went with it, so the run started again
on a fresh clone of 743a787 (third part, below). The new machine runs at
about the release 1.2 run's pace, where the call to the hand-off takes
about 7 hours and still does not fit one working period.

Status
------

The run is not finished, so release 1.3 is not released and ``make
handoff`` still writes release 1.2's views by default. Release 1.2 at
88f1c2f is the last release that is signed off, and its views have the
race that release 1.3 mends.

First part, 2026-12-24 22:00 to 2026-12-25 03:37 UTC
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=====================================  ==============  =====================
stage                                  time (UTC)      wall
=====================================  ==============  =====================
partition flow, RTL to routed GDS      22:00 to 23:41  101 min (route 47)
partition ECO, views                   23:41 to 00:30  49 min
partition spare stage (six threads)    00:28 to 02:07  99 min, 41 of them in
                                                       a route round stopped
                                                       by DRT-1231, as in
                                                       release 1.2
1.2 partition views                    02:07 to 02:10  3 min
``acq_corr_1_2`` sign-off              02:10 to 02:56  46 min
top flow, floorplan to routed GDS      00:30 to 02:44  134 min
top ECO round 1                        02:44 to 03:37  stopped in its route
=====================================  ==============  =====================

Every line that the release 1.2 run printed came out the same so far::

    23:47:09 eco before, slow: setup 13.9, hold 25.7                  (partition)
    00:29:05 spare: 75 clusters, 1050 cells
    01:11:43 spare: 2100 spare inputs tied, 150 tie nets and 1 nets for pin access routed again: net4016
    02:00:50 spare: 0 start cells moved or changed
    02:48:32 eco before, slow: setup -6.6, hold 3.4                   (top, round 1)
    02:56:10 SIGNOFF PASS acq_corr_1_2: 31 passed; not applicable: antenna, rebuilt, levels

``signoff run --release`` on ``acq_corr_1_2`` started beside it at 02:57
(four threads, its own folder) and had passed lock, design, bench and
coverage when both were stopped at 03:37 (``make`` exit 143). The part
still to run is the top's two ECO rounds, the flush ECO, the start check,
the top's spare stage, the ring reset ECO, the 1.3 sign-off, the own
checks, ``--release`` on both configurations and the hand-off, about 9
hours.

CI on a clean clone of 743a787 passed beside the first stages (8 passed
in 2,251 s, runs/c01_ci.rst).

Second part, 2026-12-25 05:04 to 10:25 UTC
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The same call in the same clone. The stages that had finished kept their
stamps and did not run again, except the ``acq_corr_1_2`` sign-off, whose
target signs off at every call. The top ECO round that was cut off ran
again from its start.

=====================================  ==============  =====================
stage                                  time (UTC)      wall
=====================================  ==============  =====================
``acq_corr_1_2`` sign-off, again       05:04 to 05:57  53 min
top ECO round 1                        05:04 to 06:38  94 min (route 73)
top ECO round 2                        06:38 to 07:41  63 min (route 47)
flush ECO                              07:41 to 08:47  66 min (route 51)
start check                            08:47           PASS
top spare stage                        08:47 to 10:24  97 min, one route
                                                       round (70 min)
=====================================  ==============  =====================

Again every line equals release 1.2's (runs/release_1_2.rst)::

    05:09:24 eco before, slow: setup -6.6, hold 3.4                   (top, round 1)
    06:38:54 eco before, fast: setup 308.2, hold 16.2                 (top, round 2)
    07:42:38 flush eco: 183 cells added, 154 of them the synthesized flush logic
    07:43:13 flush eco: 455 nets changed, 1511 nets beside new or resized cells, all routed again
    08:47:45 PASS start_check: 16 lines equal the record (acq_corr 1.0, braille_acq 1.0, braille_acq 1.1: ECO lines, netlist and DEF hashes)
    08:51:50 top spare eco before, slow: setup 12.7, hold 40.0
    08:52:02 top spare eco: worst load pin slew 497.3 ps on sign-off's extraction, 31 nets above 304 ps
    08:52:13 top spare eco: 88 clusters, 1232 cells
    08:53:06 top spare eco: 2464 spare inputs tied, 176 tie nets, 223 changed nets and 1 nets for pin access routed again: net6388
    10:03:22 top spare eco: 0 route markers left
    10:06:19 top spare eco: 2 start cells moved or changed: _15279_ place4563
    05:57:08 SIGNOFF PASS acq_corr_1_2: 31 passed; not applicable: antenna, rebuilt, levels

``signoff run --release`` on ``acq_corr_1_2`` ran again once that
sign-off had passed (05:57 to 06:58, four threads, its own folder)::

    06:58:15 SIGNOFF PASS acq_corr_1_2: 31 passed; not applicable: antenna, rebuilt, levels

Its mutants item passed with three survivors (code_generator.sv line 170,
dump_writer.sv line 47 and mbist_engine.sv line 159). The sign-off inside
``make`` left the same three and peak_search.sv line 52, as did the 1.2
sign-off on the databases rebuilt for runs/e02_ring_reset.rst, and
tb/README.rst explains all four.

The part was stopped by hand at 10:25, one minute after the top's spare
stage had written its GDS, so that this working period ends between
stages. Still to run are the ring reset ECO on the 1.2 top, the 1.3
sign-off and the own checks, ``--release`` on the 1.3 configuration and
the hand-off, about 5 to 6 hours.

Third part: a fresh clone, 2026-12-25 21:26 to 2026-12-26 02:54 UTC
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first clone was lost with its machine, so the same call started again
on a fresh clone of 743a787 with an empty build/ folder, at the Makefile's
thread counts and with the locked limits reachable. Nothing came from an
earlier build.

=====================================  ==============  =====================
stage                                  time (UTC)      wall
=====================================  ==============  =====================
partition flow, RTL to routed GDS      21:26 to 22:15  49 min
partition ECO, views                   22:15 to 22:36  21 min
partition spare stage (six threads)    22:36 to 23:15  39 min, with the route
                                                       round stopped by
                                                       DRT-1231, as in
                                                       release 1.2
``acq_corr_1_2`` sign-off              23:16 to 23:40  24 min
top flow, floorplan to routed GDS      22:37 to 23:33  56 min
top ECO round 1                        23:33 to 00:11  38 min
top ECO round 2                        00:11 to 00:55  44 min
flush ECO                              00:55 to 01:45  50 min
start check                            01:45           PASS
top spare stage                        01:45 to 02:33  48 min, one route
                                                       round (37 min)
ring reset ECO                         02:33 to 02:54  stopped in its
                                                       detailed route
=====================================  ==============  =====================

Every line again equals release 1.2's, and the ring reset ECO's lines
equal those of runs/e02_ring_reset.rst::

    22:18:18 eco before, slow: setup 13.9, hold 25.7                  (partition)
    22:36:42 spare: 75 clusters, 1050 cells
    22:53:08 spare: 2100 spare inputs tied, 150 tie nets and 1 nets for pin access routed again: net4016
    23:12:43 spare: 0 start cells moved or changed
    23:34:56 eco before, slow: setup -6.6, hold 3.4                   (top, round 1)
    00:13:41 eco before, fast: setup 308.2, hold 16.2                 (top, round 2)
    00:57:53 flush eco: 183 cells added, 154 of them the synthesized flush logic
    00:58:18 flush eco: 455 nets changed, 1511 nets beside new or resized cells, all routed again
    01:45:03 PASS start_check: 16 lines equal the record (acq_corr 1.0, braille_acq 1.0, braille_acq 1.1: ECO lines, netlist and DEF hashes)
    01:47:18 top spare eco before, slow: setup 12.7, hold 40.0
    01:47:25 top spare eco: worst load pin slew 497.3 ps on sign-off's extraction, 31 nets above 304 ps
    01:47:31 top spare eco: 88 clusters, 1232 cells
    01:47:57 top spare eco: 2464 spare inputs tied, 176 tie nets, 223 changed nets and 1 nets for pin access routed again: net6388
    02:24:16 top spare eco: 0 route markers left
    02:25:22 top spare eco: 2 start cells moved or changed: _15279_ place4563
    02:36:03 ring reset eco before, slow: setup 25.3, hold 40.1
    02:36:06 ring reset eco: 5 spare cells used: spare_x17y21_inv1 spare_x17y21_sdfh spare_x18y21_ao21 spare_x18y21_inv1 spare_x18y21_sdfh
    02:36:08 ring reset eco: u_ring_node.req$_SDFFE_PP0P_/D hold slack 45.8 ps
    02:36:33 ring reset eco: 15 changed nets and 0 nets for pin access routed again: _00452_ ...
    23:39:53 SIGNOFF PASS acq_corr_1_2: 31 passed; not applicable: antenna, rebuilt, levels

``signoff run --release`` on ``acq_corr_1_2`` ran once that sign-off had
passed (23:40 to 00:16, four threads, its own folder)::

    00:15:36 SIGNOFF PASS acq_corr_1_2: 31 passed; not applicable: antenna, rebuilt, levels

Its mutants item passed with the four survivors that tb/README.rst
explains (code_generator.sv line 170, dump_writer.sv line 47,
mbist_engine.sv line 159 and peak_search.sv line 52).

The part was stopped by hand at 02:54, 17 minutes into the ring reset
ECO's detailed route, so that this working period ends with its record
landed. Still to run, in this clone with the same command or else again
from a fresh clone, are the ring reset ECO from its start (about 80
minutes), the 1.3 sign-off with the own checks beside it (about 50), and
``--release`` on the 1.3 configuration with the hand-off (about 50), about
3 hours.
