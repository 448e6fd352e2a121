Run 12: mutant survivors and better tests
=========================================

The first mutant check of the top (``signoff run signoff/ulithi_svd.toml
--only mutants,coverage -j 6``, commit e173834 plus the benches) caught 23
of 30 mutants over all modules, under the bar of 26, and 16 of 20 in control
logic. Every survivor was reproduced in a scratch copy of the RTL with the
one change, and the benches were extended where an input could show it.

1 Better tests
--------------

The following cases and runs were added. No RTL changed.

* ``ecc``: four more 16 x 8 cases with injections in slices 0, 1, 2, 4, 6
  and 7, at pair 0 (decoded first as x) and pairs above 0 (first as y),
  INJECT1 aimed at U, a V double error, and ``ecc_unload`` (sweep limit 0),
  whose errors are decoded only at unload and must reach ``ECC_COUNT``.
* ``ecc_stuck`` (new top run): a data bit held at 1 in slice 2 by the macro
  fault hook, so the y decoder corrects a syndrome with bit 1 set.
* Slice ``ecc``: 64 more steps over two uncorrectable entries, so the
  uncorrectable count passes 32 and 64.
* Slice ``bypass`` (new run): reads in scan test mode return the last
  written word of each bank.
* Slice ``full``: a U beat 6 cycles behind its V beat, the spacing at which
  a U read meets a V write on one bank address.

2 Figures
---------

The caught counts before and after are the following.

=====  =======  ======  =====
Level  Draw     Before  After
=====  =======  ======  =====
top    all      23/30   26/30
top    control  16/20   17/20
slice  all      28/30   29/30
slice  control  18/20   19/20
=====  =======  ======  =====

The top's 26 of 30 meets the bar with no margin.

3 Survivors that no input can reveal
------------------------------------

The remaining survivors were each worked through against the
specification's rules. None can change an output, for the reasons below.
Survivor 24 rests on a measurement of the chase engine's beat spacing,
not on a proof.

Top level, default draw:

* 1, chase_ctrl.v:965, size_n[0] stuck at 1 in {sv_pair, 1'b1} >= size_n.
  The left side is always odd. For odd size_n the mutant changes nothing, and
  for even size_n an odd X satisfies X >= n exactly when X >= n + 1, since X
  can never equal n. The comparison is therefore equal for all values.
* 105, chase_ctrl.v:935, PH_SIGN match inverted for sv_pair. sv_pair is read
  only in PH_SV. The mutant zeroes it on the last stream return of PH_SCAN
  and of every PH_CONV instead of PH_SIGN, and every problem passes PH_SCAN's
  last return after the previous PH_SV. Nothing writes sv_pair between that
  return and PH_SV, so PH_SV starts from 0 in both designs.
* 104, upd_ctrl.v:366, x2_keep stuck at 1. e_old_lo/hi are used only by an
  odd-k update in E, and that update was in X2 one cycle earlier, where both
  designs load them from the same x2_old. For even k the kept half goes to
  the bank that is not written, and LOADs use their own word.
* 101, upd_ctrl.v:124, ~full stuck at 1. The mutant differs only for a ROT
  beat arriving with four entries allocated. Steps reach a slice at least
  38 cycles apart and each entry is freed about 4 cycles after its last row
  (at most 24 rows) issues, so no more than three entries are ever held at a
  push. Breaking the spacing rule trips the RTL's own assertion.
* 11, core_regs.v:205, ecc_valid stuck at 0 in uncorr_now. problem_end rises
  at the earliest one cycle after the ECC beat that follows the last DATA
  beat (the closing beat, or a poll merged with it), when ecc_count_q already
  holds that beat. A later ECC beat carries the same counts, because no row
  is decoded between the unload and the next problem, whose input waits
  until problem_end.
* 24, bank_port.v:60, s_macro[2] stuck at 1 in the bank 1 read enable. It
  shows only when a U read of local row j meets the write of V local row j
  on the same bank address, which needs the U beat 6 cycles after the V beat
  (row W = S + 7, read I = S + 1). The chase engine sends them 9 or 12 cycles
  apart (measured at slice 0 in the special, sweep_limit and small runs),
  and the interface has them back to back. The slice bench now places a U
  beat 6 cycles behind V, which catches this mutant there.
* 25, bd_ram.v:46, mem_ren stuck at 1 in held_hit. A held write then stays
  held while mem_raddr rests on its word without a read. Every read of that
  word merges the held bits as before, non-read cycles' read register is
  never sampled, and a write lost to a core reset is to a B word that the
  next problem reloads before reading. Only the macro's write timing moves.

Slice, default draw:

* 18, upd_ctrl.v:124, ~full stuck at 1. As 101 above: the queue can only
  be pushed while full by breaking the spacing rule, which the RTL asserts.
* 103, mbist_seq.v:58, reset value of element bit 2 inverted (element 4
  instead of 0 until BIST_START). Element 4 and 0 have the same data and
  mask patterns. While not running, ren_q, wen_q and check stay 0, so only
  the idle address pins and an expect word that is never compared differ.
  Start sets element to 0 in both designs before the first read.
