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
bit, is in the interface document (doc/interface.rst). This document
explains how the design meets its targets and derives its sizes and
margins.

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
the first cell count (runs/), so the window spans -7 to +6.5 chips around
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
only the pipeline's turnaround. The peak search of a pass runs in the first
few hundred cycles of the next pass, on the other sum SRAM.

Units
-----

============================  =========  =====================================================
unit                          level      job
============================  =========  =====================================================
``snapshot_writer``           top        packs beats into 256-bit words and writes the five snapshot SRAMs
``replay_reader``             top        reads a pass and broadcasts a beat a cycle with equal latency
``candidate_queue``           top        128-entry queue, scaler with GF(2) jump-ahead, dispatch
``result_collector``          top        takes the partitions' results into the 128-entry result FIFO, credits
``ring_node``                 top        configuration ring node and the request/response handshake
``carrier_nco``               partition  carrier phase of eight samples a cycle, one per bin
``carrier_wipe``              partition  3-bit carrier table and the wipe-off
``code_generator``            partition  L5 pilot code, four chips a cycle, and the replica shift register
``correlator_bank``           partition  ``DELAYS`` correlators of one bin: tree, accumulator, shadow
``dump_writer``               partition  writes the shadow registers into the sum SRAM at each dump
``peak_search``               partition  patterns, magnitude, peak, runner-up, noise mean
``mbist_engine``              both       March C- through the SRAM wrappers
============================  =========  =====================================================

The accumulate is a single-cycle loop at 1 GHz, so the eight-lane adder
tree is registered in front of it and the loop holds only the 19-bit add.
The shadow registers load once a code period, and their clock is gated.

Replay latency
~~~~~~~~~~~~~~

The latency from the SRAM read edge to the partition's input register is
five cycles, equal at all four partitions: the SRAM read, the capture
register after the 5:1 select, the serializer register, the spine register
at the center of the spine, and the partition's own input register. The
partitions sit in a row, so the spine register drives all four with wires of
at most half the row (about 230 um on M5 to M7 with repeaters), which fits
in one cycle.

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
28 (runs/).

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
asynchronous reset. Each domain's reset is also synchronized into the other
domain, where it clears that side's half of the ring handshake, so that a
short reset of either side can't leave a request set on one side only.

The only crossings are the ring handshake (a request line and a response
line, each through ``sync_2ff``, with the request and response words held
stable while their line is up) and the two resets. Timing bounds each of
them with ``set_max_delay`` and removes only its hold check.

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

The partition is square, about 104 x 104 um at 54% utilization. The 64
correlators alone hold about 5,500 flops, which as scan flops take about
2,000 um2, so the core is sized from the scan netlist, not the synthesized
one. Inputs enter on the south edge. The wipe-off and the code generator
sit along the south, the bin 0 bank fills the west half and the bin 1 bank
the east half. The two 256x32 SRAMs stand upright and face each other at the
north-center, flush with the core's north edge so that no short rows lose
their taps, with ``dump_writer`` and ``peak_search`` between them. Test pins
sit on the north edge. Signals route on M2 to M5, and M5 and M6 carry the
grid.

Top
~~~

The top outline is a 2:1 rectangle of about 466 x 233 um. The four
partitions form a row under the north edge, 10 um apart (the limit is
12 um), all in R0. Ring and test pins come down to the top logic on M7 over
the partitions and through the channels. A spine band of about 20 um runs
east and west under the partitions, with the replay broadcast, the job bus,
the result collection and the core-side registers.

The five snapshot SRAMs stand upright in the middle of the south band in
facing pairs (MY and R0), so each logic channel between them serves two pin
edges; the write data bus and the 5:1 read select live in those channels.
The candidate queue and its SRAM sit next to the candidate pins, the
collector and its SRAM next to the result pins, and the snapshot group over
the sample pins. The south pin order belongs to the neighbouring tracking
block and is written at RTL freeze, so the floorplan script reads it from
one committed file and places each unit by its pin group. Another order then
costs a run, not a new floorplan. Signals route up to M7, and M8 and M9
carry power only.

Power
-----

Supply enters only from a bump array at 50 um pitch, VDD and VSS
interleaved over the whole outline. Each bump is a pad of about 25 um on the
M9 straps, and its sources are the strap points under the pad. The top uses
M7 for straps and signals and keeps M8 and M9 for power. The partition uses
M5 and M6 for its grid, with M6 straps as its supply pins, and the top joins
them from M7.

Static drop is linear in current, so the limit of 3% at 1.25 times virus
power is 2.4% at virus power. Interleaved bumps leave each VDD bump about
5,000 um2 to feed, so most of the drop is at the top. We share the limit as
0.6% for the partition (its pins to its cells) and 1.8% for the top (bumps
to the partition pins and the top's cells).

The top's drop ends at the vias from its M7 straps down to the partition's
M6 straps, and the partition's run must not treat its whole M6 strap as an
ideal source, or the drop along M6 between two M7 straps is counted at
neither level. So the partition's IR run takes its sources only at the
points where the top's M7 straps cross its M6 straps, and the M7 strap
pitch and offset at the top are fixed relative to the partition's origin in
both floorplans.

The macros are taken at 3.0 mW (256x256), 1.2 mW (256x32) and 0.8 mW
(128x64) for IR analysis. The power virus is the bench run
``+test=virus``: all four partitions correlate while a capture writes at
one beat a cycle, with full-scale samples of random sign that toggle the
adder trees hardest. Its flop toggle rate must be at least 1.2 times that of
the sustained run.

Test
----

Every flop is scanned, except the reset synchronizers' flops, which have
an asynchronous reset that no ASAP7 scan flop offers. Scan flops replace
plain ones by an odb script after the floorplan, and chains are stitched by
location after global placement, per clock domain, at most 1,000 flops a
chain. The partition has eight chains, and the top six of its own (five on
``clk``, one on ``ring_clk``), so ``braille_acq`` has 38. Clock gates are
``ICGx1_ASAP7_75t_R`` behind ``clock_gate``, with the test enable on
``scan_en``. Memory BIST covers all 15 macros, one engine for each macro
shape at the top and one in each partition, and passes in the bench run
``+test=mbist`` on RTL and on the final netlists.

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

The RTL is frozen at commit e902743. Later RTL changes need a reason from a
report, a review or a failing test, and are recorded in runs/ with it.

The south pin order is the one in flow/braille_acq/pin_order.txt at that
commit, west to east: ``cand_data`` (from bit 0), ``cand_valid``,
``cand_ready``, ``smp_valid``, ``smp_data`` (from bit 0), ``smp_ready``,
``res_valid``, ``res_ready``, ``res_data`` (from bit 0). It is held from
now on, and the floorplan places the queue, the snapshot group and the
collector by it.

The measured partition holds about 48,600 cells at synthesis, 1.8 times the
estimate, so the outlines are larger than the plan's first figures:

================  ========================  =====================================
level             outline                   basis
================  ========================  =====================================
``acq_corr``      119.88 x 119.88 um die,   54% utilization of the scan netlist
                  117.72 um square core     with the SRAMs and their halos
``braille_acq``   534.06 x 267.03 um        2:1, as wide as four partitions,
                                            three 10 um channels and the side
                                            margins need
================  ========================  =====================================
