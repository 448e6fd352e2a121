Run 18: flat timing and the project's checks on the final netlists
==================================================================

``make results CHECK_JOBS=6`` was run at commit 6e4653d's scripts on the
final netlists and extracted parasitics of run 17. It ran the six checks of
``make checks`` and the flat timing of both levels, and copied the hand-off
files into ``results/``. All passed; the whole target took about four
minutes.

1 Checks
--------

::

    PASS  checks-scan
    PASS  checks-reset
    PASS  checks-latency
    PASS  checks-readpath
    PASS  checks-vt
    PASS  checks-bist

=========================  ============================================  ===========
Check                      Result                                        Limit
=========================  ============================================  ===========
Scan shift                 88 chains shift at the top (slice chains of   400 flops
                           242 to 246, top chains of 151 to 322), the
                           slice's 8 alike in all instances
Four-state reset           600 core_clk and 70 apb_clk edges after       no X
                           release, no unknown control output
Read to write-back         6 cycles                                      9
Pass-through               2 register stages                             3
Memory read cycle          1 gate at most (top: 1 gate and 4 buffers)    3 gates
SLVT share                 slice 0.7%, top 4.1% of cells                 28%
BIST                       2,398 cycles; 49 of 49 stuck and 48 of 48     20,000
                           mask faults reported over APB
=========================  ============================================  ===========

2 Flat timing
-------------

Both levels' final netlists were linked flat, the top's parasitics read
once and the slice's under each of the eight instances, and every mode was
timed at SS and FF with sign-off's constraints and propagated clocks. All
drivers with a load were annotated; 606 unloaded full-adder ``CON``
outputs and 64 tie cells were not.

======  ======  ===========  ===========
Mode    Corner  Setup (ns)   Hold (ns)
======  ======  ===========  ===========
func    SS      +0.060       +0.033
func    FF      +0.328       +0.013
mbist   SS      +0.060       +0.033
mbist   FF      +0.328       +0.013
shift   SS      +3.732       +0.033
shift   FF      +4.076       +0.013
======  ======  ===========  ===========

The worst of the seven hops between slices and of the 16 paths between the
top and the slices in each mode were the following (slack in ns).

======  ======  ==========  =========  ===============  ===============
Mode    Corner  Hop setup   Hop hold   Boundary setup   Boundary hold
======  ======  ==========  =========  ===============  ===============
func    SS      +0.734      +0.202     +0.382           +0.055
func    FF      +0.921      +0.104     +0.522           +0.022
mbist   SS      +0.734      +0.202     +0.382           +0.055
mbist   FF      +0.921      +0.104     +0.522           +0.022
shift   SS      +9.558      +0.202     +3.732           +0.055
shift   FF      +9.745      +0.104     +4.274           +0.022
======  ======  ==========  =========  ===============  ===============

The tightest boundary paths are scan paths into a slice's first scan flop.
Flat setup equals sign-off's top figure (+0.060 ns), and flat hold at FF
equals it (+0.013 ns); at SS flat hold read +0.033 ns against sign-off's
+0.037 ns, 4 ps worse, as the slice's own margin allowed.
