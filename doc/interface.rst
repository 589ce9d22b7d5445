Braille-ACQ interface
=====================

Braille-ACQ confirms L1 acquisition candidates on the L5 pilot. The chip's
L1 search block sends candidates, the sample front end sends a live stream
of L5 samples, and the configuration ring arms a 4 ms capture of that stream
into the snapshot SRAMs. Each candidate is then correlated against the
stored snapshot over a window of ``DELAYS`` half-chip delays and two Doppler
bins, and one 64-bit result per candidate leaves on the result port.

This document gives what is seen at the ports and registers of
``braille_acq`` and at the ports of the correlator partition ``acq_corr``,
and the arithmetic that fixes every result bit. The plan gives the units,
floorplan and clocking. ``DELAYS`` is 28, and every rule below is written
for a general even ``DELAYS`` between 28 and 32.

Clocks and resets
-----------------

======================  =========  ==========================================
port                    direction  function
======================  =========  ==========================================
``clk``                 in         core clock, 1.0 GHz (100 MHz in ``shift``)
``rst_n``               in         core reset, active low, asynchronous at the pin
``ring_clk``            in         configuration ring clock, 100 MHz, asynchronous to ``clk``
``ring_rst_n``          in         ring reset, active low, asynchronous at the pin
======================  =========  ==========================================

Each reset must be held low for at least one cycle of its own clock. It is
released inside the block through a two-flop synchronizer of that clock,
and every register then uses synchronous reset. The ring
node takes its reset straight from the synchronizer, so it leaves reset two
or three ``ring_clk`` cycles after ``ring_rst_n`` rises. The core reset
passes through one more register next to each unit, so the core logic
leaves reset three or four ``clk`` cycles after ``rst_n`` rises, and enters
it on the second ``clk`` edge after ``rst_n`` falls.

A core reset (``rst_n`` low) clears the candidate queue, the scaler, every
job in the partitions, the result FIFO, the snapshot valid flag, the sample
beat counter and every register in the register map. A capture or pass in
progress is abandoned. The snapshot SRAM contents are kept but are not
valid. A ring reset (``ring_rst_n`` low) clears only the ring node. The core
keeps running, and a ring access in flight is dropped: its register access
in the core may or may not have taken place, and no response is sent.

No port accepts a transfer while the logic behind it is in reset.
``smp_ready``, ``cand_ready``, ``res_valid`` and ``ring_out_valid`` are low
from the time the logic of their domain enters reset until it leaves it, as
given above. ``ring_in_valid`` is ignored during a ring reset.

Sample port
-----------

=====================  =========  ========================================
port                   direction  function
=====================  =========  ========================================
``smp_valid``          in         beat valid
``smp_data[31:0]``     in         eight samples, sample 0 (earliest) in bits 3:0
``smp_ready``          out        beat accepted when valid and ready are high
=====================  =========  ========================================

A beat is taken on a rising ``clk`` edge with ``smp_valid`` and
``smp_ready`` both high. Sample k of a beat sits in bits 4k+3 to 4k: bit
4k+3 is the I sign, 4k+2 the I magnitude, 4k+1 the Q sign and 4k the Q
magnitude. A component with sign s and magnitude m has the value
(s ? -1 : +1) x (m ? 3 : 1).

``smp_ready`` is high whenever the core is out of reset, also between
captures. Beats that arrive outside a capture are counted and discarded, so
the front end never stalls and the stream stays live. A free-running 32-bit
counter counts every accepted beat from 0 after core reset, and wraps.

A capture stores exactly 10,230 consecutive accepted beats (81,840 samples,
4 ms). It starts with the first beat accepted after the arm command is taken
by the core (see ``CMD``), but a beat taken on the ``clk`` edge that ends
the arm's cycle is not stored. ``CAP_START`` holds the beat counter's value
for the first stored beat. Sample 0 of the snapshot is sample 0 of
that beat, and every code phase of a candidate refers to it.

Candidate port
--------------

=====================  =========  ========================================
port                   direction  function
=====================  =========  ========================================
``cand_valid``         in         candidate valid
``cand_data[63:0]``    in         candidate word
``cand_ready``         out        candidate accepted when valid and ready are high
=====================  =========  ========================================

========  ======  ============================================================
bits      field   meaning
========  ======  ============================================================
63:57     tag     returned unchanged in the result
56:52     prn     L5 PRN minus one (PRN 1 to 32)
51:36     phase   L1 code phase at sample 0, unsigned, in 1/64 L1 chip, 0 to 65,471
35:19     dopp    L1 Doppler in Hz, two's complement, magnitude at most 40,000
18:0      --      reserved, ignored
========  ======  ============================================================

``cand_ready`` is high when the queue holds fewer than 128 candidates,
except for one cycle ahead of each read of the queue SRAM for the scaler,
so that a port write and a dispatch read never meet on the queue SRAM. No
candidate is lost or reordered. An offer may be withdrawn, or its word
changed, before it is taken.
A candidate whose ``phase`` is 65,472 or more is taken modulo the code
length after scaling (see below) and gives a well-defined result.

Candidates are dispatched to the partitions in arrival order, and only while
the snapshot valid flag is set. A candidate that arrives before any capture,
or during a capture, waits in the queue unscaled until the flag is set, and
is then correlated against that snapshot.

Result port
-----------

=====================  =========  ========================================
port                   direction  function
=====================  =========  ========================================
``res_valid``          out        result valid
``res_data[63:0]``     out        result word
``res_ready``          in         result taken when valid and ready are high
=====================  =========  ========================================

========  ============================================================
bits      field
========  ============================================================
63:57     candidate tag, as received
56:41     peak magnitude, ``sat16(M >> 2)``
40:25     runner-up magnitude, same scale
24:9      noise mean, same scale
8:4       peak delay, 0 to ``DELAYS`` - 1
3         peak bin
2:0       sign pattern of the peak
========  ============================================================

``res_valid`` and ``res_data`` hold until taken. Results leave in the order
that the collector receives them. Results of one pass leave before those of
the next, but the order among the up to four results of one pass is not
specified, so a user matches results to candidates by tag.

The result FIFO holds 128 results. A pass starts only while the FIFO's free
entries, less the results of jobs already started, are at least four. With
``res_ready`` held low the FIFO fills, passes stop, the queue fills and
``cand_ready`` falls; no result is ever lost. A pass that waits only for
this rule starts at most 260 cycles after the result transfer that makes the
rule hold.

Configuration ring
------------------

===========================  =========  ====================================
port                         direction  function
===========================  =========  ====================================
``ring_in_valid``            in         beat from the previous node
``ring_in_data[15:0]``       in
``ring_out_valid``           out        beat to the next node
``ring_out_data[15:0]``      out
===========================  =========  ====================================

The ring carries 16-bit beats with no flow control. Every message is two
beats in consecutive ``ring_clk`` cycles, a header and a data beat.

=========  =============================================================
bits       request header
=========  =============================================================
15         1 (request)
14:11      node number
10         1 for a write, 0 for a read
9:8        00
7:0        register address
=========  =============================================================

The data beat of a request carries the write data, or zero for a read. A
response has bit 15 at 0, the node number, write bit and address of its
request, and the status in bits 9:8. Its data beat carries the read data,
or zero after a write or an error.

======  ============================================================
status  meaning
======  ============================================================
00      done
01      the core was in reset, or entered reset during the access
10      no register at this address
======  ============================================================

This node's number is 1. A request header with another number, the data
beat behind it, and every response pass through to ``ring_out`` one
``ring_clk`` cycle later, unchanged. A request for this node is taken off
the ring, and its response is sent as two consecutive beats, the header at
most six ``ring_clk`` cycles after the request's data beat (with ``clk`` at
1.0 GHz).

The ring carries one access at a time. The master sends a request only
after the response to its previous request has come back to it. Under this
rule a response never meets a beat in transit at ``ring_out``, and the next
request may follow the response's data beat in the very next cycle. A
request that breaks the rule is not specified.

A register access crosses to the core domain as one request and one
response over a handshake. While the core is in reset, and until the core
side has seen the ring side's request line low after that reset, the ring
node answers every access itself with status 01 and never forwards it to
the core. An access that a core reset catches in flight is answered with
status 01, and is never performed after the reset. A ring reset drops the
access in flight.

Register map
------------

All registers are 16 bits and live in the core domain. Reads of write-only
fields return zero, and writes to read-only registers are ignored with
status 00.

=======  ============  ====  ===============================================
address  name          type  contents
=======  ============  ====  ===============================================
0x00     ``ID``        R     0xAC51
0x01     ``CMD``       W     bit 0: arm a capture, bit 1: flush the queue
                             (release 1.1). Other bits are ignored, and all
                             read as 0.
0x02     ``STATUS``    R     bit 0 snapshot valid, bit 1 capture running,
                             bit 2 last arm refused, bit 3 pass running,
                             bit 4 queue empty, bit 5 result FIFO empty,
                             other bits 0
0x03     ``PENDING``   R     candidates taken and not yet started, 0 to 132
0x04     ``RESULTS``   R     results in the FIFO, the one offered on
                             ``res_data`` included, 0 to 128. A result
                             leaves the count one ``clk`` edge after its
                             transfer.
0x05     ``CAP_LO``    R     ``CAP_START`` bits 15:0
0x06     ``CAP_HI``    R     ``CAP_START`` bits 31:16
0x09     ``FLUSHES``   R     flushes taken, bits 7:0, wrapping (release 1.1)
=======  ============  ====  ===============================================

Release 1.0 has no flush. It ignores ``CMD`` bit 1 and answers an access
to 0x09 with status 10, while release 1.1 answers it with status 00, so a
read of ``FLUSHES`` tells the two releases apart. Addresses 0x07 and 0x08
hold no register in either release.

Arm rule
~~~~~~~~

A write of 1 to ``CMD`` bit 0 is taken by the core in the cycle that the
request reaches it. The arm is accepted when no capture is running and
either the snapshot valid flag is clear or ``PENDING`` is zero. Otherwise
it is refused. ``STATUS`` bit 2 is set by a refused arm and cleared by an
accepted one. An accepted arm clears the valid flag at once and starts a
capture (see Sample port for its first beat). The capture runs (``STATUS``
bit 1) from the accepted arm until its last beat is written, three or four
``clk`` cycles after that beat is taken, and the flag is then set. A second
arm is refused during that time, also before the first beat is stored.

``PENDING`` counts a candidate from the cycle that it is taken at the port
until its pass starts, through the queue, the scaler and a partition's job
slot. So an arm is never accepted while a candidate scaled, or about to be
scaled, for the old snapshot can still start. An arm accepted while the
last pass runs is allowed, because that pass reads each word before the
capture overwrites it. Candidates taken while the flag is clear wait for the
capture, and an arm is then accepted whatever the queue holds.

Flush (release 1.1)
~~~~~~~~~~~~~~~~~~~

A write of 1 to ``CMD`` bit 1 is a flush. It is taken by the core in the
cycle that the request reaches it, the same cycle in which an arm would be
taken, and we call that cycle F below. The flush drops every candidate that
the queue holds and whose read for the scaler has not been planned before
F. Everything further on goes on as usual: the candidate that the queue is
reading, the one in the scaler, the jobs offered to or held in the
partitions' slots, and every pass that has started. Their results leave on
the result port. The snapshot and its valid flag, the result FIFO and a
running capture are not touched. A flush is meant for a restart of the L1
search, when the candidates still waiting were ranked against the old one.

The queue reads one candidate at a time for the scaler. It plans the read
in a cycle P, holds ``cand_ready`` low in P + 1, reads its SRAM in P + 2,
has the word in P + 3 and hands it to the scaler from its output register
in P + 4. The queue holds the candidates in its SRAM and the one in its port
register, which is the candidate taken at the port in the cycle before. In
cycle F:

- a candidate whose read was planned before F (so that F lies in P + 1 to
  P + 4) is kept,
- a read that would be planned in F is not planned, and its candidate is
  dropped,
- every other candidate that the queue holds is dropped,
- a candidate taken at the port in F or later is kept and is queued as
  usual.

``PENDING`` falls by the number dropped from F + 1 on. A flush of an empty
queue drops nothing. Every flush is answered with status 00 and adds one to
``FLUSHES``, which wraps at 256 and is cleared by a core reset.

In F + 1, ``cand_ready`` is high, also when the queue was full before the
flush. ``STATUS`` bit 4 (queue empty) is 1 from F + 1 unless a candidate was
taken in F, or until a kept read has left the output register. ``PENDING``
still counts the kept candidates and jobs until their passes start, so the
arm rule refuses an arm while the snapshot is valid and any of them waits.
Software that wants to arm after a flush reads ``PENDING`` until it is
zero.

The outcome of a flush that meets another event in cycle F:

=============================================  ===========================================================
event in cycle F                               outcome
=============================================  ===========================================================
candidate taken at the port                    kept, and counted in ``PENDING`` from F + 1
candidate in the queue's port register         dropped
read planned in F                              not planned, and its candidate dropped
read planned, in the SRAM, fetched or in the   kept, and handed to the scaler in its usual cycle
output register
scaler loading or scaling a candidate          kept
job offered to a slot, or loaded               kept
pass start                                     the pass starts, and its jobs leave ``PENDING`` in F + 1
                                               together with the dropped candidates
arm in the same write (``CMD`` = 3)            both are taken; the arm is judged on ``PENDING`` of F,
                                               before the flush, so with candidates waiting and the
                                               snapshot valid it is refused
queue full, ``cand_ready`` low                 every candidate but a kept read is dropped, and
                                               ``cand_ready`` is high in F + 1
core reset                                     the reset wins: the queue, ``PENDING`` and ``FLUSHES``
                                               are cleared, and the access is answered with status 01
ring reset                                     the flush is taken or not, whole; no response is sent
=============================================  ===========================================================

A ring reset drops the response of an access in flight, and a flush's
effect can't be seen in ``PENDING``, ``STATUS`` or ``RESULTS``, which move
with traffic anyway. Software therefore reads ``FLUSHES`` before it writes
a flush. When a ring reset has dropped the flush's response, it reads
``FLUSHES`` again and writes the flush once more only if the count has not
moved. A flush written twice would also drop the new search's candidates.

The reference model computes results and leaves the queue to the bench. The
bench keeps the queue's order itself: it records the cycle in which each
candidate is taken, the cycle P of each read (from the queue's planning and
the ``cand_ready`` low cycle that follows it) and the cycle F of each flush
(the register bank's access cycle), and forms the kept set by the rules
above. It then requires one result, equal to the model's, for each kept
candidate and none for a dropped one, and ``PENDING``, ``STATUS``,
``cand_ready`` and ``FLUSHES`` as given here.

Snapshot SRAM access
~~~~~~~~~~~~~~~~~~~~

The capture packs eight beats into word w of the snapshot (beat j of the
word in bits 32j+31 to 32j), which is row w mod 256 of SRAM w / 256. The
last word, 1,278, holds beats 10,224 to 10,229 and zeros in its top two
beats. Word 1,279 is never written. When the replay reader and the writer
want the same SRAM in one cycle, the reader goes first and the writer holds
its word for a cycle. The writer never falls behind the stream.

Replay
~~~~~~

A pass reads words 0 to 1,279, one every eight cycles, and broadcasts beat
8w + j to every partition in cycle 8w + j of the pass, 10,240 cycles in all.
The partitions use beats 0 to 10,229. A pass starts when no pass is running,
the snapshot is valid, the credit rule holds, at least one partition holds a
job, and either all four hold a job or no other candidate is in the queue
(its port register included) or the scaler.
The jobs of a pass are loaded during the previous pass, so passes follow
each other with a gap of at most 260 cycles when candidates are waiting.

Scaling a candidate
-------------------

The scaler turns a candidate into a job. All quantities are integers.

======================  ======================================================
quantity                definition
======================  ======================================================
L5 phase                ``phi = 10 x phase`` in 1/64 L5 chip
code step               ``step = 2^23 + delta``, in 2^-24 L5 chip per sample
code Doppler            ``delta = (dopp x 89,333 + 2^23) >> 24``
start phase             ``theta0 = (phi x 2^18 - (DELAYS / 4) x 2^24) mod (10,230 x 2^24)``
start chip              ``c0 = theta0 >> 24``, fraction ``theta0 mod 2^24``
carrier step            ``f = (dopp x 40,130 + 2^15) >> 16``, in 2^-24 cycle per sample
bin 0 and bin 1         ``f - 205`` and ``f + 205``
skip                    see below
======================  ======================================================

``>>`` is an arithmetic shift (floor). The constants are 89,333 = round(2^47
/ 1,575.42e6), so that delta is the L1 Doppler over the L1 carrier in 2^-23
half-chip units, and 40,130 = round(2^40 x 115 / (154 x 20.46e6)), which
applies the carrier ratio 115/154 and the sample rate. 205 steps are 250 Hz,
so the two bins lie 250 Hz either side of the predicted L5 Doppler.

The job carries the XA and XB register states at chip ``c0`` and the PRN's
XB initial state, found by GF(2) jump-ahead from the initial states. XA
starts each code period at all ones and is reset to all ones at chip 8,190.
XB starts at the PRN's initial state and runs 10,230 chips. Their feedback
polynomials and initial XB states are those of the L5 interface
specification (Navstar GPS Space Segment/User Segment L5 Interfaces,
Section 3.3.2 and Table 3-Ia, Q5 column).

The skip bit chooses which four of the up to six code-period segments of
the snapshot are kept. Let ``dc = DELAYS / 2`` be the center delay and
``theta15 = (theta0 + (dc - 1) x step) mod (10,230 x 2^24)``, and let
``rest = 10,230 x 2^24 - theta15``, which lies in 1 to 10,230 x 2^24. The
skip bit is 1 when ``rest`` is less than 5,115 x 2^24, and 0 otherwise.

Job format
~~~~~~~~~~

The job is 131 bits wide on ``job_data``.

=========  =====  =========================================================
bits       width  field
=========  =====  =========================================================
130:124    7      tag
123:107    17     bin 0 carrier step, two's complement
106:90     17     bin 1 carrier step, two's complement
89:78      12     delta, two's complement
77:64      14     start chip ``c0``
63:40      24     start fraction
39:27      13     XA state at ``c0``
26:14      13     XB state at ``c0``
13:1       13     PRN's XB initial state
0          1      skip
=========  =====  =========================================================

A 13-bit register state holds stage 1 in bit 12 and stage 13 in bit 0.
Stage 13 is the register's output, and the next state moves stage i to
stage i + 1 and loads the feedback into stage 1. XA feeds back stages 9,
10, 12 and 13, and XB stages 1, 3, 4, 6, 7, 8, 12 and 13.

Correlation
-----------

The partition correlates samples 0 to 81,839 of the snapshot. Sample n has
the complex value s(n) = (i, q) from its beat.

Carrier
  The bin b carrier phase of sample n is ``p = (n x f_b) mod 2^24``, zero
  at sample 0. Its top three bits index the table below, and the wiped sample
  is w(n) = (i x cos + q x sin, q x cos - i x sin).

  =====  =====  =====
  index  cos    sin
  =====  =====  =====
  0      2      1
  1      1      2
  2      -1     2
  3      -2     1
  4      -2     -1
  5      -1     -2
  6      1      -2
  7      2      -1
  =====  =====  =====

Code replica
  ``theta(m) = theta0 + m x step`` for m = 0, 1, 2, and so on, chip
  ``c(m) = (theta(m) >> 24) mod 10,230``, and replica r(m) is +1 where the
  code chip XA xor XB at chip ``c(m)`` is 0 and -1 where it is 1. Delay d
  (0 to ``DELAYS`` - 1) at sample n uses r(n + d), so delay d sits
  d/2 - ``DELAYS``/4 chips from the candidate's phase, and a perfect
  candidate peaks at delay ``dc``.

Segments
  An epoch is a sample n >= 0 with ``c(n + dc) = 0`` and ``c(n + dc - 1) =
  10,229``. An epoch in beat t = n >> 3 at lane k = n mod 8 gives the
  boundary t when k <= 4 and t + 1 otherwise. Boundaries at 10,230 or later
  are dropped. With skip 0 the partition accumulates from beat 0, and with
  skip 1 from the first boundary. It dumps at each of the next boundaries,
  four dumps in all. Each dump ends one kept segment (0 to 3) and starts the
  next. When no boundary is left for the fourth dump, it falls at beat
  10,230. The first three dumps always find a boundary, because the
  boundary that they need last lies at beat 8,951 at the latest, for every
  phase and every value of the ``dopp`` field.

Sums
  The sum of cell (b, d) over kept segment j is the sum of w(n) x r(n + d)
  over the samples of its beats, kept as 19-bit two's complement for I and
  Q. The stored value is the sum shifted right by three (floor), 16 bits.

Peak search
  With C0 to C3 the stored sums of a cell, pattern p (0 to 7) forms
  S = C0 + s1 x C1 + s2 x C2 + s3 x C3 with s1 = -1 when p bit 2 is set,
  s2 = -1 when bit 1 is set, s3 = -1 when bit 0 is set, and +1 otherwise.
  Its magnitude is ``max(|S_I|, |S_Q|) + (min(|S_I|, |S_Q|) >> 1)``. The
  cell's magnitude M is the largest over the eight patterns, and its pattern
  the lowest p that gives it. The peak is the largest M over all cells,
  scanned bin 0 first and in rising delay, the first one winning a tie. The
  runner-up is the largest M among the cells whose delay differs from the
  peak's by more than two, in both bins. The noise mean is the sum of M over
  those same cells divided by their count, rounded down.

Job and result ports of ``acq_corr``
------------------------------------

===========================  =========  ======================================
port                         direction  function
===========================  =========  ======================================
``clk``                      in         core clock
``rst``                      in         synchronous reset, active high
``rep_valid``                in         replay beat valid
``rep_start``                in         with ``rep_valid``: beat 0 of a pass
``rep_data[31:0]``           in         replay beat
``job_valid``                in         job offered
``job_data[130:0]``          in         job word
``job_ready``                out        next-job slot empty and free to load
``res_valid``                out        result valid
``res_data[63:0]``           out        result word
``res_ready``                in         result taken
``scan_en``, ``test_mode``   in         scan controls
``scan_in[7:0]``             in         scan chain inputs
``scan_out[7:0]``            out        scan chain outputs
``mbist_en``                 in         memory BIST run
``mbist_done``               out        BIST finished
``mbist_fail``               out        BIST found a fault
===========================  =========  ======================================

A partition holds one running job and one next job. A job is loaded when
``job_valid`` and ``job_ready`` are both high. At ``rep_start`` the next job
becomes the running one, and the slot is free to load again from the second
cycle after it. A partition without a next
job at ``rep_start`` sits out that pass. The beats of a pass arrive in
10,240 consecutive cycles with ``rep_valid`` high. The sums of a pass are
written into one of the partition's two sum SRAMs, alternating by job, and
the peak search reads them as soon as the job's fourth sum is written, in
the same pass or early in the next. Its result is offered on ``res_valid``
and held until taken.

Memory BIST
-----------

=====================  =========  ========================================
port                   direction  function
=====================  =========  ========================================
``mbist_en``           in         run memory BIST (level)
``mbist_done``         out        all engines finished
``mbist_fail``         out        some macro failed, valid with done
=====================  =========  ========================================

Functional traffic must be idle and the core out of reset. When
``mbist_en`` rises, each engine runs March C- (write 0 up, read 0 write 1
up, read 1 write 0 up, read 0 write 1 down, read 1 write 0 down, read 0)
over every word of its macros, with a word of all zeros as 0 and all ones
as 1, then a checkerboard write and read. ``mbist_done`` rises when every
engine has finished and holds with ``mbist_fail`` until ``mbist_en`` falls,
which clears both within four ``clk`` cycles. Functional results are not specified after a BIST run
until the next core reset.

Scan
----

``scan_en`` and ``test_mode`` are 0 in functional use. In ``shift`` mode
both are 1 and ``clk`` runs at 100 MHz. ``braille_acq`` has 38 chains:
``scan_in[31:0]`` and ``scan_out[31:0]`` are the partitions' chains, eight
for each partition in instance order, and bits 37:32 are the top's own
chains, five on ``clk`` and one on ``ring_clk``. Scan flops and chains are
inserted in the layout, so the RTL ties the scan outputs low.
