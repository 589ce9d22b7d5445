t17: the partition closed to the top, and the ECO on sign-off's wires
=====================================================================

t16 left the top with one short from VSS into ``u_corr1``, 160 router markers
at the partitions' pins, hold at -4.8 ps, 17 slow-corner slews and 14 clock
pins over 60 ps at the typical corner. t17 is the top from synthesis on the
views of r11 (commit dcc3869).

The short
---------

The top's LEF of the partition held the partition's own shapes as
obstructions. The top's supply grid then ran M5 and M6 straps inside every
partition wherever the partition had no shape, and its router could use the
same gaps. Inside ``u_corr1`` of t16 the top had 37 VSS M5 wires and 23 VSS M6
wires, against 242 V6 vias a net that the grid needs there. In the merged
GDS one top VSS M5 strap at x = 38.4 um (in the partition's frame) overlapped
a partition wire between y = 106.0 and 109.4 um. That wire was not in
the LEF: t16 took its LEF from r10's database before r10's ECO, whose GDS it
then merged, and the ECO had routed the wire again.

The new LEF (flow/braille_acq/abstract_lef.py) keeps the stock pins and
writes one obstruction over the whole block on each routing layer, less a
clearance around each signal pin (0.048 um beside it and 0.06 um beyond it
on M5) and the M6 landing above the pin (0.2 um beside, 0.1 um beyond), and
less the supply pins on M6. A trial of the detailed router's pin access on
the partition alone found no access point for ``clk`` with less than 0.2 um
on M6 (DRT-0073). The script stops if a clearance above the pin layer meets
a shape of the block, and it stopped so on a block with a shape planted
there. After the floorplan of t17, ``u_corr1`` holds only the top's M7 to
M9 straps and 242 V6 vias on each net, and the sign-off command's LVS of
t17's routed database finds no short::

    pass shorts 0 shorts
    pass opens 0 of 22316 nets open
    fail pending/* nothing fails under the pending row braille_acq:lvs: remove the row

The row was removed.

Route
-----

Global routing had no overflow, and setup read +1.9 ps. Detailed routing
ended after its eight passes with 462 markers, all M5 spacing between a
wire on a south pin of a partition and the obstruction beside the pin's
clearance::

    [INFO DRT-0199]   Number of violations = 8113.
    [INFO DRT-0199]   Number of violations = 1548.
    [INFO DRT-0199]   Number of violations = 1320.
    [INFO DRT-0199]   Number of violations = 543.
    [INFO DRT-0199]   Number of violations = 462.
    violation type: Metal Spacing
        srcs: inst:u_corr1 net:corr_job_data\[221\]
        bbox = (144.2880, 136.8900) - (144.3360, 136.9740) on Layer M5

The obstruction counts as wide metal, and M5 asks 0.072 um from metal wider
than 0.025 um, against 0.048 um of clearance. The partition's own shapes
there are minimum-width wires, and its 0.12 um straps keep 0.3 um from its
edges, so the LEF now gives each obstruction the layer's minimum width as
its DESIGNRULEWIDTH (ec43125). A routing trial of the partition alone, one
net from each pin to the die's edge, ended with 144 such markers before and
none after.

t18 is the top again with that LEF. Its placement, tree and global route are
t17's to the last figure, since the design rule width changes nothing
before detailed routing. Its detailed route ended clean, the first at the
top with no marker, in 66 minutes on eight threads beside t17's ECO::

    [INFO DRT-0199]   Number of violations = 7652.
    [INFO DRT-0199]   Number of violations = 1086.
    [INFO DRT-0199]   Number of violations = 833.
    [INFO DRT-0199]   Number of violations = 90.
    [INFO DRT-0199]   Number of violations = 3.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 0.

The final report of t17 read setup -25.2 ps at the slow corner (TNS -71 ps),
on ``u_acq_regs.address[1]`` into ``u_snapshot_writer.capturing``, and hold
+6.5 ps at the fast corner.

Routed ECO
----------

The ECO ran on t17's routed database in a variant of its own (eco17), timed
against the sign-off command's extraction of that database (``signoff run
--only parasitics``, 86 s). It balanced the clock branches again, moved or
split the far clock pins, and repaired slew, setup and hold::

    eco before, slow: setup -25.2, hold 4.6
    eco before, fast: setup 223.6, hold 6.5
    Clock eco, round 1: 31 branches, registers 462.0 to 544.2 ps, spread 82.2 ps, target 531.2 ps
    Clock eco, round 3: 31 branches, registers 496.3 to 578.4 ps, spread 82.2 ps, target 531.2 ps
    eco: u_snap_bist/slice_bad[3]$_DFF_P_/CLK at 133.4 ps, 49.8 um from its leaf driver, moves to clknet_leaf_0_clk_column_1_net at 10.5 um
    eco: 10 sinks of clknet_2_3__leaf_u_snapshot_writer.g_lane\[1\]..., up to 67.7 um from ..., take a leaf of their own (clksplit_1)
    [INFO RSZ-0038] Inserted 20 buffers in 37 nets.
    [INFO RSZ-0032] Inserted 249 hold buffers.
    eco: 340 cells new or changed, 3388 nets beside them route again
    eco after, slow (placement estimates on the new nets): setup 7.9, hold 28.0
    eco after, fast (placement estimates on the new nets): setup 223.6, hold 20.0

The balance did not narrow the spread. Each round moved the earliest and
the latest registers alike, by about 17 ps, so the registers ended 34 ps
later with the same 82.2 ps; why the latest branch moves too is not
understood yet. Setup came back from the later
capture clock and one resized cell. The route of the changed nets and their
neighbours took nine passes and about 80 minutes on five threads beside
t18's route (6,026, 997, 759, 479, 465, then 462 markers), and the 462 left
are t17's own markers at the partitions' pins.

The final report after the ECO's route::

    final slow: setup -36.0, hold 28.5
    final fast: setup 212.3, hold 13.2

Setup is worse than before the ECO (-25.2 ps), on the same path,
``u_acq_regs.address[1]`` into ``u_snapshot_writer.capturing``: the ECO saw
it met on placement estimates for the new and rerouted nets, and the route
of 4,000 nets then lengthened it. Hold is met at both corners.

Checks on the ECO's database
----------------------------

The own checks of the top pass on it (check-top with the channels, pin
order and routing layers; SLVT 0%; scan shift through all 38 chains, the
partitions simulated whole). Flat timing with r11's netlist and SPEF, port
budgets counted from the reference registers of the sign-off run below::

    func fast: PASS setup +212.8 ps, TNS 0.0 ps, hold +5.9 ps, ... skew 77.5 ps, in a partition 44.4 ps (u_corr0)
    func slow: FAIL setup -199.4 ps, TNS -51141.0 ps, hold +19.5 ps, failing endpoints 1100 setup and 0 hold, skew 93.1 ps, in a partition 64.0 ps (u_corr1)
    FLAT FAIL at 6_final: 4 of 6 sessions pass, setup -199.4 ps (bist slow), hold +5.9 ps (bist fast), skew 93.1 ps (bist slow), in a partition 64.0 ps (u_corr1, bist slow)

The setup misses lay inside the partitions, worst
``u_corr2/g_bin[0].u_wipe.sum_i[17]`` into ``g_delay[11].u_cell.tree_i[4]``,
with slews of 170 to 230 ps on loads of 18 to 32 fF, where the partition's
own sign-off meets its paths by 25.8 ps. The flat script read every SPEF a
second time after the SDC, and the second reading roughly doubled the
partitions' net loads (net3285 of the partition: 15.2 fF of wire in
its SPEF, 36.2 fF of load in the flat path). Read once, before the SDC::

    func slow: FAIL setup -36.0 ps, TNS -118.2 ps, hold +22.9 ps, failing endpoints 4 setup and 0 hold, skew 66.6 ps, in a partition 50.5 ps (u_corr3)
    func fast: PASS setup +212.8 ps, TNS 0.0 ps, hold +9.1 ps, failing endpoints 0 setup and 0 hold, skew 71.8 ps, in a partition 33.4 ps (u_corr1)
    FLAT FAIL at 6_final: 4 of 6 sessions pass, setup -36.0 ps (bist slow), hold +9.1 ps (bist fast), skew 71.8 ps (bist fast), in a partition 50.5 ps (u_corr3, bist slow)

The four setup misses are the top's path above, as the flow's own report
shows it. t16's flat figures were read with the double reading.

Sign-off of the ECO's database
------------------------------

``signoff run`` on the eco17 variant, with --record::

    OPEN  routing      5 of 6 items passed
            rules/Metal_Spacing/M5 | 462 ... clk_tap_0_net and inst:u_corr0 at 72.216 136.932 um ...
    OPEN  slack        61 of 63 items passed
            setup/func/SS | -0.03601 ns, u_acq_regs.address[1]$_DFF_P_/QN to u_snapshot_writer.capturing$_SDFFE_PP0P_/D; 4 of 7902 endpoints miss
    OPEN  clocks       21 of 24 items passed
            slew/func/TT | 72.208 ps (at most 60), u_snapshot_writer.g_lane[0].lane[30]$_DFF_P_/CLK; 9 of 2896 pins over
    OPEN  electrical   10 of 19 items passed
            slew/func/SS | 5 pins over; worst _20410_/B 0.5496 ns (at most 0.32), hold7830/A 0.4598 ns
    PASS  lvs, drc, ir (1.157% VDD, 1.349% VSS at 161.56 mW), levels (acq_corr PASS), gatesim, rtl, equiv, crossings
    SIGNOFF OPEN braille_acq (not signed off): 25 passed; open: routing, slack, clocks, electrical

=============================  ==============  ==================
                               t16             t17 after its ECO
=============================  ==============  ==================
setup, SS (ps)                 +13.7           -36.0 (4 ends)
hold, FF (ps)                  -4.8            +13.2
clock pins over 60 ps at TT    14 (126.8 ps)   9 (72.2 ps)
slews over 320 ps at SS        17 (430 ps)     5 (550 ps)
router markers                 160             462 (0 in t18)
LVS                            1 short         clean
IR, VDD and VSS                1.16%, 1.31%    1.16%, 1.35%
=============================  ==============  ==================

Both levels at 1.25 times virus power (``make total-drop``): 1.99% on VDD
and 2.20% on VSS, against 3%.
