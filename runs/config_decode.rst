Configuration address decode
============================

The testbench's config run writes and reads 34 addresses that no target holds, and none of them lies in 0x8800 to 0x8FFF or in 0x9000 to 0x91FF.
A decoder that leaves address bit 15 out of the chain table's compare (word_chain on bits 14:9) or out of the group head table's compare (word_head on bits 14:11) takes writes to those addresses into the table, and the testbench does not see it.
The RTL is unchanged; the missing test is a second bench of etm_top, tests/config_decode/etm_decode_tb.sv, with one run, +test=decode ("Crombec-ETM project checks", section "Configuration address decode").

Runs
----

All runs below were made on the RTL of commit 598ffad, which this change leaves as it is, with the bench and the scripts of the commit that adds this record.

The testbench's twelve runs on each of the two faults, by scripts/link_array_check.sh with --rtl on a copy of the RTL with the fault applied:

==================  =================================================================================
Fault               Result
==================  =================================================================================
chain_bit15.sed     link array: PASS, 12 runs, every run BENCH PASS
head_bit15.sed      link array: PASS, 12 runs, every run BENCH PASS
==================  =================================================================================

scripts/config_decode_check.sh, in 2 min 7 s with 12 build jobs:

.. code-block:: text

   rtl: BENCH PASS, 2234 reads answered in 6 to 12 cycles, 570 credit words
   fault chain_bit15: caught: BENCH FAIL edge 2486: read of 1000 returned 19364b33, expected cb591f5d
   fault head_bit15: caught: BENCH FAIL edge 2358: read of 0800 returned fab65212, expected 9a83c385
   fault partition_bit15: caught: BENCH FAIL edge 2630: read of 2000 returned 00000133, expected 000000ba
   fault top_bit15: caught: BENCH FAIL edge 2292: read of 0000 returned 0000ad4c, expected 0000cd65
   config decode: PASS, the bench passes on rtl and catches 4 of 4 faults

In the chain fault the first pass writes 0x1000 and 0x1001 and later 0x9000 and 0x9001, which rewrite chain entry 0, so the read of 0x1000 returns the data written to 0x9000.
The run took 9,446 clk edges and 3.3 s.
The testbench's config run also catches the top and partition faults, since it writes 0x8000, 0x8031 and 0xA010.

Both bad inputs of the script failed it: the RTL with tests/cases/config_decode_bad/table_without_chain.sed (the bench fails on the RTL given), and the folder tests/cases/config_decode_bad, whose chain_same_function.sed changes nothing that a port shows (not caught).

Sign-off at the top with the final bench as an extra bench, ``signoff run signoff/etm_top.toml --only lock,design,bench,coverage,mutants``:

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  design       14 of 14 items passed
   PASS  bench        16 of 16 items passed
           note: the runs took 45 s in all; over 40 s makes gatesim and mutants slow
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
           all: 29 of 30 caught, control: 20 of 20 caught

The bench check runs the testbench's twelve runs alone, so the 45 s are theirs, and an earlier run of the check with the first version of the decode bench gave 43 s. The specification asks them to finish within 40 s together, and on this machine they do not.
The mutant draw is the same with and without the decode bench, and the testbench alone catches 29 of its 30, as sign-off's note on the design's own bench says.
Sign-off counts the extra bench in coverage and mutants only, and not at a release.

CI
--

A dry run of .ci/run on a clean clone of commit 77fbba0, with an empty HOME, passed 13 of 13 steps in 29.4 minutes; the decode step took 124 s.
