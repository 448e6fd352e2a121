Run 26: release 1.1 interrupt bench, coverage and mutants
=========================================================

The interrupt's bench checks were written from the interface
specification (section 12) into a new include,
``tb/ulithi_svd_irq_tests.svh``, with eleven lines of hooks in the top
bench, and both went into the 1.1 patch. The bench may add no run, since
it already has the twelve that sign-off allows, so the checks sit in six
existing runs, and a monitor runs in all twelve. The runs below were made
on the patched sources that commit 82db0fd holds, before the record of
run 27.

1 What is checked
-----------------

The monitor keeps its own model of ``IRQ_ENABLE`` from the writes it sees.
It fails if ``apb_irq`` is unknown after the APB reset, high at the edge at
which the APB reset acts, high with no enable set, or falls anywhere but at
the completing edge of a write to either register or at the APB reset.

The checks in the runs are the following.

=================  ==================================================================
Run                Checks
=================  ==================================================================
``small``          DONE and FRAME_ERR, the enable mask, clearing by writing 1, reads
                   with zeros outside the five bits, refused writes, no wait state,
                   decode of 0x0C0 and 0x440, and sweeps of a clear, a read and an
                   enable write over two edges either side of the arrival
``sweep_limit``    LIMIT, and ``apb_irq`` falling at the completing edge of a clear
``ecc``            UNCORR, and DONE with UNCORR from one core cycle
``core_reset``     Core reset in mid-input and mid-output with DONE or FRAME_ERR
                   pending and enabled: registers and pin kept, no event, an access in
                   the first cycle after the reset with no wait state
``apb_reset``      Registers and pin cleared at the third edge after the pin falls, an
                   event during the reset lost while ``STATUS`` shows it, one- and
                   two-cycle resets (the settle count), the release swept over ten
                   offsets before a DONE arrival, and accesses in the first cycle after
``bist`` and the   BIST_DONE, ``apb_irq`` one to three edges after ``bist_done`` (one
two fault runs     measured), a core reset in mid-BIST and half a cycle and one and a
                   half cycles before the arrival
=================  ==================================================================

Events repeat at one phase of the two clocks every 147 ``apb_clk`` cycles,
so a sweep repeats its event there and checks that it lands on the same
edge each time before it trusts the offsets.

2 Checks seen to fail
---------------------

Thirteen copies of the patched RTL, each with one fault, were run through
sign-off's bench. Every one failed at the check aimed at it, as the
following table gives.

=============================================  ======================================================
Fault                                          Check that fired
=============================================  ======================================================
Clear beats an arrival at the same edge        ``small``: the event was lost at arrival offset 0
Enable ignored                                 Monitor, in all twelve runs
``apb_irq`` not registered                     ``apb_irq`` rose at the edge of ``bist_done``, and fell
                                               before the completing edge
Settle count removed                           ``apb_reset``: pending after resets of one and two cycles
Read returns the value after the arrival       ``small``: read at arrival offset 0 gives 00000004
Enable write drops an arrival at its edge      ``small``: enable set at arrival offset 0
Core reset clears the toggles                  ``core_reset``: pending set by a core reset
``apb_irq`` not cleared by the APB reset       Monitor, and ``apb_irq`` fell 9 edges after the pin
Mask accepts bit 6                             ``small``: no ``apb_pslverr``
Registers reached through the core path        ``small``: write of 0x044 took 4 wait states
Decode ignores address bits 11:7               ``small``: 0x0C0 and 0x440 ended without ``apb_pslverr``
Write-1-to-clear inverted                      ``small``: writes that clear nothing changed the bits
BIST toggle not synchronized                   ``bist``: ``apb_irq`` rose before ``bist_done``
=============================================  ======================================================

The monitor's check for an unknown ``apb_irq`` cannot fire in Verilator,
which has two states. In the four-state simulator it fired on a copy whose
``apb_irq`` register had no reset (``apb_irq is x after the APB reset``),
and the project's four-state reset check failed on the same copy.

3 Results
---------

Sign-off's bench passed all twelve runs. The runs took 47 s together with
six in parallel on a loaded machine (the note's limit is 40 s); one at a
time they took about 28 s, and the simulated time rose 29% over 1.0's.
The longest run is ``workload`` at 19.7 s. The four-state simulator passed
all twelve runs too.

================================  ==================  ==================
Figure                            1.0 bench (run 24)  1.1 bench
================================  ==================  ==================
Line coverage                     98.02%              98.1%
Branch coverage                   94.58%              94.7%
Mutants caught, all               26 of 30            26 of 30
Mutants caught, control           17 of 20            17 of 20
================================  ==================  ==================

The default draw put one mutant in the new logic (the clock of the
FRAME_ERR synchronizer), which ``core_reset`` caught. The survivors are
those of 1.0, argued in runs 12 and 20. Survivor 12 (``core_regs.v``,
``ecc_valid`` stuck at 0 in ``uncorr_now``) lies in a changed file but in
1.0 logic: by the cycle in which a problem ends, its closing ECC beat has
already been loaded, and an ECC_POLL beat in that cycle carries the same
counts.

A second draw (``--seed 2``) was run to reach more of the new logic. Its
one mutant there, the reset value of ``irq_source_q`` bit 2, was proved
equivalent. That draw caught 25 of 30, under the 85% bar, with every
survivor in 1.0 logic (``mbist_ctrl``, ``upd_ctrl``, ``chase_ctrl``,
``ecc_dec``, ``mbist_seq`` and ``core_regs``). Sign-off judges the default
draw, which passes, so these survivors stay an open weakness of the 1.0
bench.

4 Not checked
-------------

Only ``BIST_DONE`` has a port event (the ``bist_done`` pin) against which
the arrival bounds can be measured. DONE, LIMIT and FRAME_ERR are bracketed
by ``STATUS`` reads. DONE and LIMIT cannot rise in one cycle in this
design, so only DONE with UNCORR is tested as a same-cycle pair. A write
held through an APB reset is not modelled by the monitor, and the bench
never makes one.
