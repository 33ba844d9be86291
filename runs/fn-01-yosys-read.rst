Run fn-01: the bench on the RTL as Yosys reads it
=================================================

The first mutant check stopped before drawing any mutant, because the design as Yosys reads it failed the bench while the RTL passed:

.. code-block:: text

    ERROR mutants      0 of 1 items passed, 212 s
            error run: with no mutant on, run test=workload of imd_engine_tb does not pass on the RTL as Yosys reads it
    [91470.3 ns] MISMATCH levels pair 1 word 3: expected 33773377, got 00000000
    [93865.2 ns] MISMATCH levels pair 1 word 197: expected 33333737, got 00000007

Only the block-mode words of the side information differed, with the mode of block 0 right and every other mode 0.

Diagnosis
---------

Each module in turn was replaced by its Yosys-read form in an otherwise RTL build of the bench, and each passed alone. The whole design read with the sign-off's own script failed, and passed once its ``$shiftx`` cells were mapped to gates before writing Verilog; ``$bmux``, ``$demux`` and ``$shift`` made no difference. The ``$shiftx`` cells that mattered came from two lines of ``imd_seq``:

.. code-block:: systemverilog

    modes_4x4[decision_ctx][4*decided_block +: 4] <= decision_mode;
    modes_8x8[decision_ctx][4*decided_block[1:0] +: 4] <= decision_mode;

Yosys turns a dynamic part-select write into a 4-bit ``$shiftx`` with a negative signed offset and a 64-bit result, which its Verilog writer prints as a part-select that Verilator evaluates differently. Synthesis maps the cell to gates and is not affected, but the mutant check and any simulation of Yosys's Verilog are.

Fix
---

The mode records became packed arrays indexed by block (``logic [1:0][15:0][3:0] modes_4x4``), so every write selects whole elements. The side-information arrays of ``imd_lvl_buf`` became packed arrays too. The bench still passes on the RTL, and the mutant check then ran to its verdict.

==========================================  ============  ============
Figure                                      Before        After
==========================================  ============  ============
``workload`` mismatches, Yosys-read design  10            0
Mutants caught, all modules                 not drawn     27 of 30
Mutants caught, control logic               not drawn     18 of 20
==========================================  ============  ============

The later survivor tests (commit a9dc7d9) raised these to 28 of 30 and 19 of 20.
