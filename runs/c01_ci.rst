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
==========  ==============================  ==========================================  =======

From 4c5f05d on CI has six steps, the release 1.1 bench being the sixth.
Each count line read ``ci: N passed, 0 failed`` with N the steps above.
