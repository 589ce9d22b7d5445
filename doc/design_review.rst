Design review
=============

The plan was reviewed against the requirements before design work, and again
later by reading the plan alone. Each row below is a fault that the review
showed with a concrete case, the fix now in the plan and the interface
document, and the bench run, reference-model test or flow run that covers it. Bench
runs are named by their ``+test=`` argument, reference-model tests are in
model/check_model.py, and flow runs are recorded in runs/.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - XB is not reloaded at the code epoch. A job that starts at chip 6,000
       carries XB advanced by 6,000 chips, and at chip 10,230 the PRN's
       initial state is not known, so every later sum correlates against the
       wrong code.
     - high
     - The job carries the PRN's XB initial state. XA reloads at 8,190 and
       10,230, XB at 10,230, in any lane of a cycle.
     - model codegen vectors (starts before 8,190 and 10,230 at each lane);
       ``edges``; every bench candidate spans an epoch
   * - R2
     - An arm taken while candidates wait runs jobs scaled for the old
       snapshot on the new one, and a core reset during a capture leaves a
       half-new snapshot with nothing to mark it.
     - high
     - Snapshot valid flag. The arm rule refuses an arm while candidates of
       a valid snapshot are pending, and a core reset clears the flag.
     - ``rearm`` (refused with candidates queued, accepted during the last
       pass with results of the old snapshot), ``reset_core``
   * - R3
     - The runner-up is the peak's own signal in the other bin. A signal
       midway between the bins gives a peak-to-runner-up ratio near 0 dB,
       and the noise mean includes the peak and its shoulders.
     - high
     - Runner-up and noise mean skip every cell within two delays of the
       peak, in both bins, and the mean divides by the cells used.
     - reference-model test and ``edges`` (Doppler midway between the bins)
   * - R4
     - The IR split puts the slack on the wrong level. Each VDD bump feeds
       about 5,000 um2, so the top's drop is far above a 1.4% share while a
       partition's own drop is a few tenths of a percent.
     - high
     - 0.6% for the partition and 1.8% for the top at virus power (2.4% =
       3% / 1.25), bumps modelled as 25 um pads, extra metal on M6 and M7
       to M9, never on M5.
     - signoff ir at both levels on ``virus``: the partition drops 0.44%
       (runs/r07); the top is not routed yet
   * - R5
     - A full result FIFO does not stop the passes. With ``res_ready`` low
       for 33 passes, a pass overwrites sums that were never searched while
       ``cand_ready`` still takes work.
     - medium
     - Credits: a pass starts only with room for every result in flight
       plus four.
     - ``fifo_full`` (130 candidates, ``res_ready`` low past a full FIFO,
       then drained, every result checked)
   * - R6
     - One domain's reset leaves register copies and handshakes out of step:
       after a core reset alone the ring reads an old value, and a toggle
       handshake replays the last write.
     - medium
     - Registers live in the core domain only, ring accesses are request
       and response transfers, each reset clears its half of the handshake
       in the other domain, and the ring answers with an error while the
       core is in reset.
     - ``reset_core``, ``reset_ring`` (mid-traffic, with an access in the
       first cycle after each reset)
   * - R7
     - The partial-period rule fails near the snapshot ends. At +26 kHz
       from chip 10,229.6 there are five epochs and a fifth dump with no
       slot, and at -26 kHz from chip 0.3 nearly 1 ms is dropped.
     - medium
     - The scaler chooses the four consecutive segments with the larger
       total by the skip bit, and the partition always dumps four times.
     - reference-model test and ``edges`` (plus and minus 26 kHz from chips 10,229.5
       and 0.3)
   * - R8
     - A 96 um partition is too small: 5,500 correlator flops as scan flops
       take 2,000 um2, and the swap after sizing puts placement near 59%
       before the tree.
     - medium
     - The partition is sized from the scan netlist, about 104 um.
     - placed utilization in CI (tools/check_floorplan), final utilization
       by make utilization-acq_corr and at sign-off
   * - R9
     - The last six beats of a capture are never written: 10,230 beats are
       1,278 words and six beats.
     - medium
     - The writer writes the last word padded with zeros.
     - every bench capture (candidates whose window reaches the last beats
       match the model bit for bit)
   * - R10
     - The result fields need 65 bits at the plan's widths, with no tag.
     - low
     - 16-bit saturated magnitudes, a 7-bit tag and a 3-bit pattern.
     - every bench result is compared whole with the model
   * - R11
     - The reported secondary-code phase is not unique: twenty phases fall
       into eight sign patterns.
     - low
     - The eight patterns are evaluated and the pattern is reported.
     - reference-model test and the pattern field of every bench result
   * - R12
     - A dump can't fall exactly on an epoch, since 20,460 samples are
       2,557.5 beats.
     - low
     - Dump at the beat boundary nearest the center delay's epoch, in the
       model alike.
     - bit-exact comparison of every bench result
   * - R13
     - The ``bist`` mode left ``scan_en`` and ``test_mode`` free, and the
       test ports had no budgets.
     - low
     - ``bist`` holds both at 0, and every port has a budget in every mode
       where it is timed.
     - signoff sdc and constrained, and ``--early`` in CI
   * - R14
     - The floorplan fixed a south pin order that the tracking block owns.
       With the results at the west end, the collector would sit 400 um from
       its 66 pins.
     - medium
     - The floorplan script reads the pin order from one committed file and
       places the queue, the snapshot group and the collector by their pin
       groups.
     - top floorplan run; tools/check_top.tcl (make check-top-braille_acq)
       checks pin sides and order
   * - R15
     - Capping ``DELAYS`` at 32 cut the accepted range of 28 to 48.
     - low
     - Ping-pong up to 32; above 32 the two macros would form one circular
       buffer.
     - decided at the first cell count (runs/)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R16
     - A candidate that arrives before the first capture enters the queue,
       and the arm is then refused because the queue is not empty. The
       candidate waits for a snapshot and the snapshot for the queue.
     - high
     - With the valid flag clear and no capture running, an arm is accepted
       whatever the queue holds, and candidates wait unscaled until the flag
       is set.
     - ``early_cand``
   * - R17
     - Nothing tells the user which live beat became sample 0, and one beat
       of error moves a candidate out of the window.
     - high
     - ``smp_ready`` stays high between captures and those beats are
       discarded; a beat counter is latched for the first stored beat in
       ``CAP_START``.
     - ``ring`` (``CAP_START`` against the bench's own beat count, stream
       running before the arm)
   * - R18
     - An arm can be accepted while the last candidate of the old snapshot
       is in the scaler: the queue and the job slots are empty, and the job
       then runs on the new snapshot.
     - high
     - ``PENDING`` counts a candidate from the port until its pass starts,
       and with a valid snapshot an arm needs ``PENDING`` at zero.
     - ``rearm``
   * - R19
     - A core reset shorter than a ring cycle leaves the ring's request set,
       and the core performs the old write again after the reset.
     - high
     - The core side ignores the request line after its reset until it has
       seen it low, the ring side drops its request when it sees the core
       reset, and the access is answered with status 01. The reset is caught
       by an asynchronously asserted synchronizer in ``ring_clk``. Since
       release 1.3 the access sequence reads that copy registered once more,
       so its registers see one value of it in a cycle, and the copy itself
       only resets the request line, so the line can't rise after the core
       has left a short reset. The ring reset's copy in ``clk`` is
       registered the same way ahead of the capture gate and ``access``.
     - ``reset_core`` (a pulse of a few ns right after a ring write of
       ``CMD``); ``make ring-reset``, which lets one register see the copy
       0.3 ns late (tests/units/tb_ring_reset.sv)
   * - R20
     - The ring has no flow control but a node serves one access at a time,
       so a second access, or a passing beat, could meet the response.
     - medium
     - The ring carries one access at a time, and the master sends the next
       only after the response has returned.
     - ``ring`` (next request in the cycle after the response's data beat)
   * - R21
     - The drop along the partition's M6 straps between two M7 straps of the
       top is counted at neither level.
     - medium
     - The partition's IR run takes its sources only where the top's M7
       straps cross its M6 straps, at positions fixed in both floorplans.
     - signoff ir of ``acq_corr`` with sources at the 242 crossings of
       each net: 0.44% on VDD and 0.42% on VSS (runs/r07)

Review of the first full pass
-----------------------------

The first routed runs of both levels (r08, t15) were reviewed against the
targets. Each row is a fault that their reports showed, the fix at its cause,
and the run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R22
     - Each partition's result handshake went straight to the result
       collector, so ``u_corr0/res_valid`` crossed about 400 um of die in one
       cycle (setup -56.6 ps on 48 endpoints in t15), and
       ``u_corr0/job_ready`` reached the scaler the same way (-11.9 ps).
     - high
     - A two-entry register slice per partition on the result side
       (``g_result_slice``) and a job register per partition
       (``g_job_slice``), so no valid, ready or data net crosses the die in
       one cycle. A result reaches ``res_valid`` one cycle later.
     - bench (all runs, ``cycles_per_four`` 10,242); t16 timing
   * - R23
     - Hold repair put buffers on gates shared by the ring request's 1 ns
       crossing and core paths, and the bound into ``resp_rdata`` failed at
       -118.3 ps after the t15 ECO.
     - high
     - The request word is captured in core registers of its own, clocked
       through a gate that the synchronized request opens, so the crossing
       meets no gate and the read mux sees only core registers.
     - ``ring``, ``reset_ring``; t16 crossings and timing
   * - R24
     - One core reset synchronizer fanned out across the die in one cycle;
       the worst hold of t15 (-28.9 ps) was the reset into the snapshot
       writer.
     - medium
     - A register stage per unit and per slice on the synchronized reset.
       The core ports now leave reset on the 4th ``clk`` edge after
       ``rst_n`` rises, as the interface document states.
     - ``reset_core``, ``reset_ring`` (each window edge checked); t16 timing
   * - R25
     - The clock spread 196.5 ps across the hierarchy in t15. The stock tree
       spread the top's own registers over 152 ps, and leaf delays set on
       placement estimates missed the routed tree by up to 90 ps.
     - high
     - A designed trunk, H and taps, with the tree builder making only the
       small trees below the taps, and every branch balanced by delay ahead
       of its root after the tree, after global routing and in the ECO. The
       partition balances its gated branches the same way.
     - flat timing skew (t16), doc/grid_and_clock.rst
   * - R26
     - The top dropped 1.93% on VDD and 2.04% on VSS against its 1.8% share;
       with the partition's 0.42% on VSS the sum at 1.25 times virus power
       was 3.08%, over 3%.
     - high
     - 2.0 um M8 and M9 straps every 6.25 um and M7 over the partitions
       every 5.4 um; the partition's drop run takes its sources at the new
       crossings.
     - signoff ir at both levels; make total-drop; IR maps
   * - R27
     - 46 router markers (M5 end-of-line keep-outs) at the partitions' north
       pins: the top's LEF of the partition wrote each pin's own joining
       wire as an obstruction. With the pins' first 1 um joined (t16), 160
       markers stood at the joins.
     - medium
     - The top's LEF closes every routing layer of the partition with one
       obstruction at the layer's minimum width (DESIGNRULEWIDTH), less a
       clearance around each signal pin on M5 and the M6 landing above it
       (flow/braille_acq/abstract_lef.py). Without the design rule width,
       t17 ended with 462 wide-metal spacing markers beside the pins.
     - signoff routing of the top (t18); a routing trial of the partition
       alone with that LEF ends with no marker at its pins
   * - R28
     - The top's wells check found 1,512 n-wells untied inside the four
       partitions. It counts only the tap masters that the top places, and
       the top's taps were RVT while the partition's are LVT.
     - medium
     - The top places the partition's LVT tap cell.
     - signoff lvs of t16
   * - R29
     - The partition's RTL proof found 4 registers differing and 4,005
       unmatched. Unpacked register arrays became memories with other flop
       names, and BIST flops without reset were merged.
     - medium
     - Packed register arrays, and a synchronous reset on the BIST request
       and compare flops.
     - signoff rtl of the partition
   * - R30
     - One partition clock pin at 66.0 ps against 60 ps at the typical
       corner, and 26 top pins over 320 ps at the slow corner, after repairs
       on estimated wires.
     - medium
     - The partition upsizes a clock leaf driver whose pin is over 45 ps at
       the slow corner after the tree; the top's ECO repairs slew on the
       extracted wires. The ECO moves a clock pin far from its leaf driver to
       a nearer leaf of the same root, or gives a group of far pins a leaf of
       their own (t16: 14 BIST flops 68 to 107 um from their leaf drivers).
     - signoff clocks of r11 (PASS, worst 24.3 ps); signoff clocks and
       electrical of the top after its ECO
   * - R31
     - The dump writer's zero fill for a segment without a dump could not be
       reached from the candidate port.
     - low
     - An exhaustive run over every phase and every ``dopp`` value shows the
       fourth dump's boundary by beat 8,951 at the latest, so the fill was
       removed with its text.
     - model/fill_reach.py (fails on a snapshot of 8,951 beats)
   * - R32
     - One short from VSS into ``u_corr1`` (t16). The top's LEF held the
       partition's own shapes as obstructions, so the top's M5 and M6 supply
       straps ran inside the partitions between its wires, and the
       partition's ECO moved a wire into one such gap after the LEF was
       written.
     - high
     - The LEF of R27, which closes the partition's routing layers to the
       top. No top shape below M7 lies inside a partition, except the vias on
       its M6 supply pins.
     - signoff lvs of t17: no short, no open
   * - R33
     - Flat timing read hold at -20.1 ps on ``cand_valid`` where the top's
       sign-off read -4.8 ps. The port budgets count from the mean clock
       arrival, and in the flat netlist that mean is mostly the partitions'
       registers.
     - low
     - Flat timing takes the reference registers that the top's sign-off
       run chose for each mode and corner.
     - own ``flat-timing``; it fails when that run's SDC is missing
   * - R34
     - The routed ECO repaired setup, hold and slew on wire load models (the
       resizer's warning EST-0027): it read the extracted parasitics for its
       own report, but the resizer had no parasitics source. t17's ECO began
       its setup repair at -0.1 ps where the extraction read -25.2 ps, and
       its route ended at -36.0 ps.
     - high
     - The ECO sets the resizer's parasitics source after reading sign-off's
       extraction: nets that it leaves alone keep their extracted wires, and
       a net that it changes gets the placement estimate. A setup margin
       (15 ps at the top) allows for the route of the changed nets.
     - ECO trial on t18 (its log prints the slack before and after the
       repairs); t19's two ECO rounds (-27.3, -10.0, then +11.8 ps) and its
       sign-off run (slack and electrical pass)
   * - R35
     - The top's worst path after routing (t17, t18: -25.3 ps) ran from
       ``u_acq_regs.address[1]`` through the arm rule into
       ``u_snapshot_writer.capturing`` and crossed the die three times
       (north, centre, north, centre), since the address decode and the
       snapshot writer's state met in one cone.
     - medium
     - The arm command is decoded ahead of its capture register, from the
       held request word, so that the arm is two registers in the register
       block ANDed with the snapshot writer's state. The function is cycle
       for cycle the same.
     - signoff bench (15 of 15, cycles_per_four 10,242) and mutants (30 of
       30, 20 of 20); in t19 after its ECO, on the sign-off extraction,
       ``u_snapshot_writer.capturing`` meets setup by 173.3 ps (t18: -25.3)

Review of the release 1.1 plan
------------------------------

Release 1.1 adds the candidate flush as an ECO on the routed release 1.0
top (Braille-ACQ plan, section Release 1.1). A reviewer who had no part in
that plan read it with the requirements, the interface document and the RTL
of the units that the change touches. Each row is a fault shown with its
failing case and the fix that the plan took.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R36
     - The 1.1 top's ``levels`` check fails. The partition's bench runs in
       the top, so the only ``acq_corr`` pass in the build is on the 1.0
       RTL, and signing the partition off again on the patched copy would
       make the 1.0 top's ``levels`` read the wrong report.
     - medium
     - A partition configuration of its own for release 1.1
       (signoff/acq_corr_1_1.toml) runs the patched bench on the unchanged
       1.0 layout, with netlist, placement and every layer frozen. The 1.1
       top names that report for its ``acq_corr`` macro, and the 1.0 top
       keeps reading build/signoff/acq_corr.
     - one ``make signoff`` with SIGNOFF PASS for the partition and both tops,
       each top's ``levels`` naming its own partition report (the release
       1.1 run: ``acq_corr``, ``acq_corr_1_1``, ``braille_acq`` and
       ``braille_acq_1_1`` pass, ``levels`` passes at both tops)
   * - R37
     - The ``[frozen]`` table fails on the ECO's own edits. The flush adds a
       capture flop on the register bank's gated clock, a new sink, while
       the 1.0 ECO script moves sinks, upsizes and copies leaf drivers, lets
       resized cells move, and routes again every net beside a changed cell
       (1,685 in release 1.0). M7 carries signals beside its straps, so the
       grid can't be held on M7.
     - medium
     - The ECO is a script of its own (eco/flush_eco.tcl) with no clock
       edit: no branch balance, sink move, leaf upsize or copy. The except
       list names what the change adds and what its repair adds or resizes,
       with their reasons. The grid is held on V7, M8, V8 and M9. The nets
       routed again are a recorded figure. The new flops are scan flops in
       the chain of the arm command. The FLUSHES read has a select flop of
       its own, so the address flops of the worst path get no new load.
     - ``signoff run --only frozen,clocks,placement`` on the ECO's database
       (e01 and the release 1.1 run: frozen 11 of 11, clocks and placement
       pass); the ECO log, which
       prints no sink move, leaf upsize or split; own ``scan-shift`` with
       the new flops in their chain
   * - R38
     - A flush whose response a ring reset drops leaves no trace, since
       ``PENDING``, ``STATUS`` and ``RESULTS`` move with traffic anyway.
       Writing it again drops the new search's candidates, and not writing
       it runs stale ones whose tags the new search may reuse.
     - low
     - A read-only ``FLUSHES`` count at 0x09 (8 bits, wrapping, cleared by a
       core reset), which software reads before and after. A read of 0x09
       also tells release 1.1 (status 00) from 1.0 (status 10).
     - bench run ``flush``, ring reset part: a ring reset in each ring cycle
       of a flush access while candidates stream in, ``FLUSHES`` deciding
       the repeat, and one result for every candidate taken after the
       flush
   * - R39
     - A directed test that the reviewer asked for, not a fault of the
       plan. In 1.0 the queue's occupancy still counts a read planned in the
       cycle before, and its holding flag does not see a planned read, so a
       flush that only cleared the occupancy would underflow it and hold
       ``cand_ready`` low, or leave ``PENDING`` one low.
     - --
     - The flush keeps a read planned before its cycle, cancels one planned
       in its cycle, and closes the pointers up behind the kept read.
     - bench run ``flush``, read part: a flush in P, P + 1 to P + 4, in the
       scaler and across a job's load, checking ``PENDING``, ``cand_ready``
       and the results

Review of the release 1.2 plan
------------------------------

Release 1.2 adds spare cells to both levels and wins back the top's
margins, as an ECO on the released databases (Braille-ACQ plan, section
Release 1.2). A reviewer who had no part in that plan read it with the
requirements, the sign-off command's rules and the project's own checks
and ECO records. The plan was fixed as each row says. Where a row's run
has not been made yet, its last column says so.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R40
     - Flat timing fails on every spare flop, since it fails on any
       register clock pin without a clock arrival and a spare flop's clock
       is tied low.
     - high
     - Flat timing and scan shift find the spare flops by name with their
       clock on a tie net, list them apart, and still fail on any other
       unclocked flop.
     - tools/flat_timing.tcl and tools/scan_shift.py list spare flops
       apart; ``make flat-timing-spare-cut`` and ``make
       scan-shift-spare-cut`` cut one spare flop's clock from its tie in
       the partition netlist and must fail on its four copies; flat timing
       on the 1.2 top passes in every session with 388 spare flops listed
       apart, and both cut copies fail (runs/s02_spare_eco.rst)
   * - R41
     - The partition's ``[frozen]`` table fails as first planned: its grid
       layers M1, M2 and M5 carry signal wires too, so a tie net breaks
       them, and ``logic`` and ``clock_tree`` count the added cells.
     - high
     - Freeze only V5 and M6 in the partition, and list ``spare_*`` under
       except at both levels with the reason.
     - ``frozen`` passed in the sign-off of ``acq_corr_1_2`` (7 of 7, V5
       and M6 kept) and of ``braille_acq_1_2`` (11 of 11, after the first
       run named a moved resized cell), runs/s02_spare_eco.rst
   * - R42
     - A spare share of 1% gives an 18 um pitch and about 20 ps of wire to
       the nearest cluster, more than the partition's setup margin.
     - medium
     - Pitch from the area that each level can give: about 2% of the
       partition's cells at a pitch near 13 um, denser at the top, and a
       spare buffer for long connections.
     - s01 and s02: 75 clusters at 13.08 um in the partition, 2.2% of its
       cells, 59.0% utilization (own ``utilization-acq_corr`` passes),
       8.7 ps of wire at the slow corner; 88 clusters at the top, 6.0% of
       its cells; tools/check_spares.tcl passes on both levels and fails
       on a copy with a cluster removed and one with a spare used
       (``make spares-bad``)
   * - R43
     - The slew aim can't be reached by the planned repair, since the
       resizer judges changed nets on placement estimates, and rerouted
       neighbours add slews that nothing sees before sign-off.
     - medium
     - Buffer the drivers of nets above 304 ps on sign-off's extraction,
       and route again only the tie nets and nets without pin access.
     - s02: the partition routed 151 nets again; the top buffered the 31
       nets above 304 ps on sign-off's extraction. Standard-cell pins went
       from 318.8 to 270.2 ps, but 44 partition input pins on
       ``rep_data`` stay above 304 ps (502.8 ps worst at 1.2 sign-off,
       497.3 before), since their slew comes from the wire, not the
       driver: open for release 1.2. A routed trial that splits each
       replay net behind one buffer for each pair of partitions takes them
       under 242 ps (``make replay-split``, s02); it is in no release
   * - R44
     - ``make signoff`` would no longer fit a session once the spare
       stage, its sign-off and own checks join the 1.1 chain.
     - medium
     - Build 1.0 and 1.1 only to the databases that the ECOs start from,
       check them against the released ones, and sign off release 1.2
       once, keeping a target that signs off every release.
     - ``make signoff`` and ``make signoff-all`` (eco/spare.mk,
       eco/start_check.py); the release 1.2 run (runs/release_1_2.rst,
       second run, 88f1c2f): one ``make -j2 signoff`` call from a clean
       checkout passed in 5 h 38 min, and ``make handoff`` after it in
       4 min; the first run (189e8d0) had stopped after 5 h 4 min at
       a wrong own check
