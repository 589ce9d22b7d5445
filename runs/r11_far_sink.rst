r11: a far clock sink moved to a nearer leaf
============================================

r10's sign-off run was open on one clock pin,
``g_bin[0].u_bank.g_delay[10].u_cell.chain_out[0]``, at 60.8 ps against 60 ps
at the typical corner. The flop sits 26.2 um from its leaf driver, while the
other eight sinks of that leaf are within 8 um of it, and the ECO had already
given the leaf the largest clock buffer (BUFx16f).

The ECO (flow/common/eco.tcl, commit 2aae1a8) now looks for a nearer leaf
before it upsizes. A register clock pin over 50 ps at the slow corner moves to
the nearest leaf of the same clock root (the nets ``clknet_leaf_N_ROOT``) when
that leaf's driver is less than half as far away. r11 is this ECO run once
more on r10's final database, which already held r10's ECO, with the flow's
own parasitics::

    eco before, slow: setup 24.9, hold 22.7
    eco before, fast: setup 299.0, hold 6.7
    Clock eco, round 1: 6 branches, registers 255.8 to 306.5 ps, spread 50.6 ps, target 278.2 ps
    eco: g_bin[0].u_bank.g_delay[10].u_cell.chain_out[0]$_DFF_P_/CLK at 65.1 ps, 26.2 um from its leaf driver, moves to clknet_leaf_35_g_bin\[0\].u_bank.g_delay\[0\].u_cell.shadow_clk at 5.3 um
    [INFO RSZ-0032] Inserted 47 hold buffers.
    eco: 96 nets to route again

The incremental route ended clean after six passes (103, 34, 34, 2, 2, 0
violations). The ECO script was edited while this run read it, so the run
stopped with a Tcl error after it had written its database; the final report,
the GDS and the views were then made from that database by the same make
steps by hand. A clean rebuild runs the ECO once, on the flow's routed
database, and has not been run with this script yet.

Sign-off of the routed database::

    PASS  slack        54 of 54 items passed
    PASS  clocks       15 of 15 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          7 of 7 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF PASS acq_corr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

========================  ============  ============
                          r10 ECO       r11
========================  ============  ============
setup, SS (ps)            +24.9         +25.8
hold, FF (ps)             +6.7          +9.1
worst clock pin, TT (ps)  60.8          24.3
IR drop, VDD and VSS      0.43%, 0.41%  0.43%, 0.41%
power, virus (mW)         29.4          29.4
verdict                   OPEN          PASS
========================  ============  ============

The first run with the new ECO stopped on its pending row for the clock pin,
which no longer failed, and the row was removed before the run above.
