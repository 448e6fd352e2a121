Run 15: first top sign-off of the session
=========================================

The whole sign-off of the top was run at commit 809caec with the M8 and M9
strap pitch already halved in ``flow/ulithi_svd/pdn.tcl`` (committed next as
18173e4, with the feed table still the old one), on a layout rebuilt from an
empty ``build/`` by ``make gds-top views-top``
(``signoff run signoff/ulithi_svd.toml -j 8 --record``). It took 29.6
minutes, of which the DRC deck took 28 and the mutants 29.5, side by side.

1 Result
--------

The run ended ``SIGNOFF FAIL ulithi_svd (not signed off): 25 passed;
failed: gatesim, structure, ir, record; open: crossings``. Four of the five
items of the pending list now passed, and failed only because their rows
were still listed::

    FAIL  structure    6 of 7 items passed, 34 s
            fail pending/unread_input: nothing fails under the pending row ...: remove the row
    FAIL  gatesim      24 of 25 items passed, 714 s
            fail pending/*: nothing fails under the pending row ulithi_svd:gatesim: remove the row
    FAIL  ir           2 of 3 items passed, 875 s
            fail pending/*: nothing fails under the pending row ulithi_svd:ir: remove the row

The crossings check, with the first ``[[crossing]]`` entries, failed two of
15 items::

    OPEN  crossings    13 of 15 items passed, 295 s
            fail reset/core_rst_n: apb_rst_n to u_apb_regs.inject0_q[0]: stage 1 of 2
            (u_apb_regs.inject0_q[0]) must feed one flip-flop of its own clock and nothing
            else ... and 141 more
            fail qualified/u_apb_regs.sel_q*: in mode mbist, u_core_regs.pend_inject0[0]
            takes u_apb_regs.inject0_q with no select, enable or clock gate that follows
            from a listed synchroniser out of apb_clk ... and 84 more

2 Causes and fixes
------------------

* Synthesis built ``rst_sync``'s test bypass as an ``OA222x2`` with the
  consensus term ``(rst_n_in | rst_n_sync)``, so each reset pin reached the
  logic behind its synchronizer whatever ``test_mode`` was. The bypass is
  now an inverter and an ``AO22x1`` instantiated in ``rst_sync``, as
  ``clk_mux`` already had (commit 4aa5fa1).
* ``scan_out[64]`` ends the APB-domain chain and was timed against
  ``core_clk`` in func and mbist, which made an APB to core crossing. Bit
  64's ports are now timed against ``apb_clk`` (commit e5d62d9).
* The mbist failures into ``u_core_regs.pend_*`` did not recur on the
  netlist of the next synthesis (run 16), so no entry was kept for them.

3 Figures
---------

=====================  ==========
Figure                 Value
=====================  ==========
Setup slack            +0.060 ns
Hold slack             +0.013 ns
Power (workload)       331.9 mW
Synthesized cells      28,172
Wire length            300,700 um
=====================  ==========
