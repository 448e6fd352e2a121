Run 19: further DRC window draws
================================

Sign-off's DRC deck runs on a sample of windows. To look at more of each
die, ``signoff run --only drc --seed N`` was run on the layouts of run 17
at commit 052b94e, each draw in a folder of its own: the slice with seeds
2 and 3 (``-j 4``), the top with seeds 2 and 3 (``-j 8``).

====  =====  =====================  ======  ===============================
Seed  Level  Windows                Result  Markers of stock-block classes
====  =====  =====================  ======  ===============================
2     slice  36 of 78               PASS    23,387 in 11 rules, not judged
3     slice  36 of 78               PASS    22,352 in 12 rules, not judged
2     top    181 of 901             PASS    321,569 in 13 rules, not judged
3     top    181 of 901             PASS    314,585 in 14 rules, not judged
====  =====  =====================  ======  ===============================

With run 17's default draw, that is three draws at each level. The draws
may overlap, and sign-off does not report which windows it took, so the
share of each die that was checked is not known: the three draws ran 108
windows of the slice's 78 and 543 of the top's 901, some of them perhaps
twice. No draw covers the whole die, and no judged marker was found in any.
