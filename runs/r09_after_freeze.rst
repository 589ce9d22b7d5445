r09: the partition on the RTL changed after freeze
==================================================

r09 is the partition from the RTL of c504c1c: packed register arrays and a
reset on the BIST request and compare flops, so that the RTL proof pairs
every register (it failed on r08 with 4,009 of 6,861 registers), and the
dump writer without its zero fill, which no candidate reaches. An earlier
start from 5dae04d was stopped in detailed routing when c504c1c dropped some
kept flops again, so that the layout and the RTL of the sign-off run agree.

``make abstract-acq_corr`` ran from synthesis in 59 minutes on 8 threads,
detailed routing taking 34 of them. Routing ended clean. The flow's final
timing, with the SPEF read at each corner::

    final slow: setup -16.7, hold 25.3
    final fast: setup 304.5, hold 3.2

The failing path runs from the carrier wipe into a correlator cell's adder
tree. Its launch flop is clocked at 301 ps and its capture flop at 248 ps,
because the cell sits behind the bank's clock gate, which the tree builder
balanced only coarsely against the free registers::

     294.87 source latency g_bin[1].u_bank.load_held$_DFF_P_/CLK ^
     -83.13 target latency g_bin[1].u_bank.u_shadow_gate.u_icg/CLK ^
     ...
     -16.7   slack (VIOLATED)   g_bin[0].u_wipe.difference_i[15] -> g_bin[0].u_bank.g_delay[11].u_cell.tree_i[4]

The views' clock tree paths read 210 to 293 ps, against 205 to 281 ps in
r08.

A repair step on the routed database before the fill (extraction, slew,
setup and hold repair, incremental route) was tried on r09. Its incremental
detailed route left 1,270 nets with broken connectivity (``checkConnectivity
break``), on nets the repair had not touched, so the step was dropped, and
the cause was fixed in the tree instead (r10).

=====================  =========  =========
                       r08        r09
=====================  =========  =========
setup, slow (ps)       +20.0      -16.7
hold, fast (ps)        +6.0       +3.2
clock tree paths (ps)  205 - 281  210 - 293
=====================  =========  =========

Not run: the sign-off command (the partition was run again as r10 before
it).
