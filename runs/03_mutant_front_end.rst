Run 03: mutant check front end
==============================

The first sign-off run of the function checks passed lock, design, bench (all
twelve runs) and coverage, but the mutant check stopped before drawing any
mutant: with no mutant on, every run failed on the RTL as the check's front end
reads it::

    error run: with no mutant on, run test=workload of handari_corr_tb does not
    pass on the RTL as Yosys reads it: BENCH FAIL too many errors (10 errors)
      seen     cell 0 ... delay 1103 ... power 17562  | index 29
      expected cell 0 ... delay 973  ... power 137305 | index 21

Keeping the back-end units out of the mutant draw left the failure as it was,
and keeping ``sample_ring`` alone out of it cleared it. The ring's sample
select was written as ``stream_word[16 * select_lane +: 16]`` with a two-bit
``select_lane``, and the gather as the same form on the write side. That front
end took the scaled index at the width of ``select_lane``, so it always chose
sample 0 of each word, while Verilator and synthesis took it at 32 bits.

Both selects were rewritten as explicit cases. With that change the mutant
check's unmutated runs all pass. The synthesized netlist was not affected: the
equivalence proof compares it with the synthesis tool's own reading of the RTL,
and the testbench passed on the original text.
