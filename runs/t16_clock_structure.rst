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

t16
---

``make final-braille_acq`` ran from synthesis on 8 threads in 106 minutes,
with the partition's runs sharing the machine; detailed routing took 78 of
them and stopped after its eight passes at 160 markers. The clock balance at
the slow corner, now on r10's own register range (255.8 to 306.5 ps after
its ECO; 265.3 to 321.9 ps when t16 was built)::

    Clock cts, round 1: 31 branches, ... target 526.2 ps
    Clock cts, round 4: 31 branches, registers 495.8 to 553.7 ps, spread 57.9 ps
    Clock grt, round 1: 31 branches, registers 495.2 to 580.1 ps, spread 84.8 ps
    Clock grt, round 3: 31 branches, registers 509.8 to 577.8 ps, spread 68.0 ps

Global routing had no overflow. The flow's final timing::

    final slow: setup 13.7, hold -3.8
    final fast: setup 262.6, hold -8.5

The routed ECO (flow/common/eco.tcl) was started on this database. It
balanced the branches on the extracted wires (66.2 ps before), upsized three
clock leaf drivers and added 152 hold buffers, and was stopped for time in
its incremental route. t16 was signed off without it, with the partition's
views after r10's ECO and the bump sources of t16's grid.

Sign-off (``signoff run signoff/braille_acq.toml --record``), the lines that
do not pass::

    OPEN  electrical   10 of 19 items passed
            fail slew/func/SS: 17 pins over; worst u_replay_reader.rep_data[24]$_DFF_P_/SI 0.4295 ns (at most 0.32)
    OPEN  slack        57 of 63 items passed
            fail hold/func/FF: -0.004834 ns (at least 0), cand_valid to u_candidate_queue.arrived$_SDFF_PP0_/D; 1 of 7892 endpoints miss
    FAIL  clocks       21 of 24 items passed
            fail slew/func/TT: 126.79 ps (at most 60), u_snap_bist/slice_bad[12]$_DFF_P_/CLK; 14 of 2896 pins over
    FAIL  lvs          6 of 7 items passed
            fail shorts: 1 shorts: VSS to the inside of u_corr1
    OPEN  routing      5 of 6 items passed
            fail rules/Lef58EolKeepOut/M5: 160 ... clk_tap_0_net and inst:u_corr0 at 72.240 137.974 um, ...
    ERROR ir           0 of 2 items passed
            error drop/VDD: power.sources: ['M9', 24.035, 23.515] lies on no wire of VDD

Setup passes in every mode and corner, as do crossings, equivalence, the RTL
proof, gate-level runs with BIST, coverage, mutants and the wells. The drop
check stopped because signoff/braille_acq.bumps.toml still held t15's strap
points. With the sources of t16's grid (``make bumps-braille_acq``), the
power and drop checks run alone (``--only power,ir``)::

    drop/VDD 1.157 % (at most 1.8), 8.1 mV at u_corr2 (332.052, 195.567)
    drop/VSS 1.3114 % (at most 1.8), 9.18 mV at u_corr1 (202.164, 195.183)

``make total-drop`` on r10's and this report: 1.99% on VDD and 2.15% on VSS at
1.25 times virus power, against 3%.

Flat timing of t16 with the four partitions (``make flat-timing
TOP_VARIANT=base``)::

    FLAT FAIL at 6_final: 0 of 6 sessions pass, setup +13.7 ps (bist slow), hold -26.3 ps (shift slow),
        skew 89.4 ps (bist slow), in a partition 50.6 ps (u_corr3, bist slow)

===============================  ===============  ===============
                                 t15              t16
===============================  ===============  ===============
setup at sign-off (ps)           -56.6            met
hold at sign-off (ps)            -28.9            -4.8
flat setup / hold (ps)           -80.7 / -33.0    +13.7 / -26.3
clock spread, hierarchy (ps)     196.5            89.4
static drop VDD / VSS            1.93 / 2.04%     1.16 / 1.31%
router markers                   46               160
untied n-wells                   1,512            0
===============================  ===============  ===============

Not done: the ECO's route, and so a sign-off of the ECO variant; the cause of
the VSS short into ``u_corr1``.

The run's verdict line::

    SIGNOFF FAIL braille_acq (not signed off): 22 passed; failed: ir, lvs, clocks; open: routing, slack, electrical, levels

It read signoff/pending at its start, before the rows for this run's clock
and LVS misses were written and with the old rows for drop and wells; DRC
passes on the windows it drew (2,296 s).
