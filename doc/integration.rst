Braille-ACQ chip integration
============================

``braille_acq`` goes into the chip as one hard block of 534.06 x 267.03 um
in ASAP7. It holds four placed copies of the correlator partition
``acq_corr`` in a row under its north edge and 15 SRAM macros, and it is
routed on M2 to M7 with M8 and M9 kept for its own supply grid. The data
ports sit on the south edge, in an order that the neighbouring tracking
block fixed. The clocks, resets, configuration ring and test pins sit on
the north edge, and the supply comes only from bumps over the whole
outline.

The Braille-ACQ interface gives what the ports do cycle by cycle. The
positions here come from the floorplan as built, the same from t16 on, and
the figures from the release run of commit 155c098, which built both levels
from a clean checkout (runs/release_1_0.rst).

South edge
----------

The south pins are on M5, 24 nm wide and 0.512 um deep, at a pitch of
1.44 um within a group. The floorplan reads their order, west to east, from
flow/braille_acq/pin_order.txt, which was fixed at RTL freeze (Braille-ACQ
plan, section RTL freeze). Every bus runs from bit 0 in the west. The own
check ``make check-top-braille_acq`` confirms that the routed top has
exactly this order (166 pins).

=========================  =========  ================  =====================
pins, west to east         direction  x (um)            unit behind the pins
=========================  =========  ================  =====================
``cand_data[0:63]``        in         35.00 to 125.72   candidate queue
``cand_valid``             in         127.16            candidate queue
``cand_ready``             out        128.60            candidate queue
``smp_valid``              in         243.28            snapshot writer
``smp_data[0:31]``         in         244.72 to 289.36  snapshot writer
``smp_ready``              out        290.80            snapshot writer
``res_valid``              out        405.47            result collector
``res_ready``              in         406.91            result collector
``res_data[0:63]``         out        408.35 to 499.07  result collector
=========================  =========  ================  =====================

The floorplan places each unit under its pin group, so another order
costs a run of the flow, not a new floorplan.

North edge
----------

The north pins are on M7, 32 nm wide and 0.512 um deep. Within the ring and
test groups they follow the database's name order at a pitch of 0.64 um,
so ``ring_in_data[10]`` sits next to ``ring_in_data[0]``. The LEF gives
every position.

=========================================================  =========  ================  ======================================================
pins                                                       direction  x (um)            place
=========================================================  =========  ================  ======================================================
``scan_in[31:0]``, ``scan_out[31:0]``                      in, out    13.52 to 520.53   each right above its partition's scan pin
``ring_clk``, ``ring_in_data[15:0]``, ``ring_in_valid``    in         190.93 to 201.81  over ``u_corr1``
``ring_out_data[15:0]``, ``ring_out_valid``                out        202.45 to 212.69  over ``u_corr1``
``ring_rst_n``                                             in         213.33            over ``u_corr1``
``clk``, ``rst_n``                                         in         266.38, 267.66    middle of the die, between ``u_corr1`` and ``u_corr2``
``mbist_done``, ``mbist_en``, ``mbist_fail``, ``scan_en``  out, in    326.93 to 328.85  over ``u_corr2``
``scan_in[37:32]``, ``scan_out[37:32]``                    in, out    329.49 to 336.53  over ``u_corr2``
``test_mode``                                              in         337.17            over ``u_corr2``
=========================================================  =========  ================  ======================================================

Signals from the north pins reach the top's logic on M7 over the
partitions and down the 10 um channels between them, so the chip must not
route over the block (the LEF blocks every layer up to M9).

Supply
------

The supply pins are the block's M9 straps, which run south to north over
the whole outline. They are 2.0 um wide and repeat every 6.25 um for each
net, with VSS 3.125 um east of VDD. Supply enters only from a bump array
of 11 columns by 5 rows at a 50 um pitch, centered on the outline, with
the first bump at (17.03, 33.515) um and the last at (517.03, 233.515) um.
VDD and VSS alternate like a checkerboard, VDD where the column and row
numbers add up to an even number, which gives 28 VDD and 27 VSS bumps.
Each bump is a 25 um pad on the straps of its net. flow/braille_acq/bumps.tcl
places the array, and signoff/braille_acq.bumps.toml lists the strap
points under each pad that the IR run feeds. The chip's bump map must put
a bump of the right net on each of these positions, because the block's
drop was computed with them and with nothing else.

The kit's typical supply is 0.70 V, and timing is signed off at 0.63 V at
the slow corner and 0.77 V at the fast one. The power virus (all four
partitions correlating while a capture writes a beat every cycle) takes
29.3 mW in each partition and 161.2 mW in the whole block at the typical
corner. Static drop at virus power
is shared as 0.6% for the partition and 1.8% for the top, so that the sum at
1.25 times virus power stays within 3%.

=====  =========  ============  ==============  ====================================
rail   partition  top           sum x 1.25      where the top's worst point is
=====  =========  ============  ==============  ====================================
VDD    0.432%     1.155%        1.98% (passes)  supply pins of ``u_corr2``, 8.1 mV
VSS    0.406%     1.347%        2.19% (passes)  supply pins of ``u_corr1``, 9.4 mV
=====  =========  ============  ==============  ====================================

The percentages are of the 0.70 V that the IR runs used, and ``make
total-drop`` adds them from the two sign-off reports. ``make ir-maps``
draws the drop of each level and rail from the same runs.

.. image:: pictures/ir_braille_acq_VSS.png
   :width: 640

Clocks and resets
-----------------

==============  ============  =================================================
pin             frequency     domain
==============  ============  =================================================
``clk``         1.0 GHz       everything but the ring node, 100 MHz in shift
``ring_clk``    100 MHz       the ring node, asynchronous to ``clk``
``rst_n``       --            core reset, active low, asynchronous at the pin
``ring_rst_n``  --            ring reset, active low, asynchronous at the pin
==============  ============  =================================================

Each reset is released through a two-flop synchronizer of its own clock.
The ring node leaves reset two or three ``ring_clk`` cycles after
``ring_rst_n`` rises, and the core logic three or four ``clk`` cycles after
``rst_n`` rises. Each reset is also synchronized into the other domain,
where it clears that side's half of the ring handshake. The only paths
between the domains are the ring handshake and the two resets, and the
constraints bound each of them to 1 ns with no hold check. The Liberty
views count the block's clock tree into their arcs, so the chip times the
block with the clock as it arrives at ``clk``.

Either reset may be used alone, as the interface describes in its section
Clocks and resets. A core reset clears the candidate queue, every job, the
result FIFO, the snapshot valid flag, the beat counter and the register
map, and abandons a capture or pass in progress. The snapshot SRAMs keep
their contents but are no longer valid. While the core is in reset, the
ring node answers every access itself with status 01 and forwards none, so
the ring keeps working. A ring reset clears only the ring node. The core
keeps running, and the access in flight is dropped. Its register access
may or may not have taken place, and no response is sent. No port accepts
a transfer while the logic behind it is in reset, and ``smp_ready``,
``cand_ready``, ``res_valid`` and ``ring_out_valid`` stay low until that
logic has left reset.

Modes
-----

The block has three timing modes, and the test controls select them. The
constraints hold each control at a constant within a mode.

======  ================================================  ======================================
mode    how to enter                                      clocks
======  ================================================  ======================================
func    ``scan_en`` 0, ``test_mode`` 0, ``mbist_en`` 0    ``clk`` 1.0 GHz, ``ring_clk`` 100 MHz
shift   ``scan_en`` 1, ``test_mode`` 1                    both at 100 MHz
bist    ``mbist_en`` 1, ``scan_en`` 0, ``test_mode`` 0    ``clk`` 1.0 GHz, ``ring_clk`` 100 MHz
======  ================================================  ======================================

In shift, 38 chains of 56 to 861 flops run from ``scan_in`` to
``scan_out``. Chains 0 to 31 pass through the partitions, eight for each
in instance order (``u_corr0`` first), chains 32 to 36 are the top's own on
``clk``, and chain 37 is on ``ring_clk``. Only the eight flops of the reset
synchronizers are outside the chains.

For memory BIST, functional traffic must be idle and the core out of
reset. Raising ``mbist_en`` runs March C- and a checkerboard over all 15
macros. ``mbist_done`` rises when every engine has finished, and
``mbist_fail`` is valid with it. Both hold until ``mbist_en`` falls, which
clears them within four ``clk`` cycles. Results after a BIST run are not
specified until the next core reset.

Port budgets
------------

A budget is the part of the cycle that the neighbour takes, counted from
the mean clock arrival at the block's registers. The block keeps the rest.
Every minimum delay is 0, every input is driven by a
``BUFx4_ASAP7_75t_R`` and every output drives 5 fF. The chip's own timing
must meet the same figures on its side.

================================================================  ============  =========  ==========  ======
ports                                                             clock         direction  func, bist  shift
================================================================  ============  =========  ==========  ======
``smp_valid``, ``smp_data[31:0]``, ``res_ready``                  ``clk``       input      450 ps      4.5 ns
``cand_valid``, ``cand_data[63:0]``                               ``clk``       input      400 ps      4.0 ns
``res_valid``, ``res_data[63:0]``, ``smp_ready``, ``cand_ready``  ``clk``       output     500 ps      5.0 ns
``scan_en``, ``test_mode``, ``mbist_en``                          ``clk``       input      450 ps      4.5 ns
``mbist_done``, ``mbist_fail``                                    ``clk``       output     500 ps      5.0 ns
``scan_in[36:0]``                                                 ``clk``       input      100 ps      4.5 ns
``scan_out[36:0]``                                                ``clk``       output     100 ps      5.0 ns
``ring_in_valid``, ``ring_in_data[15:0]``, ``scan_in[37]``        ``ring_clk``  input      5.0 ns      5.0 ns
``ring_out_valid``, ``ring_out_data[15:0]``, ``scan_out[37]``     ``ring_clk``  output     5.0 ns      5.0 ns
================================================================  ============  =========  ==========  ======

The scan ports get only 100 ps in func and bist because nobody samples
them there. The requirements give no budget for the ready signals, so
``cand_ready`` and ``smp_ready`` are timed like the results and
``res_ready`` like the samples.

Views
-----

``make handoff`` writes the views of both levels into build/handoff/LEVEL
from the signed-off databases as they stand (each level's ECO variant, and
for release 1.1 the top's flush ECO), with a manifest and checksums. It takes a few minutes on four threads and never
starts the flow.

==============================  ===============================================================
file                            contents
==============================  ===============================================================
``braille_acq.gds``             layout, with the partitions' layout merged in
``braille_acq.lef``             abstract from ``write_abstract_lef``, every layer blocked
``braille_acq.v``               final netlist, without fill and tap cells
``braille_acq_CORNER.lib``      timing model from ``write_timing_model``, one session a corner
``braille_acq_CORNER.spef``     parasitics extracted by the flow's final stage
``sdc/MODE.sdc``                constraints of func, shift and bist, written out by OpenSTA
==============================  ===============================================================

======  =======================  ============
corner  kit libraries            conditions
======  =======================  ============
slow    WC (SS)                  0.63 V, 100 C
typ     TC (TT)                  0.70 V, 25 C
fast    BC (FF)                  0.77 V, 0 C
======  =======================  ============

The mode SDCs need nothing from the repository. Each port budget in them
names its reference register as a pin of the final netlist, so they go with
that netlist only. The Liberty views are written from the flow's functional
SDC without its ``set_driving_cell``, which the timing model would
otherwise count into every arc of the clock port. The partition's views in
build/handoff/acq_corr are the ones the top was built on.

Release 1.1
-----------

Release 1.1 adds the candidate flush as an ECO on the routed release 1.0
top. The ports, pins and their order, the outline, the bumps and supply
straps, the macros and the four partitions are those of release 1.0, so
nothing changes in the chip's floorplan, bump map or wiring. What changes
is the register map (Braille-ACQ interface, sections Register map and
Flush):

- A write of 1 to ``CMD`` bit 1 drops the candidates that wait in the
  queue, and keeps the snapshot, the passes already started and their
  results.
- The read-only ``FLUSHES`` register at 0x09 counts the flushes taken. A
  read of 0x09 answers status 00 in release 1.1 and status 10 (no
  register) in release 1.0, so software can tell the two apart.
- After a ring reset during a flush access, software reads ``FLUSHES``
  and writes the flush again only if the count has not moved.

The partition's views are the release 1.0 ones. ``make handoff`` writes the
top's views of release 1.1 from the ECO's database (variant flush), and its
manifest names that database; ``make handoff RELEASE=1.0`` writes the
release 1.0 views from variant eco.

Release 1.2: spare cells
------------------------

Release 1.2 adds spare clusters to both levels; ports, pins, pin order,
outline, views' pin lists and the register map are release 1.1's, and the
partition keeps release 1.0's LEF. Each cluster holds 14 cells, all RVT:
``SDFHx2`` (sdfh), ``ICGx2`` (icg), ``NAND2x2`` (nand2), ``NOR2x2`` (nor2),
``AOI21x1`` (aoi21), ``OAI21x1`` (oai21), ``AO21x2`` (ao21), ``OA21x2``
(oa21), ``XOR2x2`` (xor2), two ``INVx2`` (inv1, inv2), ``BUFx6f`` (buf),
and the ties ``TIELOx1`` (tielo) and ``TIEHIx1`` (tiehi). A cell is named
``spare_CLUSTER_KIND``, where CLUSTER is ``xCCyRR``, the column and row of
its square counted from the core's lower left corner (13.08 um squares in
``acq_corr``, 12 um at the top). Tie nets are ``spare_CLUSTER_lo`` and
``spare_CLUSTER_hi``.

===============  ========  ======  =====================  ========  ================================
level            clusters  cells   pitch                  reach     where
===============  ========  ======  =====================  ========  ================================
``acq_corr``     75        1,050   13.08 um grid          10.5 um   the whole core outside the two
                                                                    SRAMs and their halos
``braille_acq``  88        1,232   12 um squares with 40  12 um     the top's own logic, none under
                                   or more top cells                a partition or in an SRAM halo
===============  ========  ======  =====================  ========  ================================

Each level thus has, free, one ``SDFHx2``, ``ICGx2``, ``NAND2x2``,
``NOR2x2``, ``AOI21x1``, ``OAI21x1``, ``AO21x2``, ``OA21x2``, ``XOR2x2`` and
``BUFx6f`` and two ``INVx2`` per cluster: 75 of each (150 inverters) in
each partition, 300 of each over the four, and 88 of each (176 inverters)
at the top. The reach is the farthest that a point of the level's logic
is from a cluster's centre (tools/check_spares.tcl on the release 1.2
databases: 9.80 um in the partition, 10.14 um at the top).

Using a spare in a metal-only change:

- Pick a cluster within reach of the change (tools/check_spares.tcl prints
  the free spares of each kind; ``make spares-acq_corr`` and ``make
  spares-braille_acq`` run it on the final databases).
- Disconnect each input that the change uses from the cluster's tie net
  and connect it to its new driver; connect the output to its loads. Only
  these nets and the tie nets whose pins changed are routed again. A flop
  also leaves the low tie on CLK (to a leaf of the clock tree), D, SI and
  SE (to the scan chain it joins, at its place in the chain).
- Nothing moves: every cell, spare or not, keeps its site, and the fill
  and the base layers stay. The spare stays named as it is; the frozen
  configuration lists the spares it uses.
- A used spare is no longer free, so the spare check then reports it as
  driving a net or off its tie net; the release that uses it lists it.
- At the slow corner a connection of one pitch (12 to 13 um) costs about
  9 ps at the receiving pin. On a path with little margin, drive the long
  connection from the cluster's ``BUFx6f``.

Known limits and estimates
--------------------------

- The SRAMs (``fakeram7_256x256``, ``fakeram7_128x64`` and the partitions'
  ``fakeram7_256x32``) have typical Liberty views only. Their arcs are
  typical at every corner, timing derates them by 10% instead of 5%, and
  every figure that rests on them is an estimate. Each Liberty view says so
  in its header. Their power for IR is taken as 3.0, 0.8 and 1.2 mW per
  macro.
- The SRAMs are empty cells in the GDS, because the kit's macros have no
  layout, so the chip's DRC and LVS can't see inside them.
- The kit has one extraction rule set, so the three SPEF files are the
  same extraction.
- Both levels pass the sign-off command in the release run, and nothing is
  on the pending list. The top meets setup by 19.5 ps and hold by 18.5 ps,
  its worst slew is 319 ps against 320 ps at the slow corner, no clock pin
  is over 60 ps, and flat timing with the partitions gives setup +17.5 ps,
  hold +9.7 ps and a clock spread of 64.6 ps across the hierarchy at the
  slow corner (80.7 ps at the fast corner), within its 100 ps.
- The release views come from ``make handoff`` after the release run's
  ``make signoff``. Views made before it (from r11 and t19, or t16 and
  earlier) are not the release.
- The IR runs use the typical corner at 0.70 V. The same drop in mV, both
  levels added at 1.25 times virus power (release run), is 2.20% (VDD) and
  2.43% (VSS) of 0.63 V.
- No mode times the scan capture cycle (``scan_en`` 0 with ``test_mode``
  1), so capture at 1 GHz is not covered.
- The top's timing reads each partition through its Liberty view. Flat
  timing of the top with its partitions shows paths into a partition 4 to
  6 ps worse than the view does.
