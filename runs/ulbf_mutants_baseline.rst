Mutants: the bench on the RTL as Yosys writes it
================================================

The first mutants run (commit 69429ad) stopped before drawing a mutant, because the
bench failed on the unmutated design as the mutants check builds it, from the RTL read
by Yosys and written back as Verilog::

    ERROR mutants      0 of 1 items passed, 241 s
            error run: with no mutant on, run test=workload of ulbf_tb does not pass on
            the RTL as Yosys reads it: BENCH FAIL 96 errors in test workload, after:
            ERROR 85059.300 ns: weight slot 1 subband 0 row 0 part 0: expected
            3010c0bdffedcd0340d60b623ddd4f9c, seen 00000000000000000000000000e20fd6

Data-only runs passed and every run that forms weights failed. Comparing each module
alone against its written-back netlist on random inputs in Verilator isolated three
writes with a runtime part-select base: the weight former's row buffer
(``row_buffer[24 * rounded_antenna +: 24]``), the chain receiver's Gram column
(``column_next[48 * layer +: 48]``) and the loader's subband tags. Yosys builds them as a
mask and merge whose shift prints as a select with a negative start, and Verilator wraps
that start to the width of the index, so only entry 0 was written. Icarus reads the same
netlist as the standard says, and Verilator reads the original RTL correctly.

Each write now goes to a fixed position under a compare (commit 761ad86). The
results stay bit-exact to the weight formation chapter.

==========================  ===================  ===================
Figure                      69429ad              761ad86
==========================  ===================  ===================
runs passing, no mutant     4 of 10              10 of 10
mutants over all modules    not drawn            24 of 30 (85% needed)
mutants in control logic    not drawn            15 of 20 (70% needed)
bench on the RTL            10 of 10             10 of 10
==========================  ===================  ===================

The six survivors of the first draw are listed in the pending file. Gate-level
simulation was not run, so whether the synthesized netlist shows the same effect is
not known from a run.
