..
   -----------------------------------------------------------------------------
   bench-04-lane-ahead.rst : LANE_AHEAD tests and their failures on 1.0
   -----------------------------------------------------------------------------

==========================================
Run bench-04: tests of LANE_AHEAD
==========================================

The tests of release 1.1 are patches in ``eco/`` (tests.patch and
tests_crossing.patch) that ``make eco-source`` applies to a copy of ``tb/``
after the RTL patch. They were run on the patched design of commit 05f7274
and after it, and each new check was also run once on release 1.0's
behaviour, where it must fail. The table below gives the runs on the
patched design.

=============================  ==========================================================
Bench                          Result on the patched design
=============================  ==========================================================
rx_align unit bench            22 cases PASS (``make rx-align-bench-eco``, 58 s in CI)
top bench, twelve runs         16 of 16 items PASS (sign-off bench check, run signoff-06)
top bench, lane_ahead run      BENCH PASS, 29,555 cycles, 1.6 s of simulation
crossing bench                 PASS at hclk 4.0 and 9.3 ns; hangs at 1.1 ns, the listed
                               miss crossing_bench_eco/hclk_1.1 (review finding E8)
mutants drawn on the patch     29 of 30 and 18 of 20 caught, the survivors those of 1.0
=============================  ==========================================================

On release 1.0's behaviour the new checks failed as follows:

* The lane_ahead run on release 1.0's RTL: five AHB errors, the first
  ``ERROR 21223370 ns AHB: register 030 reads 00000000, expected 00000040``.
* The unit bench on the patched rx_align with the set term tied to 0, as
  1.0 has no bit: far_ahead (``LANE_AHEAD 000 before the far end disabled
  lane 5, expected 020``), skew_128_exact, skew_2048_exact, ahead_clear,
  ahead_disabled and round_limit_515. The checks that a bit stays clear
  were shown to fail on changed copies instead: rounds without expiry (all
  22 cases), expiry one edge late (round_limit_516), and rounds over
  disabled lanes too (disabled_ahead_80, disabled_ahead_90,
  ahead_disabled). These four runs were made on the final RTL patch.
* The crossing bench on the patched csr with its LANE_AHEAD read and clear
  tied to 0: the read, clear, read_mix, after_hresetn and after_core_reset
  checks at all three periods, the first ``LANE_AHEAD read: reset values:
  reads 00000000, none of the values that stood during the read: a5c``.
  A clear on every word write, a clear without the write term and a clear
  of two cycles failed stray_clear and clear_width.

Hand-made changes of the new logic that no check caught are listed in the
patched testbench document, section 8. Two of them are not shown to change
no bit: a round kept open when the search leaves SEARCH, and rounds that a
disabled lane's first payload word also opens.
