Run 31: release 1.2 sign-off from a fresh clone
===============================================

``make signoff`` of commit 4c460d5 ran in a fresh clone with an empty
``build/``, on 4 layout threads and 8 sign-off jobs. It built 1.0 (slice
and top), the 1.1 top by its ECO and both 1.2 levels from the committed
files, compared the 1.0 and 1.1 GDS with the released checksums, proved
and checked every level, and gave SIGNOFF PASS on all five configurations.
The summary, ``build/signoff/logs/summary.txt``, reads:

    Sign-off of commit 4c460d5, 4 layout threads, 8 sign-off jobs
    PASS  layout             222 s
    PASS  layout_irq          74 s
    PASS  layout_gated       262 s
    PASS  released             1 s
    PASS  equiv_slice          4 s
    PASS  equiv_irq           12 s
    PASS  equiv_slice_gated     3 s
    PASS  equiv_top_gated      9 s
    PASS  floorplan           75 s
    PASS  floorplan_gated     76 s
    PASS  svd_slice          231 s
    PASS  ulithi_svd        1620 s
    PASS  ulithi_svd_irq    1766 s
    PASS  svd_slice_gated    268 s
    PASS  ulithi_svd_gated  1780 s
    PASS  checks              54 s
    PASS  checks_irq          70 s
    PASS  checks_gated        82 s
    PASS  flat_timing        301 s
    PASS  flat_timing_irq    306 s
    PASS  flat_timing_gated   310 s
    make signoff: every step passed
    SIGNOFF PASS svd_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ulithi_svd: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS ulithi_svd_irq: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS svd_slice_gated: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS ulithi_svd_gated: 32 passed; not applicable: antenna, rebuilt

The following table gives each configuration's main figures. The 1.2
figures equal those that run 30 recorded, so the ``record`` check passed,
and the 1.2 GDS of both levels came out byte for byte as in run 30 (slice
3d8435b6, top e6e1e68a). The 1.0 and 1.1 GDS equal the released ones
(``released``: slice d26f0901, 1.0 top 82e5df8c, 1.1 top aa3ff97e).

================  ==========  ==============  =============
Configuration     Power (mW)  Setup, SS (ns)  Hold, FF (ns)
================  ==========  ==============  =============
svd_slice         39.638      +0.139          +0.013
ulithi_svd        331.87      +0.076          +0.014
ulithi_svd_irq    331.89      +0.076          +0.013
svd_slice_gated   13.787      +0.127          +0.013
ulithi_svd_gated  120.67      +0.049          +0.012
================  ==========  ==============  =============

The run took 125.4 minutes, of which the five sign-offs took 94. The 1.2
top's flat timing passed in every mode with setup +0.049 ns at SS and hold
+0.031 ns at SS and +0.012 ns at FF, and the 1.0 and 1.1 tops' as in run
28. Not run
here: the hand-off (``make handoff``) and the gating report (``make
report-gating-gated``), which read this run's results and were made from
the working build's identical layouts in run 30; DRC ran on sign-off's
sampled windows only.
