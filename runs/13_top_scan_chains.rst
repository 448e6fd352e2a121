Run 13: top placement with 24 scan chains
=========================================

The top was synthesized and placed again with ``make place-top`` at eight
threads once ``TOP_SCAN_CHAINS`` had grown from 16 to 24 (commit 9d62ccb),
because the 15 core chains of run 10 held 493 flops each against the limit
of 400. The slice's hand-off views are those of run 10. The top's targets now
name the slice's hand-off by its absolute path, so they never remake the
signed-off slice when the RTL is newer than its netlist.

1 Scan chains
-------------

The scan script shares the 24 chains out by flop count. The APB domain keeps
one chain and the core's 7,387 flops fill the other 23::

    scan: 7538 flops in 24 chains
    64     apb_clk    151    u_apb_rst_sync.u_sync.u_stage1  ...
    65     core_clk   322    u_bd_ram.held_mask\[12\]$_DFFE_PP_  ...
    87     core_clk   303    u_axis_tx.u_out_fifo.g_word\[19\]...

``make check-floorplan`` passed every check of both levels::

    PASS scan_chains      24 chains of 151 to 322 flops (limit 400)
    PASS channels         7 channels of 11.856 to 11.856 um, soft blockages, no registers
    check_floorplan: svd_slice passed, 0 open

2 Results
---------

The table compares the placed top of run 10 with this one (estimated
parasitics, ideal clocks, ns where not stated).

========================  ===========  ===========
Figure                    Run 10       Run 12
========================  ===========  ===========
Synthesized cells         28,552       28,238
Flops                     7,538        7,538
Longest core chain        493          322
func setup, slow          +0.107       +0.103
func setup, fast          n/a          +0.407
func hold, slow           +0.009       +0.010
func hold, fast           n/a          +0.001
shift setup, slow         +3.820       +3.831
========================  ===========  ===========

The worst setup path lies in the FMA pipeline again, from
``u_fma.s1_mant_a[0]`` to ``u_fma.s2_product_high[35]``.
