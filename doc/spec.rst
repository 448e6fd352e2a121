==============================
Ulithi-SVD block specification
==============================

1 Design
========

Ulithi-SVD is the bidiagonal QR stage of a dense-SVD engine. It takes an
upper bidiagonal matrix B of order n (up to 64) with its left factor U
(m x n, m up to 128) and right factor V (n x n), runs implicit-shift QR
sweeps until every superdiagonal entry has converged, and returns the
singular values with the updated U and V. The top keeps B in one 64 x 64
two-port SRAM and runs the bulge chase on one FP32 FMA pipeline. Each chase
step produces one right rotation, applied to columns k and k+1 of V, and one
left rotation, applied to the same columns of U. The rotations travel west
to east on a chain through eight identical rotation slices, and every slice
applies them to the rows that it stores.

The design has two levels, named as follows.

=================  ==============  =========  ==========================================
Level              Module          Instances  Contents
=================  ==============  =========  ==========================================
top                ``ulithi_svd``  1          Chase engine, streams, APB, BIST manager
hardened slice     ``svd_slice``   8, all R0  16 rows of U and 8 of V in six SRAMs
=================  ==============  =========  ==========================================

The slice count NUM_SLICES is set once in ``rtl/ulithi_svd_cfg.vh``,
because a hardened block takes no parameter override. U row r and V row r
belong to slice r mod 8, at local row r div 8.

The planned size was about 25,000 cells a slice, 19,000 for the top and
219,000 in all as placed. The trial netlists (run 05 in ``runs/``) hold
10,979 cells and 1,964 flops a slice and 25,508 cells and 7,369 flops in the
top, so the design is about 121,000 cells as placed. NUM_SLICES is 8, the
count of the allowed range of 6 to 8 that comes nearest the plan, and the
planned size is corrected to these figures.

The ports, stream formats, APB registers, chain beats and the outcome of
every meeting of requests are given in the Ulithi-SVD interface
specification. This document gives the function, the units and their
timing, and the physical plan.

2 Operation
===========

A problem runs in four phases.

1. *Commit and input.* After a commit, ``axis_rx`` writes the n words of B
   into ``bd_ram`` and turns every U and V word into a LOAD beat. The chain
   head sends a CFG beat first, so every slice learns m, n and its own
   index.
2. *Chase.* ``chase_ctrl`` runs sweeps. Each sweep tests every
   superdiagonal entry for convergence, picks the lowest unreduced block,
   computes a shift or chooses the zero-shift step, and chases the bulge
   down the block. Every step sends a right (V) and a left (U) ROT beat.
3. *Singular values.* After convergence, or when the sweep limit is
   reached, every negative d_i is made positive and its bit in the sign
   vector is set. The values leave the chain head as DATA beats.
4. *Unload.* The head sends one READ beat for every row of U and then of V.
   The owning slice fills the empty slots behind each READ with the row's
   words. ``axis_tx`` at the chain's east end negates the flagged columns of
   V and sends everything on ``m_axis``.

The chain never stalls. Flow control is by spacing and credits at the
head, so no slice queue or output FIFO can overflow.

3 Chase engine
==============

The chase engine keeps the bidiagonal B in the top's 64 x 64 memory
(``bd_ram``, word i = {e_i, d_i}), runs implicit-shift QR sweeps on it with
one FP32 fused multiply-add pipeline, and sends each step's two plane
rotations to the chain as ROT beats. When every superdiagonal entry has
converged, or the sweep limit is reached, it returns abs(d_i) as the singular
values and the signs of d_i as the sign vector.

A sweep works on one unreduced block: the bottom run of nonzero e_i. It
computes a shift once, then chases the bulge from the top of the block to
the bottom, one step per column pair. Every step sends its right rotation
(applied to V) first and its left rotation (applied to U) second.

The bit-exact reference is ``model/chase.py``. Every arithmetic operation of
the engine is one rounded FMA or one exact exponent operation, in the order
listed in sections 3.4.6 to 3.4.8, and the model executes the same operation
lists (``model/chase_programs.py``) that the microcode is scheduled from.


3.1 Structure
-------------

The engine is built from the units below.

===================  ===============================================================
Unit                 Function
===================  ===============================================================
``chase_ctrl``       Phase sequencer, microcode issue, convergence test, ROT FIFO
``chase_ucode``      Microcode ROM of the shift, step and zero-shift step programs
``chase_regfile``    FP32 registers with clock gates and six operand ports
``fp_fma``           FP32 fused multiply-add, four stages
``fp_expunit``       Pair scaling, power-of-two scaling, exponent maximum, compare
``rsqrt_seed``       Seed table lookup with exponent folding (``fp_rsqrt_rom``)
``rot_quant``        FP32 to Q1.22 conversion of c and s
``bd_ram``           Macro wrapper with BIST collar, held write and forward
``sram_2p_64x64``    Wrapper of ``fakeregfile_64x64``
===================  ===============================================================

``chase_ucode.v`` and ``fp_rsqrt_rom.v`` are generated by
``model/chase_ucode.py``, which also checks the schedule. The register file
holds 16 general registers written by the FMA, four pairs written by the
exponent unit, four pairs written by memory reads and the three seed
registers. Each register has its own clock gate.


3.2 Ports
---------

``chase_ctrl`` is in the core_clk domain with a synchronous active-low reset.
Its ports are listed below.

=======================  =====  ========================================================
Port                     Dir    Description
=======================  =====  ========================================================
``cfg_m``, ``cfg_n``     in     Problem size, n from 1 to 64, stable from start to done
``cfg_sweep_limit``      in     Sweeps allowed, 0 to 65535
``cfg_tol``              in     Convergence tolerance, FP32
``bd_load_*``            in     B word i from the input stream, only while idle
``start``                in     One-cycle pulse after the last B word
``rot_*``                out    ROT payloads, valid and ready handshake
``sv_*``                 out    Singular-value DATA payloads, ceil(n/2) beats
``sign_vec[63:0]``       out    Bit i set where the final d_i < 0
``done``                 out    One-cycle pulse after the last singular-value beat
``limit_hit``            out    The sweep limit ended the problem, valid from done
``sweeps[15:0]``         out    Sweeps of the problem
``busy``                 out    High from start to done
``mem_*``                both   Functional port of ``bd_ram``
=======================  =====  ========================================================

``sign_vec`` is valid from the first singular-value beat until the next
start. ``test_mode`` and ``cfg_m`` are not used by the engine.


3.3 Sweep sequence
------------------

3.3.1 Load and scan
~~~~~~~~~~~~~~~~~~~

While idle, each B word is written to ``bd_ram`` as it arrives, with
subnormal d_i and e_i flushed to zero of the same sign. After ``start`` the
engine reads words 0 to n-1 once, writes e_(n-1) = +0, and finds the largest
exponent field F over d_0 to d_(n-1) and e_0 to e_(n-2). The absolute floor
of the convergence test is tol x 2^(F-150), formed by an exponent operation
(zero when B is zero).

3.3.2 Convergence test
~~~~~~~~~~~~~~~~~~~~~~

Before every sweep all e_i, i = 0 to n-2, are tested in order. e_i has
converged when any of the following holds:

* e_i is zero.
* abs(e_i) <= fma(tol, min(abs(d_i), abs(d_(i+1))), 0), where min picks the
  operand with the smaller magnitude bits.
* abs(e_i) <= the floor of section 3.3.1.

A converged e_i is written back as +0. The comparisons are FP32 comparisons
in which zeros of either sign are equal.

From release 1.5 the test also estimates the smallest singular value of the
block that the sweep will take, with the recurrence of Demmel and Kahan
("Accurate singular values of bidiagonal matrices", SIAM J. Sci. Stat.
Comput. 11(5), 1990) that LAPACK's xBDSQR uses. A run starts at d_0 and
again after every converged e_i, with mu = abs(d_first), and each e_i that
has not converged continues it:

    mu_(i+1) = abs(d_(i+1)) mu_i / (mu_i + abs(e_i))

The bottom block's smallest mu is smin, and its largest abs(d_i) or
abs(e_i) is smax. The recurrence runs in base-2 logarithms in fixed point
with five fraction bits, one e_i per cycle beside the test. The table below
gives its arithmetic, which the model repeats bit for bit. A field of 255
counts as any other.

===============================  ==============================================
Quantity                         Value in units of 1/32
===============================  ==============================================
L(x), log2 of FP32 magnitude x   32 (field - 127) + round(32 log2(1 + (j + 0.5)
                                 / 32)), j the five leading fraction bits; a
                                 zero field gives -16384
L(mu_(i+1))                      L(d_(i+1)) + min(a, 0) - P(a), a = L(mu_i) -
                                 L(e_i), at least -16384
P(a)                             round(32 log2(1 + 2^-((q + 0.5) / 16))), q =
                                 floor(abs(a) / 2) for a >= 0 and floor((-a -
                                 1) / 2) below, zero for q >= 128
L(n)                             32 t + round(32 log2(1 + (j + 0.5) / 32)), t the
                                 highest set bit of n, j its next five bits
Threshold T                      max(-768 - L(abs(tol)), -213) - L(n)
===============================  ==============================================

The estimate selects the zero shift when L(smin) - L(smax) <= T, which is
LAPACK's n tol smin / smax <= max(2^-24, tol / 100) (section 3.4.6) with
the magnitude of tol. LAPACK applies it only for tol >= 0.
Against the recurrence and the test in float64, on 20,000 random blocks of
2 to 64 entries with exponents spread up to +-30 (``model/smin_estimate.py
--check``, run 42), every step is within 0.081 of its log2, log2(smin /
smax) within 0.433, and the 41 decisions that differ all lie within 0.131
of the threshold.

3.3.3 Sweep loop
~~~~~~~~~~~~~~~~

The loop runs as follows, with the sweep count starting at zero:

1. Run the convergence test.
2. If no e_i is nonzero, the problem has converged.
3. If the sweep count equals the sweep limit, the problem ends with
   ``limit_hit`` set. A limit of 0 therefore runs one test and no sweep.
4. Take the block [lo, hi]: hi - 1 is the highest i with e_i nonzero, and lo
   is the lowest index such that e_lo to e_(hi-1) are all nonzero.
5. Run the shift program (section 3.4.6). It decides between the shifted and
   the zero-shift step.
6. Run steps k = lo to hi - 1 (sections 3.4.7 and 3.4.8).
7. Add one to the sweep count and return to 1.

n = 1 needs no test and no sweep. n = 2 has at most one block.

3.3.4 Results
~~~~~~~~~~~~~

After the loop the engine reads d_0 to d_(n-1) twice. The first pass sets
bit i of ``sign_vec`` where d_i has its sign bit set and a nonzero exponent
field. The second pass sends ceil(n/2) beats, sigma_2p in bits 31:0 and
sigma_2p+1 in bits 63:32, with sigma_i = abs(d_i) (the sign bit cleared). For
odd n the upper word of the last beat is zero. Then ``done`` pulses.


3.4 Arithmetic
--------------

3.4.1 Fused multiply-add
~~~~~~~~~~~~~~~~~~~~~~~~

``fp_fma`` returns (+-a x b) + (+-c) with one rounding. The exact result is
rounded to 24 significant bits, to nearest with ties to even, as if the
exponent range were unbounded. A rounded magnitude below 2^-126 gives zero
with the sign of the exact result, and one of 2^128 or above gives infinity.
Subnormal inputs are read as zero of the same sign.

The sign of a zero result follows IEEE 754 for round to nearest: the sum of
two zeros of the same sign keeps that sign, and an exact cancellation gives
+0. A NaN input, infinity times zero, and infinities of opposite sign give
the NaN 0x7FC00000. Other infinite operands give infinity.

The operand path of the engine can modify the first two operands without a
cycle: a can be replaced by abs(a), then halved (the exponent field minus one,
zero when the field is 0 or 1, unchanged when it is 255), and b can be
replaced by 1.0 with the sign of b.

The pipeline has four register stages, so a result can be used by an
operation issued four cycles later (L = 4).

=====  ===============================================================
Stage  Work
=====  ===============================================================
1      Operand select, unpack, special operands, exponent sum
2      Two 24 x 12 partial products, addend alignment in a 76-bit window
3      Three-operand add, magnitude and sign, leading-zero count
4      Normalize, round, flush and pack
=====  ===============================================================

3.4.2 Exponent unit
~~~~~~~~~~~~~~~~~~~

The exponent unit takes one cycle per operation. Scaling a value by 2^s
adds s to a nonzero exponent field, returns zero of the same sign when the
new field is 0 or below, and infinity when it is 255 or above. Zeros stay
zero and fields of 255 are passed unchanged. Its operations are listed below.

=========  ==================================================================
Operation  Result
=========  ==================================================================
PAIR       E = max(field_x, field_y) - 127, outputs x 2^-E and y 2^-E. A pair
           of zeros gives (1.0, 0.0) with E = 0 and the zero flag set.
UP         x 2^E (the sum of one or two saved E), zero when a saved zero
           flag is set
DOWN       x 2^-E
EMAX       Running maximum of exponent fields, restarted by the first use
ZTEST      mu <= p x 2^-24
=========  ==================================================================

The saved E and zero flag of the right pair (ER) and of the left pair (EL)
are kept in two copies each, selected by the parity of k, because a step's
last use of EL comes after the next step's PAIR.

3.4.3 Reciprocal square root
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A reciprocal square root takes one table lookup and four FMAs. For an input
x with exponent e = field - 127 and significand m in [1, 2), the table index
is the parity of e and the five leading fraction bits (64 entries). Each
entry holds an intercept A and a slope B in FP32 for the segment of
m in [1 + j/32, 1 + (j+1)/32]. They describe the chord of
2^(-p/2) m^(-1/2) over the segment, lowered by half its largest error, which
lies where the curve's slope equals the chord's, and are rounded from
float64 to FP32. The lookup subtracts (e - p)/2 from the exponent fields of
A and B (TA, TB) and forms TM = m. Then:

#. y0 = fma(TB, TM, TA)
#. t = fma(x, y0, 0)
#. r = fma(-t, y0, 1)
#. y = fma(y0 / 2, r, y0)

The seed error is below 2^-14.4 and the result error below 2^-23.7 for any
normal input. An input that is zero, infinite or NaN gives TA = TB = TM = 0,
so y = 0 for a zero input and 0x7FC00000 for an infinite or NaN input.

3.4.4 Pair scaling
~~~~~~~~~~~~~~~~~~

Every pair whose norm is taken is first scaled by PAIR, so that the larger
magnitude lies in [1, 2) and the sum of squares lies in [1, 8). The angle of
the pair is unchanged. Only scaled values are squared, so no square leaves
the FP32 range whatever the scale of B. A problem scaled by a power of two gives
bit-identical rotations and singular values scaled by the same power, as
long as no intermediate result leaves the normal range. The scale_lo and
scale_hi cases check this at 2^-60 and 2^60.

3.4.5 Q1.22 quantization
~~~~~~~~~~~~~~~~~~~~~~~~

``rot_quant`` converts c and s to 24-bit two's complement with 22 fraction
bits. The magnitude is rounded to nearest with ties to even and saturated to
0x7FFFFF, and the sign is then applied, so the code is symmetric about zero.
1.0 is exactly 0x400000, and 1 + 2^-23 also rounds to 0x400000. Magnitudes
of 2.0 and above and infinities saturate, and a NaN gives zero. The FP32
values of c and s, not the quantized ones, update B.

3.4.6 Shift program
~~~~~~~~~~~~~~~~~~~

The shift program reads d_lo, e_lo, the trailing entries a = d_(hi-1),
b = e_(hi-1), c = d_hi, and z = e_(hi-2) (zero when hi - 2 < lo). It scales
all six by 2^-S, where S is the largest exponent field of the six inputs
minus 127, and takes the Wilkinson shift mu of the trailing 2 x 2 block of
B^T B. The operations run in this order. Arithmetic rows are single FMAs,
and the others are exponent or table operations.

===  ========================================  ==========
No.  Operation                                 Condition
===  ========================================  ==========
1    S = largest exponent field of the six
     inputs minus 127
2    sd = d_lo 2^-S, se = e_lo 2^-S, sa, sb,
     sc, sz likewise
3    zz = sz x sz
4    t11 = sa x sa + zz
5    bb = sb x sb
6    t22 = sc x sc + bb
7    t12 = sa x sb
8    diff = t11 - t22 (fma(t11, 1, -t22))
9    delta = diff x 0.5
10   tq = t12 x t12
11   rho2 = delta x delta + tq
12   yrho = rsqrt(rho2) (section 3.4.3)
13   rho = rho2 x yrho
14   den = abs(delta) + rho
15   den2 = den x den
16   yden = rsqrt(den2)
17   ratio = tq x yden
18   mu = t22 - ratio x sgn(delta)
19   plo = sd x sd
20   zero = (mu <= plo x 2^-24) or the
     estimate of section 3.3.2
21   f = sd x sd - mu                          shifted
22   g = sd x se                               shifted
23   dk = d_lo x 1 + 0, ek = e_lo x 1 + 0      shifted
24   f = d_lo x 1 + 0, g = e_lo x 1 + 0        zero
25   oc = 1 x 1 + 0                            zero
===  ========================================  ==========

The zero shift is taken when mu <= 2^-24 d_lo^2, where the shift cannot
change the first rotation and would only cost relative accuracy. From
release 1.5 it is also taken when the smallest singular value estimate of
section 3.3.2 is small against the block's largest entry, where a shift
would cost the small singular values their relative accuracy. A zero d_lo
always selects it, since a shifted first rotation of (-mu, 0) is the
identity and the sweep would make no progress. The copies
x 1 + 0 are FMAs, so a negative zero becomes +0.

3.4.7 Shifted step
~~~~~~~~~~~~~~~~~~

A shifted step on columns k and k + 1 starts from the right pair (f, g)
(from the shift program at k = lo, else e_(k-1) and the bulge of the step
before) and from dk, ek (row k after the step before). It reads word k + 1
for d_(k+1) and e_(k+1). The left angle is taken from the pair (q, w), which
is r_R (d_k', bulge) for the scaled right norm r_R, so that both square roots
start near the beginning of the step.

===  ==============================================  ==========
No.  Operation                                       Condition
===  ==============================================  ==========
1    (fs, gs) = (f, g) 2^-ER  (PAIR)
2    q1 = gs x ek
3    q = fs x dk + q1
4    w = gs x d_(k+1)
5    u1 = gs x dk
6    u = fs x ek - u1
7    v = fs x d_(k+1)
8    gg = gs x gs
9    nr = fs x fs + gg
10   yr = rsqrt(nr)
11   (qs, ws) = (q, w) 2^-EL  (PAIR)
12   ww = ws x ws
13   nl = qs x qs + ww
14   yl = rsqrt(nl)
15   cr = fs x yr, sr = gs x yr: ROT V
16   cl = qs x yl, sl = ws x yl: ROT U
17   dk1p = yr x v  (d_(k+1) after right rotation)
18   ekp = yr x u  (e_k after right rotation)
19   t1 = ws x dk1p
20   t = qs x ekp + t1
21   f' = yl x t  (e_k after left rotation)
22   pg = ws x e_(k+1)
23   g' = yl x pg  (new bulge)
24   pe = qs x e_(k+1)
25   ek' = yl x pe  (e_(k+1) after left rotation)
26   h1 = ws x ekp
27   h = qs x dk1p - h1
28   dk' = yl x h  (d_(k+1) after left rotation)
29   m1 = nl x yl
30   m2 = m1 x yr
31   d_k = m2 2^EL  (UP), written
32   rr = nr x yr                                    k > lo
33   e_(k-1) = rr 2^ER  (UP), written                k > lo
34   e_k = f', d_(k+1) = dk', written                k = hi - 1
===  ==============================================  ==========

f', g', dk' and ek' are the next step's f, g, dk and ek. The rotation
coefficients are c_R = f / r and s_R = g / r for the right pair, and
likewise for the left pair, so d_k and e_(k-1) come out non-negative.

3.4.8 Zero-shift step
~~~~~~~~~~~~~~~~~~~~~

The zero-shift step follows the Demmel-Kahan recurrence, in which no
subtraction can cancel. It carries f (d_k times the previous right cosine),
g (e_k), and the previous left rotation (oc, os), with f = d_lo, g = e_lo and
oc = 1 at k = lo. The left pair is the recurrence's pair multiplied by
r_R 2^-ER, which needs no square root of the right pair.

===  ==============================================  ==========
No.  Operation                                       Condition
===  ==============================================  ==========
1    (fs, gs) = (f, g) 2^-ER  (PAIR)
2    gg = gs x gs
3    nr = fs x fs + gg
4    wt = d_(k+1) x gs
5    w = wt 2^-ER  (DOWN)
6    yr = rsqrt(nr)
7    q = oc x nr
8    (qs, ws) = (q, w) 2^-EL  (PAIR)
9    ww = ws x ws
10   nl = qs x qs + ww
11   yl = rsqrt(nl)
12   cr = fs x yr, sr = gs x yr: ROT V
13   f' = cr x d_(k+1)
14   g' = e_(k+1) x 1 + 0
15   rr = nr x yr                                    k > lo
16   rt = rr 2^ER  (UP)                              k > lo
17   e_(k-1) = os x rt, written                      k > lo
18   oc' = qs x yl, os' = ws x yl: ROT U
19   m1 = nl x yl
20   m2 = m1 x yr
21   d_k = m2 2^(EL+ER)  (UP), written
22   d_(k+1) = f' x oc', e_k = f' x os', written     k = hi - 1
===  ==============================================  ==========


3.5 ROT beats
-------------

Each step sends two ROT beats, V first. The payload holds c in bits 23:0,
s in bits 47:24, k in bits 53:48, V in bit 54, and bit 55 set on both beats
of a sweep's first step. Bits 63:56 are zero.

Beats wait in a four-entry FIFO. A step starts only when the beats in the
FIFO and those still owed by started steps number two or fewer, so the FIFO
never overflows. While ``rot_ready`` is low long enough, whole steps are
delayed at a step boundary and the results are unchanged.


3.6 Microcode and cycle budget
------------------------------

3.6.1 Schedule
~~~~~~~~~~~~~~

Each program is a table of slots. A slot can issue one FMA, one exponent
unit operation, one table lookup and one memory read. The table is read one
cycle ahead into registers, so the issue cycle starts from flops. Results are usable
after these latencies:

=====================  ===========================================
Operation              Usable after
=====================  ===========================================
FMA                    4 cycles (the result bus feeds the operands)
Exponent unit, table   1 cycle
Memory read            4 cycles (2 in ``bd_ram``, 2 in the engine)
=====================  ===========================================

The step programs repeat with a fixed period and overlap: operations at
slot t >= P belong to the previous step and run in stage 1 while the next
step runs stage 0. Memory writes and ROT coefficients are taken from the
result of the operation that produces them. The generator checks every
dependence, the values carried from step to step, register lifetimes, the
write port, the order of the ROT beats and the use of each table lookup.

3.6.2 Critical chain
~~~~~~~~~~~~~~~~~~~~

The shifted step repeats every 10L + 2 = 42 cycles. The chain from one
step's f to the next step's f is PAIR (1), gg and nr (2L), the lookup (1),
the seed and Newton FMAs (4L), dk1p and t1 (2L), t (L) and f' (L). The left
chain (q1, q, PAIR, ww, nl, lookup, 4 FMAs) ends at 8L + 3, before t is
ready, so it is not critical.

The zero-shift step repeats every 9L + 2 = 38 cycles. Its right chain
(PAIR, gg, nr, lookup, 4 FMAs, cr, f') and its left chain (q, PAIR, ww, nl,
lookup, 4 FMAs, oc') are 8L + 2 each. The period adds one L so that both
chains fit one FMA pipeline together.

The shift program takes 98 cycles, mostly its two dependent square roots.

3.6.3 Measured figures
~~~~~~~~~~~~~~~~~~~~~~

The figures below are taken by the chase unit testbench at the ROT port
with ``rot_ready`` high. The step interval is the time between the V beats
of consecutive steps of one sweep. The sweep overhead is the time from the
last step's V beat to the next sweep's first V beat.

=============================  ============  =====================
Figure                         Cycles        Limit
=============================  ============  =====================
Step interval, shifted         42            64
Step interval, zero shift      38            64
Sweep overhead                 200 + n       none
Full-size workload (n = 64)    165,914       none
=============================  ============  =====================

The sweep overhead holds the epilogue of the last step, the convergence test
(n + 10 cycles), the block search, the shift program and the first step's
start. A step's last write reaches the macro 64 cycles after its first slot
for the shifted step and 56 for the zero shift, so each step overlaps the
next. A 64-column sweep therefore takes 63 x 42 + 264 = 2,910 cycles.


3.7 bd_ram
----------

``bd_ram`` wraps ``sram_2p_64x64`` with ``mem_collar`` (6-bit addresses) and
the per-macro read register. A read requested in cycle t returns its word in
cycle t + 2. A write requested in cycle t is written at the end of cycle t
unless it meets a read of the same word.

A write that meets a read of its own word, in the same cycle, is held back,
so that the macro never sees a same-word read and write. While held, it
goes to the macro in the first cycle in which no read names its word, and a
later write to the same word is merged into it. A read of a word with a held
or colliding write returns the macro's word with the pending bits merged
under their mask. The read therefore always returns the latest written
value, new bits under the mask and old bits elsewhere. The merge sits in
front of the read register, one multiplexer after the collar. In BIST mode
the merge is off and the collar drives the macro.

The engine itself never reads and writes one word in the same cycle, but
the forward covers any request order at the port.


3.8 Verification
----------------

The model and its checks run from the repository root:

===========================================  ===============================================
Command                                      Check
===========================================  ===============================================
``python3 model/fp32.py``                    FMA against an exact rational reference
``python3 model/rsqrt_table.py``             Seed and Newton error bounds
``python3 model/chase_ucode.py``             Schedule checks, writes the two generated ROMs
``python3 model/gen_cases.py``               Testbench cases, U S V^T and orthogonality
``tb/unit/chase/run_units.sh``               FMA, bd_ram and chase engine unit benches
===========================================  ===============================================

``model/check_math.py`` compares U S V^T with U0 B0 V0^T and U^T U, V^T V
(or U U^T where m < n) with their input values in float64. Its bounds grow
linearly with the rotations applied to a column: each adds at most half an
LSB of rounding and at most 2 LSB from the quantization of c and s, and the
FP32 chase and the convergence test add n tol relative to the largest entry.
A rotation with the sign of s reversed fails the product check by 0.14 to 2.

4 Rotation slice
================

The rotation slice (``svd_slice``) stores 16 rows of U and 8 rows of V and
applies every rotation on the chain to the rows that it owns. U row r and
V row r belong to the slice whose index is r mod 8, at local row r div 8.
Every 24-bit entry carries a 6-bit SEC-DED code, and one 64-bit word holds
the two entries of a column pair. The slice is hardened once and placed
eight times, so it takes no parameters. Its sizes come from
``rtl/ulithi_svd_cfg.vh``.

The slice is built from the following units.

===================  =============================================================
Unit                 Function
===================  =============================================================
``chain_stage``      Chain input and output registers, beat decode, configuration,
                     DATA insertion, STATUS and ECC fields
``upd_ctrl``         Rotation queue, row sequencing, READ sequencing, hazard
                     interlock, stage control
``bank_port`` (x2)   I and W registers, same-word forward, per-macro read
                     registers of one bank
``dec_stage``        Entry select, ECC decode and correction, error counts
``rotator``          Booth digits of c and s, partial products, final add
``merge_stage``      Saturation, ECC encode, word merge and write mask
``mem_collar`` (x6)  BIST muxes, scan bypass, comparator of one macro
``mbist_seq``        BIST sequencer of all six macros
``sram_2p_128x64``   Wrapper of one ``fakeregfile_128x64`` macro
===================  =============================================================

4.1 Ports
---------

All ports are on ``core_clk``, except the scan ports in shift mode.

=====================  ==========  =====  ================================================
Port                   Direction   Width  Function
=====================  ==========  =====  ================================================
``core_clk``           in          1      Core clock, 850 MHz (1 GHz in 1.3)
``core_rst_n``         in          1      Synchronous reset, active low, from the top's
                                          reset pipeline
``test_mode``          in          1      Scan test, static
``scan_en``            in          1      Scan shift enable, also opens every clock gate
``bist_mode``          in          1      BIST owns the macro pins, static
``scan_in``            in          8      Scan chain inputs
``scan_out``           out         8      Scan chain outputs (zero in the RTL, chains
                                          are stitched after placement)
``chain_in_valid``     in          1      Beat valid
``chain_in_op``        in          3      Beat opcode
``chain_in_data``      in          64     Beat payload
``chain_out_valid``    out         1      Beat valid
``chain_out_op``       out         3      Beat opcode
``chain_out_data``     out         64     Beat payload
=====================  ==========  =====  ================================================

4.2 Chain beats
---------------

A beat is taken in every cycle in which ``chain_in_valid`` is high, and the
chain never stalls. Every beat leaves on ``chain_out`` exactly two cycles
after it enters: it is held in the input register at the west edge in the
first cycle and in the output register at the east edge in the second. A
beat that enters in cycle t is therefore seen on ``chain_out`` in cycle
t + 2. The only beats that the slice creates are the DATA beats of a READ
(section 4.11).

The beats and the slice's action on them are the following. Fields not
named are zero when sent by the head.

==========  ==  =====================================  ===========================================
Beat        Op  Fields                                 Action and output
==========  ==  =====================================  ===========================================
CFG         0   [7:0] m (1 to 128), [14:8] n (1 to     Stores m, n and index [17:15] as its own.
                64), [18:15] slice index               Forwards the beat with [18:15] + 1 (mod 16)
LOAD        1   [23:0] entry 2p, [47:24] entry 2p+1,   The owner encodes both entries and writes
                [52:48] pair p, [59:53] row r, [60] V  them (section 4.10). Forwarded unchanged
                (1 V, 0 U), [62:61] inject
ROT         2   [23:0] c, [47:24] s, [53:48] k,        Queued by every slice, applied to the rows
                [54] V (1 right rotation on V, 0 left  that it owns (sections 4.5 to 4.7).
                rotation on U), [55] first step of a   Forwarded unchanged
                sweep (ignored)
READ        3   [59:53] row r, [60] V                  The owner fills the slots behind it with
                                                       DATA beats (section 4.11). Forwarded
                                                       unchanged
DATA        4   any                                    Forwarded unchanged
BIST        5   none                                   Starts the slice's BIST in BIST mode
                                                       (section 4.13). Forwarded unchanged
STATUS      6   [47:0] fail bits, [63] done            Section 4.12
ECC         7   [15:0] corrected, [31:16]              Section 4.12
                uncorrectable
==========  ==  =====================================  ===========================================

The configuration holds until the next CFG beat. Before the first CFG
after reset the slice has index 0 and owns no rows, so ROT beats are taken
and dropped, LOAD beats of rows with r mod 8 = 0 are written, and a READ of
such a row gives one DATA beat.

4.3 Storage
-----------

Column pair p holds columns 2p and 2p+1 in one word with the following
layout. Each codeword has its entry in bits 23:0 and its check bits in
bits 29:24.

=======  ======================================
Bits     Content
=======  ======================================
29:0     Codeword of entry 2p (column 2p)
59:30    Codeword of entry 2p+1 (column 2p+1)
63:60    Zero
=======  ======================================

Even pairs are held in bank 0 and odd pairs in bank 1. Each bank has three
two-port 128 x 64 macros with a per-bit write mask. The local macro numbers
are used in STATUS beats and in the BIST macro map.

=====  ====  ======================  ==================================
Macro  Bank  Rows                    Instance
=====  ====  ======================  ==================================
0      0     U local rows 0 to 7     ``u_bank0.g_macro[0].u_ram``
1      0     U local rows 8 to 15    ``u_bank0.g_macro[1].u_ram``
2      0     V local rows 0 to 7     ``u_bank0.g_macro[2].u_ram``
3      1     U local rows 0 to 7     ``u_bank1.g_macro[0].u_ram``
4      1     U local rows 8 to 15    ``u_bank1.g_macro[1].u_ram``
5      1     V local rows 0 to 7     ``u_bank1.g_macro[2].u_ram``
=====  ====  ======================  ==================================

Pair p of local row l is held in bank p mod 2 at address
(l mod 8) x 16 + p div 2. A write mask bit of 1 writes its data bit.

4.4 Pipeline
------------

A row update reads one word (k even) or one word in each bank (k odd),
rotates the two entries and writes the result back six cycles after the
read. The stages are the following.

=====  ===========================================================================
Stage  Work
=====  ===========================================================================
S      Issue: queue head, row select, interlock, read address (``upd_ctrl``)
I      Address register to the macro pins through the collar mux only
M      Macro access, scan bypass mux, forward mux, per-macro read register
D      Macro select, entry select, ECC decode and correction, Booth digits of c, s
X1     Partial products and carry-save compression
X2     Final add with rounding
E      Saturation, ECC encode, word merge, write mask
W      Write data, mask and address register to the macro pins through the collar
       mux
=====  ===========================================================================

The first row of a ROT beat that enters ``chain_in`` in cycle t, with the
queue empty, passes the stages in these cycles. Row j of the beat follows j
cycles later unless the interlock holds it.

==========================  =========
Event                       Cycle
==========================  =========
Input register              t + 1
S                           t + 2
I (read)                    t + 3
M, D, X1, X2, E             t + 4 to t + 8
W (write)                   t + 9
New word readable from      t + 10
==========================  =========

The read-to-write-back latency is six cycles (I to W). The memory read
cycle holds the macro access, the collar's bypass mux and the forward mux
before the read register.

4.5 Update sequencing
---------------------

Every slice queues every ROT beat in a four-entry queue. The beat is
written into the queue at the end of its input-register cycle. Rows are
issued from the oldest beat, one row update per cycle, in ascending local
row order. A U beat updates local rows l with 8 l + index < m, and a V
beat local rows l with 8 l + index < n. A beat without a row in this slice
leaves the queue in one cycle without issuing.

A queue entry stays allocated until the last row of its beat has passed
the D stage, where c and s are read from it. A ROT beat that arrives while
four entries are allocated is lost. The queue cannot overflow when the two
ROT beats of a step enter back to back and the first beats of consecutive
steps are at least max(R, 6) cycles apart, where R is the slice's row
updates per step (its U rows plus its V rows, 24 at m = 128 and n = 64).
The chase's own step of about 42 cycles meets this in every case.

4.6 Interlock and forward
-------------------------

A row update may read a word that an earlier update still has to write,
because consecutive chase steps share a column. The interlock in
``upd_ctrl`` compares the words of the row at the queue head (same V or U,
same local row, same column pair) with every write-back in stages I to X2
during its S cycle. While one matches, the issue is held, so the row never
reads in a cycle in which its word has a write in stages M to E. The row
issues in the S cycle in which the write reaches E, so its I cycle is the
write's W cycle.

In that cycle the macro sees a read and a write of the same word, and its
read data is undefined. ``bank_port`` compares the I-stage read and the
W-stage write of each macro. On a match it keeps the written word, and in
the next cycle (M) the read register takes that word instead of the macro
data. The forwarded word is the whole word that the update wrote: the new
codewords under the mask and, for odd k, the untouched half exactly as the
writing update read it. A write that ECC cancelled (section 4.9) is not
forwarded, and the read takes the macro data, which then holds the old
word. Held issues delay later rows but change no result.

4.7 Rotation arithmetic
-----------------------

For each owned row, with x in column k and y in column k+1 (k + 1 < n),
the slice computes

* x' = sat(floor((c x + s y + 2^21) / 2^22)),
* y' = sat(floor((c y - s x + 2^21) / 2^22)),

where c, s, x and y are 24-bit two's complement values in Q1.22 (1.0 is
0x400000), the products and sums are exact, the division rounds half up
and sat() saturates to the range -2^23 to 2^23 - 1. The Python function
``rotate`` in ``model/slice_arith.py`` gives the same results bit for bit.

For even k, x and y are the two entries of pair k/2. For odd k, x is the
upper entry of pair (k-1)/2 and y the lower entry of pair (k+1)/2, in the
other bank, and each of the two words is written with a half mask.

4.8 SEC-DED code
----------------

Each entry is coded by a (30,24) Hsiao code. Check bit j (codeword bit
24 + j) is the XOR of the data bits in the following table. Every data bit
has a column of weight 3 or 5, and every column is different.

=========  ========  ==========  =============================================
Check bit  Code bit  Data mask   Data bits
=========  ========  ==========  =============================================
c0         24        0xE12CB7    0 1 2 4 5 7 10 11 13 16 21 22 23
c1         25        0xD2555B    0 1 3 4 6 8 10 12 14 17 20 22 23
c2         26        0xB49A6D    0 2 3 5 6 9 11 12 15 18 20 21 23
c3         27        0x78E38E    1 2 3 7 8 9 13 14 15 19 20 21 22
c4         28        0xFF03F0    4 5 6 7 8 9 16 17 18 19 20 21 22 23
c5         29        0xFFFC00    10 to 23
=========  ========  ==========  =============================================

The syndrome is the stored check bits XOR the check bits of the stored
data. The decoder gives one of three results.

=================================================  ================  =====================
Syndrome                                           Result            Entry given
=================================================  ================  =====================
Zero                                               Clean             Stored data
Equal to the column of a data bit                  Corrected         Data with that bit
                                                                     inverted
Weight 1 (check bit error)                         Corrected         Stored data
Any other                                          Uncorrectable     Stored data bits
=================================================  ================  =====================

4.9 Error counts and write cancel
---------------------------------

The slice keeps two 16-bit counts, corrected and uncorrectable. They start
at zero after reset, saturate at 0xFFFF and are never cleared otherwise.
Every decode of an entry that is used counts once: both entries of a row
update, and on a READ entry 2p and, where 2p + 1 < n, entry 2p+1. The
half that an odd-k update leaves is not decoded. A decode in the D stage in
cycle d is included in every ECC beat that enters ``chain_in`` in cycle
d + 1 or later.

A corrected entry is used as corrected, so a row update writes it back
corrected and re-encoded. When either entry of a row update is
uncorrectable, both writes of that update (one word for even k, two for
odd k) are cancelled. The bad entry then stays in memory, still
detectable, and its neighbour keeps its old value. Other rows of the same
ROT beat are updated as usual.

4.10 LOAD
---------

A LOAD beat is taken by the slice that owns row r. In its input-register
cycle (t + 1 for a LOAD entering in cycle t) both entries are encoded, and
the word {4'b0, code(2p+1), code(2p)} is written in cycle t + 2 with a full
mask, into bank p mod 2 of the macro and address of section 4.3. The word
is readable from cycle t + 3. The inject field then alters the codeword of
entry 2p as follows.

======  ===========================================
Inject  Effect on codeword of entry 2p
======  ===========================================
0       None
1       Bit 0 inverted (a single error)
2       Bits 0 and 1 inverted (an uncorrectable error)
3       Bit 0 and bit 1 inverted, as for 2
======  ===========================================

4.11 READ and fill timing
-------------------------

A READ beat is taken by the slice that owns row r. It fills the ceil(n/2)
slots that start four slots behind the READ with one DATA beat for each
column pair p in ascending order. For a READ that enters ``chain_in`` in
cycle t, the READ leaves in cycle t + 2 and the DATA beat of pair p leaves
in cycle t + 6 + p. The DATA payload is the following.

=======  ===================================================================
Bits     Content
=======  ===================================================================
23:0     Entry 2p, corrected (the stored data bits when uncorrectable)
47:24    Entry 2p+1, decoded alike, or zero when 2p + 1 = n
63:48    Zero
=======  ===================================================================

The pair p word is read in cycle t + 2 + p (I), so the fill takes the word
as it stands then. A READ does not write back corrected entries.

4.12 STATUS and ECC beats
-------------------------

A STATUS beat is built by position, so it needs no CFG. The slice shifts
the incoming fail field by its six macros and inserts its own fail bits at
the low end.

=======  ================================================================
Bits     Output
=======  ================================================================
47:0     (in[47:0] << 6) | own_fail[5:0], bit j for local macro j
62:48    Zero
63       in[63] & own_done
=======  ================================================================

own_done is 1 when the slice's BIST has finished since the last BIST beat,
and 0 after reset until a run finishes. own_fail is the sticky fail bit of
each collar, cleared at the start of a run and by reset.

An ECC beat adds the slice's own counts with saturation.

=======  ================================================================
Bits     Output
=======  ================================================================
15:0     min(in[15:0] + corrected, 0xFFFF)
31:16    min(in[31:16] + uncorrectable, 0xFFFF)
63:32    in[63:32]
=======  ================================================================

4.13 BIST
---------

A BIST beat starts the slice's sequencer (``mbist_seq``) when
``bist_mode`` is 1, and is ignored otherwise. It tests all six macros at
once at the core clock. The sequencer writes on the write port and reads
on the read port. In a step it reads word a(i) and writes word a(i - 1),
so the two ports never meet on one word. Each element has 129 steps, the
last one without a read. A read result reaches the collar's comparator two
cycles after the read.

The sequence has 18 elements. Data patterns are 0, 1 (all ones), E (even
bits set, 0x5555...) and O (odd bits set, 0xAAAA...). Elements 0 to 4 are
March C- on solid data, elements 5 to 10 March C- on stripes, with the
final read of each background merged into the next write, and elements
11 to 17 the write-mask pass, in which every bit is once written through
the mask to each value and once kept against a masked-off write of the
opposite value.

=======  =========  ========  =======  ====  =========
Element  Direction  Read      Write    Mask  Memory
=======  =========  ========  =======  ====  =========
0        up                   0        all   0
1        up         0         1        all   1
2        up         1         0        all   0
3        down       0         1        all   1
4        down       1         0        all   0
5        up         0         E        all   E
6        up         E         O        all   O
7        up         O         E        all   E
8        down       E         O        all   O
9        down       O         E        all   E
10       up         E         0        all   0
11       up         0         1        E     E
12       up         E         0        O     E
13       up         E         1        O     1
14       up         1         0        E     O
15       up         O         1        O     O
16       up         O         0        O     0
17       up         0                        0
=======  =========  ========  =======  ====  =========

A run takes 18 x 129 + 6 = 2,328 cycles. For a BIST beat that enters
``chain_in`` in cycle t, done is reported by STATUS beats that enter in
cycle t + 2,327 or later, with the final fail bits. The top reuses the
sequencer with 64 words, where a run takes 18 x 65 + 6 = 1,176 cycles.

Each macro has a collar (``mem_collar``). When ``bist_mode`` is 1 the
collar gives the macro's address, enable, data and mask pins to the BIST
bus, and otherwise to the slice. When ``test_mode`` is 1 the collar
replaces the macro's read data with its write data, so that the read
registers capture known values in scan test. The comparator sets the
sticky fail bit when a checked read register differs from the expected
word. An assertion in the collar, outside synthesis, fails when BIST
reads and writes one word in the same cycle.

4.14 Resets, clocks and test
----------------------------

``core_rst_n`` is synchronous. A cycle with ``core_rst_n`` low drops the
beats in the input and output registers, so the beats that enter in that
cycle and in the cycle before it are lost and ``chain_out_valid`` is low
in the following cycle. It empties the queue and the pipeline, stops READ
fills and a BIST run, and clears the configuration (index 0, no rows), the
ECC counts and the BIST done and fail bits. The macros keep their contents,
but a row whose update was in flight may hold a partial result. A beat in
the first cycle after reset is taken normally.

Only control registers are reset. Data registers (pipeline data, queue
entries, read registers) are loaded through kit clock gates behind
``clk_gate``, which are open during reset and while ``scan_en`` is 1. The
chain input register is loaded every cycle, so that no clock gate enable
comes from a port.

4.15 Rules for the chain head
-----------------------------

The slice relies on the head for the following. The outcome when a rule is
broken is given for each.

* ROT spacing as in section 4.5. A beat beyond four allocated entries is
  lost.
* No LOAD while a ROT beat is queued or a row update is in flight. A LOAD
  that meets an update in the E stage is lost, and an update may use the
  word as it was before the LOAD.
* No READ before every row update has been written. A READ that enters
  ``chain_in`` in cycle t reads pair p in cycle t + 2 + p, and a write in
  that cycle is forwarded, so the head may send it when the last update's
  W cycle is no later than t + 2.
* The four slots behind a READ and its ceil(n/2) fill slots are left
  empty, and the fill windows of two READs do not overlap. A beat in a
  fill slot is replaced by the DATA beat.
* No CFG while a row update or a fill is in progress.
* No LOAD, ROT or READ while ``bist_mode`` is 1, because the macros belong
  to BIST then.

5 Top level
===========

The top (``ulithi_svd``) holds the chase engine and the two ends of the
chain. ``axis_rx`` unpacks the input stream at the west end, ``chain_src``
merges every beat that enters slice 0, and ``axis_tx`` takes the result
from slice 7 at the east end and sends it on ``m_axis``. The APB registers
live in the ``apb_clk`` domain, and every access to a core register passes
``cfg_cdc``. The top's own core logic and the slices leave reset in the
same cycle.

The top contains the following units besides the chase engine and the
slices.

==================  ===============================================================
Unit                Function
==================  ===============================================================
``axis_rx``         Input stream, part counters, B words, LOAD payloads, start
``chain_src``       Chain head: beat scheduler, LOAD queue, credits, STEP_MAX,
                    CYCLES
``axis_tx``         Chain tail: result counters, sign negation, output FIFO,
                    ``m_axis``, STATUS and ECC beats
``apb_regs``        APB3 slave and the APB-domain registers
``cfg_cdc``         Every crossing between ``apb_clk`` and ``core_clk``
``core_regs``       Commit, problem settings, STATUS, ECC_COUNT, core read data
``mbist_ctrl``      BIST manager with the top macro's ``mbist_seq``
``core_rst_pipe``   Core reset fan-out
``gated_fifo``      FIFO with clock-gated storage, used at both chain ends
``sat_negate``      Saturating negation of one Q1.22 entry
==================  ===============================================================

5.1 Clock roots and reset pipeline
----------------------------------

``core_clk`` and ``apb_clk`` each pass a ``clk_mux`` that selects
``test_clk`` when ``test_mode`` is high. Every flop of the block sits behind
one of these two roots.

``core_rst_n`` passes ``rst_sync`` in the core domain and then
``core_rst_pipe``. Its first stage is a single flop next to the
synchronizer. Its second stage has one flop for each slice and one each
for the top's west end (chase engine, ``bd_ram``, ``axis_rx``,
``chain_src``), middle (``cfg_cdc``, ``core_regs``, ``mbist_ctrl``) and
east end (``axis_tx``), all loaded from the first stage. Every core flop
therefore enters and leaves reset in the same cycle, four ``core_clk``
cycles after the pin. ``apb_rst_n`` passes ``rst_sync`` in the APB domain
and reaches the APB logic two ``apb_clk`` cycles after the pin. In scan
test ``rst_sync`` passes the pin straight through. Its select is built from
an inverter and an AND-OR cell, like ``clk_mux``, so that outside scan
test no gate joins the pin to the logic behind the synchronizer.

``s_axis_tready`` and ``m_axis_tvalid`` are gated with the ``core_rst_n``
pin itself, so both streams close as soon as the pin falls, before the
core logic has entered reset.

5.2 Input stream
----------------

``axis_rx`` counts beats from the committed m and n, with part, row and pair
counters that advance on every accepted beat. ``s_axis_tready`` is a
register. It rises when a commit is armed (section 5.7), no problem runs,
``bist_mode`` is low and the LOAD queue has room, and it stays high while
beats of the problem remain and the queue has room. It falls after the last
beat of the V part. From release 1.5 it rises only once ``busy`` has been
low for a cycle, so the first beat finds the size registers holding its own
problem's m and n (section 16.1).

An accepted beat is registered with its part, row and pair, and one cycle
later it is turned into one of the following words.

==========  ============================  ==============================================
Part        Destination                   Contents
==========  ============================  ==============================================
B           ``chase_ctrl`` bd_load port   Word i = {e_i, d_i}, with e_(n-1) set to zero
U, V        LOAD queue of ``chain_src``   LOAD payload of section 7 of the interface
                                          specification, the upper entry zero in the
                                          last pair of a row for odd n
==========  ============================  ==============================================

The inject field is 1 or 2 when ``INJECT0`` (checked first) or ``INJECT1``
is enabled and names the word's pair, row and part, as its ``DOUBLE`` bit
says, and 0 otherwise. A ``tlast`` that differs from the count on any beat
sets ``STATUS.FRAME_ERR``, and the count still governs.

Once the last beat has been accepted, its words have left ``axis_rx`` and
the LOAD queue is empty, ``axis_rx`` sends the start pulse to the chase
engine. Every LOAD beat has then been sent.

5.3 Chain head
--------------

``chain_src`` places at most one beat in each cycle into the head register,
which drives slice 0's chain input. It chooses by fixed priority among the
beats that are ready, as the following table gives.

========  ==========  ===================================================================
Priority  Beat        Ready when
========  ==========  ===================================================================
1         CFG         A problem has taken its first input beat (once per problem)
2         ROT         ``chase_ctrl`` offers one and the spacing of its kind has elapsed
3         BIST        ``mbist_ctrl`` asked for one
3         STATUS      ``mbist_ctrl`` asked for one and no BIST beat waits
3         ECC         ``CTRL.ECC_POLL`` asked for one and no BIST or STATUS beat waits
4         LOAD        The LOAD queue is not empty
5         DATA        ``chase_ctrl`` offers a singular-value word and a credit is free
6         READ        Unload has begun, the drain has elapsed, ceil(n/2) credits are
                      free and ceil(n/2) cycles have passed since the previous READ
7         ECC         The last READ has been sent and no fill slot is still ahead
========  ==========  ===================================================================

No beat of any kind is placed in a slot that a READ has left for its row.

*CFG.* The data holds the committed m in bits 7:0, n in bits 14:8 and slice
index 0.

*LOAD.* Payloads from ``axis_rx`` wait in an 8-entry queue. The queue
reports room while it holds three entries or fewer, because up to five
beats accepted before ``s_axis_tready`` falls can still arrive.

*ROT.* V beats (bit 54 set) and U beats are spaced separately. A beat of
either kind leaves no sooner than S cycles after the previous beat of the
same kind, with S = ceil(m/8) + ceil(n/8), one step's update count in
slice 0. S is at most 24.

*Singular values.* Each DATA beat takes one credit.

*Drain.* Every LOAD and ROT beat restarts a drain of S + 24 cycles, 24
cycles being the margin for the slice pipeline. The first READ waits for
the drain and for the chase engine's done pulse, which comes after its last
singular-value beat.

*READ.* One READ is sent for each U row 0 to m-1 and then for each V row
0 to n-1, with the row in bits 59:53 and V in bit 60. A READ sent in slot t
takes ceil(n/2) credits and leaves slots t+4 to t+3+ceil(n/2) empty for the
owner's DATA beats. The next READ waits at least ceil(n/2) cycles and for
its own slot to be free.

*ECC.* After the last READ, an ECC beat with zero counts is sent once all
fill slots have passed. A pending ``ECC_POLL`` beat sent then serves as
this beat too.

*Credits.* The counter starts at 32, the output FIFO depth, and rises by one
for every word that leaves ``m_axis``. Since every word enters the FIFO
against a credit taken at the head, the FIFO never overflows and the chase
never waits for the output.

``chain_src`` also measures two figures. ``STEP_MAX`` is the longest
interval, in cycles, between two consecutive V ROT beats of one sweep
(bit 55 starts a sweep and its interval is not counted), saturating at
65535. It is cleared when a problem takes its first beat. ``CYCLES`` is the
number of ``core_clk`` edges from the edge that takes a problem's first
input beat to the edge that takes its last output beat, the difference of
the two edges' numbers. It is stored when the problem has ended.

5.4 Chain tail and output stream
--------------------------------

``axis_tx`` registers the beats that leave slice 7. A CFG beat reloads m
and n and clears the result counters, so the tail needs no other wiring for
the problem size. DATA beats pass two further registers, in which the
following happens.

* The part, row and pair counters mark the last beat of the singular
  values, of U and of V, which sets ``tlast``.
* In the V part, each entry of pair p whose column (2p or 2p+1) has its bit
  set in the chase engine's sign vector is negated with saturation, so that
  0x800000 becomes 0x7FFFFF. Bits 63:48 pass unchanged.

The words then enter a 32-word FIFO whose storage words are clock-gated
registers, and an output register drives ``m_axis``. Every word that
leaves ``m_axis`` returns one credit to the head, one cycle later, and
passes one more register at the head.

STATUS beats go to ``mbist_ctrl`` and ECC beats to the ``ECC_COUNT``
register. A problem ends when its last output word has left and an ECC beat
has arrived after its last DATA beat. The end clears ``STATUS.BUSY``, sets
``STATUS.DONE`` and sets ``STATUS.UNCORR`` when the uncorrectable count has
risen since the problem took its first beat.

5.5 APB register block
----------------------

``apb_regs`` decides a transfer on the first cycle in which ``apb_psel`` is
high, which is the setup phase, and registers ``apb_pready``,
``apb_pslverr`` and ``apb_prdata``. A transfer to an APB-domain register or
one that is refused completes in the first access cycle, with no wait
state. A transfer to a core register starts a request in ``cfg_cdc`` and
completes when its acknowledge returns, after four to six wait states.
``apb_pready`` stays high until an access cycle (``apb_psel`` and
``apb_penable`` both high) has taken the response, and only then does the
block return to idle and decide the next transfer.
A transfer that is still held when an APB reset ends is decided again and
completes normally.

Writes are checked against the ranges in the following table. A refused
write has no effect, and a refused read returns zero.

================  ==========================================================
Register          Write accepted when
================  ==========================================================
``M``             1 to 128
``N``             1 to 64
``SWEEP_LIMIT``   Bits 31:16 are zero
``TOL``           Always
``INJECT0/1``     Bits 31:15 are zero
``CTRL``          Bits 31:3 are zero and at most one of bits 2:0 is set
================  ==========================================================

In release 1.0 an address above 0x038, in bits 11:6, or not word aligned
is unmapped. Release 1.1 also maps 0x040 and 0x044 (section 11), and
release 1.4 maps 0x0FC (section 14.1). Writes to ``ID``, to ``REVISION``
and to the read-only core registers are refused. A read
of ``CTRL`` returns zero through the core path, and a ``CTRL`` write of
zero has no effect. The refusals that depend on core state (a second
commit, ``COMMIT`` with ``bist_mode`` high, ``BIST_START`` with
``bist_mode`` low or while a problem or BIST runs) are decided in
``core_regs``.

5.6 Clock-domain crossings
--------------------------

Every signal that crosses between ``apb_clk`` and ``core_clk`` passes
``cfg_cdc``, as the following table lists.

=================================  ============  ==============================================
Signal                             Direction     Method
=================================  ============  ==============================================
Request                            APB to core   ``sync_2ff``
Acknowledge                        core to APB   ``sync_2ff``
Register select, write, command    APB to core   Held by the APB side while the request is
and the six settings                             high, sampled after the synchronized request
Read data and error                core to APB   Held in the core while the acknowledge is
                                                 high, sampled after the synchronized
                                                 acknowledge
Core reset state                   core to APB   ``sync_2ff`` of the core logic's reset
APB reset state                    APB to core   ``sync_2ff`` of the APB logic's reset
``bist_done``                      core to APB   ``sync_2ff``
``bist_fail``                      core to APB   Sampled on the synchronized rising edge of
                                                 ``bist_done``
=================================  ============  ==============================================

The handshake has four phases and one request in flight. The APB side
raises the request only after the previous acknowledge has fallen. The core
side executes a request on the rising edge of its synchronized copy, returns
the response one cycle later and raises the acknowledge, and drops the
acknowledge when the request falls. An APB reset drops the request, which
never starts an access.

While the core is in reset, its acknowledge follows the request with the
error set, so an access whose request reaches the core during its reset
ends with ``apb_pslverr`` and never waits. A request that the core saw
during its reset is never executed after it. An access in flight when a
core reset begins therefore either ends so, or completes normally before
or after the reset. An access that starts while the synchronized core reset
state shows a reset is refused at once without a request.

``bist_done`` and ``bist_fail`` are registered in the APB domain. Both are
low during an APB reset and show the BIST state again within three
``apb_clk`` cycles after the pin rises.

5.7 Core registers and commit
-----------------------------

``core_regs`` executes the core-domain accesses. ``CTRL.COMMIT`` copies
the six settings from the APB registers into pending registers and sets
``STATUS.COMMIT_PENDING``. The commit is armed three cycles later, and only
an armed commit opens ``s_axis_tready``. While the APB reset state shows a
reset, the pending commit is cancelled. Because a commit captured while an
APB reset changes the settings is cancelled before it is armed, a problem
never starts with settings that were not committed.

The current problem's settings follow the pending ones while no problem
runs and are frozen from the cycle after the first input beat, so software
can commit the next problem at any time after that beat. ``ECC_COUNT``
takes the counts of every ECC beat that reaches the tail.

5.8 BIST management
-------------------

``CTRL.BIST_START`` clears the 49 results, the timeout and ``BIST_DONE``,
sets ``BIST_BUSY``, asks ``chain_src`` for one BIST beat and starts the top
macro's ``mbist_seq``, whose bus drives ``bd_ram``'s BIST port. Every 256
cycles after that, ``mbist_ctrl`` asks for one STATUS beat. Each STATUS
beat that returns to the tail stores its 48 fail bits and its done bit.

The run ends when a returned done bit is set and the top sequencer has
finished, or after 20,000 cycles. At the end the results, ``BIST_DONE``
and ``BIST_FAIL`` are set together. The fail bits are mapped from their
position in the STATUS field to macro numbers as the following table gives.

==================  ====================  ====================================
Source              STATUS bits           Result bits (macro numbers)
==================  ====================  ====================================
Slice s, macro j    6(7 - s) + j          6s + j
Top macro           ``bd_ram`` b_fail     48
Timeout             .                     ``BIST_TIMEOUT``, and ``BIST_FAIL``
==================  ====================  ====================================

``BIST_FAIL`` is the OR of the 49 result bits and the timeout. A timeout
stores the fail bits of the last STATUS beat that returned.

5.9 Resets
----------

Each reset can be asserted alone, with the following outcome at the top.

===================  ===========================================================
Reset                Outcome
===================  ===========================================================
``core_rst_n``       ``s_axis_tready`` and ``m_axis_tvalid`` fall with the pin.
                     Four cycles later the chain ends, the LOAD queue, the
                     output FIFO, the credits, the pending commit, the problem
                     status, ``ECC_COUNT``, ``STEP_MAX``, ``CYCLES`` and the
                     BIST results are cleared with every slice. A core
                     register access whose request reaches the core while the
                     core is in reset ends with ``apb_pslverr`` and has no
                     effect. One in flight when the reset begins either ends
                     so, or completes normally, and its command then ran
                     before the reset, which clears it, or after it. The APB
                     registers keep their values.
``apb_rst_n``        Two cycles after the pin the APB registers return to their
                     reset values, ``apb_pready`` is held low, and the BIST pins
                     are low. The core cancels a commit that has not met its
                     first beat, and a running problem finishes with its own
                     settings.
===================  ===========================================================

6 Cycle budgets
===============

The step bound of 64 cycles is read as the interval between the first ROT
beats of two consecutive steps of one sweep. This interval sets the sweep
time, 63 x 64 = 4,032 cycles for a full 64-column sweep. A step's span,
from its first FMA operation to the last row write in the far slice,
overlaps the following steps and is longer. The bench reads the longest
interval from ``STEP_MAX`` and prints it as ``FIGURE step_cycles``.

The latency bounds of the specification and the planned values are the
following.

====================================  =========  ============
Bound                                 Limit      Plan
====================================  =========  ============
Step interval                         64         42 (10L + 2)
Zero-shift step interval              64         38 (9L + 2)
Slice read to write-back              9          6
Slice pass-through                    3          2
BIST, whole design                    20,000     about 3,000
====================================  =========  ============

A step at 8 slices needs 24 update cycles per slice (16 U rows and 8 V
rows), well inside the chase's own 42 cycles, so the chase sets the step
interval.

7 Clocks, resets and modes
==========================

The block has three clocks.

============  ============  ===========  =============================================
Clock         Source        Period       Clocks
============  ============  ===========  =============================================
``core_clk``  pin           1.176 ns     Top core logic and every slice (1.000 ns from 1.3)
``apb_clk``   pin           10 ns        APB registers and the BIST status pins
``test_clk``  pin           10 ns        Every flop in scan shift, through a clock mux
============  ============  ===========  =============================================

``apb_clk`` is asynchronous to ``core_clk``. The only crossings are the
request and acknowledge handshake of ``cfg_cdc``, the two reset
synchronizers, the synchronized core reset state on the APB side, and the
BIST status, where ``bist_done`` is synchronized alone and ``bist_fail`` is
captured on its synchronized rising edge. Release 1.1 adds the interrupt's
event toggles (section 11.2).

The three sign-off modes are set by static pins.

=========  =============  =============  =============  =====================
Mode       ``test_mode``  ``scan_en``    ``bist_mode``  Clocks
=========  =============  =============  =============  =====================
func       0              0              0              core_clk, apb_clk
mbist      0              0              1              core_clk, apb_clk
shift      1              timed          0              test_clk
=========  =============  =============  =============  =====================

ASAP7's scan flops have no asynchronous reset, so every flop takes a
synchronous reset. ``core_rst_n`` and ``apb_rst_n`` each pass a two-flop
synchronizer. The core reset is then pipelined to every slice and to the
top's own core logic from the same stage, so the whole core leaves reset in
one cycle and no beat reaches a slice that is still in reset. Only control
registers are reset. Clock gates are kit ICG cells behind ``clk_gate`` and
are open during reset. From release 1.2 the register files' clocks are
gated too, inside their wrappers (section 12). What each reset alone does is given in the interface
specification, section 10.

8 Test
======

Every slice has eight scan chains, stitched inside the slice after a first
placement so that they are the same in all eight instances. The top adds
24 chains of its own, with the APB-domain flops on a chain apart from
the core's (scan bit 64; bits 65 to 87 hold the core's). Each chain holds
the flops of one clock root, so no two clocks meet in a chain and no lockup
latch is needed. No chain is longer than 400 flops and none ends on a
synchronizer's first stage. ``scan_in`` and ``scan_out`` are 88 bits wide.

Each macro has a collar (``mem_collar``) that muxes the BIST bus onto its
address, data and mask pins, bypasses the read data with the write data in
scan test, and compares the read data with the expected word. One BIST
beat starts every slice's sequencer and the top's own at once. Every
sequencer runs March C- over both ports and a write-mask pass, as given in
section 4.13. The top collects the results as given in the interface
specification, section 11.

9 Floorplan and power
=====================

The die is a rectangle of about 3:1, wide, between the west and east
neighbours. The eight slices stand in one unflipped row along the north
side, with 12 um channels between them. The top's logic and its macro sit
in a 32 um strip along the south edge: the chase engine and ``bd_ram`` at
the west end next to slice 0's chain input, APB, resets, the clock root and
BIST in the middle, and ``axis_tx`` at the east end under slice 7's chain
output. The top macro (8.36 x 28 um, pins on one 28 um edge on M4) stands
upright in MY, so its pins face east towards the chase engine.

In each slice the six macros (8.36 x 33.6 um each) stand in two columns of
three in the north part, bank 0 on the west edge and bank 1 on the east
edge, with their pins facing the datapath between them. The chain pins are
on the west and east edges on M4 at the same heights, and the test and
clock pins on the south edge on M5.

The outlines follow from the netlist as it enters placement, at the RTL
freeze. The slice's cells and six register files cover 3,333.7 um2 after
synthesis and 3,476.8 um2 once every flop is a scan flop, so the starting
utilization of 53% asks for a core of 6,560 um2. Both core sides are kept on
the 2.16 um grid, which is the row pair and M4 step in y and the M5 strap
pitch in x, so that the east macro column meets the M5 straps as the west
one does. Of the grid points next to the plan's 64:150 shape, 54.000 x
120.960 um comes nearest 53% (53.23% at the floorplan, 53.32% as placed,
run 21), and four rows of margin all round make the slice 56.160 x
123.120 um (6,914 um2). The top's width is eight slices and seven channels
of 12.000 um (the slice pitch of 68.160 um is on the 0.192 um track grid)
plus 5.4 um margins, 543.672 um. Its height is a slice, the 32 um strip and
the margins, 166.050 um (90,277 um2), which gives 3.27:1.

The channels carry a soft placement blockage, so only repair buffers enter
them. Slices route signals on M1 to M6 and the top on M7. M8 and M9 carry
power.

The IR-drop limit of 3% per rail is shared out between the levels, since
their drops add.

=======  ==============================================================  ========
Level    Grid                                                            IR share
=======  ==============================================================  ========
slice    M1 and M2 rails, M5 and M6 straps, pins on M6, macro M4 straps  1.0%
         joined by M5
top      The slice's pattern in the strip, M7 straps onto the slices'    2.0%
         M6 pins, M8 and M9 mesh fed from a bump pattern
=======  ==============================================================  ========

Static IR drop is computed with 1.5 mW for each slice macro and 1 mW for
the top's.

The top's M8 and M9 straps are 1.6 um wide and repeat every 5.4 um for
each rail, so that each bump pad of 16 um covers three straps of its rail.
The bumps are taken on a 50 um grid for each rail, the VSS grid half a
pitch from the VDD grid both ways and the pattern centred on the die; each
feeds the straps of its rail under its pad at the pad's middle and both
edges. At a strap pitch of 10.8 um the top's drop was 2.67% (VDD) and 4.07%
(VSS), over its 2.0% share; at 5.4 um it was 1.21% and 1.34%, and on the
resized die it is 1.15% and 1.28% (run 22).

10 Verification
===============

The bit-exact reference model in ``model/`` comes first. It computes every
FMA operation of the chase in the order that the RTL uses, the
quantization of c and s, the slice rotator with its rounding and
saturation, the ECC code, the unload order and the sign fix. It also checks
its own results against the mathematics (U S V^T against the input product
U0 B0 V0^T, and the orthogonality of U and V), so that a sign or order error
shared by the model and the RTL cannot pass. It writes the bench vectors
into ``tests/cases/``.

The top bench (``ulithi_svd_tb``) and the slice bench (``svd_slice_tb``)
are self-checking against those vectors. The design review findings in the
design review record name the run that covers each.

11 Release 1.1: interrupt
=========================

Release 1.1 adds the level interrupt ``apb_irq`` with the registers
``IRQ_ENABLE`` (0x040) and ``IRQ_PENDING`` (0x044), as the interface
specification gives in its section 12. Release 1.0 stays the signed-off
design. Its RTL and scripts are kept unchanged, so that the build still
makes the 1.0 database, and 1.1 is made from that database by a
functional ECO. The RTL, bench and constraint changes of 1.1 are one patch,
which the build applies to a copy of the sources. The slices do not
change.

11.1 Logic
----------

The interrupt adds logic in three units, as the following table lists.

===============  =========  ======  ===============================================================
Unit             Domain     Flops   Function
===============  =========  ======  ===============================================================
``core_regs``    core_clk   10      Rising edge of each source bit, and one event toggle per source
``cfg_cdc``      apb_clk    10      One ``sync_2ff`` for each toggle
``apb_regs``     apb_clk    18      Last toggle values, settle count, ``IRQ_ENABLE``, ``IRQ_PENDING``
                                    and the ``apb_irq`` register, with the decode and read data
===============  =========  ======  ===============================================================

``core_regs`` keeps the five source bits of the last cycle. A source bit
that is set while its copy is clear is an event, and flips that source's
toggle. The copies are cleared by the core reset together with the
``STATUS`` bits, so a core reset raises no event. The toggles are cleared
only while the core sees the APB reset (``apb_live`` low), never by the
core reset, so a core reset never changes a toggle and cannot be mistaken
for an event.

In ``apb_regs`` each synchronized toggle is compared with its value of the
last cycle, and a difference is an arrival, which sets the pending bit.
The last-cycle copies follow the toggles in every cycle, in reset too. An
APB reset clears the toggles in the core a few cycles after it clears the
APB logic, and that change can reach the APB side after a short reset has
ended. A two-bit settle count is therefore set to 3 by the APB reset and
counts down to 0 after it, and arrivals are discarded while it is not 0.
The worst case is the shortest allowed reset, of two ``apb_clk`` cycles.
The toggles are cleared at most 7.1 ns after the APB logic enters reset
(the core's two-flop synchronizer and the toggle's own cycle, 4.7 ns, and
up to 1.176 ns of wire on each crossing that the constraints allow,
1.000 ns in release 1.3). The change passes the APB synchronizer within
two more ``apb_clk`` cycles, so the last-cycle copies have taken it at
least one cycle before the settle count reaches 0.

The pending bits take, in each cycle, their old value without the bits
that an accepted ``IRQ_PENDING`` write clears, ORed with the arrivals, so
an arrival in the cycle of a clear wins. The enables and the pending bits
are reset by the APB reset only. ``apb_irq`` is the registered OR of the
pending bits ANDed with the enables.

The address decode keeps every 1.0 register where it was. The two new
registers are decoded on the whole address (bits 11:6 equal to 1, bits 5:3
and 1:0 zero), because in bits 5:2 alone 0x040 and 0x044 alias ``ID`` and
``CTRL``. That decode selects the new range check and read data, and it
takes a transfer off the core path, so a write to ``IRQ_PENDING`` never
starts a ``CTRL`` command. 0x03C stays unmapped. The register select that a
core access holds (``sel_q``, ``write_q`` and ``cmd_q``) is loaded on the
same condition as in 1.0, which a transfer to 0x044 also meets, as it did
in 1.0. That load is harmless, because the select is read only during a
core access, and it keeps those registers' logic unchanged for the ECO.

Until the core reset has acted, the ``STATUS`` bits and their copies hold
unknown values, and an APB reset that ends first lets them flip toggles.
The interface specification therefore asks for the core reset to act
before the APB reset ends at power-up and after scan test, and for
software to clear ``IRQ_PENDING`` before it first enables an interrupt.

11.2 Crossings
--------------

The crossing table of section 5.6 gains one row, and the sign-off
configuration of 1.1 lists the toggles as synchronized crossings.

=================================  ============  ==============================================
Signal                             Direction     Method
=================================  ============  ==============================================
Five event toggles                 core to APB   One ``sync_2ff`` each, then an edge detect.
                                                 A toggle changes at most once per problem or
                                                 BIST run, far slower than the synchronizer,
                                                 and once more when an APB reset clears it
=================================  ============  ==============================================

The toggles' clear comes from ``apb_live``, which is already the output of
``cfg_cdc``'s APB reset synchronizer in the core domain, so no new reset
crossing is made. The five toggles are independent, so no bus needs to
cross coherently.

11.3 Test and timing
--------------------

The new flops are scan flops. Those in the APB domain join the APB
chain (scan bit 64, 151 flops in 1.0), and those in the core domain join
the core chain whose flops lie nearest (322 flops or fewer in 1.0), so no chain passes 400 flops. No
synchronizer's first stage ends a chain. ``apb_irq`` is an APB output
with the same 5.5 ns budget as the other APB outputs in func and mbist,
and in shift mode, as they have. The APB output list of the constraints
gains the pin, and the sign-off configuration of 1.1 gives it the shift
budget by name, since the pattern ``apb_p*`` of 1.0 does not match it.

11.4 Layout
-----------

The ECO starts from the routed 1.0 top. The outline, the eight slices, the
49 macros and every 1.0 cell keep their places. Synthesis of the patched
RTL gives the registers whose logic changed and their fan-in cones. Those
cones are copied into the database, placed beside the APB registers and the
``core_regs`` flops, and legalized with every 1.0 cell held. Gates of the
1.0 logic that no longer drive a load are removed. The new flops hang on
the nearest leaf of their clock's tree, and take ``scan_en`` from the
nearest leaf of its buffer tree. ``apb_irq`` is placed on the south edge
on the free M5 track between ``apb_pslverr`` and ``apb_pready``, next to
the APB response pins that it joins. Hold is repaired in each mode's own
constraints with every 1.0 cell held, and only the changed nets are routed
again.

The ECO has targets of its own, which its sign-off configuration holds as
goals, as the following table lists.

==========================================  ============
Target                                      Bound
==========================================  ============
1.0 cells moved                             0
Cells added                                 at most 400
Nets routed again                           at most 1,000
Setup and hold slack, every mode, SS, FF    at least 0
==========================================  ============

Cells added counts the new registers and gates, the pin's buffer and the
hold buffers. The 1.0 gates that the ECO removes, the old logic of the
changed registers, are listed by name in the configuration.

12 Release 1.2: register file clock gating
==========================================

From release 1.2 each register file port is clocked only in a cycle that
accesses it. In 1.0 and 1.1 both clock pins of every register file toggle
in every ``core_clk`` cycle. The kit's view charges 1.345 pJ for each rising
and each falling edge at ``rclk`` and at ``wclk``, so each register file
takes 4.57 mW of clock power at 850 MHz whether it is used or not, out of
its 4.71 mW. The enables are active on about 6% of the cycles of the
workloads. Release 1.2 gates each port's clock with its enable, in both
levels. Its sources are the 1.1 sources with one more patch, which the
build applies to a copy. The interface of 1.1 (interface specification,
section 12 included) does not change, and neither do the modes, the cycle
budgets (64-cycle step, pass-through 3, read to write-back 9), the BIST
cycle count or the BIST fault reports. Both levels are laid out again from
synthesis on the 1.0 floorplan.

12.1 Clock gates
----------------

The macro wrappers ``sram_2p_128x64`` (six in each slice) and
``sram_2p_64x64`` (``bd_ram`` at the top) each contain two kit ICG cells,
one for each port, as the following table lists.

==================  ==============  =========  =============  ===========
Gate                Cell            ENA        SE             Drives
==================  ==============  =========  =============  ===========
``u_read_gate``     ``ICGx8DC``     ``ren``    ``scan_en``    ``rclk``
``u_write_gate``    ``ICGx8DC``     ``wen``    ``scan_en``    ``wclk``
==================  ==============  =========  =============  ===========

The enables are the macro's own ``ren_in`` and ``wen_in`` pins, after the
collar's BIST select, so the gates add no logic to the enable paths. Each
gate drives one 25 fF clock pin. At TT into 28 fF the kit's ICGx1 to ICGx3
pass the 60 ps clock slew limit of sign-off, ICGx4 and ICGx5 give 55 and
47 ps, and ICGx8DC gives 29 ps. ICGx8DC is used for its margin, at the cost
of a 6.2 fF clock pin (ICGx5: 2.3 fF) and an enable setup of about 90 ps at
SS (ICGx5: 52 ps), which the enable paths can carry (section 12.2). The
gates are not opened by reset, because no register lies behind them and
the registers that drive the enables are reset to 0.

An ICG samples its enable while its clock is low and passes the next rising
edge when the enable was high. A read or a write in a cycle therefore gets
exactly the rising edge at which the macro samples it, as in 1.0, and a
cycle with the enable low gets no edge. The 1.0 behaviour is unchanged
because the macro does nothing at an edge with its enable low. In
particular:

- The read data changes only at a read edge and holds until the next read,
  as in 1.0. Reads whose data is taken a cycle or more later (``bd_ram``'s
  read register, which loads in every cycle) see the same word.
- A read and a write to the same word in one cycle open both gates. The
  macro still returns undefined data, and the slice's forward (section 4.6)
  and ``bd_ram``'s held write (section 3.7) work on registered enables and
  addresses, so the written value is returned as in 1.0.
- BIST drives the macro's enables through the collar, so the at-speed March
  and mask passes clock each port exactly on their accesses, on all 49
  macros at once.
- With ``scan_en`` at 1 both gates pass every clock edge, as every other
  clock gate does in shift. The macro is not on a chain, and in scan test
  the collar bypasses its read data (section 8), so its contents in test
  are of no concern.
- After a reset the enables are 0 and both gates stay closed. The first
  access after reset raises the enable in its cycle and gets its edge. In a
  four-state simulation the gate's latch is unknown until the first low
  phase of the clock after the first reset edge has cleared the registers
  that drive the enables. Edges that pass before then meet an unknown or
  low enable at the macro, which does nothing with them, as with the random
  enables on the free-running clock of 1.0.

12.2 Clock tree and timing
--------------------------

The tree is built as in 1.0, except that the gates' clock pins stand in
for the register files' own. Before clock tree synthesis the gates leave
the clock net, and after it the two gates of each register file hang on a
buffer of their own beside them, fed from the register tree a set number
of levels above the leaf nearest the gates. The gate's delay (34 to 37 ps
at SS, 18 to 20 ps at FF) comes on top of that branch, so the tap is taken
higher than 1.0's (two levels above the leaf), and the level is a setting
of each level's flow. The 1.2 slice's flops lie about 30 ps deeper than
1.0's, so the top puts six delay buffers ahead of its register tree in
place of four, and its register file taps four levels up.

Each gated macro pin's clock must arrive at least 5 ps before the mean
arrival at the level's flops, at SS and at FF, and the clock tree stage
stops where one does not. The flops drive the macro's inputs, which need
about 50 ps of hold, and take its read data. At the clock tree stage of 1.0
the slice's macro pins led the flops by 15 to 33 ps at SS and 4 to 17 ps at
FF, and the top's by 12.7 ps at SS and 4.0 ps at FF. The following table
lists the taps and the leads of release 1.2 at the same stage (run 30).

=======  ======  ==============  ==============
Level    Tap     Lead at SS      Lead at FF
=======  ======  ==============  ==============
slice    3       44 to 65 ps     19 to 40 ps
top      4       43.6 ps         16.1 ps
=======  ======  ==============  ==============

The gate's enable must arrive its setup time before the gate's clock
rises. That clock is the tap's, ahead of the macro's pins by the gate's
delay, so the enable has less time than the macro's own enable pin had in
1.0. The worst 1.0 enable path, ``bd_ram``'s write enable behind the
address compare, had 324 ps of slack at SS, which was estimated to leave
more than 200 ps after the longer setup and the earlier clock. The 1.2
layout measured 151.5 ps (run 30). The gating setup and hold
checks are timed in every mode, since the constraints disable none of
them. The memory read cycle keeps only the macro's access, its wire and at
most three gates, since the ICG lies on the clock path and not in the read
path.

The constraints of 1.0 and 1.1 stand unchanged, with the slice's port
budgets of 1.0.

12.3 Power
----------

Power is judged on the 1.1 workload runs, with each slice instance at the
top counted at the slice's own workload power, and the specification's
fixed 1.5 mW for each slice macro and 1 mW for the top's included. The
following table lists the targets of release 1.2.

=========  ==========  ==========
Level      1.1         1.2 target
=========  ==========  ==========
slice      39.6 mW     16 mW
top        331.9 mW    140 mW
=========  ==========  ==========

The fixed per-macro figures (9 mW in a slice, 73 mW at the top with its
slices) are the specification's allowance that sign-off adds for each
macro, not a power of the layout, and no change of the design recovers
them. The register
files' clock power falls with the enable duty, and the rest of each level
is unchanged by the gates.

12.4 Layout
-----------

Both levels keep the 1.0 floorplan, so that integration sees the same
abstracts: the outlines (slice 56.160 x 123.120 um, top 543.672 x
166.050 um), the slices' places, the channels, the macro places and
orientations, the supply grid, and every pin place, ``apb_irq`` on the
track that release 1.1 gave it. Every 1.0 target holds at both levels.

13 Release 1.3: 1 GHz grade
===========================

From release 1.3 the engine is also offered at ``core_clk`` = 1.000 ns
(1 GHz) at the SS corner (0.63 V, 100 C), as a drop-in for release 1.2.
The outline, the pins, the modes, the ports and every cycle count are those
of 1.2, and the interface specification (section 12 included) applies
unchanged but for the ``core_clk`` rate. The 850 MHz grades (1.0, 1.1 and
1.2) stay as they are. The 1.3 sources are the 1.2 sources with one more
patch, which the build applies to a copy. The patch changes the
constraints and one comment only. The comment in the register file
wrappers now gives the reason for ``ICGx8DC`` that the Ulithi-SVD design
review found (section 7, finding 27), as section 12.1 does. No RTL logic
changes, and both levels are synthesized and laid out again on the 1.0
floorplan.

13.1 Clock and budgets
----------------------

The period of ``core_clk`` is 1.000 ns in the func, mbist and flow
constraints of both levels, and ``apb_clk`` and ``test_clk`` keep 10 ns.
The slice's port budgets count from the mean clock arrival at its port
registers, as in 1.0, and those tied to the period are shortened. The
following table lists the slice's budgets in both grades, in ns.

=========================  ======  ==================  ==============  ==============
Ports                      Dir     Modes               At 1.176 ns     At 1.000 ns
=========================  ======  ==================  ==============  ==============
``chain_in_*``             in      func, mbist, shift  0.0 to 0.70     0.0 to 0.55
``core_rst_n``             in      func, mbist, shift  0.0 to 0.70     0.0 to 0.55
``chain_out_*``            out     func, mbist, shift  -0.035 to 0.70  -0.035 to 0.55
``scan_in[*]``             in      func, mbist         0.0 to 0.70     0.0 to 0.55
``scan_out[*]``            out     func, mbist         0.0 to 0.70     0.0 to 0.55
``scan_in[*]``             in      shift               0.0 to 7.0      0.0 to 7.0
``scan_en``                in      shift               0.0 to 7.0      0.0 to 7.0
``scan_out[*]``            out     shift               0.0 to 7.0      0.0 to 7.0
=========================  ======  ==================  ==============  ==============

One set of budgets must hold in all eight instances. With the 35 ps setup
uncertainty, each slice of an inter-slice hop has at most
1.000 - 0.550 - 0.035 = 0.415 ns of its own delay, so the two slices take
at most 2 x 0.415 = 0.830 ns. The slices' clock pins may lie up to 20 ps
apart, which a hop from a late pin to an early one loses, so the wire
across the 12 um channel is left 1.000 - 0.035 - 0.020 - 0.830 = 0.115 ns.
The output minimum of -0.035 ns stays. It covers the 20 ps allowed between
slice clock pins, the 8 ps hold uncertainty and the variation of the
unshared clock branches, none of which depends on the period.

The top's port budgets (the largest input or output delay) and its path
bounds are listed in the following table.

================================================  ============  ============
Budget or bound                                   At 1.176 ns   At 1.000 ns
================================================  ============  ============
Stream ports, input and output                    0.47 ns       0.47 ns
Scan ports outside shift                          0.47 ns       0.47 ns
APB ports, BIST status and ``apb_irq``            5.5 ns        5.5 ns
Scan and reset ports in shift                     5.0 ns        5.0 ns
Crossings between ``apb_clk`` and ``core_clk``    1.176 ns      1.000 ns
Reset pins ``core_rst_n`` and ``apb_rst_n``       1.176 ns      1.176 ns
================================================  ============  ============

The crossing bound follows the period, because one core period must bound
every crossing wire so that the data settles before its synchronized
qualifier arrives (section 5.6).

The reset pins keep the 1.2 bound of 1.176 ns. They are asynchronous and
land on two-flop synchronizers, so their bound bears no relation to the
period. The same bound covers the stream gates behind ``core_rst_n``
(section 5.1), whose outputs ``s_axis_tready`` and ``m_axis_tvalid`` lie
366 um from the ``core_rst_n`` pin. The bound counts from the pin's
reference arrival (0.39 ns at SS in 1.3) to the output's 0.47 ns budget
and ignores the capture clock's arrival, so it leaves
1.176 - 0.47 - 0.39 = 0.32 ns for the input buffer, the gate and the
wire. Timed as a ``core_clk`` stream path instead, the arc would have
1.000 - 0.035 - 0.47 = 0.495 ns past the same reference, so the kept bound
is the tighter of the two. A bound of 1.000 ns would leave about 0.14 ns,
which the 366 um cannot meet (the arc takes about 0.25 ns).

13.2 Pipeline and cycle counts
------------------------------

Release 1.3 keeps the FMA latency of four cycles (L = 4) and every pipeline
stage of 1.2. The shifted step repeats every 10L + 2 cycles (section
3.6.2), so a fifth FMA stage would give 52 cycles, which take 52 ns at
1 GHz, longer than the 42 cycles of 1.2 at 1.176 ns (49.4 ns). With L = 4
the step takes 42 ns.

Synthesis of the 1.2 RTL against 1.000 ns meets the period by its own
estimate. With 1.2's price for SLVT the slice's netlist grew by 9 um2 of
larger cells and started at 53.50% of the core, at the edge of the
floorplan band, so the 1.3 slice is synthesized with SLVT priced at a
quarter of that figure. It then has 11,011 cells (1.2: 10,995), 1.0% of them
SLVT, and starts at 53.40%. The top keeps 1.2's price, with 27,927 cells
(1.2: 27,661). Both levels met 1.000 ns at the route stage of the flow
(slice +58.6 ps, top +16 ps of setup slack, hold +13 ps at FF in both, run
33), so no logic was moved between pipeline stages.

Timed with the 1.3 constraints, the signed-off 1.2 top fails 350
endpoints at SS, in every FMA stage (stage 3 into ``s3_leading`` by
126.6 ps), the exponent unit, chase control and the reset into clock
gates, and the 1.2 slice fails 11 endpoints by up to 45.5 ps (run 32). The
1.3 layouts close all of them. The following table gives the worst setup
slack at SS of each FMA stage, of the result bus's readers and of the
least other class in the signed-off 1.3 top (run 35, which repeats the
third layout of run 33).

=====================================================  ================
Path class                                             Setup at SS (ps)
=====================================================  ================
FMA stage 1, operands and the forward of a result      53.3
FMA stage 2, multiplier                                65.0
FMA stage 3, add and leading-zero count                53.2
FMA stage 4, normalize and round                       119.7
Exponent unit and table into ``mem_wdata``             35.0
Result bus through ``rot_quant`` into ``cosine_hold``  22.4
``core_rst_n`` through the stream gate to the          17.6
``s_axis_tready`` pin (section 13.1)
=====================================================  ================

No stage boundary moves, so the slice's same-word forward and ``bd_ram``'s
held write read the same registers as in 1.2. A layout that leaves any of
these paths negative needs a change of logic, which no setting of the flow
makes.

The cycle figures of 1.3 are those of 1.2, and their times fall with the
period, as the following table lists.

=================================  =========  ===============  ===============
Figure                             Cycles     1.2 at 1.176 ns  1.3 at 1.000 ns
=================================  =========  ===============  ===============
Step interval, shifted             42         49.4 ns          42.0 ns
Step interval, zero shift          38         44.7 ns          38.0 ns
Slice pass-through                 2          2.35 ns          2.00 ns
Slice read to write-back           6          7.06 ns          6.00 ns
BIST run, slice bench              2,564      3.02 us          2.56 us
Workload problem, top bench        183,597    215,910 ns       183,597 ns
=================================  =========  ===============  ===============

The limits of section 6 stand. The BIST sequence, its cycle count and its
fault reports are those of 1.2. The whole-design BIST figure of the top
bench reads 2,360 core cycles at 1.000 ns against 2,398 at 1.176 ns,
although the core-side sequence is the same. The bench starts that count
only after the start write and three further APB transfers, during which
the sequence already runs, so the figure leaves out about 250 ns of APB
time that is fixed in nanoseconds, and it falls at the shorter period.

13.3 Power at 1 GHz
-------------------

At the same work per cycle, dynamic power grows with the clock rate, by
1.176 / 1.000 = 1.176. The power targets stay those of 1.2, so none of the
power that 1.2 recovered is given back. The estimate below scales the 1.2
figures of run 30 at TT on the same workload runs. The fixed per-macro
allowance (section 12.3) is not a power of the layout and does not scale,
and leakage does not scale either.

For the slice, 9 mW of the 13.79 mW is the fixed allowance and 0.79 mW is
leakage:

   (13.79 - 9 - 0.79) x 1.176 + 9 + 0.79 = 4.00 x 1.176 + 9.79 = 14.5 mW

For the top, with its eight slices, the fixed allowance is
8 x 9 + 1 = 73 mW and the leakage is 0.24 mW for the top's own cells and
8 x 0.79 mW for the slices, 6.56 mW in all:

   (120.67 - 73 - 6.56) x 1.176 + 73 + 6.56 = 41.11 x 1.176 + 79.56 = 127.9 mW

The following table lists the estimate against the targets.

=====  ==========  ==================  ===============
Level  1.2 (mW)    1.3 estimate (mW)   1.3 target (mW)
=====  ==========  ==================  ===============
slice  13.79       14.5                16
top    120.67      127.9               140
=====  ==========  ==================  ===============

These are estimates. Sign-off measures the power of 1.3 on the workload
bench at 1.000 ns, as in section 12.3, with each slice instance at the top
counted at the 1.3 slice's own workload power. The workload energy falls a
little, since the switched energy per cycle is unchanged while the fixed
allowance and the leakage are counted over a shorter run. Sign-off of the
1.3 layouts measured 14.54 mW for the slice and 128.48 mW for the top (run
35), within 0.1 and 0.6 mW of the estimate; those figures stay estimates
in the sense of section 12.3, since the macro power is the register files'
typical view plus the fixed allowance.

13.4 Layout and targets
-----------------------

Both levels keep the 1.0 floorplan, as 1.2 does (section 12.4): the
outlines (slice 56.160 x 123.120 um, top 543.672 x 166.050 um), the
slices' places, the channels, the macro places and orientations, the
supply grid, and every pin at its 1.1 place, ``apb_irq`` included. The
sign-off holds the outline and every pin's shape and order to the
signed-off 1.0 slice and 1.1 top. The clock tree is built as in 1.2
(section 12.2). The register file gates tap the tree three levels up in the
slice and four at the top, and every gated macro pin leads the mean flop
arrival by at least 5 ps at SS and at FF.

The targets of release 1.3 are listed in the following table.

================================================  ==============  ==============
Target                                            Slice           Top
================================================  ==============  ==============
``core_clk`` period at SS                         1.000 ns        1.000 ns
Longest step interval in the top bench            .               42 cycles
Workload problem time (bench cycles x period)     .               187,841 ns
Power at the workload, TT                         16 mW           140 mW
================================================  ==============  ==============

The register file gates' enables keep their setup at 1.000 ns. In the
gating report of the 1.3 layouts (run 33, the flow's extraction) the least
is 565 ps in the slice and 64.3 ps at the top, ``bd_ram``'s write gate
behind the held write's address compare, after the gate's own setup of
about 90 ps. The hold at FF of the macro pins behind the gated clocks was
22.0 ps in the slice and 32.2 ps at the top on the second layouts.

Each bound is a maximum. The workload bound is 87% of the 1.2 time. In
run 31 the problem took 183,597 cycles at 1.176 ns, 215,910 ns, and
0.87 x 215,910 = 187,841.7 ns is rounded down to 187,841 ns. At the same
cycle count 1.3 takes 183,597 ns, 85.0% of the 1.2 time.

Every 1.0 target also holds at both 1.3 levels: setup and hold in every
mode at SS and FF, the flat timing of the top, the slice's utilization of
53% within 0.5 points on the 1.0 core, the channels, the IR-drop shares,
SLVT cells at most 28% of the cells, scan chains of at most 400 flops that
are the same in every slice, BIST, a memory read cycle of the macro's
access, its wire and at most three gates, and the coverage and mutant
scores.

14 Release 1.4: spare cells and revision register
=================================================

Release 1.4 prepares the 1 GHz grade for metal-only ECOs. It is the 1.3
engine at ``core_clk`` = 1.000 ns, with spare cells placed in both levels
and a ``REVISION`` register whose metal field can be set by a change of
metal alone, so that the next fix can be made without new base layers.
Every port, clock, mode and cycle count of 1.3 stays. The shifted step
takes 42 cycles and the zero-shift step 38, the slice pass-through 2 and
the read to write-back 6. The BIST cycle count and fault reports are those
of 1.3, and no target is eased.

The 1.4 sources are the 1.3 sources with one more patch, which the build
applies to a copy. The patch adds ``REVISION`` to ``apb_regs``, the wrapper
module ``metal_revision`` with its tie cells, and a new testbench file. Its
tests read ``REVISION``, check the error of a write, and read the value
again after a core reset and after an APB reset. Both levels are
synthesized and laid out again on the 1.0 floorplan at 1.000 ns, so chip
integration sees the 1.3 abstracts.

14.1 Revision register
----------------------

``REVISION`` is a read-only register in the APB domain at offset 0x0FC.
Bits 7:0 hold the all-layer revision, which the RTL sets, and bits 11:8
the metal revision (Ulithi-SVD interface specification, section 13).

The 1.0 to 1.3 map and its testbench tests expect an error at 0x03C,
0x042, 0x045, 0x048, 0x04C, 0x050, 0x060, 0x07C, 0x0C0, 0x0C4, 0x400, 0x440
and 0x844. The offset 0x0FC is none of these, so every one of them is
still refused in 1.4. Every other register and every access rule of
sections 5.5 and 11.1 stays as it is.

The register is decoded on the whole address, as the 1.1 registers are,
and the decode takes the transfer off the core path. A read completes in
the first access cycle without wait states, so it can be made while the
core is in reset. A write ends with ``apb_pslverr`` and has no effect, as
for any read-only register. The register has no storage, and neither reset
changes its value. Bits 7:0 are constants of the read data multiplexer.
Bits 11:8 come from the tie cells of section 14.2 and reach the
``apb_prdata`` register through ordinary gates.

14.2 Metal revision bits
------------------------

Metal revision bit i (register bit 8 + i) is driven by its own tie-low
cell ``TIELOx1_ASAP7_75t_L``, ``u_apb_regs.u_metal_revision.u_metal<i>_lo``.
A tie-high cell ``TIEHIx1_ASAP7_75t_L``, ``u_metal<i>_hi``, stands abutted
beside it in the same row with its output open. The four pairs are in the
top, in the APB register block.

Both cells of a pair carry the ``dont_touch`` attribute in the RTL.
Synthesis cannot see through the cell, so it keeps both and does not fold
the constant into the read logic. The layout marks both cells and the
bit's net dont-touch before its tie fanout repair. That repair would
otherwise replace every tie cell with new ones beside their loads and
remove the open tie-high cells. After global placement each pair is placed
firm and abutted, so that no later repair or legalization moves or resizes
it.

Setting a bit to 1 moves its net from the ``L`` pin of ``u_metal<i>_lo``
to the ``H`` pin of ``u_metal<i>_hi``. Only the pin stub changes, on M1, V1
and M2, and on V2 and M3 where the existing route reaches the pin from
above, within about 2 um of the pair. No cell, no base layer and nothing on
M4 or above changes. The router's incremental mode also moves neighbouring
wires, so the revision ECO routes the bit's net alone with every other net
held as it is, and its sign-off holds the base layers and the layers from
M4 up under ``[frozen]``. The same ECO changes ``metal_revision`` to take
the bit from ``u_metal<i>_hi``, and the bench's expected value with it, so
that the netlist is still compared with its RTL. A sign-off fault of the
1.4 top moves bit 0 in the RTL alone and must fail the bench.

Each later metal-only ECO that changes the design's function also sets the
metal revision, to 1 for the first, then 2, and so on up to 15. An ECO of
the slice sets it too, because only the top holds the field.

14.3 Spare cells
----------------

A spare cluster holds 12 kit cells and one tie cell, as the following
table lists. Every cell is at LVT. The design's own repairs take LVT and
SLVT cells, and SLVT is left out of the spares for its leakage.

========================  =======================  =====  ======================================
Kind                      Cell                     Count  Function
========================  =======================  =====  ======================================
``nand2_0``, ``nand2_1``  ``NAND2x1_ASAP7_75t_L``  2      Two-input gate, inverting
``nor2_0``, ``nor2_1``    ``NOR2x1_ASAP7_75t_L``   2      Two-input gate, inverting
``and2``                  ``AND2x2_ASAP7_75t_L``   1      Two-input gate, non-inverting
``or2``                   ``OR2x2_ASAP7_75t_L``    1      Two-input gate, non-inverting
``ao21``                  ``AO21x1_ASAP7_75t_L``   1      And-or
``xor2``                  ``XOR2x1_ASAP7_75t_L``   1      Exclusive-or
``inv_0``, ``inv_1``      ``INVx2_ASAP7_75t_L``    2      Inverter
``buf``                   ``BUFx2_ASAP7_75t_L``    1      Buffer
``sdf``                   ``SDFHx1_ASAP7_75t_L``   1      Scan flop
``tie``                   ``TIELOx1_ASAP7_75t_L``  1      Tie-low for every input of the cluster
========================  =======================  =====  ======================================

A typical fix is a missing term, a wrong polarity, an extra gate on an
enable or a register stage. It needs one or two two-input gates, a complex
gate or an exclusive-or, an inverter or a buffer, and sometimes a register.
Two of each of the most used gates leave room for a fix that needs a gate
and its complement. The kit has no two-input multiplexer at this size set.
The AO21 builds one with an inverter on the select and the AND2. The flop
is a scan flop, so that a register added by a fix can also be put on a
chain by metal.

Every input of a cluster, the flop's ``D``, ``SI``, ``SE`` and ``CLK``
included, is tied low through the cluster's own ``TIELOx1``. Every output
is open. The cells are named ``spare_cNNN_<kind>``, the tie cell
``spare_cNNN_tie`` and its net ``spare_cNNN_low``, where NNN is the
cluster's number, so that scripts find
every spare by the one prefix ``spare_``. The gates and the tie cells are
dont-touch. The spare flop is not, because the clock tree builder stops on
a dont-touch flop. Its clock pin is on the tie net, so it is no clock sink
and the tree builder leaves it alone. It is added after the scan chains are
stitched, and it is on no chain.

14.4 Spread of the clusters
---------------------------

Every register must have a complete cluster within a Manhattan distance
limit, measured from the register's centre to the centroid of the
cluster's cells. The layout places the cluster centres on a lattice of
reach R. Its points lie 2R apart in rows that are R apart, and each row is
shifted by R against the row below. Manhattan circles of radius R around
these points tile the core, so every point of the core lies within R of a
lattice point.

Points that serve no register are dropped. A point that falls into a
macro or a channel, with a halo, is moved to the nearest allowed spot. The
halo is 1 um in the slice and 3 um at the top, which keeps cluster centres
clear of the top's channels. A further cluster is added at any register
that is still out of reach. Legalization then moves the cells away from
their centre, and the difference between the limit and R is left for it,
as the following table lists.

=======  ======  ======  =====================
Level    R       Limit   Left for legalization
=======  ======  ======  =====================
slice    16 um   20 um   4 um
top      18 um   30 um   12 um
=======  ======  ======  =====================

The top's reach is shorter than its limit needs, because the share below
sets it. With R = 24 um the lattice gave the top 30 clusters, 0.9% of its
cells in the final layout. Every cell of a cluster must also lie within
3 um of the cluster's centroid, so that legalization cannot split it.

The spares must make up 1 to 3% of the level's own standard cells in the
final layout, clock tree and repair buffers included and fill, tap and
decap cells aside. At the top the slices' cells are not counted. No spare
flop lies in a channel, on a scan chain or on the clock tree. The limit
serves registers. Cells that lie far from any register can lie beyond it,
such as the chain hop buffers in the channels and the output buffers of
``m_axis_tdata`` at the east edge, and a fix there takes a spare from
farther away.

14.5 Spares in the flow
-----------------------

The spares enter the layout in a hook at the end of global placement. They
are added as placed cells at their cluster centre, and detailed placement
legalizes them together with the design's cells, before the clock tree,
repair and routing. The same hook places the revision tie pairs
(section 14.2), and it stops unless it has placed four pairs at the top
and none in the slice.

The routed top takes one more scripted ECO stage after the three rounds of
1.0. The shift round's hold repair delays ``core_rst_n`` for the reset
synchronizer and its scan bypass, which ``test_clk`` times, and in the 1.4
layout it put a 73 ps hold cell on the branch that the stream gate of
``s_axis_tready`` shares. The gate's path from the pin is bounded at
1.176 ns in func and mbist and has no hold check in any mode, so the stage
moves each stream gate that lies behind a hold cell onto the net of the
pin's input buffer, ahead of every hold cell.

The spares affect the flow's checks and figures as the following table
lists.

=========================  ==================================================
Check or figure            Effect of the spares
=========================  ==================================================
Slice utilization          Judged on the netlist as it enters placement, by
                           the floorplan check's 53% within 0.5 points. The
                           spares' share is reported beside it
Leakage power              Rises by the spares' leakage. Their inputs are
                           low, so they do not switch
DRC, routing, sign-off     The spares are ordinary cells
Scan check                 Spare flops are left out of the chains and
                           reported
Equivalence                The proofs see cells whose outputs reach nothing
=========================  ==================================================

The project's own spare check (``scripts/check_spares.py``) judges the
following on each level:

- the count of each cell type, and complete clusters,
- the spares' share of the level's cells,
- the largest distance from a register to a cluster,
- no spare flop in a channel, on a scan chain or on a clock,
- every spare input tied and every spare output open,
- the tie pair of each metal revision bit.

``scripts/test_spare_checks.sh`` feeds it bad inputs and shows that it
fails on each.

14.6 Counts
-----------

The release layout (run 38, the same as run 37) has the spares listed in
the following table. Each cluster holds the 13 cells of section 14.3.

=====================================  ================  ================
Figure                                 Slice             Top
=====================================  ================  ================
Reach R, halo                          16 um, 1 um       18 um, 3 um
Clusters (on the lattice, added)       15 (12, 3)        49 (29, 20)
Spare cells                            195               637
Share of the level's cells             1.45% of 13,440   1.35% of 47,156
Farthest register from a cluster       15.99 um          18.21 um
Farthest cell from its centroid        1.78 um           1.83 um
Spare flops on a chain or in channels  none              none
Revision tie pairs                     .                 4, abutted
Slice start utilization                53.40%            .
Spares' share of the slice core        0.32%             .
=====================================  ================  ================

The clusters added beyond the lattice serve registers near macros and at
the core's edge, where the nearest lattice point was moved or dropped.

14.7 Layout and targets
-----------------------

Both levels keep the 1.0 floorplan, as 1.3 does (section 13.4). The
outlines (slice 56.160 x 123.120 um, top 543.672 x 166.050 um), the
channels, the macro places, the pin places of 1.1 with ``apb_irq``, and
the supply grid are unchanged, so chip integration sees the 1.3 abstracts.
The period of ``core_clk`` is 1.000 ns in the func and mbist constraints
of both levels.

Each level has a sign-off configuration of its own for 1.4, which includes
the locked limits unchanged. Its targets are listed in the following
table.

================================================  ==============  ==============
Target                                            Slice           Top
================================================  ==============  ==============
``core_clk`` period at SS                         1.000 ns        1.000 ns
Longest step interval in the top bench            .               42 cycles
Workload problem time (bench cycles x period)     .               187,841 ns
Power at the workload, TT, spares included        16 mW           140 mW
================================================  ==============  ==============

Each bound is a maximum. The sign-off holds the outline, the pins and the
pin order to the signed-off 1.0 slice and 1.1 top. The spare targets of
section 14.4 apply at both levels.

Every 1.0 target also holds at both 1.4 levels, as in 1.3: setup and hold
in every mode at SS and FF, the flat timing of the top in every mode with
extracted parasitics, the slice's utilization of 53% within 0.5 points,
the channels, the IR-drop shares, SLVT cells at most 28% of the cells, scan
chains of at most 400 flops that are the same in every slice, BIST, a
memory read cycle of the macro's access, its wire and at most three gates,
and the coverage and mutant scores.

14.8 Metal fixes on the least paths
-----------------------------------

A spare put in series on a path costs 29 to 43 ps at SS (AND2x2, AO21x1 or
BUFx2, with the wire to it; Ulithi-SVD design review, finding 41), more
than the least paths of 1.4 have. The following table lists the worst
setup slack at SS of the top's classes that lie within 50 ps of the
period, from the 1.4 layout (run 37, ``make report-classes-spare``).

==============================  ==========  ==================================================
Class                           Worst (ps)  Worst path
==============================  ==========  ==================================================
Exponent unit and table         18.1        ``u_chase.tag_dst`` into ``u_chase.u_regs.table_m``
Rotator and update              33.8        ``u_chase.u_fma.s4_result`` through ``rot_quant``
                                            into ``u_chase.cosine_hold``
FMA stage 2                     36.2        ``s1_mant_b`` into ``s2_product_low``
FMA stage 3                     44.7        ``s2_product_as_sticky`` into ``s3_leading``
==============================  ==========  ==================================================

In all, 104 endpoints of the top and 142 of the slice lie within 50 ps of
their level's worst. A metal fix on these paths can add no gate in series.
It must win its delay back by rewiring, for example by moving side loads
of a critical net onto a spare buffer, or it needs base layers. The reset
pin's path to ``s_axis_tready``, the least path of 1.3, has 77 ps in 1.4
after the reset tap stage of section 14.5.

15 Release 1.4.1: non-finite input flag
=======================================

From release 1.4.1 the top flags an infinity or a NaN in B with a new
``STATUS`` bit, ``INVALID``, and ``REVISION`` reads 0x0000_0114. Release
1.4.1 is the first metal-only ECO. It is made on the routed 1.4 top from
the top's spare cells (section 14.3), every base layer of 1.4 is kept, and
the 1.4 slice is used as built. The interface specification gives the new
bit in its sections 3 and 5 and the revision in its section 13.

15.1 The INVALID flag
---------------------

``INVALID`` is bit 10 of ``STATUS`` (0x020, core domain). It is set when
the core takes a B beat whose d_i has an exponent field of all ones (beat
bits 30:23), or whose e_i has one (beat bits 62:55) for i below n - 1.
e_(n-1) is ignored and taken as zero, as in 1.4, so it never sets the flag.
The first input beat of the next problem clears ``INVALID``, in the same
cycle as ``FRAME_ERR``, and a core reset clears it.

The flag reports the input and changes nothing else. The results of such a
problem stay undefined, and the problem runs and ends as in 1.4, with
``DONE``, or with ``LIMIT`` when the sweep limit ends it. ``INVALID`` is no
interrupt source. The five sources, the layout of ``IRQ_ENABLE`` and
``IRQ_PENDING`` and the behaviour of ``apb_irq`` are those of 1.4 (section
11). Every other register, bit, access rule, port, mode and cycle count is
as in 1.4.

15.2 Metal revision 1
---------------------

``REVISION`` reads 0x0000_0114 in 1.4.1. The all-layer revision stays
0x14, because no base layer changes, and the metal revision is 1. Register
bit 8 is taken from the ``H`` pin of the tie-high cell
``u_apb_regs.u_metal_revision.u_metal0_hi``, and the output of
``u_metal0_lo`` is left open. Bits 9 to 11 stay on their tie-low cells.

The revision change is made first and alone, as a stage of its own
(section 15.4), before any spare is touched. Its result is judged on its
own by the sign-off's ``[frozen]`` comparison with the 1.4 top, with the
base layers and every layer from V3 and M4 up held. This tests the claim of
section 14.2 that setting a bit changes the pin stub alone, on M1 to M3
near the pair. The fix of section 15.3 is then made on that result.

15.3 The change on the spares
-----------------------------

The fix takes 24 spare cells from 8 of the top's 49 clusters, as the
following table lists. The place is the cluster's position in the top's
coordinates, in um and rounded to 1 um. The flops of the B word register
``u_axis_rx.bd_data_q`` have a QN output only, so the gates take the
complements of the exponent bits.

==============  =======  ===============================  ==============================================
Cluster         Place    Cells used                       Function
==============  =======  ===============================  ==============================================
``spare_c015``  32, 32   ``nor2_0``, ``nor2_1``,          e exponent bits 55, 57, 60 and 62 all ones
                         ``nand2_0``
``spare_c001``  50, 14   ``nor2_0``, ``nor2_1``,          e exponent bits 56, 58, 59 and 61 all ones,
                         ``nand2_0``, ``or2``             and the e exponent not all ones
``spare_c016``  67, 32   ``nor2_0``, ``nor2_1``,          d exponent bits 24, 25, 26 and 28 all ones
                         ``nand2_0``
``spare_c002``  86, 14   ``nor2_0``, ``nor2_1``,          d exponent bits 23, 27, 29 and 30 all ones,
                         ``nand2_0``, ``or2``, ``and2``   the d exponent not all ones, and the finite
                                                          term (neither exponent all ones)
``spare_c004``  157, 14  ``buf``                          Repeater for the finite term
``spare_c006``  229, 15  ``buf``                          Repeater for the finite term
``spare_c008``  301, 15  ``or2``                          Set term, low while the B word register holds
                                                          a word with a non-finite exponent
``spare_c009``  337, 14  ``nand2_0``, ``and2``, ``sdf``,  Flag register with its hold and clear, and its
                         ``inv_0``, ``inv_1``, ``ao21``   read into bit 10 of the read data
==============  =======  ===============================  ==============================================

The four clusters at the west end lie beside ``bd_data_q``. The two
buffers carry the finite term about 250 um east to the set gate and the
flag register, which stand beside ``u_core_regs.resp_rdata_q[10]``, the
read data register of bit 10. The set gate ORs the finite term with the QN
output of ``u_axis_rx.bd_valid_q``, so it is low only while a valid B word
holds a non-finite exponent.

The flag register is the spare flop ``spare_c009_sdf`` (``SDFHx1``). Its
next state is the flag ORed with the set term and ANDed with the existing
net ``_28115_``. That net is low on ``take`` or while the core is in reset,
and it is the clear term of ``FRAME_ERR``, so the flag is cleared
synchronously and together with ``FRAME_ERR``. The flop's clock is the
``core_clk`` leaf net of ``resp_rdata_q[10]``
(``clknet_leaf_114__08164_``), which gains one sink. Unlike an unused spare
(section 14.4), the flop is a clock sink and a scan flop. It takes the scan
enable of ``resp_rdata_q[10]`` (``net6781``) and the scan data that fed
that flop (``net19688``, from a hold cell), and its QN output now drives
the ``SI`` pin of ``resp_rdata_q[10]``. It is stitched just ahead of
``resp_rdata_q[10]``, so that chain is one flop longer and has one more
inversion.

The flag reaches the read data through the spare ``ao21``. Its inputs are
the flag (QN through ``inv_0``), the STATUS read select (``inv_1`` on
``_10672_``, which is high unless ``STATUS`` is read), and ``_10727_``, bit
10 of the read multiplexer of the registers from ``SWEEPS`` to ``CYCLES``.
Its output takes the place of ``_10727_`` at pin ``A1`` of the AO32
``_31634_``, the D logic of ``resp_rdata_q[10]``. A read of ``STATUS``
returns the flag in bit 10, a read of any other register returns what 1.4
returns, and the path of that bit gains one gate.

Every pin of the change is a row of the committed pin list
``flow/ulithi_svd_metal/eco.tsv``, which gives the pin's instance and the
net that it joins. An input of a used cluster that the list leaves out
stays on the cluster's tie net, and every output that it leaves out stays
open. No cell is added, moved, resized or removed.

15.4 Layers and routing
-----------------------

The change may use M1 to M4 and the vias V1 to V3. Every layer from V4
and M5 up, Pad included, and every base layer is held to the 1.4 top. Each
net that the change touches loses its wire and is routed again, on M2 to
M4 at most, with its pins on M1. These are the nets that the pin list names
and the tie nets from which the used spares are taken. A net left without a
pin is removed.

Every other net is held as it is. The router's incremental mode moves the
wires of neighbouring nets to make way, and a trial showed that marking
them dont-touch does not stop it: two nets beside the new finite term
moved, one of them by a V4 via and its M5 segment. Each stage therefore
routes a copy of the rewired design in which every other net's wires are
FIXED, so that the router routes the changed nets alone and around them,
and then takes that copy, with those wires back to ROUTED, as its result.
The stage then compares its DEF with that of the stage before, net by net,
and stops unless every net that differs is one that it routed, and every
routed net lies on the allowed layers. The comparison is seen to reject a
copy in which a held net moved by one database unit and a copy in which a
changed net reaches M5. The layer bound of the changed nets is set through
a hook of the layout tool's own, which the comparison checks.

The change is made by the scripts of ``flow/ulithi_svd_metal/`` in two
scripted stages on a copy of the 1.4 top's final database, as the
following table lists.

==========  ===================================  ==============  =======================
Stage       Rows of the pin list                 Nets routed on  Layers it may change
==========  ===================================  ==============  =======================
revision    Metal revision bit 0 (section 15.2)  M2 and M3       M1, V1, M2, V2, M3
invalid     The flag (section 15.3)              M2 to M4        M1, V1, M2, V2, M3, V3,
                                                                 M4
==========  ===================================  ==============  =======================

The stock flow's fill stage, its final report and the GDS follow. The fill
adds no metal on this platform, and the filler cells of 1.4 stay. Each
stage writes every pin that it moved with its net before and after, and
the nets that it routed again. It stops on a violation that the router
leaves, on an unrouted net, on any change in the cell count and on a
failed comparison.

The kit has no antenna rules, so the antenna check of sign-off has nothing
to judge, as in 1.4. The longest new wires are the three legs of the
finite term, each some 70 um on M2 to M4 into one gate input. Sign-off's
DRC deck runs on sampled windows of the top, which need not include the
windows of the changed nets, so the router's own check is the only one
sure to see every changed wire.

15.5 RTL and equivalence
------------------------

The 1.4.1 sources are the 1.4 sources with one more patch
(``eco/ulithi_svd_metal.patch``), which the build applies to a copy. The
patch builds the flag as the gates do, as the following table lists.

==================  ===========================================================
Module or file      Change
==================  ===========================================================
``axis_rx``         New output ``nonfinite``, high when ``bd_valid_q`` is high
                    and ``bd_data_q`` holds all ones in bits 30:23 or 62:55
``core_regs``       New input ``nonfinite`` and register ``invalid_q``, cleared
                    by a core reset and by ``take``, and set otherwise by
                    ``nonfinite``, as ``frame_err_q`` is by ``frame_err``.
                    ``STATUS`` bit 10 reads ``invalid_q``
``ulithi_svd``      ``nonfinite`` wired from ``axis_rx`` to ``core_regs``
``metal_revision``  Bit 0 from ``u_metal0_hi``, with ``u_metal0_lo`` open
Bench               ``REVISION`` expected to read 0x0000_0114, and the tests
                    of ``INVALID`` in a new file, run at the end of
                    ``+test=special`` and alone as ``+test=invalid``
==================  ===========================================================

``bd_data_q`` is the B word register of section 5.2, in which e_(n-1) is
already zero, so the term needs no row count.

The tests of ``INVALID`` build their own problems in the bench (n of 3 to
8). They cover an infinity or a NaN in d and in e of the first, a middle
and the last beats, e_(n-1) left unflagged for infinities and NaNs, the
largest finite value and subnormals left unflagged, exponents of all ones
in U and V entries left unflagged, the clear by the next problem's first
beat (and not by its commit), a core reset with the core idle and in
mid-problem, a misplaced and a missing ``tlast`` together with
``FRAME_ERR``, ``bist_mode`` high (the commit refused and no beat taken)
and no interrupt from the flag. The results of a flagged problem are not
compared, only its length, its ``tlast`` and its ``STATUS``. The model
computes the flag. The design check of sign-off allows 12 bench runs, so
the tests run at the end of ``+test=special``. Two faults of the sign-off
must fail the bench: the patch without its set term, so that ``INVALID``
is never set, and bit 0 back on ``u_metal0_lo``.

The layout's netlist holds ``invalid_q`` in the spare flop
``spare_c009_sdf``, whose name the RTL does not have, and its logic comes
from no synthesis. The equivalence checker found no relation between that
netlist and the RTL, with the hints of a synthesis of the 1.4.1 RTL, with
those of 1.4 and with none. The proof therefore goes through a synthesis
of the 1.4.1 RTL made for it alone: the RTL is proved equal to that
netlist with its own hints, and that netlist to the layout's netlist,
register for register, where the checker pairs the spare flop with
``invalid_q`` by its behaviour. Both proofs must pass. The proof holds
``scan_en`` low, as every proof of the project does, so the new stitch is
shown by the scan shift simulation instead, in which the chain through
``resp_rdata_q[10]`` holds 323 flops, 322 in 1.4, and now inverts.

15.6 Targets
------------

The 1.4.1 top has a sign-off configuration of its own, which includes the
locked limits unchanged. The period of ``core_clk`` is 1.000 ns in the func
and mbist constraints, which are those of 1.4. Its ``[frozen]`` section
starts from the 1.4 top's final layout. It keeps the base layers, the pins,
the pin order and the outline, and holds every layer that the change does
not use. The targets are those of 1.4, as the following table lists.

================================================  ==============
Target                                            Top
================================================  ==============
``core_clk`` period at SS                         1.000 ns
Longest step interval in the top bench            42 cycles
Workload problem time (bench cycles x period)     187,841 ns
Power at the workload, TT, spares included        140 mW
================================================  ==============

Each bound is a maximum. Every 1.0 target also holds at the 1.4.1 top, as
in 1.4 (section 14.7). The slice keeps its 1.4 layout and sign-off.

The spare targets of section 14.4 were met by the 1.4 placement, and a fix
uses spares up. After 1.4.1, 564 of the top's 588 spare gates and flops
(tie cells aside) are unused, in 41 complete clusters. The farthest
register from a complete cluster is 34.36 um away
(``u_axis_rx.in_data[16]``), and 20 registers lie beyond 30 um, all near
the input stream (run 40). The spare check of 1.4.1 judges that the used
spares are wired as the pin list gives, that every other spare is still
tied and open, and the revision pairs, and it reports the spares left by
type and this reach without judging them.


16 Release 1.5: problem size and zero-shift fixes
=================================================

Release 1.5 is the 1.4.1 RTL with two functional fixes, laid out anew from
synthesis on the 1.4 floorplan with the 1.4 slice as built. The outline, the
pins and the abstract are those of 1.1, the spare clusters and revision
pairs are placed by the rules of 1.4 (section 14), which give 48 clusters
of 624 cells, and ``REVISION`` reads
0x0000_0015, all-layer revision 0x15 and metal revision 0. Every register,
bit, port, mode and cycle count is as in 1.4.1 except where this section
says otherwise.

16.1 Problem size at the first beat
-----------------------------------

The current copy of the settings in ``core_regs`` follows the pending copy
while no problem runs, so a commit written during a problem reaches it at
the first ``core_clk`` edge after ``busy`` falls. ``axis_rx`` registers
m - 1, n - 1 and the pair count from that copy one edge later, and the
first beat's part end compares its row with them. ``s_axis_tready``
therefore rises only once ``busy`` has been low for a cycle (section 5.2),
at the second edge after ``busy`` falls, and the first beat finds the size
registers holding its own problem, with no cycle to spare.

``chain_src`` registers its size-derived counts from the same copy one and
two edges after it changes and first uses them for the LOAD beats, which
come after the first beat. The CFG beat, which ``take`` starts, carries the
copy's m and n directly. ``chase_ctrl`` takes n at ``start``, and
``axis_tx``, ``upd_ctrl`` and the slices take the size from the CFG beat,
so none of them needs a change. The settings of a commit written while the
core is idle reach the copy two cycles before ``commit_ready`` rises and
three before ``s_axis_tready``, as in 1.0. A problem whose commit was
written four or more cycles before ``busy`` fell starts one cycle later
than in 1.4.1. A later commit, and every other cycle count, times as in
1.4.1, and the workload problem, which follows a core reset, takes the
same cycles.

16.2 Zero-shift test
--------------------

The zero-shift test of the shift program (section 3.4.6, row 20) also
takes the smallest singular value estimate of section 3.3.2. The
recurrence runs beside the convergence test, and its verdict is registered
in the cycle that finds the block, so it adds no cycle. The shift and step
programs, the microcode and the figures of section 3.6.3 are those of 1.4.
The estimate's registers hold mu, the run's and the block's smallest and
largest logarithm and the threshold (17 bits each). A 13-bit field of
d_(i+1) rides the test's FMA tag pipeline to its third stage, and the
logarithms of d_(i+1) and e_i are registered at the fourth, outside the
one-cycle recurrence. ``model/smin_estimate.py`` writes the two tables
(32 and 128 entries) into ``rtl/smin_tables.vh``.

The estimate selects the zero shift for every B with a zero d_i in the
bottom block, and for a block whose superdiagonal dwarfs its diagonal. The
cases of the following table end by convergence in 1.5 and by the sweep
limit in 1.4.1 (``tests/cases_fix``, run 42).

===========  =============================================  ===========  ===========
Case         B                                              1.4.1        1.5
===========  =============================================  ===========  ===========
zero_d1      d = (1, 0, 1), e = (1, 1)                      100, LIMIT   1 sweep
zero_d2      d = (2, 3, 0, 1.5), e = (1, 1, 1)              100, LIMIT   2 sweeps
wide_a       abs(d) near 2^-14.1, 2^-18.0, 2^-10.6,         1000, LIMIT  1 sweep
             abs(e) near 2^19.4, 2^14.9
wide_b       abs(d) near 2^-10.2, 2^-18.7, 2^-17.6,         1000, LIMIT  1 sweep
             abs(e) near 2^20.1, 2^14.3
===========  =============================================  ===========  ===========

Every case of ``tests/cases`` gives the same result in 1.5 as in 1.4.1,
the workload included, since the estimate changes no decision in them. In
``zero_shift`` it selects the zero shift in every sweep, where the
Wilkinson test already does. The cases ``smin_restart``, ``smin_run_max``
and ``smin_snapshot`` each need one part of the estimate (the restart
after a converged e_i, the block's largest entry, the block's last mu) to
take the decisions of the model.

16.3 Targets
------------

The 1.5 top has a sign-off configuration of its own, which includes the
locked limits unchanged. Its ``[frozen]`` section holds the outline, the
pins and the pin order to the 1.1 top, as for 1.4. The targets are those
of 1.4 (section 14.7): ``core_clk`` at 1.000 ns at SS, a step interval of
at most 42 cycles in the top bench, a workload problem time of at most
187,841 ns and at most 140 mW at the workload, spares included. Every 1.0
target and every spare target of section 14.4 also holds. The slice keeps
its 1.4 layout and sign-off. The spare cells of the top are held firm from
the clock tree stage on, since the later stages' legalisation could move
them out of their clusters.
