Gate simulation of the release 1.0 and 1.1 configurations on the current bench
==============================================================================

The SRAM models were changed for release 1.2, so that a name in
``+mbist_fault`` finds a partition macro by its gate-netlist name too
(tb/macros). The release 1.2 sign-offs ran ``gatesim`` on the new models;
the release 1.0 and 1.1 configurations had not. This run is ``signoff run
CONFIG --only gatesim -j 3`` in the working checkout at commit 88f1c2f
(bench as in 9b9fea0), each into a folder of its own, on the databases of
the working build: the partition's ECO variant (release 1.0), the 1.0 top's
ECO variant with ``-D corr_views=build/flow/acq_corr/views -D
top=build/flow/braille_acq/results/asap7/braille_acq/eco`` as ``make
signoff-all`` passes them, and the flush variant (release 1.1).

==================  ================================  ============
configuration       gatesim                           time (UTC)
==================  ================================  ============
``acq_corr``        PASS, 22 of 22                    15:31-15:38
``acq_corr_1_1``    PASS, 24 of 24                    15:38-15:50
``braille_acq_1_1`` PASS, 24 of 24                    15:50-15:54
``braille_acq``     FAIL, 21 of 22                    16:03-16:06
==================  ================================  ============

The first start of ``braille_acq`` named no partition views and stopped
with "there is no file build/flow/braille_acq/acq_corr_views/acq_corr_slow.lib";
the row above is the second start, with the views named.

The failing item is ``mbist_fault`` on the synthesised netlist of release
1.0's top (1_2_yosys.v of the ECO variant), from the power-up draw seed1
only; the draws seed2, seed3 and ones pass, as does the routed netlist at
every draw::

    fault in result
    ERROR  9522.000 ns: mbist_fail 0 at mbist_done, expected 1
    BIST finished after 9522 cycles, fail 0

Cause, found with a copy of the 128x64 model that prints each write to
words 0 and 1 and each BIST run that it counts (a scratch build of the
same gatesim command line, seed1): the model counts BIST runs by their
first two writes, zeros to words 0 and 1. At 3 and 4 ns, before the reset
is released, the random power-up state of that netlist makes both 128x64
macros (queue and result) take exactly that pair of writes, so both count
a run that is no BIST run::

    DBGW     3.000 ns braille_acq_tb.dut.u_u_queue_sram.u_macro we1 a0 wd=0000000000000000
    DBGW     4.000 ns braille_acq_tb.dut.u_u_queue_sram.u_macro we1 a1 wd=0000000000000000
    DBG      4.000 ns braille_acq_tb.dut.u_u_queue_sram.u_macro run 1
    DBGW     4.000 ns braille_acq_tb.dut.u_u_result_sram.u_macro we1 a1 wd=0000000000000000
    DBG      4.000 ns braille_acq_tb.dut.u_u_result_sram.u_macro run 1
    DBG    124.000 ns braille_acq_tb.dut.u_u_queue_sram.u_macro run 2

Every planted fault in those two macros therefore sits one BIST run early:
the result macro's fault falls in the queue's run, which fails anyway, and
the result's own run has no fault, so the bench reads ``mbist_fail`` low.
The design is not at fault: the BIST engine reports the fault wherever the
model plants it. The weakness is the bench model's run count, which also
counts writes before the reset; with another power-up draw (``signoff run
--seed``) it can strike at any level. It is listed in the README's open
items and not fixed here, since a bench change after the release 1.2 run
would leave that run without the final bench. A fix counts only the
writes after the bench releases the reset.

The release 1.0 top was signed off with the bench of its day (runs/release_1_0.rst);
its configuration is not signed off again on this bench.

Later: the models' run count
----------------------------

0d563a6 changed the count in all three models: a run counts once its
first element has written zeros to every word in order, a word a cycle,
which no power-up state does before the reset. The release 1.3 sign-off
(runs/e02_ring_reset.rst) had failed the same item the same way on the
1.3 synthesised top at the draw seed2 (the result macro's run read
``mbist_fail`` low); with the changed models gatesim passes 24 of 24
there, seed2 included, with every planted fault reported in its own run.

With the changed models, ``signoff run signoff/braille_acq.toml --only
gatesim`` on a rebuild of release 1.0's top, whose routed netlist and DEF
equal release 1.0's by eco/release_starts.txt, passes 22 of 22, the draw
seed1 included.
