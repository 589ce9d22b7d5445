t16: the top with a designed clock, the new grid and the RTL fixes
===================================================================

t15 left the top with setup -56.6 ps across the die, hold -28.9 ps on the
reset, 196.5 ps of clock spread across the hierarchy, 1.93% and 2.04% of
static drop, 46 router markers and 1,512 untied n-wells. t16 is the top on
the RTL of ea1bfeb (register slices on the partitions' result and job
handshakes, the core capture of the ring request word, reset stages per
unit) and r10's views, with four flow changes, each tried first on t15's
databases.

Clock trial on t15's placement
------------------------------

The trunk, H and taps (flow/braille_acq/tree_trunk.tcl) and the branch
balance (flow/common/tree_balance.tcl) were run from t15's placement in a
variant of their own, through the tree and global routing. Each round of the
balance reads every branch's range of arrivals at the slow corner and puts
delay ahead of the early roots. Four faults were found and fixed this way:

- Gated trees came out 200 ps before the free ones, since the tree builder
  builds each clock gate's net as its own tree. The gates became branch roots
  of their own, hung on the column's wire beside its tap.
- An SRAM buffer hung on a mid-level net of a column's tree made that net's
  registers late. The SRAMs got buffers of their own off the column's wire.
- A spine register 100 um from the rest of its column (``u_fifo_bist/done``)
  stretched the column's tree to 94 ps. Each register now goes to the nearest
  group middle, and the spine has taps of its own.
- With the target the latest branch of each round, rounding up a delay lifted
  the target round after round. The target is now fixed in the first round.

============================  =========  =============  ===============
                              stock      trunk, CTS     trunk, global
                              (t15)      (trial)        route (trial)
============================  =========  =============  ===============
registers' spread (ps)        152        77.0           77.4
============================  =========  =============  ===============

The 77 ps left were the partition's own range, taken then from its view.

Grid trial on t15's database
----------------------------

The sign-off command's drop script, run on t15's routed database with the
grid built again from a changed flow/braille_acq/pdn.tcl and the bump
sources recomputed, at t15's virus power (159.5 mW):

==============================================  =======  =======
grid                                            VDD      VSS
==============================================  =======  =======
t15 (1.6 um M8/M9 every 12.5 um)                1.93%    2.04%
2.0 um M8/M9 every 6.25 um                      1.15%    --
the same and M7 over the partitions every 5.4   0.97%    1.04%
==============================================  =======  =======

The denser M7 over the partitions was dropped again (see below).

Rehearsals on r09's views
-------------------------

The first two runs of the new RTL in a rehearsal variant overflowed in global
routing (53 and then 72 tiles on M6 and M7), in one column over every
partition at local x 80 um, y 75 to 115 um. Undoing the denser M7 did not
help. The cause was the new partition LEF: it joined each pin's whole wire to
the pin, and a north pin whose wire runs 40 um into the partition let the
global router reach it over the partition's middle, where only M7 is open.
Only the 1 um of wire nearest the pin now joins it, and the third rehearsal
routed with no overflow.
