s01: spare cells in the partition, a first run of the stage
============================================================

Release 1.2 adds spare cells to both levels so that a later fix can be a
change of metal and vias only. This is the partition's part, run by hand
with ORFS in the variant ``spare`` on the release 1.0 partition's ECO
database, rebuilt by make from 9c6d79d in this session (its ECO printed
the release's lines: 30 cells new or changed, 848 nets beside them). It is
not yet a make stage, and nothing signs it off yet.

Mix and pitch
-------------

The cells that the ECOs so far used decide the mix: the partition's 1.0
ECO added 30 ``BUFx2`` hold buffers, and the flush patch maps to 154 cells
led by AO21 (18), INV (17), NAND2 (11), OA21, OAI21 (11 each), AOI21 (9),
XOR and XNOR (15) and NOR2 (7), beside its ten ``SDFHx1`` flops. A cluster
holds 14 cells, all RVT at one size above the smallest that the flow
allows: ``SDFHx2``, ``ICGx2``, ``NAND2x2``, ``NOR2x2``, ``AOI21x1``,
``OAI21x1``, ``AO21x2``, ``OA21x2``, ``XOR2x2``, two ``INVx2``, ``BUFx6f``
for a long connection, and a ``TIELOx1`` and ``TIEHIx1`` that hold every
input. It takes 7.02 um of row.

The grid divides the 117.72 um core into 9 x 9 squares of 13.08 um and
takes their centres, less the six that fall on the two SRAMs or their
halos: 75 clusters, 1,050 cells, 2.2% of the partition's cells. No row
point is more than 9.80 um from a cluster's centre. At the slow corner, a
13.08 um route on M2 and M3 from a ``BUFx2`` into an ``INVx2`` adds 8.7 ps
at the receiving pin (1.2 ps of wire, 7.5 ps of driver), against the
partition's setup margin of 14.1 ps.

The run
-------

eco/spare_eco.tcl places the clusters in the fill with every start cell
locked, ties their inputs, routes the tie nets and the nets that the router
finds without pin access, and puts the fill back. The first run stopped in
the router's third iteration::

    [ERROR DRT-1231] Pin g_bin\[1\].u_bank.g_delay\[7\].u_cell.tree_i\[2\]$_DFF_P_/SE does not have access point

on a scan enable branch that the stage had not touched. The script now
reroutes such a net too, and the second run, restarted from the saved
placement with that net named, routed clean in 32 minutes on four
threads::

    spare: 75 clusters, 1050 cells
    spare: cells placed up to 3.08 um from their grid point
    spare: 2100 spare inputs tied
    spare: 151 nets routed again, 1 of them for pin access: net4016
    spare: 0 route markers left
    spare: 1502 fill cells gave way to spares, 55913 went back
    spare: 0 start cells moved or changed

=================================  =============  ==============
figure                             start          with spares
=================================  =============  ==============
setup, slow corner                 +14.1 ps       +14.2 ps
hold, fast corner                  +9.7 ps        +9.2 ps
utilization                        58.0%          59.0%
cells moved, resized or removed    --             0
=================================  =============  ==============

Timing is OpenSTA on the flow's extraction of each database. The worst
hold path moved to ``job_data[99]`` into ``next_job[99]``, since the
router moved a neighbour's wire there.

tools/check_spares.tcl passes on the result (75 clusters of 14 cells, all
free, every row point within 10.5 um) and failed on two scratch copies, one
with a cluster removed (``(59.58, 34.58) is 12.55 um from the nearest
cluster's centre``) and one with a spare's output loaded
(``spare_x02y03_nand2/Y drives probe_net``).

What was not run
----------------

The script in its final form has not run from the start in one go (the
edit stage ran in the first version, the route and fill stages in the
final one). There is no make rule, no abstract of the variant, no
``[frozen]`` configuration and no sign-off run yet, and the top's part,
its second repair round and the release run are still to come.
