Run fn-02: checks inside the design for the mutant survivors
============================================================

The mutant check at commit 00138d7 leaves three survivors, 17, 33 and 90, which the testbench document lists. None of them changes an output of the engine. This run asked whether a check on internal signals, grounded in the specification or in the model's trace, would catch them, and whether the sign-off accepts such a check.

Method
------

A simulation-only probe was added to a scratch copy of the testbench (commit 00138d7, not committed) and run with ``signoff run --only design,bench``. It had two parts:

* For each of the 18 read ports of the nine SRAM wrappers, the read data was compared at every falling edge of ``clk`` with its value one cycle before. A change was an error unless the port had a read request two cycles before (``p0_en`` with ``p0_we`` low on port 0, ``p1_en`` on port 1), as the specification's two-cycle read latency gives.
* At each ``decide_start`` of ``u_cost`` the SSD totals of both structures were printed.

Mutants 17 and 33 were then applied by hand to scratch copies of the RTL, and the bench was run again with the probe. Mutant 17 was applied to ``u_lvl_0`` alone, through a renamed copy of ``imd_sram_512x32``. Mutant 90 was not tried, since ``imd_nbr`` reads ``mbd_ctx`` only while ``mbd_valid`` is set.

Results
-------

==============  =====================================================================================
Build           Outcome
==============  =====================================================================================
RTL             The design check fails on ``bench/inside`` (50 places). Every bench run passes. The
                ports took 449,494 reads and their data changed 347,663 times, never without a read
                two cycles before.
Mutant 17       Every run fails at 25 ns on port 1 of ``u_lvl_0``.
Mutant 33       Every run passes. At each of the 131 pair decisions of the 12 runs, both structure
                totals are exactly 1,536 above those of the RTL.
==============  =====================================================================================

On the RTL, the structure totals equal the ``ssd`` figures of ``model/imd_model.py --trace`` for every pair of the ``workload``, ``rows`` and ``qp_extremes`` cases (62 pairs).

Both checks would catch their mutant, and the hold check confirms the behaviour that the testbench document describes for the SRAM read ports. Neither can enter the testbench, because the sign-off rejects any reference into ``dut`` and any ``bind`` in it. The three mutants stay survivors, and the testbench is unchanged.
