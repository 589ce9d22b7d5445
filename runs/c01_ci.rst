c01: CI times
=============

CI runs ``make ci`` on a clean checkout with an empty HOME (.ci/run) and
aims at 20 minutes. Each row is one such run on a clean clone of the commit
named, with the pytest line and the closing count that it printed.

==========  ==============================  ==========================================  =======
commit      machine                         pytest line                                 minutes
==========  ==============================  ==========================================  =======
7735069     beside a sign-off run           ``5 passed in 1189.89s``                    19.9
a15c287     beside an ECO route             5 passed                                    25.8
ea565c0     alone                           ``5 passed in 1502.13s``                    25.0
acb6ddc     alone                           ``5 passed in 1117.92s (0:18:37)``          18.6
4c5f05d     beside a sign-off run and a     ``6 passed in 1809.14s (0:30:09)``          30.2
            mutant run of the top
4b2c594     alone                           ``6 passed in 1211.53s (0:20:11)``          20.2
3a4ef40     alone                           ``6 passed in 1629.92s (0:27:09)``          27.2
8314782     alone, two lanes                ``6 passed in 1041.78s (0:17:21)``          17.4
ca10103     alone, two lanes                ``6 passed in 999.09s (0:16:39)``           16.7
==========  ==============================  ==========================================  =======

From 4c5f05d on CI has six steps, the release 1.1 bench being the sixth.
Each count line read ``ci: N passed, 0 failed`` with N the steps above.

Two lanes
---------

Up to 3a4ef40 pytest ran the six steps one after the other, so CI took
the sum of the checks of the sources (about 11 minutes) and the
partition's flow through placement with the top's synthesis (about 17).
The two share nothing, so from 27ca2ee they run side by side in two
lanes, the function steps on seven threads and the flow on eight, and
each test prints its own step's wall time. On a clean clone of 8314782
with an empty HOME, alone on the machine (a layout build beside it was
stopped for the run), each step's own time was:

=============================  =======  ======
step                           lane     time
=============================  =======  ======
``ci-model``                   sources  6 s
``ci-function-braille_acq``    sources  286 s
``ci-function-acq_corr``       sources  241 s
``ci-function-1.1``            sources  156 s
``ci-acq_corr``                flow     929 s
``ci-braille_acq``             flow     113 s
=============================  =======  ======

The sources lane ended after 11.5 minutes and the flow lane after 17.4,
which is the run's time: ``6 passed in 1041.78s (0:17:21)`` and ``ci: 6
passed, 0 failed``. pytest's own durations give the wait of each test
for its step, so they read less for the steps that ended while another
test waited. The flow lane now sets CI's time, and global placement is
most of it (r05).

On a clean clone of 8eddd76 (release 1.2's stages and configurations in
the tree, the SRAM models' fault-name fix in tb/), with an empty HOME and
no other run on the machine: ``6 passed in 931.11s (0:15:31)`` and ``ci: 6
passed, 0 failed``, 15.5 minutes of wall time.

On a clean clone of 628c23d with an empty HOME (2026-12-23, 14:39 to 14:51
UTC, alone on the machine)::

    ======================== 6 passed in 721.83s (0:12:01) =========================
    ci: 6 passed, 0 failed

On a clean clone of d172aef (release 1.2's release records in the tree)
with an empty HOME (2026-12-23, 21:10 to 21:26 UTC, alone on the
machine)::

    ======================== 6 passed in 952.22s (0:15:52) =========================
    ci: 6 passed, 0 failed

CI on a clean clone of 9526fbf with an empty HOME, beside a layout rebuild
on eight threads, on a machine that runs the flow at about half the earlier
pace (``ci-acq_corr`` 1,999 s against 929 s), with the release 1.3 bench
and ``ci-ring-reset`` added to the function lane::

    ======================== 8 passed in 2213.18s (0:36:53) ========================
    ci: 8 passed, 0 failed

37 minutes, over the 20-minute aim; the flow lane sets it.

CI on a clean clone of 559eb8c with an empty HOME, beside the release 1.3
sign-off and own checks (eight and more threads)::

    ======================== 8 passed in 2668.09s (0:44:28) ========================
    ci: 8 passed, 0 failed

44 minutes, over the 20-minute aim; the flow lane sets it, and the
sign-off beside it slowed both lanes.

CI on a clean clone of 743a787 with an empty HOME, at the lowest
scheduling priority beside the first stages of the release 1.3 run
(eight threads)::

    ======================== 8 passed in 2251.35s (0:37:31) ========================
    ci: 8 passed, 0 failed

38 minutes, over the 20-minute aim; the flow lane sets it.
