Mutant check baseline
=====================

The first mutant check (2026-12-21, commit 175af5e) could not start. With no mutant on, the
workload run failed on the design as Yosys reads it, while the RTL as written passed every run:

::

    error run: with no mutant on, run test=workload of txc_tb does not pass on the RTL as Yosys
    reads it: BENCH ERROR cycle 10731: line 0x0010043f (slice 1) byte 16: 00, expected ae

The output merger wrote each beat into its line register with an indexed part-select whose offset
Yosys wrote out as a negative expression, which Verilator read as zero, so beats landed in the
wrong place. Synthesis had warned about four more reads that could pass the end of their vectors
(the row-above queue, the symbol lookup's entry fields and the memory test's data reads). Every
such index now stays inside its array (commit d4ebd44), and the design means the same to every
tool.

.. list-table::
   :header-rows: 1

   * - Run
     - No-mutant runs
     - Mutants caught (all / control)
   * - commit 175af5e
     - workload fails
     - not run
   * - commit d4ebd44
     - 12 of 12 pass
     - 21 of 30 / 18 of 20
