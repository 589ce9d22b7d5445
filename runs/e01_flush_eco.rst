e01: the candidate flush as an ECO on the release 1.0 top
=========================================================

Release 1.1 adds the flush (``CMD`` bit 1) and ``FLUSHES`` as an ECO on the
routed release 1.0 top (Braille-ACQ plan, section Release 1.1). e01 ran the
ECO stage of eco/eco.mk on the build of the release run of 155c098, whose
top and partition databases equal those of the later commits (they change
only documents and, from 2bb756f, the folders that the ECO variants are
written to). Every ECO run took seven threads, as make gives it. The commits
are 2bb756f for the flow and 4c5f05d for the patches and the script that
made the database signed off below.

What the ECO does
-----------------

eco/flush_eco.tcl reads the 1.0 top's final database (variant eco) and the
sign-off command's extraction of it, and writes variant flush:

- Ten new scan flops, named as the synthesis of the patched RTL names them:
  ``u_acq_regs.flush_command`` and ``u_acq_regs.flushes_selected`` on the
  request word's gated clock (the leaf of ``arm_command``), and the eight
  bits of ``FLUSHES`` on the leaf of ``u_acq_regs.access``. They join the
  scan chain ahead of ``arm_command``, behind a buffer at the previous flop.
- 154 cells of flush logic, eco/flush_patch.v mapped by ABC on the slow RVT
  cells, joined to the 1.0 netlist at the D pins of ``planned``,
  ``cand_ready``, ``stored``, ``write_ptr``, ``waiting``, ``resp_status[1]``
  and the new flops. The 1.0 next-state logic stays and feeds the new logic.
- The ``FLUSHES`` read on the last gate of each bit of the status read
  multiplexer. Each AO32 (bits 0, 3 to 6) becomes an AO31 on its late A
  inputs behind an AO22 of its B inputs, the select and the count bit; each
  OAI22 (bits 1, 2 and 7) becomes an OAI21 on its late pair behind an OA21
  of its early pair and the inverse of the read.
- A repair with no clock edit: ``repair_design`` with a 20% slew margin and
  ``repair_timing`` with the 1.0 ECO's 15 ps setup margin, then only new and
  resized cells are legalized, and the changed nets and those beside a new
  or resized cell are routed again.

The ECO log::

    flush eco before, slow: setup 19.5, hold 40.6
    flush eco before, fast: setup 308.2, hold 18.5
    flush eco: 183 cells added, 154 of them the synthesized flush logic
    flush eco after the edits, slow: setup -760.9, hold 39.9
    flush eco repaired (placement estimates on changed nets), slow: setup 25.5, hold 39.9
    flush eco repaired (placement estimates on changed nets), fast: setup 262.2, hold 20.0
    flush eco: the repair added 89 cells and resized 37: ...
    flush eco: 455 nets changed, 1511 nets beside new or resized cells, all routed again
    flush eco: 0 route markers left

It prints no sink move, leaf upsize or split, since the script has none.
Detailed routing took 33 minutes (3,562 markers after the first pass, then
225, 113, 1, 0), and the whole stage 42 minutes with the final report and
GDS. equiv proves the ECO's netlist against the synthesis of the patched RTL.

Attempts
--------

The status read multiplexer (``u_acq_regs.address`` into ``resp_rdata``)
is the 1.0 top's worst path at +19.5 ps, and it crosses the die twice. Each
attempt was routed and read by the sign-off command or the final report:

=====  ===============================================  ===========================================
try    FLUSHES read                                     result
=====  ===============================================  ===========================================
1      an AO21 behind each bit's multiplexer, decoded   sign-off setup -15.3 ps, three endpoints
       from the address flops                           (the AO21x1 added 36 ps)
2      the last AO32 made an AO322                      final report -24.2 ps: the AO322 is 20 ps
                                                        slower, and the decode and the scan chain
                                                        loaded ``address[7]`` (+22 ps)
3      the split gates above; new cells placed by       sign-off setup +1.6 ps, hold +12.7 ps;
       their drivers; a buffer at the chain's entry     ``address[7]`` still drove the decode
4      as 3, with the select captured in a flop of      sign-off setup +12.7 ps, hold +9.3 ps
       its own (RTL), so no address flop gets a load
=====  ===============================================  ===========================================

A fifth attempt held the start flops at their size during the repair
(``set_dont_touch``), since they are sinks of the tree. It stopped at once:
the resizer can't then buffer the nets into them (RSZ-3006), and it has no
way to hold a cell's size alone.

Sign-off
--------

The 1.1 partition configuration on the release 1.0 partition layout, with
the patched bench, and then the ECO's top, each with ``--record`` at eight
threads (02:37 to 02:54 and 02:57 to 03:39 UTC on 2026-12-22)::

    SIGNOFF PASS acq_corr_1_1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS braille_acq_1_1: 30 passed; not applicable: antenna, rebuilt, faults, record

``record`` reads not applicable because these runs wrote the two
configurations' rows of runs/signoff.csv. A first run of the top had read
the partition report before that run had written it, and failed power and
ir; it was stopped and run again. Lines of the top's run::

    PASS  frozen       11 of 11 items passed, 134 s
    PASS  slack        63 of 63 items passed, 127 s
    PASS  drc          3 of 3 items passed, 2495 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        7 of 7 items passed, 0 s
        cells_added 273 (at most 300), cells_removed 8 (at most 8), cells_resized 37 (at most 50),
        cells_moved 2 (at most 10), nets_rerouted 1713 (at most 2000)

The own checks on the ECO's top all pass: four-state (0 of 6 on the
patched RTL), toggle ratio 1.265, scan shift (38 chains of 56 to 860 flops,
none outside, the ten new flops in theirs), SLVT 0%, check-top (channels
9.97 to 10.13 um, 166 south pins in order), partition utilization 58.0%,
and flat timing (``FLAT PASS at 6_final: 6 of 6 sessions pass, setup +12.7
ps (bist slow), hold +9.3 ps (bist fast), skew 80.1 ps (bist fast), in a
partition 29.7 ps``; 64.7 ps across the hierarchy at the slow corner). The
total drop at 1.25 times virus power is 1.98% on VDD and 2.19% on VSS.

Before and after
----------------

========================  =====================  =====================
figure                    release 1.0 (rel)      release 1.1 (e01)
========================  =====================  =====================
setup, slow corner        +19.5 ps               +12.7 ps
hold, fast corner         +18.5 ps               +9.3 ps
worst data pin slew       319 ps (320)           318.8 ps (320)
worst clock pin, typical  37.9 ps                36.8 ps
IR VDD / VSS              1.16% / 1.35%          1.16% / 1.35%
power, virus              161.2 mW               161.2 mW
top cell area             2,757.5 um2            2,788.9 um2
flat skew across levels   64.6 ps (80.7 FF)      64.7 ps (80.1 FF)
coverage, lines/branches  99.5% / 99.2%          99.5% / 99.2%
mutants                   30 of 30, 20 of 20     30 of 30, 20 of 20
========================  =====================  =====================

What failed or was not checked
------------------------------

- Setup and hold are met, but below release 1.0's margins. The worst setup
  path is still the status read, now ``address[1]`` into ``resp_rdata[10]``,
  a bit that the ECO does not touch: its cone shares the address buffers
  and decode gates that the repair resized and whose nets were routed again
  beside new cells. The worst hold is
  the scan path into ``u_candidate_queue.planned``, which the repair
  resized (SDFHx1 to SDFHx2, LVT). A second repair round on the extraction
  of this database, as release 1.0's ECO does, would take about 45 more
  minutes, which the release run can't spare.
- The frozen table passes with ten new sinks, eight removed multiplexer
  gates and two resized cells that moved; the repair resized 37 cells in
  all, six of them start flops.
- The sign-off's draw of mutants put none in the flush logic (30 of 30 and
  20 of 20 caught); draws with
  ``--seed 2`` and ``--seed 3`` put none there either. The ``--seed 3``
  draw caught only 24 of 30 over all modules, below the bar of 26, with its
  survivors in release 1.0 logic (a job slice's load, a partition's BIST
  fail line, SRAM enables, a clock gate's test pin, the queue SRAM's write
  enable); the bench has not been answered for those yet.
- This is not the release 1.1 run: the 1.0 databases come from the release
  run's build, not from a new one of the same commit.
