Run 39: synthesis's estimate of the 1.4 top without the tie cells
==================================================================

Synthesis's own estimate of the 1.4 top reads the period missed by 60 ps,
on a path from ``test_mode`` through the instantiated reset bypass cells
into ``u_cfg_cdc.u_apb_rst_sync.u_stage1``, where the 1.3 netlist met it.
The 1.4 RTL differs from 1.3 only by the ``REVISION`` register and the
``metal_revision`` wrapper with its eight tie cells. This run synthesized
the 1.4 top twice with the project's synthesis script on 2026-12-24, at
commit c7e7ca4 (the working build of run 40): once from the 1.4 sources as
they are (``build/spare/src``), and once from a copy in which
``metal_revision`` drives its four bits with ``assign metal = 4'd0``
instead of the tie cells. Everything else, the constraints included, was
the same.

1 Result
--------

The estimate lines of the two runs follow::

    1.4 as released:   28294 cells, 7576 of them registers, area 4700.0; the clock of 1000 ps is
                       missed by 60 ps ... the latest path runs from test_mode to
                       u_cfg_cdc.u_apb_rst_sync.u_stage1/D
    Tie cells removed: 28057 cells, 7576 of them registers, area 4649.2; the clock of 1000 ps is
                       met with 6 ps to spare ... the latest path runs from
                       u_chase.u_fma.s1_mant_b[2]$_DFF_P_/QN to u_chase.u_fma.s2_product_low[35]$_DFF_P_/D

The tie cells are the only difference, so their presence brings the 60 ps
estimate about. With them gone the latest path is the FMA's second stage,
as in 1.3. The 1.4.1 RTL gives the same estimate as 1.4 (28,435 cells,
missed by 60 ps on the same path, run 40). The layout meets the period in
both releases, and sign-off judges the path.

2 Not checked
-------------

Why synthesis's estimate takes this path through the tie cells was not
traced. The copy without tie cells was not laid out, since a folded
constant cannot be set in metal (block specification, section 14.2).
