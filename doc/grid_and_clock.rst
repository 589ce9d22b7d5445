Power grid and clock as built
=============================

This note describes the supply grid and the clock of both levels as they are
built by the flow, and every change made to them since the plan, with the run
whose figures moved. Drop figures are the sign-off command's static drop on the
virus workload, in percent of the 0.70 V of its typical-corner analysis. Skew
is the spread of the registers' clock arrivals at the slow corner.

Power grid
----------

The partition carries M1 and M2 rails under every row, M5 straps of 0.12 um
and M6 straps of 0.288 um, a VDD and VSS pair every 5.4 um on each. Its M6
straps are its supply pins, and its SRAMs get extra M5 straps every 2.16 um.

The top repeats the partition's M1, M2, M5 and M6 in its own rows. Above
them M7 straps of 0.544 um (the widest that M7 allows) run a pair every
10.8 um over the top's logic, and M8 and M9 carry 2.0 um straps (the widest
that M8 allows) with a pair every 6.25 um over the whole die. Over each
partition the top lays its own M7 straps, a pair every 10.8 um counted from
the partition's origin (VSS at 2.7 um, VDD at 8.1 um), and the V6 vias where
they cross the partition's M6 pins are where the current enters it. The
partition's own drop run takes its sources at exactly those crossings, 242 per
net. Supply enters from a 50 um checkerboard of VDD and VSS bumps, each a 25 um
pad that lands on four M9 straps of its net.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - change
     - cause
     - effect
   * - M8 and M9 from 1.6 um straps every 12.5 um to 2.0 um straps every
       6.25 um
     - t15 dropped 1.93% on VDD and 2.04% on VSS against the top's 1.8%,
       worst at the partitions' supply pins. The drop was the spread from
       the bumps over the thin M8 and M9 (0.4 ohm a square in sign-off).
     - t16: 1.16% VDD and 1.31% VSS; both levels at 1.25 times virus
       power 1.99% and 2.15%
   * - partition M7 every 5.4 um, tried and dropped
     - it doubled the crossings into each partition (0.97% and 1.04% on
       t15's database), but left too few M7 tracks for the top's nets across
       the partitions
     - global routing overflowed in the rehearsal p1
   * - no top M5 or M6 over the partitions
     - the top's LEF of the partition held only its own shapes as
       obstructions, so the top's M5 and M6 straps filled the gaps between
       them, and one touched a partition wire that the partition's ECO had
       moved (t16, a short from VSS into ``u_corr1``)
     - the LEF closes the partition's routing layers to the top; inside
       each partition the top keeps only its M7 straps and the 242 V6 vias
       a net onto the M6 pins (t17)

Clock
-----

The partition's tree is built by the tree builder from its clock pin. Its
SRAMs are taken off before the tree and hung on a net two levels above the
register leaves afterwards, so that they see about the registers' arrival.
After the tree, delay cells ahead of the bank and shadow clock gates move the
gated branches onto the free registers' arrival, and a leaf driver whose pin
is over 45 ps at the slow corner is upsized.

The top's clock enters at the north edge in the channel between ``u_corr1``
and ``u_corr2``. A trunk of the largest clock buffer runs down that channel to
a central driver in the spine under the partitions, and an H of equal arms
(132 um, then 65 um) reaches the four columns of the die. At the end of each
arm a tap drives the partition's clock pin, and a column driver beside it
feeds taps at the middle of the column's registers in the south band and in
the spine, the column's clock gates, and a buffer beside each SRAM's clock
pin. The registers in the north channel have a tap off the trunk. The tree
builder makes only the small trees below the taps. Every tap and clock gate is
a branch root, and delay ahead of the roots puts the middle of each branch's
arrivals on the latest branch's middle, after the tree on placement wires,
after global routing on the routes, and in the partition's ECO on the extracted
wires; the top's ECO leaves the branches as routed (last row below).
A partition's branch is its clock pin plus the range of clock tree paths in
its timing view.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - change
     - cause
     - effect
   * - top: designed trunk, H and taps with branch balancing, in place of
       the stock tree with leaf delays to the 75th-percentile arrival
     - t15 spread 196.5 ps across the hierarchy. The stock tree spread the
       top's own registers over 152 ps, and the leaf delays were set on
       placement estimates that routing missed by up to 90 ps.
     - on t15's placement: 77 ps at the tree and after global routing,
       which was the partition's own range; t16 in flat timing: 89.4 ps
       across the hierarchy (t15: 196.5 ps)
   * - top: clock gates, SRAM buffers and the spine registers as branches
       of their own
     - gated trees came 200 ps before the free ones, an SRAM's wire on a
       tree net made its registers late, and a spine register 100 um from
       its column stretched that column's tree to 94 ps
     - the core branches each within 15 to 40 ps
   * - partition: gated branches balanced, leaf drivers upsized for slew
     - r09 clocked the correlator cells 53 ps before the carrier wipe that
       feeds them (setup -16.7 ps after routing), and r08 left one clock pin
       at 66.0 ps against 60 ps at the typical corner
     - r10 after its ECO: registers within 255.8 to 306.5 ps in the flow,
       50.6 ps in the top's flat timing (r08: 64.3 ps); one clock pin still
       0.8 ps over its limit
   * - both levels: far clock pins in the ECO
     - a flop 26 um from its leaf's other sinks in the partition (60.8 ps),
       and 14 BIST flops of the top 68 to 107 um from their column leaf
       drivers (73 to 127 ps at the typical corner, t16)
     - the ECO moves such a pin to a nearer leaf of the same root, or gives
       the group a copy of its leaf driver at their centre; r11's worst
       clock pin is 24.3 ps
   * - top: no branch balance in the ECO; far sinks of leaves split off
       whatever the leaf's name
     - in t17's ECO three rounds of balance moved every branch 17 ps later
       a round and left the spread at 82.2 ps, which the registers of one
       branch set; a gated leaf (``clknet_2_3_0_...``) whose name gave no
       root was upsized and still read 72.2 ps at the typical corner
     - t19 after its second ECO round: worst clock pin 34.7 ps at the
       typical corner (t17: 72.2 ps); flat skew 71.0 ps across the
       hierarchy and 50.5 ps in a partition

Release run
-----------

The release run (runs/release_1_0.rst) built both levels with the grid and
clock above and nothing changed since t19. It gives 0.43% on VDD and 0.41%
on VSS in the partition at 29.3 mW, 1.16% and 1.35% in the top at
161.2 mW, and 1.98% and 2.19% for both levels at 1.25 times virus power.
The clock spreads 29.7 ps in a partition and 64.6 ps across the hierarchy
at the slow corner (80.7 ps at the fast corner), and the worst clock pin
is 24.8 ps in the partition and 37.9 ps in the top at the typical corner.
