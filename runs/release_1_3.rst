Release 1.3: one ``make signoff`` from a clean checkout
======================================================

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

On this machine the flow runs at about half the pace of the release 1.2
run (the partition's flow took 101 minutes against 38), so the whole call
takes about 13 hours. It cannot finish within one working
period of the machine, whose processes end with it. The run is therefore
resumed with the same command in the same clone, at the same commit and
with nothing changed in the clone. Finished stages keep their content
stamps and run again only when their inputs change, and a stage that was
cut off runs again from its start.

Status
------

The run is not finished, so release 1.3 is not released and ``make
handoff`` still writes release 1.2's views by default.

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
