Braille-ACQ plan
================

Braille-ACQ is the L1-aided L5 acquisition engine of a dual-band phone GNSS
receiver. The L1 search block finds candidates by a coarse FFT search, and
we confirm each one on the L5 pilot by correlating a stored 4 ms snapshot
over a narrow window of code delays and two Doppler bins. For every
candidate we report the correlation peak, the runner-up and the noise mean.
The block is built in ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C) as one top level,
``braille_acq``, that places four copies of one hardened correlator
partition, ``acq_corr``.

What is seen at the ports and registers, and the arithmetic of every result
bit, is in the *Braille-ACQ interface*. This document explains how the design
meets its targets and derives its sizes and margins.

Signal plan
-----------

Samples arrive at 20.46 Msps, two samples per L5 chip, with 2-bit I and Q
in sign and magnitude form. A 32-bit beat holds eight samples, so a beat is
four chips and a 4 ms snapshot is 10,230 beats.

The scaling from L1 to L5 is exact, because both carriers and both chip
rates are integer multiples of 10.23 MHz. The L5 Doppler is the L1 Doppler
times 115/154, and the L5 code phase is ten times the L1 code phase. The
code Doppler is the same fraction on both bands (the Doppler over the
carrier), so the scaler takes it from the L1 Doppler directly.

Window
~~~~~~

The window must cover the L1 phase error plus the ionospheric divergence
between the bands. The reference paper on cross-band aided acquisition of
GPS L1 and L5 (Section VI) takes 0.25 L1 chip as the largest L1 error, which
is 2.5 L5 chips. With 4 L5 chips of divergence the window must span
plus or minus 6.5 chips, or 27 half-chip delays. ``DELAYS`` is 28, set at
the first cell count (r01), so the window spans -7 to +6.5 chips around
the predicted phase and a perfect candidate peaks at delay 14. The plan's
32 delays (-8 to +7.5 chips) cost about 6,500 more cells in each
partition.

Doppler bins
~~~~~~~~~~~~

The two bins sit 250 Hz either side of the predicted L5 Doppler, so a
signal anywhere between the bins shows in both. A 1 ms coherent sum loses
0.9 dB at 250 Hz off, and the carrier also turns by a quarter cycle from one
sum to the next, which the sign patterns can't take out. The model puts the
whole loss for a candidate midway between the bins at about 2 dB (a peak of
437 against 557 with a bin on the signal, in the basic case). The carrier NCO has 24 bits, so one step is
20.46 MHz / 2^24 = 1.22 Hz, and 250 Hz is 205 steps.

Code NCO
~~~~~~~~

At the largest L5 Doppler of about 26 kHz the code drifts by 0.9 chip over
4 ms, so the code generator is carrier-aided. Its phase has 24 fractional
bits, and each sample advances it by half a chip plus ``delta``, where
``delta`` is the L1 Doppler over the L1 carrier in 2^-24 chip units. At the
specified limit of 40 kHz on L1, ``delta`` is 213 and the drift over a
snapshot is 213 x 81,840 / 2^24 = 1.04 chips. Eight samples span four
chips, so the generator steps four chips in almost every cycle, and three or
five in at most two cycles of a pass.

Word widths
~~~~~~~~~~~

The carrier table gives cosine and sine values of 1 or 2 in magnitude, one
of them 2 at every phase, so a wiped component is at most 3 x 2 + 3 x 1 = 9.
A beat of eight is then at most 72 (8 bits signed). A segment is at most one
code period plus the rounding to beats and the code drift, about 20,470
samples, so a sum is at most 184,230 and fits 19 bits signed. The stored
sum drops three bits and keeps 16 for I and 16 for Q (at most 23,029, so it
can't overflow). A pattern sum of four is at most 92,116, and its Robertson
magnitude at most 138,174 (18 bits). The result fields keep that magnitude
shifted right by two, at most 34,543, so the 16-bit saturation never acts
on a legal input. The noise sum of at most 58 cells fits 23 bits.

Segments and sign patterns
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each partition dumps a coherent sum at each primary-code epoch of the
window's center delay, on the nearest beat boundary, so every sum sees one
secondary-code bit. A 4 ms snapshot usually holds three whole code periods
and two partial ones, and an epoch within a chip of either end can add a
sliver or drop an epoch. The scaler sets the skip bit from the distance to
the first epoch: when it is less than half a period, the first partial
segment is dropped and the next four are kept, otherwise the first four. So
the partition always writes exactly four sums a cell, and in the usual case
we drop the shorter partial period (at most 0.5 ms, at most 0.58 dB of
loss).

Every job reaches all four dumps. A sweep of every phase word and every
Doppler value through the scaler's rule, at 28, 30 and 32 delays
(model/fill_reach.py), finds the latest epoch that a job's fourth sum needs
at beat 8,951, 1,279 beats before the snapshot ends. The dump writer
therefore has no zero fill for a missing sum.

Four consecutive bits of the 20-bit Neuman-Hofman code take only eight sign
patterns up to an overall sign, so the peak search combines the four sums
with each of the eight patterns and keeps the largest Robertson magnitude.
The pattern is reported, not a code phase, since several phases share one
pattern.

Throughput
~~~~~~~~~~

A pass reads the 1,280 snapshot words, one every eight cycles, so it takes
10,240 cycles and serves up to four candidates, one per partition. The
sustained goal of four candidates per 10,500 cycles leaves 260 cycles
between passes. Jobs are double-buffered in the partitions, so the queue
scales and loads the next four jobs during the current pass, and the gap is
only the pipeline's turnaround. The peak search reads a job's sums as soon
as the job's fourth sum is written, in the same pass or early in the next,
and offers the result about 540 cycles after the fourth dump. The next job
writes its sums into the other SRAM. The sustained
run measures 10,242 cycles for four candidates, on the frozen RTL and again
with the register slices added after it (see Paths across the die).

Units
-----

======================  =========  ===================================================================
unit                    level      job
======================  =========  ===================================================================
``snapshot_writer``     top        packs beats into 256-bit words and writes the five snapshot SRAMs
``replay_reader``       top        reads a pass and broadcasts a beat a cycle with equal latency
``candidate_queue``     top        128-entry candidate FIFO in one SRAM
``candidate_scaler``    top        turns a candidate into a job, with GF(2) jump-ahead of XA and XB
``pass_control``        top        loads jobs into free partition slots, starts passes, ``PENDING``
``job_slice``           top        one job register in front of each partition
``result_slice``        top        two-entry result buffer behind each partition
``result_collector``    top        takes the results into the 128-entry result FIFO
``ring_node``           top        configuration ring node and the ring side of the handshake
``acq_regs``            top        core side of the handshake, request capture, register map
``reset_stage``         top        one core reset register beside each unit and slice
``carrier_nco``         partition  carrier phase of eight samples a cycle, one per bin
``carrier_wipe``        partition  3-bit carrier table and the wipe-off
``code_generator``      partition  L5 pilot code, four chips a cycle, and the replica shift register
``segment_control``     partition  which beats the correlators keep and when they dump
``correlator_bank``     partition  ``DELAYS`` correlators of one bin: tree, accumulator, shadow
``dump_writer``         partition  writes the shadow registers into the sum SRAM at each dump
``peak_search``         partition  patterns, magnitude, peak, runner-up, noise mean
``mbist_engine``        both       March C- through the SRAM wrappers
======================  =========  ===================================================================

The accumulate is a single-cycle loop at 1 GHz, so the eight-lane adder
tree is registered in front of it and the loop holds only the 19-bit add.
The shadow registers load once a code period, and their clock is gated.
Restart and shadow load reach all 56 correlators, so each correlator
registers its own copy a cycle ahead. A single restart flop behind every
accumulator needed a buffer tree of five levels and missed by 13 ps (r02).

Replay latency
~~~~~~~~~~~~~~

The latency from the SRAM read edge to the partition's input register is
five cycles, equal at all four partitions: the SRAM read, the capture
register after the 5:1 select, the serializer register, the spine register
at the center of the spine, and the partition's own input register. The
partitions sit in a row, so the spine register drives all four with wires of
at most half the 510 um row (about 255 um on M5 to M7 with repeaters), which
fits in one cycle with more than 100 ps to spare at placement (t05).

Paths across the die
~~~~~~~~~~~~~~~~~~~~

The job bus and the result collection cross the die as well. The collector
sits at the east end of the south band, about 400 um from ``u_corr0``. Both
had over 100 ps in hand at placement (t05), but in the first routed top (t15) ``u_corr0``'s ``res_valid``
into the collector missed setup by 56.6 ps and its ``job_ready`` into the
scaler by 11.9 ps. Each partition's handshakes therefore pass a register
slice:

- ``result_slice`` is a two-entry skid buffer. Valid, ready and data leave
  from flops, so a result still moves every cycle, and the path from a
  partition to the collector gains one cycle.
- ``job_slice`` holds one job. It offers ready to pass control one cycle
  after the partition's own, so a job never reaches a partition ahead of
  that partition's ``rep_start``, which a deeper buffer would allow.

Neither slice slows the passes (see Throughput).

The core reset crossed the die from one synchronizer output as well, and
t15 missed hold by 28.9 ps from it into the snapshot writer. The
synchronizer now drives one register beside each top unit and each slice
(``reset_stage``), as it already did for each partition's ``rst`` port.
These registers are kept through synthesis, so no reset net spans the die
within a cycle, and the core enters and leaves reset one ``clk`` cycle
later than at the freeze.

Memories
--------

=====================  =====  =========  ==========================================
macro                  count  level      use
=====================  =====  =========  ==========================================
``fakeram7_256x256``   5      top        snapshot, 1,280 words of 64 samples
``fakeram7_128x64``    1      top        candidate queue
``fakeram7_128x64``    1      top        result FIFO
``fakeram7_256x32``    2 x 4  partition  coherent sums, double-buffered by job
=====================  =====  =========  ==========================================

A pass writes 2 bins x ``DELAYS`` x 4 sums, 224 words at 28 delays and
exactly one 256x32 macro at 32, so the two macros work as a ping-pong pair.
Above 32 delays they would have to form one 512-word circular buffer and the
result's delay field would widen, but the first cell count set ``DELAYS`` to
28 (r01).

The kit ships no model for ``fakeram7_128x64``, and its other models OR each
write into the old word, so the project has its own models of all three in
tb/macros/. Their Liberty views are typical only, so timing derates the
macros by 10% and every figure that rests on them is an estimate.

Clocks, resets and modes
------------------------

==============  ==================================  ===========================
clock           period                              domain
==============  ==================================  ===========================
``clk``         1.0 ns in func and bist, 10 ns      everything but the ring node
                in shift
``ring_clk``    10 ns in every mode                 ring node, asynchronous
==============  ==================================  ===========================

======  ======================================  ===============================================
mode    what runs                               case analysis
======  ======================================  ===============================================
func    normal operation                        ``scan_en`` 0, ``test_mode`` 0, ``mbist_en`` 0
shift   scan shift at 100 MHz on both clocks    ``scan_en`` 1, ``test_mode`` 1
bist    memory BIST at the core clock           ``mbist_en`` 1, ``scan_en`` 0, ``test_mode`` 0
======  ======================================  ===============================================

Uncertainty is 30 ps for setup and 8 ps for hold on both clocks, and
timing adds 5% on-chip variation. Each domain has its own reset pin,
asynchronous at the pin and released through a two-flop ``reset_sync``.
Every other flop uses synchronous reset, because no ASAP7 scan flop has an
asynchronous reset. The ring node takes its reset straight from its
synchronizer. The core synchronizer reaches the units only through their
``reset_stage`` registers and the partitions' reset registers, so the core
enters reset on the second ``clk`` edge after ``rst_n`` falls and leaves it
three or four cycles after ``rst_n`` rises. Each domain's reset is also
synchronized into the other domain, where it clears that side's half of the
ring handshake, so that a short reset of either side can't leave a request
set on one side only. That copy is asserted asynchronously, so it is
registered once more in its destination clock before the handshake reads
it (release 1.3). Every register of the ring node's access sequence, and
the core's capture gate and ``access`` register, then see one value of it
in a cycle. The core reset's copy itself also resets the ring node's
request line, which must not rise in the cycle that the register adds.

The only crossings are the ring handshake and the two resets. The handshake
has a request line and a response line, each through ``sync_2ff``, and the
request and response words are held stable while their line is up. The core
takes the request word (write bit, address and data bit 0) into registers
of its own, whose clock gate opens on the synchronized request, and makes
the access from them a cycle later. The crossing so ends at flop inputs with
no gate on the way, and the read mux sees only core registers. At the
freeze the request address ran through the read mux that core paths share,
and the hold buffers that an ECO put on those gates took the crossing to
-118.3 ps (t15). Timing bounds each crossing with a ``set_max_delay`` of
1 ns and removes only its hold check.

Clock distribution
~~~~~~~~~~~~~~~~~~

In the partition the tree builder makes the tree from the clock pin at the
center of the south edge, nearest the spine, out of LVT BUFx12 and BUFx8.
The two sum SRAMs come off the clock net before the tree and then get a
buffer each beside their pin, fed two levels above the register leaves, so
that they are clocked at about the registers' arrival. After the tree, and
again after global routing, delay ahead of the bank and shadow clock gates
puts the gated branches on the free registers' arrival, and a leaf driver
whose pin is over 45 ps at the slow corner is upsized. The partition writes
its registers' clock arrival range at the slow corner beside its timing
views, for the top.

The top's clock is a designed structure. It enters at the north edge in the
channel between ``u_corr1`` and ``u_corr2`` and runs down that channel as a
trunk of the largest clock buffer to a central driver in the spine. From
there an H of equal arms reaches the four columns of the die. Each arm ends
in a tap that drives the partition's clock pin and a column driver that
feeds taps at the middle of the column's registers in the south band and in
the spine, the column's clock gates and a buffer beside each SRAM's clock
pin. The registers in the north channel have a tap off the trunk, and the
tree builder makes only the small trees below the taps. Every tap and clock
gate is the root of a branch, and delay ahead of the roots puts the middle
of each branch on the latest branch, after the tree, again on the global
routes and again in the routed ECO. A partition's branch is its clock pin
plus the arrival range that the partition wrote. The ring clock gets a plain
tree from the builder.

The clock arrivals at the registers may spread at most 80 ps within a
partition and 100 ps over the whole hierarchy, at the slow corner. On t15's
placement the designed tree spreads the top's registers over 77 ps at the
tree and after global routing, the partition's own range, where the stock
tree spread them over 152 ps. The structure, every change made to it and
the runs behind each are in *Power grid and clock as built*, section Clock.

Port budgets
~~~~~~~~~~~~

The requirements give 450 ps of input delay on samples, 400 ps on
candidates, 500 ps of output delay on results and 5 ns on the ring ports.
They give no budget for the ready signals, so we time ``cand_ready`` and
``smp_ready`` like the results (500 ps output delay) and ``res_ready`` like
the samples (450 ps input delay). Every port is taken into a flop at once or
driven from a flop, so a budget leaves at least 500 ps of the cycle for the
wire and the flop. Budgets count from the mean clock arrival at the
registers, so they follow the clock tree.

Floorplan
---------

Partition
~~~~~~~~~

The partition holds 48,670 cells at synthesis (``DELAYS`` 28) and 51,867
placed and routed, as the sign-off command counts them (release run). That
is 1.8 times the
specification's estimate of 27,000 cells, from which this plan first drew a
partition of about 104 x 104 um and a top of about 466 x 233 um. The two
correlator banks hold most of the cells, and each delay of the window costs
about 1,600 cells over both bins (r01). The outlines grew with the count:

================  ========================  =====================================
level             outline                   basis
================  ========================  =====================================
``acq_corr``      119.88 x 119.88 um die,   54% utilization of the scan netlist
                  117.72 um square core     with the SRAMs and their halos
``braille_acq``   534.06 x 267.03 um        2:1, as wide as four partitions,
                                            three 10 um channels and the side
                                            margins need
================  ========================  =====================================

The core is sized from the scan netlist, not the synthesized one, because
every flop becomes a scan flop after the floorplan (SDFHx1 is 0.3645 um2
against 0.2916 um2 for DFFHQNx1), and the partition has about 6,900 flops.
The side is the odd number of 1.08 um steps nearest 54% utilization, which
puts the core's north edge on the M4 track grid where the SRAMs' pins must
sit, and the die adds one step all round. At r08's count that is a
117.72 um core in a 119.88 um die. The routed partition stands at 58.0%
with its taps (release run).

Inputs enter on the south edge, and the clock pin sits at its center. The
two 256x32 SRAMs stand upright at the north-center and face each other
across a 19.44 um channel that serves both pin edges. They are flush with
the core's north edge, so that no short rows lose their taps. Test pins sit
on the north edge beside them. The bin 0 bank fills the west half and the
bin 1 bank the east half. The dump writer and the peak search are left to
the placer, which puts them against the west edge rather than between the
SRAMs, and their paths to the SRAMs meet timing there (r05). Signals route
on M2 to M5, and M5 and M6 carry the grid.

Top
~~~

The top outline is a 2:1 rectangle just wide enough for the row of
partitions. Four partitions of 119.88 um, three channels of 10 um rounded
up to the site grid, 10 um at each side and the 2.16 um ring add up to
534.0 um, which is rounded up to a whole number of row pairs. The channels
between the partitions come out at 10.044 um, where 12 um is the most
allowed. The macros take 52% of the core and the top's own cells 1.3%
(t08), so the top is sized by its row of partitions and its wires, not by
its cells.

The four partitions form a row under the north edge, all in R0. A channel of
rows 8 um deep lies between them and the core's north edge and holds the
port buffers of their north pins and the nets to them. With the partitions
flush against the edge, those nets had only the 2.16 um ring to run along,
and the detailed router gave up on them (t12). Every north pin is on M7. A
pin that feeds exactly one partition pin sits right above it, ``clk`` and
``rst_n`` sit over the middle channel, the ring group over the second
partition and the test group over the third. They reach the top logic on M7
over the partitions and through the channels.

A spine band of at least 20 um runs east and west under the partitions,
with the replay broadcast, the job bus and its slices, the result
collection and the core-side registers. The SRAMs are centered in the band
below it, so the placed spine is 35.34 um deep.

The south band runs from the core's south edge up to the spine. Its units
follow the south pin groups, west to east the candidate queue, the snapshot
group and the collector. The snapshot group is as wide as its five SRAMs and
three 15 um channels, and the other two share the rest equally. The
snapshot SRAMs stand upright in the order MY, channel, R0, channel, R0, MY,
channel, R0. In R0 their pins face west, so each outer channel serves two
facing pin edges and the middle one serves the third SRAM, and the write
data bus and the 5:1 read select live in those channels. The queue SRAM
(the one that the candidate port reaches) and the FIFO SRAM stand at the
outer ends of their units, pins facing inward. Every macro is placed with
``place_macro``, which puts its pins on the routing tracks. A mirrored SRAM
placed on the row grid alone had its pins between tracks, and the router
found no path to them (t14).

The south pin order belongs to the neighbouring tracking block, so the
floorplan script reads it from one committed file (see RTL freeze) and
places each unit by its pin group. Another order then costs a run, not a
new floorplan. Each group's pins are on M5, centered on its unit at up to
1.44 um apart, with the handshakes at the group ends nearer the spine's
center (t02).

Signals route on M2 to M7 and the clock on M5 to M7. M2 to M6 are blocked
over the partitions except for a 1 um band along their pin edges, so the
top crosses them on M7 only. M8 and M9 carry power only.

Power
-----

Supply enters only from a bump array at 50 um pitch, VDD and VSS
interleaved over the whole outline. Each bump is a 25 um pad that lands on
four M9 straps of its net, and its sources are the strap points under the
pad. The grid has these straps, each layer in VDD and VSS pairs:

=======  =========  ============================================================
layer    level      straps
=======  =========  ============================================================
M9, M8   top        2.0 um, a pair every 6.25 um over the whole die
M7       top        0.544 um, a pair every 10.8 um, over each partition
                    counted from its origin
M6       both       0.288 um, a pair every 5.4 um, the partition's supply pins
M5       both       0.12 um, a pair every 5.4 um, and every 2.16 um over the
                    partition's SRAMs
M1, M2   both       rails under every row
=======  =========  ============================================================

2.0 um is the widest strap that M8 allows, and 0.544 um the widest on M7.
M7 over the partitions stays at 10.8 um, because the top's nets cross the
partitions on M7, and twice as dense it left them too few tracks.

Static drop is linear in current, so the limit of 3% at 1.25 times virus
power is 2.4% at virus power. Interleaved bumps leave each VDD bump about
5,000 um2 to feed, so most of the drop is at the top. We share the limit as
0.6% for the partition (its pins to its cells) and 1.8% for the top (bumps
to the partition pins and the top's cells).

The top's drop ends at the vias from its M7 straps down to the partition's
M6 straps, and the partition's run must not treat its whole M6 strap as an
ideal source, or the drop along M6 between two M7 straps is counted at
neither level. So the partition's IR run takes its sources only at the
points where the top's M7 straps cross its M6 straps, 242 per net. The top
lays those M7 straps from each partition's origin (VSS at 2.7 um and VDD at
8.1 um, then every 10.8 um), so both floorplans agree on the crossings.

With those sources the partition drops 0.43% on VDD and 0.41% on VSS
(r10). The first top grid, with 1.6 um M8 and M9 straps every 12.5 um,
dropped 1.93% on VDD and 2.04% on VSS in t15, worst over ``u_corr1`` and
``u_corr2``. The grid above drops 1.16% and 1.31% in t16, and 1.16% and
1.35% in the release run. The change and its
cause are in *Power grid and clock as built*, section Power grid.

The macros are taken at 3.0 mW (256x256), 1.2 mW (256x32) and 0.8 mW
(128x64) for IR analysis. The power virus is the bench run
``+test=virus``. All four partitions correlate the same job (PRN 1, phase 0,
+40 kHz) while a capture writes at one beat a cycle. Each beat is the
complement of the last or one of its variants with one or two bits left
unflipped, whichever toggles the most registers in the sample path, the
wipe, the adder trees and the accumulators of that job. Its flop toggle rate must be at least 1.2 times that of the
sustained run, and it reaches 1.265 times (v01, and again in the release
run). Full-scale samples of
random sign, as first planned, reached only 0.988, because their magnitude
bits never change. The virus run draws 29.3 mW in one partition and
161.2 mW in the whole block (release run).

Test
----

Every flop is scanned, except the reset synchronizers' flops, which have
an asynchronous reset that no ASAP7 scan flop offers. Scan flops replace
plain ones by an odb script after the floorplan, and chains are stitched by
location after global placement, per clock domain, at most 1,000 flops a
chain. The partition has eight chains, and the top six of its own (five on
``clk``, one on ``ring_clk``), so ``braille_acq`` has 38. Clock gates are
``ICGx1_ASAP7_75t_R`` behind ``clock_gate``, with the test enable on
``scan_en``.

Memory BIST covers all 15 macros, with three engines at the top (the
snapshot SRAMs, the queue SRAM and the FIFO SRAM) and one in each
partition, and passes in the bench run ``+test=mbist`` on RTL and on the
final netlists. Each engine registers its own start beside its macros and is kept
as a module of its own through synthesis. Flattened synthesis had merged
two alike engines into one set of registers that drove SRAMs at both ends of
the die (t06).

Levels and sign-off
-------------------

=================  ==========================  ============================================
level              configuration               contents
=================  ==========================  ============================================
``acq_corr``       signoff/acq_corr.toml       one partition, tested where it stands by the top's bench
``braille_acq``    signoff/braille_acq.toml    the top, with four ``acq_corr`` views
=================  ==========================  ============================================

The limits of both levels are the specification's (signoff/NAME.limits.toml).
The throughput goal reads the figure ``bench_cycles_per_four``, which the
sustained run prints as ``FIGURE cycles_per_four N``.

RTL freeze
----------

The RTL was frozen at commit e902743. A later RTL change needs a reason
from a report, a review or a failing test.

The south pin order is the one in flow/braille_acq/pin_order.txt at that
commit, west to east: ``cand_data`` (from bit 0), ``cand_valid``,
``cand_ready``, ``smp_valid``, ``smp_data`` (from bit 0), ``smp_ready``,
``res_valid``, ``res_ready``, ``res_data`` (from bit 0). It is held from
now on, and the floorplan places the queue, the snapshot group and the
collector by it.

The RTL has changed since the freeze as follows:

.. list-table::
   :header-rows: 1
   :widths: 30 55 15

   * - change
     - reason
     - commit
   * - the dump writer's zero fill for a sum without a dump is removed
     - No job can reach it. The sweep in Segments and sign patterns gives
       every job four dumps, and the partition's line and branch coverage
       is now complete.
     - 9e51c52
   * - register slices on each partition's result and job handshakes
     - t15 timing: setup -56.6 ps from ``u_corr0``'s ``res_valid`` into
       the collector (45 of the 48 failing endpoints) and -11.9 ps from its
       ``job_ready`` into the scaler
     - ea1bfeb
   * - the core captures the ring request word in registers of its own
     - t15 timing: the 1 ns crossing from the ring node's request address
       through the shared read mux into ``resp_rdata`` at -4.1 ps, and
       -118.3 ps after the ECO's hold buffers
     - ea1bfeb
   * - a core reset register beside each top unit and each slice
     - t15 timing: hold -28.9 ps from the core reset's synchronizer, whose
       one output fanned out over the die, into the snapshot writer
     - ea1bfeb
   * - packed register arrays in the partition, and a reset on its BIST
       request and compare flops
     - r08's proof of the partition against the RTL left 4,009 next states
       and 60 macro inputs unpaired. With these two changes all 7,072 next
       states and 86 macro inputs pair.
     - 5dae04d, c504c1c

The bench, coverage, mutants and the model check pass on the changed RTL,
and the sustained run still needs 10,242 cycles for four candidates. r08
and t15 were built from the frozen RTL, so their figures do not include
these changes.

Release 1.1: the candidate flush
--------------------------------

Release 1.0 drops queued candidates only by a core reset, which also
abandons the running pass, empties the result FIFO and clears the snapshot
valid flag. When the L1 search restarts, software needs to drop the
candidates still waiting and keep everything else, so release 1.1 adds a
flush (``CMD`` bit 1) and its count ``FLUSHES`` (Braille-ACQ interface,
section Flush). The partitions do not change.

The change is an ECO on the routed release 1.0 top, and the 1.0 sources stay
as they are, so ``make`` still builds and signs off the 1.0 database. The RTL
and bench changes are patches in eco/ that make applies to a copy in
build/release_1_1/src. The flush command is decoded ahead of a capture flop
of its own beside the arm, so the ring's request word never feeds the queue
or the pass control directly, and the number dropped is the occupancy that
the queue would have had in the flush cycle, with a read already planned
counted as kept.

eco/flush_eco.tcl edits the 1.0 top's final database (variant eco) into
variant flush. The flush logic (eco/flush_patch.v, mapped by ABC) joins the
1.0 netlist at the D pins of the flops whose next state changes, so the 1.0
logic stays and only feeds it. Ten flops are new: the flush command and the
``FLUSHES`` select on the request word's gated clock, both decoded ahead of
their capture like the arm, and the eight bits of ``FLUSHES`` on the access
strobe's leaf, all scan flops in the chain of the arm command. The status
read multiplexer is the top's worst path in 1.0 (address flops to
``resp_rdata``, crossing the die twice), so the ``FLUSHES`` read loads none
of its nets: its select is a flop of its own, and each bit's last gate is
split so that the late multiplexer output keeps a gate as fast as before and
the count joins the early inputs. New cells are placed at the centre of the
cells that drive them, so a 1.0 net gets only a short branch. Timing is then
repaired with no clock edit (no branch balance, sink move, leaf upsize or
copy), only new and resized cells are placed, and the changed nets and their
neighbours are routed again.

=====================  ==============================  =====================================================
level                  configuration                   contents
=====================  ==============================  =====================================================
``acq_corr`` 1.1       signoff/acq_corr_1_1.toml       the 1.0 partition layout, frozen, under the patched bench
``braille_acq`` 1.1    signoff/braille_acq_1_1.toml    the ECO's top, frozen against the 1.0 top, with the
                                                       1.1 partition report for its ``acq_corr`` macro
=====================  ==============================  =====================================================

Both include the same locked limits as release 1.0. The top's ``[frozen]``
table keeps the ports, pins and their order, the outline, the placement of
every start cell, the clock tree and the grid above the signal layers (V7,
M8, V8 and M9). Its except list names what the change adds, removes or
resizes, and its goals bound the ECO's figures.

Release 1.2: spare cells and the top's margins
----------------------------------------------

Releases 1.0 and 1.1 have no spare cells, so any later change is an
all-layer ECO. Release 1.2 adds spare clusters to both levels as an ECO on
the signed-off databases, so that release 1.3 can be a change of metal and
vias only, and uses the top's ECO to win back the margins that 1.1 gave up.
Function, ports, pins and the register map are release 1.1's.

Spare cells
~~~~~~~~~~~

The mix follows from the cells that the ECOs so far used:

=========================  ================================================================
ECO                        cells it added or resized
=========================  ================================================================
partition, release 1.0     30 ``BUFx2`` hold buffers
top, release 1.0           135 ``BUFx2`` hold buffers, 26 clock buffers (``BUFx10`` to
                           ``BUFx16f``) for split leaves, one ``BUFx6f`` slew buffer;
                           21 resized (buffers, ``INVx4`` to ``INVx5``, ``SDFHx1`` to
                           ``SDFHx2``)
top, release 1.1 (flush)   ten ``SDFHx1`` flops and 154 mapped gates, led by AO21 (18),
                           INV (17), NAND2 (11), OA21 and OAI21 (11 each), AOI21 (9), XOR
                           and XNOR (15) and NOR2 (7); 89 repair buffers
=========================  ================================================================

A cluster therefore holds a scan flop, a clock gate, the gates of a small
functional fix, inverters that also make a delay pair, and a buffer strong
enough for a long connection, all RVT at one size step above the smallest
that the flow allows: ``SDFHx2``, ``ICGx2``, ``NAND2x2``, ``NOR2x2``,
``AOI21x1``, ``OAI21x1``, ``AO21x2``, ``OA21x2``, ``XOR2x2``, two ``INVx2``
and ``BUFx6f``, with a ``TIELOx1`` and a ``TIEHIx1`` of its own that hold
every input. That is 14 cells in 7.02 um of row. Each cell is
``dont_touch`` and named ``spare_CLUSTER_KIND`` (``spare_x04y03_nand2``),
every output is open, and the flop's clock, data, scan input and scan
enable and the clock gate's inputs are on the cluster's low tie net. A
spare flop is no sink of the clock tree and on no chain: the scan shift
and flat timing checks find spare flops by name with their clock on a tie
net and list them apart, and still fail on any other flop without a chain
or a clock arrival.

The pitch follows from the area that each level can give (design review,
S3). In ``acq_corr`` the correlator banks fill the core, so the clusters
sit on a regular grid: 9 x 9 squares of 13.08 um over the 117.72 um core,
one cluster at each square's centre, less the six that fall in the two
SRAMs or their row halos. That is 75 clusters and 1,050 cells, 2.2% of the
partition's cells, and utilization rises from 58.0% to 59.0%, inside the
utilization check's band of 50% to 60%.
No row point is more than 10.5 um from a cluster's centre; at the slow
corner a 13 um connection on M2 and M3 from a ``BUFx2`` into an ``INVx2``
adds 8.7 ps at the receiving pin (1.2 ps of wire, 7.5 ps of driver),
against the partition's setup margin of 14.1 ps, so a metal-only fix on a
critical partition path drives its long connection from the spare buffer.

In ``braille_acq`` the top's own cells (register bank, queue, collector,
snapshot writer, replay reader, BIST, the job and result slices) are
spread over the space that the partitions and SRAMs leave, mostly at less
than 10% density, so the clusters follow the logic rather than a grid over
the core: the core is cut into squares of 12 um, and each square that
holds at least 40 of the top's standard cells gets a cluster at the cell
nearest its centre. No square under a partition holds top cells, and a
cluster's point is always a placed cell's, so none lands in a macro or its
halo. The squares that take a cluster hold 93% of the top's cells; the
rest are lone repeaters, ties and hold buffers along long connections.
The plan asked for no cluster between the SRAMs, but part of the top's
logic sits in the 15 um channels between the snapshot SRAMs (up to about
1,400 cells in a 20 um stretch of the channel between ``u_snap1`` and
``u_snap2``), so 22 of the 88 clusters stand in those channels, in rows
outside the SRAM halos. Leaving them out would put that logic up to about
45 um from a cluster.
There are 88 clusters and 1,232 cells, 6.0% of the top's cells against
2.2% in the partition, and no cell of the top's logic is more than 10.14
um from a cluster's centre.

The own spare check (tools/check_spares.tcl) reads a level's final
database and fails unless every cluster holds its full mix, every spare
input is on a tie net, every spare output is unloaded and every point of
the logic area is within the reach of a cluster's centre (the partition's
rows sampled every 1 um; the top's cells in the squares above). It prints
how many spares of each kind are free, so a later ECO that uses one shows
in it. An ECO writes the spares that it takes to a list, and the check
then requires each of them to drive a load with every input on a net, and
fails on a listed spare that is still free.

A metal-only release takes at most one flop, one clock gate and ten gates
(two of them inverters, one a buffer) from each cluster within reach of
the change, so the largest change per unit is the count of clusters within
reach of the unit's cells (tools/spare_units.tcl on the release 1.2
databases, 10.5 um in the partition and 12 um at the top):

=========================================  ========  ======================
unit                                       clusters  largest metal change
=========================================  ========  ======================
``acq_corr``: correlator bank, bin 0       48        48 flops, 480 gates
``acq_corr``: correlator bank, bin 1       44        44 flops, 440 gates
``acq_corr``: peak search                  14        14 flops, 140 gates
``acq_corr``: code generator               15        15 flops, 150 gates
top: register bank (``u_acq_regs``)        6         6 flops, 60 gates
top: candidate queue                       12        12 flops, 120 gates
top: candidate scaler                      19        19 flops, 190 gates
top: result collector                      19        19 flops, 190 gates
top: snapshot writer                       24        24 flops, 240 gates
top: replay reader                         20        20 flops, 200 gates
top: BIST (snapshot, queue, FIFO engines)  31/10/6   31, 10 and 6 flops
top: pass control                          4         4 flops, 40 gates
top: ring node                             3         3 flops, 30 gates
top: job and result slices                 28/23     28 and 23 flops
=========================================  ========  ======================

Clusters near two units serve either, so a change across units takes
fewer than the sum. The 1.1 flush, ten flops and 154 gates, all ten flops
in the register bank, could not have been one: only six clusters are
within reach of that unit.

Release 1.2 ECO
~~~~~~~~~~~~~~~

The partition's stage (eco/spare_eco.tcl, variant ``spare``) starts from
the release 1.0 partition's ECO database; the top's (eco/top_spare_eco.tcl,
variant ``spare``) from the release 1.1 flush database. Both share
eco/spare_procs.tcl. Every start cell stays ``LOCKED`` while the new cells
are legalized, fill and decaps give way only at the sites that new cells
take, and the fill goes back. Only the tie nets, the nets whose pins
changed and the nets that the router reports without pin access
(DRT-1231, handled by routing those nets again) are routed again (design
review, S4). The partition's LEF, pins and footprint stay, so the 1.2 top
places the 1.2 partition where 1.1 had it, and ``make lef-check-1.2``
shows that the LEF written from the 1.2 partition equals release 1.0's.

At the top the stage first reads sign-off's extraction of the flush
database at each corner. A signal net whose worst load pin is above 304 ps
(5% under the 320 ps limit) gets a ``BUFx6f`` beside its driver, and a
second repair round with no clock edit aims at release 1.0's margins
(setup +19.5 ps, hold +18.5 ps) with margins of 23 and 21 ps. The 304 ps
slew and 1.0's margins are aims, measured at sign-off and recorded.

=====================  ==============================  =====================================================
level                  configuration                   contents
=====================  ==============================  =====================================================
``acq_corr`` 1.2       signoff/acq_corr_1_2.toml       the spare stage's partition, frozen against the 1.0
                                                       partition's ECO database
``braille_acq`` 1.2    signoff/braille_acq_1_2.toml    the spare stage's top, frozen against the 1.1 top,
                                                       with the 1.2 partition report for its ``acq_corr``
                                                       macro
=====================  ==============================  =====================================================

The partition freezes its pins, outline, placement and clock tree, and of
its layers only V5 and M6, which carry no signal wire (design review, S2);
the top freezes as in 1.1. Each lists ``spare_*`` under its except list,
and its goals bound the stage's own figures.

Release 1.3: registered reset copies
------------------------------------

In releases 1.0 to 1.2 the two cross-domain reset copies come straight
from their ``reset_sync`` flops, which assert as soon as the pin falls, and
the handshake reads them as data: ``core_down`` in the ring node steers
``state``, ``req``, ``status`` and ``req_wdata``, and in ``acq_regs`` the
ring reset copy enables the capture gate and feeds ``access``. A reset
edge just before a clock edge can then reach one of these registers a
cycle before another. A core reset can leave ``req`` set with the node
back in IDLE, so the core never sees the request line low and the ring
answers status 01 for good, and a ring reset in the capture cycle can
replay the previous arm or flush. Release 1.3 registers each copy once
more in its destination clock before the handshake reads it. A short pulse is still caught, since the copy stays high until two
clock edges after the pin rises. The register alone would let the ring
node raise its request for an access caught by a core reset in the cycle
before it sees the registered copy, and a core that has left a short reset
by then takes that request (the bench's ``reset_core`` run fails so). The
core reset's copy itself therefore also resets the request line, a
synchronous reset of that one flop.

The change is an ECO on the routed release 1.2 top, so the earlier sources
and stages stay. eco/ring_reset_rtl.patch applies to release 1.1's copy in
build/release_1_3/src, and eco/ring_reset_eco.tcl edits the 1.2 top's
spare database into variant ``ring`` in the same three sessions as the
spare stage. It is a change of metal and vias only: it takes release 1.2's
spare cells and adds, moves or resizes none. For each copy, the cluster
with a free flop and inverter at the least wire from the copy's
synchronizer through the cluster to the farthest load gives both. The
synchronizer's QN, which is the copy's inverse, drives the spare
inverter, the inverter the spare ``SDFHx2``, whose clock leaves its tie net
for the synchronizer's clock leaf, and the flop's QN takes every load that
the copy had. The flop joins the chain ahead of the nearest chained flop on
that leaf. A spare ``AO21x2``, whose third input stays on its cluster's low
tie, ANDs the synchronizer's QN into the request flop's D pin. The new
paths must meet the stage's margins of 15 ps without repair, and the edit
session stops if one does not. The spares taken are written to
6_0_ring_used.txt, which the own spare check reads. The partition is
release 1.2's.

=====================  ==============================  =====================================================
level                  configuration                   contents
=====================  ==============================  =====================================================
``braille_acq`` 1.3    signoff/braille_acq_1_3.toml    the ring reset ECO's top, frozen against the 1.2 top,
                                                       with the 1.2 partition report for its ``acq_corr``
                                                       macro
=====================  ==============================  =====================================================

The top freezes as in 1.2 and also keeps its base layers, the cells and
fill in their places; the two spare flops, new sinks of the clock trees,
are its except list, and its goals allow no cell added, removed, resized
or moved. ``make ring-reset`` runs tests/units/tb_ring_reset.sv, in which a
shadow copy of the ring node or ``acq_regs`` sees the copy 0.3 ns late and
one register takes its value from the shadow at that edge. Every skewed
case fails on the sources of releases 1.1 and 1.2 and passes on 1.3's.

