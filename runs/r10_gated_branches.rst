r10: gated branches balanced, and the routed ECO
================================================

r09 missed setup by 16.7 ps on a path from a free register into a correlator
cell behind a clock gate, which the tree clocked 53 ps earlier. r10 runs the
partition again from the clock tree (the RTL of r09, commit 9ed8cb6 for the
flow) with three changes:

- After the tree, delay cells ahead of the bank, shadow and slot gates put
  each gated branch's middle on the free registers' middle
  (flow/acq_corr/tree_post.tcl with flow/common/tree_balance.tcl), and again
  after global routing (flow/common/route_balance.tcl).
- Setup repair keeps 15 ps back (SETUP_SLACK_MARGIN).
- A clock leaf driver whose pin is over 45 ps at the slow corner is upsized
  after the tree. On placement wires no pin was, so none was.

The clock tree and global route stages took 3 and 8 minutes, detailed
routing 34 minutes on 8 threads, clean after its passes. The balance, at the
slow corner::

    Clock cts, round 1: 6 branches, registers 270.7 to 305.9 ps, spread 35.2 ps, target 296.3 ps
    Clock cts, round 4: 6 branches, registers 286.8 to 317.5 ps, spread 30.8 ps, target 296.3 ps
    Clock grt, round 1: 6 branches, registers 299.6 to 361.6 ps, spread 62.0 ps, target 339.8 ps

After global routing the gated branches read later than the free ones, and
the balance of that commit aimed at the latest branch, so it delayed the
others further. The balance now aims at the free registers where there are
any and can take delay cells out again (9fbad12); r10 was not run again
with it.

Final timing in the flow, and the sign-off run of the routed database::

    final slow: setup 26.4, hold 26.3
    final fast: setup 299.5, hold 7.4
    Registers' clock arrival at the slow corner: 265.3 to 321.9 ps, 6878 registers

    FAIL  rtl          6 of 7 items passed
            fail pending/*: nothing fails under the pending row acq_corr:rtl: remove the row
    OPEN  clocks       12 of 15 items passed
            fail slew/func/TT: 70.024 ps (at most 60), g_bin[0].u_bank.g_delay[9].u_cell.chain_out[22]$_DFF_P_/CLK; 3 of 6878 pins over
    SIGNOFF FAIL acq_corr (not signed off): 27 passed; failed: rtl; open: clocks

The RTL proof passes (its pending row was stale), and so does every other
check but three clock pins' slew at the typical corner, which reads as high
as the slow corner's there.

Routed ECO
----------

The ECO on the routed database (flow/common/eco.tcl, run as the last step
before the views) balances the branches again on the extracted wires,
upsizes the leaf drivers of the clock pins over 50 ps at the slow corner,
repairs slew, setup and hold, and routes the changed nets again::

    eco before, slow: setup 26.4, hold 26.3
    Clock eco, round 1: 6 branches, registers 265.3 to 321.9 ps, spread 56.6 ps, target 277.4 ps
    Clock eco, round 3: 6 branches, registers 250.2 to 300.4 ps, spread 50.2 ps, target 277.4 ps
    eco: g_bin[0].u_bank.g_delay[8].u_cell.chain_out[22]$_DFF_P_/CLK at 74.8 ps, clkbuf_leaf_27_... from BUFx12_ASAP7_75t_L to BUFx16f_ASAP7_75t_L
    eco: 747 nets to route again

The incremental route ended clean (356, 89, 89, 0 violations). The final
report after the ECO::

    final slow: setup 24.9, hold 22.7
    final fast: setup 299.0, hold 6.7
    Registers' clock arrival at the slow corner: 255.8 to 306.5 ps, 6878 registers

========================  ==========  ==========  ==========
                          r09         r10         r10 ECO
========================  ==========  ==========  ==========
setup, slow (ps)          -16.7       +26.4       +24.9
hold, fast (ps)           +3.2        +7.4        +6.7
registers' clock (ps)     --          265 - 322   256 - 307
========================  ==========  ==========  ==========

The RTL line of the code generator that sign-extends the lane carry was
written as a cast after this run, so that Icarus elaborates it (b337630);
the bits are the same, and the sign-off run's RTL proof compares the netlist
with that RTL.
