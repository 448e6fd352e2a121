Run 25: release 1.1 interrupt, first ECO on the routed 1.0 top
==============================================================

Release 1.1 adds ``apb_irq`` and the registers ``IRQ_ENABLE`` and
``IRQ_PENDING`` (Ulithi-SVD block specification, section 11). This run
built the change as a functional ECO on the final 1.0 database of run 23
and signed it off with everything but coverage and mutants, which ran
separately on the patched bench. It was made at commit f7cb80b, before the
bench patch for the interrupt existed, so its bench runs were those of 1.0
on the patched RTL.

1 What the ECO did
------------------

Synthesis of the patched RTL gave 38 new registers, and the changed list
names nine 1.0 registers whose logic changes (``state``, ``pready_q``,
``pslverr_q`` and bits 2 to 5 and 7 of ``prdata_q`` in ``apb_regs``). Their
fan-in cones from the new netlist came to 198 gates and one output buffer::

    eco: 38 registers and 198 gates added
    eco: apb_irq at x 295.392 um on M5
    eco: 50 gates of 1.0 removed: _31572_ ...
    eco: 28 registers join the chain after u_apb_regs.tol_q\[15\]..., before u_apb_regs.sweep_limit_q\[2\]...
    eco: 10 registers join the chain after u_chase.limit\[4\]..., before u_chase.limit\[5\]...
    eco: 393 nets to route

Legalization with every 1.0 cell locked moved the new cells 5.8 um at
most, and the incremental route ended with no violation. The func and
mbist rounds found hold at 13.3 ps, above the 10 ps margin, and left the
layout alone. The shift round found 1.0 ps on the new scan connections and
added hold buffers, which also resized 14 of 1.0's hold buffers in place
(``BUFx2`` or ``BUFx4`` to ``HB1xp67`` or ``HB2xp67``). The whole ECO, fill,
GDS and views took 88 s.

A first try connected the new logic of ``apb_penable`` to the port's net,
because the script took only a ``BUF`` cell as an input buffer, and the
port's buffer is a hold buffer (``HB2xp67``). The old logic behind it then
had no load, so the input buffer was removed. The script now takes either,
and no port buffer is removed.

2 Sign-off
----------

Sign-off of the 1.1 top passed 28 checks. ``record`` failed because
``runs/signoff.csv`` had no row for ``ulithi_svd_irq`` yet, and coverage and
mutants were not run. ``frozen`` passed all five items, with the 50 removed
gates, the 38 new clock sinks and the new pin as its only exceptions::

    PASS  frozen       5 of 5 items passed, 106 s
    PASS  equiv        6 of 6 items passed, 159 s
    PASS  slack        54 of 54 items passed, 486 s
    PASS  drc          3 of 3 items passed, 2000 s
    PASS  goals        17 of 17 items passed, 0 s
    SIGNOFF FAIL ulithi_svd_irq (not signed off): 28 passed; failed: record; ... not run: coverage, mutants

The project's own checks passed on the 1.1 netlist: scan shift (88 chains
of 179 to 332 flops), four-state reset with ``apb_irq`` among the checked
outputs, latency, read cycle, SLVT share (8.4%) and BIST. The flat timing
of the 1.1 top with the eight slices passed every mode. The equivalence
checker proved the ECO netlist equal to the patched RTL with synthesis's
stages as hints (``EQUIVALENT``, exit 0, about a minute); without them it
had found no register relation after 13 minutes.

3 Before and after
------------------

The figures below compare the release 1.0 top (run 23) with this run.
Slack is in ns; TNS was zero in every mode at both corners in both.

==========================  ==================  ==================
Figure                      1.0 (run 23)        1.1 (run 25)
==========================  ==================  ==================
Cells added, removed        .                   317, 50
1.0 cells moved, resized    .                   0, 14
Nets routed again           .                   605
Setup func and mbist, SS    +0.076              +0.076
Setup func and mbist, FF    +0.336              +0.336
Setup shift, SS and FF      +3.239, +4.012      +3.238, +3.989
Hold every mode, SS         +0.036              +0.036
Hold every mode, FF         +0.014              +0.013
Flat timing, setup SS       +0.076              +0.076
Flat timing, hold SS, FF    +0.036, +0.013      +0.036, +0.013
IR drop VDD, VSS            1.15%, 1.28%        1.15%, 1.28%
Power                       331.87 mW           331.89 mW
DRC, LVS                    pass, pass          pass, pass
Placed cells                45,107              45,374
Pins                        403                 404
Scan bit 64, bit 78         151, 322 flops      179, 332 flops
==========================  ==================  ==================

The worst hold path at FF moved from ``u_bd_ram.forward_mask[43]`` to a
scan path in ``axis_tx`` (``push_word[63]`` to ``tail_data[4]``), 0.3 ps
less, where the router moved a wire of 1.0 beside the new ones.

4 Not checked
-------------

Coverage and mutants of the patched design, the interrupt's own bench
checks and the recorded figures were left for later runs. The DRC deck ran
on sign-off's sample of windows, as for 1.0.
