t14: the top's tree balanced by leaves, and the mirrored SRAMs' pins
====================================================================

t14 is a trial variant of the top (FLOW_VARIANT=trial, commits e902743 to
abe1e16) on preliminary partition views written from r08's clock tree. It
decided two things for the base run t15.

Clock arrival across the top
----------------------------

With the t13 tree, the top's own registers were clocked between 522 and
674 ps at the slow corner (mean of early and late, placement parasitics),
and the partitions' registers, by their pins' arrival plus their views'
clock tree paths (221 to 276 ps in the preliminary view), 47 to 63 ps
before the target below. The early registers
sit near the clock's entry on the north edge and behind the snapshot
writer's and replay reader's gates, the late ones in the south-east corner
(``u_result_collector``, ``u_fifo_bist``) and the south-west
(``u_candidate_queue``).

Building the tree with ``-balance_levels`` alone left the spread as it was,
and a check of each clock gate's registers against the median found none
more than 15 ps early. The spread is in the tree's leaves, so
flow/braille_acq/tree_post.tcl now runs after the common tree repair:

- It takes the arrival that three quarters of the top's registers meet
  after the tree (631.1 ps in t14, 609.5 ps in t15) as the target and keeps it fixed.
- Each leaf net whose registers arrive more than 10 ps before the target
  gets a BUFx2 ahead of its driver's clock input, round by round. A net that
  also drives the tree below first gets a BUFx8 of its own for its
  registers, so that the delay doesn't reach the subtree.
- Each partition's clock pin counts as a leaf whose registers arrive at the
  pin's arrival plus the middle of the view's shortest and longest clock
  tree path (243 ps in the final slow view), and gets BUFx8s ahead of the
  pin.
- Timing is then repaired again at both corners.

A first version that moved the target with every round ran away, since
each delayed leaf raised the next round's target, and one that delayed a
net's driver regardless of what else it drove put six buffers in front of
a whole subtree (the scaler's registers went from 588 to 708 ps). On the
t14 tree the final version gave:

==========================  ==================  ==================
registers (slow, ps)        after the tree      after the leaves
==========================  ==================  ==================
top's own                   522 to 674          621 to 677
partitions, by their views  541 to 611          595 to 676
==========================  ==================  ==================

It inserted 122, 78, 13, 5 and 1 buffers in five rounds (36 s), and the tree
step still met setup (+1.0 ps slow) and hold (+20.0 ps fast, the margin).

Mirrored SRAMs
--------------

The trial's detailed route stopped in its first pass (DRT-0255) on 14 nets
at the pins of ``u_queue_sram`` and ``u_snap0``, the two SRAMs that stand
mirrored (MY) next to a pin edge::

    Failed to find a path between pin u_queue_sram.u_macro/rd_out[0] and source aps:
    [ERROR DRT-0255] Maze Route cannot find path of net queue_rdata\[0\] in worker of routeBox ( 15960 15960 ) ( 19950 19950 ).

The floorplan placed the macros with setLocation on the row grid (y
17.550 um), which leaves the M4 pins between tracks. It now uses
place_macro, which moves each macro onto the tracks (y 17.568 um, x within
0.03 um). The t15 detailed route found paths to every pin.
