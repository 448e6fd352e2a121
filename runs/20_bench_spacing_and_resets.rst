Run 20: beat spacing at the slices and reset coverage of the top bench
======================================================================

The top bench was read against the specification's reset requirements
(Ulithi-SVD block specification, sections 5.6 and 5.9, and the Ulithi-SVD
interface specification, sections 9 and 10). Three gaps were found. The
stream ports were never judged while ``core_rst_n`` was low, because the
bench's stream watch runs only with the pin high, so the rule that
``s_axis_tready`` and ``m_axis_tvalid`` fall with the pin was unchecked.
``apb_pready`` was judged low on four cycles of one held access, not over
the whole of each APB reset. No reset met an APB access in flight, so the
acknowledge with error of a core held in reset and the second decision of
a transfer held through an APB reset were not exercised.

All runs below were made at commit 40fad7c with the bench changes, from a
work folder of their own.

1 Changes to the top bench
--------------------------

Two port checks now run in every top bench run. The core check fails when
``s_axis_tready`` or ``m_axis_tvalid`` is not low from the fall of
``core_rst_n`` until five ``core_clk`` cycles after its rise. The APB check
fails when ``apb_pready`` is not low from the second ``apb_clk`` edge after
``apb_rst_n`` is seen low until the second edge after it is seen high.

A reset pulser drops a reset pin in the first cycle of the next APB access
phase. ``core_reset`` uses it on a ``SWEEPS`` read and holds ``core_rst_n``
low for 20 ``apb_clk`` cycles. The read must end with ``apb_pslverr``
while the pin is still low. ``apb_reset`` uses it on a ``SWEEPS`` read and
holds ``apb_rst_n`` low for 6 cycles. The read must not end before the pin
rises, and it must then return the last problem's sweep count without
``apb_pslverr``. No run was added, because the bench already has the twelve
runs that sign-off allows.

The design review findings gain a table of which run and which check show
each reset point (section 3) and the spacing rule behind survivor 24 of
run 12 (section 4).

2 Beat spacing at the slices
----------------------------

Survivor 24 of run 12 (``bank_port.v:60``) needs a U beat 6 cycles behind
the V beat of its step at a slice. The rule that the survivor rests on was
checked at all eight slice inputs in all twelve top bench runs with a
monitor bound into the top, kept outside the repository. It cannot stand in
the top bench, since the design check fails any bench that reaches inside
the design. The monitor counted the following.

::

    SPACING slice N: 3400 V-U pairs; U-to-next-V min 33; V-to-U: 9 x3400   (workload)
    SPACING slice N: 159 V-U pairs; U-to-next-V min 26; V-to-U: 9 x117 12 x42   (special)

All eight slices gave the same counts in every run. The 12-cycle pairs all
belong to the ``zero_shift`` case. Since the spacing is the same at every
slice, the rule was then put into the RTL's own assertion set at the chain
head, in ``chain_src`` (``MIN_V_TO_U`` of 7 and ``MIN_U_TO_V`` of 24), a
simulation-only block that synthesis leaves out, so every top bench run
checks it. The ``special`` run passes with it, and fails with either bound
raised past the measured spacing::

    ERROR: chain_src.v:452: chain_src: U ROT beat 9 cycles after a V ROT beat (at least 10)
    ERROR: chain_src.v:448: chain_src: V ROT beat 26 cycles after a U ROT beat (at least 27)

The monitor's own bounds behaved the same. With the bounds at 7 (V to U) and 24 (U
to the next V) all twelve runs passed. With 10 the ``special`` and
``apb_reset`` runs failed on their first U beat, and with 27 ``special``
failed in the zero-shift case.

::

    %Error: spacing_monitor.sv:41: Assertion failed ... slice 0: U ROT beat of step k = 0
        reached the slice 9 cycles after its V beat (rule: at least 10)
    %Error: spacing_monitor.sv:32: Assertion failed ... slice 0: V ROT beat of step k = 1
        reached the slice 26 cycles after the U beat before it (rule: at least 27)

3 Bad inputs
------------

Each new check was run against a scratch copy of the RTL or of the bench,
with the committed bench (after) and the bench of commit 40fad7c (before).
Only the ``core_reset`` and ``apb_reset`` runs were made.

=================================================  ==========  ===========================================
Bad input                                          Before      After
=================================================  ==========  ===========================================
Stream ports not gated by the ``core_rst_n`` pin   pass        fail, "s_axis_tready 1 ... while the core
                                                               is in reset"
Core side gives no acknowledge while in reset      pass        fail, "read ... without pslverr through a
                                                               core reset", "waited for the core reset"
``apb_pready`` forced high in an APB reset with    pass        fail, "apb_pready 1 while the APB logic
no access                                                      is in reset"
``apb_pready`` forced high in an APB reset that    not run     fail, the APB check and "completed during
meets an access                                                an APB reset"
APB transfer state kept through an APB reset       pass        fail, the held read times out
A held transfer never decided again                fail        fail, as before and on the held read
=================================================  ==========  ===========================================

An APB reset that reaches the APB logic one cycle late, three cycles after
the pin, passed both benches. The held read then waits in its access and
``apb_pready`` stays low, so no port takes a transfer in reset, and the
bench does not measure the synchronizer's delay itself.

4 Sign-off runs
---------------

``signoff run -j 4 signoff/ulithi_svd.toml --only lock,design,bench`` and
``signoff run -j 8 signoff/ulithi_svd.toml --only coverage,mutants`` (default
draw) gave the following.

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 17 s
    PASS  bench        17 of 17 items passed, 54 s
    PASS  coverage     3 of 3 items passed, 62 s
    PASS  mutants      2 of 2 items passed, 359 s

=================================  =============  =============
Figure                             Before         After
=================================  =============  =============
Bench runs passing                 12 of 12       12 of 12
Bench time, all runs               33.2 s         31.0 s
``core_reset`` run                 13,269 cycles  13,906 cycles
``apb_reset`` run                  5,335 cycles   5,650 cycles
Coverage, lines                    97.2%          97.7%
Coverage, branches                 93.6%          94.1%
Mutants, all                       26 of 30       26 of 30
Mutants, control                   17 of 20       17 of 20
=================================  =============  =============

The before figures for the bench come from the same command on the bench of
commit 40fad7c, and those for coverage and mutants from run 17. The bench
time moves by a few seconds from run to run, so its drop is not a result. The
survivors are those of run 17: 1, 12, 25 and 26 in the default draw and
101, 104 and 105 in control. Survivor 25 is ``bank_port.v:60``, number 24
in run 12, and it still survives, as the spacing rule says it must.

5 Open
------

* The spacing rule is asserted at the chain head only. That it holds at
  every slice input rests on the chain passing each beat on unchanged,
  which the monitor of section 2 showed for the twelve runs.
* ``cfg_cdc``'s ``HS_CLEAR`` state, a new request waiting for an old
  acknowledge to fall, is still reached by no top bench run.
* Gate-level runs were not made. The two port checks were run in four
  states in the simulator for ``core_reset`` and ``apb_reset`` and passed.
