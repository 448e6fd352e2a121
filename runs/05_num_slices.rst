Run 05: slice count from the trial netlists
===========================================

The slice count was set from the first synthesis of both levels (runs 03 and
04, commit 4212dc0 plus the first complete RTL), before any layout.

1 Figures
---------

The trial netlists gave these counts.

==============================  ========  ======  ===========
Level                           Cells     Flops   SLVT share
==============================  ========  ======  ===========
``svd_slice``                   10,979    1,964   0.2%
``ulithi_svd`` (slice as box)   25,508    7,369   1.6%
==============================  ========  ======  ===========

The specification planned about 25,000 cells a slice, 19,000 for the top and
219,000 in all as placed. The placed slice of run 04 holds 11,801 cells, so
the design comes to about 8 x 11,800 + 27,000 = 121,000 placed cells at 8
slices, 98,000 at 7 and 86,000 at 6.

2 Decision
----------

NUM_SLICES stays at 8, the count of the allowed range (6 to 8) that comes
nearest the planned 219,000 cells. The remaining difference is not closed by
padding or by cutting function. The planned size in the block specification
(section 1) is corrected to the trial figures instead.

The slice is smaller than planned because its datapath is one rotator of four
24 x 24 products and the two ECC stages, and its storage is in the register
files. The top is larger than planned because of the 32-word output FIFO and
the chase engine's register file, both in flops.

3 Not checked
-------------

Placed cell counts of the top are estimates until the top is placed (run
records of the top level).
