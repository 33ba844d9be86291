Run rtl-10: every register paired with the RTL
==============================================

``make signoff`` of run flow-12 left 1,287 of 27,151 registers of the synthesized netlist not shown equal to the RTL. Run flow-12 traced most of them to small register arrays that the coarse synthesis passes turn into memories and widen, and a trial synthesis that mapped every register array to flip-flops first left 40 registers that differ and 2 without a partner. This run puts that synthesis into the flow, changes the RTL behind the 40, and checks the result.

The 40
------

The 40 were ``u_iqr.length[0]`` to ``[7]`` (four bits each), seven bits of ``u_iqr.bits[0]`` and ``u_cost.stat_bits[0]``. ``length`` held twice the bit length of each lane's level, so its bit 0 was always zero. Synthesis removed that bit and named the remaining four ``length[l][0]`` to ``[3]`` in the netlist, where the RTL has bits 1 to 4, so the pairs by name no longer matched, and ``bits[0]``, the sum of ``length``, differed with them. ``u_cost.stat_bits[0]`` loads ``st_bits[0]``, a register that is zero in every reachable state but not by its own next-state function.

Change
------

- ``rtl/imd_iqr.sv``: ``length`` now holds the bit length itself (four bits, packed), the delay line ``bits`` carries half the level bits of the beat, and the factor of two is applied where ``st_bits`` leaves the unit, as a constant zero bit. The port, its value and every cycle are unchanged. This is a change after the RTL freeze; the reason is the rtl check of flow-12 above.
- ``flow/synth.tcl``: runs ``proc``, ``opt_clean`` and ``memory -nowiden`` before the first ``synth -run :fine -nofsm`` of the ORFS script, so that every register array becomes flip-flops with one name per entry before the coarse passes can merge its read ports or widen its words. The wrapper still stops if the ORFS script does not have that line exactly once.

Results
-------

``make function`` in a scratch checkout with both changes: bench 16 of 16 items, coverage passes, mutants pass with survivors 33 and 90 (the run on 5cd056d also listed 105), pair cycles 3,490. ``signoff run --only rtl`` on the new synthesized netlist (2,339 s):

.. code-block:: text

    pass registers 27131 of 27328 registers' next states proved equal to the RTL
    pass random 0 differences from the RTL in 64 random runs of 20000 cycles
    fail pending/* nothing fails under the pending row imd_engine:rtl: remove the row
    note: not a full proof: 197 of 82074 compare points rest on 20000 random cycles (u_cost.stage2_difference[0][10], ...)

=====================================  ======================  ======================
Synthesis                              flow-12                 this run
=====================================  ======================  ======================
Registers not shown equal              1,287 of 27,151         0 of 27,328
Cells (``signoff --only size``)        220,197                 228,196
Logic cells, buffers and ties aside    209,978                 217,980
=====================================  ======================  ======================

The rtl row is gone from ``signoff/pending``. 197 compare points, in ``u_cost``'s stage-1 and stage-2 arithmetic, rest on random simulation and not on a proof; the check counts them as passing, and this record lists them as a weakness.

The cells rose by 3.6%, more than the trial's 1.2% (222,923 cells) without the RTL change. Most of the rise is in ``u_iqr`` (27,347 to 33,058 cells, nand2_1 from 8,352 to 13,517) and ``u_iqr/u_inverse8`` (16,919 to 19,452). Both hold register arrays that are now mapped before the coarse passes, but the cause inside those units has not been isolated. The size row stays open with the new figure.
