Run rtl-05: cell count at 8 and 16 lanes
========================================

``LANES`` sets the samples a cycle through the predictor, cost and transform paths, and the plan allows 8 or 16, whichever synthesizes nearer the planned 37,000 cells. Both were synthesized with the project's flow settings (``SYNTH_HIERARCHICAL = 1``, ``ABC_AREA = 1``, an empty ``ADDER_MAP_FILE``, ``SYNTH_ARGS = -noabc``) from the same RTL, at commit a9dc7d9 with the reconstruction chain's timing rework in progress, the 16-lane one from a copy in which only ``imd_pkg`` differed:

.. code-block:: text

    LANES = 8     219966 3.94E+06 cells    Chip area for top module '\imd_engine': 3940735.314000
    LANES = 16    303142 4.38E+06 cells    Chip area for top module '\imd_engine': 4382516.517200

===============================  ============  ============
Figure                           8 lanes       16 lanes
===============================  ============  ============
Standard cells                   219,966       303,142
Standard-cell area (um2)         1,567,541     2,009,322
Pair cycles (bench workload)     3,490         2,832
===============================  ============  ============

The SRAM area (2,373,194 um2) is the same in both and is left out of the cell area. Eight lanes is nearer the plan, so ``LANES`` stays 8. Both counts are about six and eight times the plan, and the sign-off limit of 74,000 cells (at most 1.5 times that in the synthesized netlist) is missed by both; the size is listed as open in ``signoff/pending``.

The same RTL synthesized with ABC mapping (``SYNTH_ARGS`` empty) gave 186,179 cells and 1,438,360 um2, 15% fewer cells for 8% less area, which still misses the limit.
