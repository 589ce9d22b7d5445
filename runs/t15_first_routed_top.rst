t15: the top routed to GDS on the partition's final views
=========================================================

t15 is the top from commit 105c3ea (RTL of e902743) on the views and GDS of
r08, with the tree balanced by leaves (t14) and the macros on the routing
tracks. Run times, on four threads up to global route and eleven for the
detailed route:

=================  ==========  ===========
stage              wall        peak memory
=================  ==========  ===========
synthesis          0 min 33    0.5 GB
global placement   11 min 18   1.2 GB
clock tree         2 min 03    1.2 GB
global route       9 min 16    2.2 GB
detailed route     29 min 38   20 GB
final report       3 min 54    3.5 GB
=================  ==========  ===========

Tree and global route
---------------------

The partitions' clock pins came out 63 to 72 ps early against the target of
609.5 ps, so the balance put three to six BUFx8 ahead of each and delayed
99, 39, 14 and 1 leaves in four rounds. The tree step then met setup with
+0.3 ps at the slow corner and hold with +19.8 ps at the fast one, after
2,287 and 359 hold buffers. Global route had no overflow on any layer (9.4%
of M6 at most, 428,055 um) and its repair left +5.5 ps of setup and +20.2
ps of hold.

Detailed route
--------------

The first try on four threads went 6,454, 1,098, 755, 109, 51 and then 46
markers from the fifth pass on, every pass after that taking three minutes,
and would have run to the router's 64 passes. It was stopped, and the route
now ends after eight passes (DETAILED_ROUTE_END_ITERATION in
flow/braille_acq/braille_acq.mk). The rerun on eleven threads repeated the
same counts and ended with the same 46 markers, all of them M5 end-of-line
keep-outs at 23 north pins of the partitions (y = 256.7 um, the partitions'
north edge)::

    violation type: Lef58EolKeepOut
        srcs: inst:u_corr0 net:net8897
        bbox = (25.8480, 256.6860) - (25.8480, 256.7140) on Layer M5

The other source is the partition itself: the top's LEF of ``acq_corr``
carries the partition's own wires as obstructions, the wire that joins each
pin inside the partition among them, so the router sees a foreign shape at
the end of the pin. The next partition LEF should write the shapes that
touch a pin as part of that pin. 390,634 um of wire and 185,869 vias.

Final timing and sign-off
-------------------------

Flow, with the SPEF read at each corner::

    final slow: setup -56.6, hold 24.5
    final fast: setup 278.0, hold -28.9
    tns max -644.44

``signoff run signoff/braille_acq.toml --record -D
corr_views=build/flow/acq_corr/views`` on this layout gives SIGNOFF OPEN:
23 checks pass, among them DRC (on the 292 of 1,458 windows that the deck
drew), gatesim with the BIST runs, equiv, rtl, crossings, clocks, grid and
power (159.5 mW on the virus run). Coverage is 99.1% of lines and 99.3% of
branches, and the mutants check catches 30 of 30 and 20 of 20. Open are
routing, ir, lvs, slack, electrical and levels (the partition's own run is
OPEN). The misses:

=====================================  ============================  ===================
item                                   figure                        limit
=====================================  ============================  ===================
setup, slow, func and bist             -56.6 ps, 48 endpoints,       0
                                       u_corr0/res_valid into the
                                       result collector
hold, fast, every mode                 -28.9 ps, 37 endpoints,       0
                                       the core reset into the
                                       snapshot writer
slew                                   26 pins at SS, worst 459 ps   320 ps
static IR drop, top                    1.93% VDD, 2.04% VSS, at      1.8% each
                                       u_corr1 and u_corr2
n-wells without a tap                  1,512, at x 462 um, in        none
                                       u_corr3's footprint
=====================================  ============================  ===================

The setup path crosses the die from ``u_corr0`` in the west to the result
collector in the east (about 400 um), and its wires read slower routed than
globally routed. The IR drop peaks over the middle of the partitions, where
the top feeds them from its M7 straps only. The top and the partitions
together stay under the 2.4% at virus power (1.93% plus the partition's
0.44%), but the top's share of 1.8% is missed.

Flat timing
-----------

``make flat-timing`` on this layout (both netlists, the top's SPEF and the
partition's SPEF for each copy): setup -80.7 ps at the slow corner in func
and bist (73 endpoints), -4.1 ps in shift, hold -33.0 ps at the fast corner
(69 endpoints). The clock's arrival at the registers, routed and extracted,
spreads far more than the tree step estimated:

=====================  ==============  ========
registers (slow)       arrival (ps)    spread
=====================  ==============  ========
top's own              504 to 701      197
u_corr0                602 to 666      64
u_corr1                538 to 602      64
u_corr2                521 to 585      64
u_corr3                515 to 580      64
SRAM clock pins        454 to 612      158
=====================  ==============  ========

The balance was made with placement estimates of the clock wires (M5
resistance), and the routed tree differs from them by up to 90 ps. The next
step is to balance again after global route, with its parasitics, and to
keep the clock on the layers that the estimate assumes.

ECO
---

flow/braille_acq/eco.tcl (``make eco-braille_acq``) reads the routed
database with its SPEF at each corner, repairs slews with the partition's
margins and then setup and hold with the flow's hold margin, legalizes only
new and resized cells, strips the wires of every net whose pins changed and
routes them again. Its first run on t15 read the same slack as the final
report (setup -56.6 ps, hold -28.9 ps), resized 15 cells, inserted 19
buffers for slew and 280 hold buffers, and routed 583 nets again on four
threads (about 70 minutes, the first pass ending with 1,850 markers and the
eighth with the same 46 as before). The final report of the ECO variant,
with its own extraction::

    final slow: setup -118.3, hold 38.8
    final fast: setup 277.8, hold 11.3
    tns max -220.66

Hold is met, and the worst clk-to-clk setup path, still u_corr0's
``res_valid`` into the result collector, went from -56.6 to -37.1 ps. But
six of the new hold buffers sit on the ring request's path into
``u_acq_regs.resp_rdata[1]``, a crossing bounded at 1 ns by
``set_max_delay``, which went from -4.1 to -118.3 ps: the register's cone
is shared with core-domain paths whose hold the repair fixed on the shared
part. The next round must fix hold nearer the core-domain launch points (or
with the crossing's setup as a limit), so the ECO variant has not been
signed off.
