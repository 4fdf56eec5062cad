======================================================================
Run r02: bench, coverage and mutants on the RTL at K=4
======================================================================

The bench was run through ``signoff run signoff/fuxin_sd.toml --only
lock,design,bench`` and then ``--only coverage,mutants`` on the RTL at K=4.

Results
-------

The results of the last run of each check are listed below.

======================  ============================================
Check                   Result
======================  ============================================
lock, design, bench     pass, 10 runs, bench_re_per_us = 250
coverage                pass, 99.5% of lines, 98.8% of branches
mutants, all modules    30 of 30 caught, 29 of 30 after re-staging (bar 26)
mutants, control        18 of 20 caught (bar 14)
======================  ============================================

Survivors and better tests
--------------------------

The first mutant run left eight survivors. Six got tests:

- AW and W arriving apart, back-to-back writes and a write offered while
  cfg_bready is held low caught a wrong address capture and a wready that
  ignored a pending response. Reading IRQ_ENABLE back after writes to
  other registers caught a decode stuck at that address.
- Reads of DETECTED on the edge of a beat transfer caught a counter clocked
  on the falling edge.
- A 0 dB phase in the modes case caught a flipped bit in a child squarer,
  which only far children with large residuals reach. A 70 dB phase with
  no loading drives the matrix engine into its clamps and caught two clamp
  mutants that appeared after the RTL was re-staged.
- A mutant of the key inserted after an invalid head was proved equivalent
  by the tool on the next draw.

Two survivors remained, and no input can expose either of them:

- The reset of ``fill_list`` in ``kbest_merge`` (which of the two lists
  fills first after a reset). Both lists are identical, their control state
  is reset, the output is taken from whichever list drains, and the two
  never drain at once because REs are issued at least K cycles apart.
- ``~slot_first`` stuck at 0 in the matrix engine's operand-ready term. Each
  row starts with its first slot after a start, and the extra condition is
  a constant or a bit of ``written``, which only gains bits until the next
  start, so it is already true whenever the row issues.

- After the matrix engine was re-staged, a third survivor appeared: bit 0 of
  the clamp width in the engine's saturation stage stuck at 0. Only the
  odd widths 25 (u_ij) and 29 (a01, a11) are affected, and only in the value
  that a negative saturated result takes. a11 is never negative, and a01 is
  bounded by -2^27 because G is limited to 20 bits. u_ij below -2^23 always
  drives T_ij = sat22(rnd(-(inv_i * u_ij), 8)) into saturation, because every
  pivot is clamped to at most 2^24 - 1 and so inv_i is at least 128. The
  saturated T is the same with either limit, and u_ij is used nowhere else.

None was removed from the draw, and the design was not changed for them.
