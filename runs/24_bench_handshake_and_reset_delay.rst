Run 24: handshake wait state and APB reset delay in the top bench
=================================================================

Two gaps of the top bench were left open by run 20. No run reached
``cfg_cdc``'s ``HS_CLEAR`` state, in which a new core register access waits
for the acknowledge of the one before to fall (Ulithi-SVD block
specification, section 5.6), and sign-off's coverage listed its lines as
uncovered. The delay of the APB reset synchronizer was not measured, so an
APB reset that reached the logic one cycle late passed (run 20, section 3).
The RTL was not changed.

All runs below were made at commit 48a3683 with the bench changes, from a
work folder of their own.

1 Reaching HS_CLEAR
-------------------

The core drops its acknowledge two to three ``core_clk`` cycles after the
request falls, under 3.6 ns at 1.176 ns. The APB side drops the request
when it takes the acknowledge and can start the next core access no sooner
than three ``apb_clk`` edges later, with back-to-back transfers. The
synchronized acknowledge it then sees was sampled at least 10 ns after the
request fell, so it is always low. An APB reset in mid-access does not
reach the state either. The core clears the acknowledge within three core
cycles of the APB synchronizer's output falling, a full ``apb_clk`` cycle
before the APB logic takes the reset, so the held transfer that is decided
again after the reset never meets it.

A scratch copy of the bench, kept outside the repository, printed the
state every ``apb_clk`` cycle. At 1.176 ns it tried three back-to-back core
reads, and four single-cycle APB resets that fell zero to three falling
edges into a ``SWEEPS`` read followed at once by a ``STEP_MAX`` read. None
reached ``HS_CLEAR``, and neither did any of the twelve runs.

The ``apb_reset`` run now ends with seven core register accesses back to
back, with ``apb_psel`` high from one to the next, while ``core_clk`` runs
at 16 ns. The core then takes at least 32 ns to drop an acknowledge, more
than three ``apb_clk`` cycles, so every access that follows another enters
``HS_CLEAR`` whatever the phase of the two clocks. The same margin makes a
crossing without the state complete such an access on the old
acknowledge, with the register value of the access before. Each read must
return its register's value without ``apb_pslverr`` (``SWEEPS``,
``STEP_MAX``, ``CYCLES``, ``CTRL`` as zero, ``STATUS``, ``ECC_COUNT``), and
a ``BIST_START`` write outside ``bist_mode`` must end with it. The probe
printed four lines for each of the six accesses, of which the first are
shown, and none for any other access.

::

    PROBE hs_state HS_CLEAR at 7205.0 ns, core cycle 5957, paddr 028, core period 16.000 ns
    PROBE hs_state HS_CLEAR at 7365.0 ns, core cycle 5967, paddr 038, core period 16.000 ns
    PROBE hs_state HS_CLEAR at 7525.0 ns, core cycle 5977, paddr 004, core period 16.000 ns
    PROBE hs_state HS_CLEAR at 7685.0 ns, core cycle 5987, paddr 004, core period 16.000 ns
    PROBE hs_state HS_CLEAR at 7845.0 ns, core cycle 5997, paddr 020, core period 16.000 ns
    PROBE hs_state HS_CLEAR at 8005.0 ns, core cycle 6007, paddr 02c, core period 16.000 ns
    PROBE HS_CLEAR cycles 24

2 APB reset synchronizer delay
------------------------------

``rst_sync`` holds two flops on ``apb_clk``. A change of ``apb_rst_n`` is
sampled at the first rising edge after it, leaves the synchronizer at the
second, and is taken by the APB logic at the third. The first cycle that
shows the change at the ports therefore starts at the third rising edge
after the pin moves, for the fall and for the rise alike. The bench holds
the design to these counts (``APB_RESET_FALL_EDGES`` and
``APB_RESET_RISE_EDGES``, both 3).

The fall is measured in ``apb_reset`` with reads of ``M`` set up to be
decided at the first, second and third rising edge after the pin falls,
and on ``bist_done`` in the three BIST runs. The rise is measured on every
read held through a release (the ``ID`` read at power-on in every run, and
four ``M`` reads in ``apb_reset``), on ``bist_done`` and ``bist_fail``, and
on the wait states of a write set up half a cycle after a release.

::

    [1114] APB reset first held a read at apb_clk edge 3 after the pin fell

=========================================  ========  ========  ==============
Point                                      Design    Measured  Runs
=========================================  ========  ========  ==============
Fall to the first read held                3         3         apb_reset
Fall to ``bist_done`` low                  3         3         bist runs
Rise to a held read decided                3         3         all
Rise to ``bist_done`` and ``bist_fail``    3         3         bist runs
Write set up after a release, wait states  1         1         apb_reset
=========================================  ========  ========  ==============

The specifications differ in their words. The block specification's
section 5.9 gives the outcome of an APB reset "two cycles after the pin".
At the ports it appears at the third rising edge after the pin falls, which
is two cycles after the edge that samples the pin and between two and three
cycles after the pin itself. Section 5.1, which says that the reset reaches
the APB logic two cycles after the pin, matches the synchronizer's output.
For the rise, section 5.6 has the BIST pins show the BIST state again
within three ``apb_clk`` cycles, which the design meets with no margin, and
the Ulithi-SVD interface specification, section 10, says within four.
Neither specification was changed.

3 Bad inputs
------------

Each new check was run against scratch copies of the RTL and of the bench,
with the committed bench (after) and the bench of commit 48a3683 (before).
The ``apb_reset``, ``core_reset`` and ``bist`` runs were made. The
three-flop synchronizer has one more flop ahead of ``rst_sync``, and the
one-flop synchronizer replaces it with a single flop.

============================================  ===========  ==================================================
Bad input                                     Before       After
============================================  ===========  ==================================================
APB reset synchronizer of three flops         pass         fail in all three: "first held a read at edge 4
                                                           ... expected 3", "apb_pready rose 4 apb_clk edges
                                                           after apb_rst_n, expected 3", "bist_done fell 4"
APB reset synchronizer of one flop            fail in      fail in all three: "first held a read at edge 2",
                                              apb_reset    "apb_pready rose 2", "bist_done fell 2"
                                              only
``HS_CLEAR`` taken out, the request raised    pass         fail in apb_reset: "STEP_MAX back to back:
at once                                                    register 028 gives 00000001", "CTRL ... gives
                                                           00000117", "STATUS ... gives 00000000 (pslverr 1)"
Bench, fall count 2 or 4                      no check     fail in apb_reset and bist: "first held a read at
                                                           edge 3 ... expected 2", "bist_done fell 3 ...
                                                           expected 4"
Bench, rise count 2 or 4                      no check     fail in all three: "ID read held through the
                                                           power-on reset: apb_pready rose 3 apb_clk edges
                                                           after apb_rst_n, expected 2"
============================================  ===========  ==================================================

With the one-flop synchronizer the old bench failed only on the APB port
check of run 20, and with the three-flop one it passed. Without
``HS_CLEAR`` every second access of the sequence completes on the old
acknowledge after two wait states, and all three such accesses are caught.

4 Sign-off runs
---------------

``signoff run -j 4 signoff/ulithi_svd.toml --only lock,design,bench`` and
``signoff run -j 6 signoff/ulithi_svd.toml --only coverage`` gave the
following.

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 16 s
    PASS  bench        17 of 17 items passed, 47 s
    PASS  coverage     3 of 3 items passed, 54 s

The four points of ``HS_CLEAR`` that the coverage listed as uncovered
before are covered now, with the state entered 6 times, held 24 cycles
and left 6 times over the twelve runs.

::

    rtl/cfg_cdc.v:112  cfg_cdc  elsif  if (access_start & ack_sync) begin
    rtl/cfg_cdc.v:119  cfg_cdc  case   HS_CLEAR: begin
    rtl/cfg_cdc.v:120  cfg_cdc  if     if (~ack_sync) begin
    rtl/cfg_cdc.v:120  cfg_cdc  else   if (~ack_sync) begin

The figures before and after are given in the following table.

=================================  =====================  =====================
Figure                             Before                 After
=================================  =====================  =====================
Bench runs passing                 12 of 12               12 of 12
Bench simulation time, all runs    23.6 s                 24.0 s
``apb_reset`` run                  5,650 cycles, 0.31 s   6,219 cycles, 0.32 s
``core_reset`` run                 13,906 cycles          13,940 cycles
Coverage, lines                    97.715% (1,924)        98.019% (1,930)
Coverage, branches                 94.161% (903)          94.578% (907)
``HS_CLEAR`` points uncovered      4                      0
=================================  =====================  =====================

The before figures come from the same commands on commit 48a3683, exported
to a folder of its own. Coverage counts 1,969 lines and 959 branches in both.
The simulation time is the sum over the twelve runs, against the bench's
limit of 40 s.

5 Open
------

* ``HS_CLEAR`` is reached only with ``core_clk`` slowed to 16 ns for seven
  accesses. At the sign-off clocks no stimulus at the ports reaches it
  (section 1), so there the state guards a case that does not arise. The
  block specification allows asynchronous clocks but states no
  ``core_clk`` period other than 1.176 ns.
* The APB reset in the access phase of a ``SWEEPS`` read and the one with a
  commit pending do not measure the fall themselves. The read's second
  decision waits on the crossing, so only its data is judged.
* The new checks were run in four states in the simulator for
  ``apb_reset``, ``core_reset`` and ``bist`` and passed. ``bist_fault`` and
  ``bist_stuck`` need sign-off's fault set-up and were run under sign-off
  only. The BIST check of the project's own checks, which runs this bench
  in four states, passed for the fault-free run and for stuck faults in
  macros 0 and 48 and a mask fault in macro 32. The other macros were not
  run.
* Gate-level runs and mutants were not made, and the slice bench was not
  run, because nothing it uses changed.
