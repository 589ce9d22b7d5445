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
none after. t18 runs the top again with it.

The final report of t17 read setup -25.2 ps at the slow corner (TNS -71 ps),
on ``u_acq_regs.address[1]`` into ``u_snapshot_writer.capturing``, and hold
+6.5 ps at the fast corner.
