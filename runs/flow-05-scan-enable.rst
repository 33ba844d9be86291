Run flow-05: scan enable in the flow constraints
================================================

This run repeated flow-04 with its fixes on the floorplan sized for the RTL (rtl-02), still with the
bring-up netlist of flow-01. Every stage check passed. Setup at the slow corner then missed by
1.645 ns, on the tree from ``scan_en`` at the west edge to scan enables at the east edge:

.. code-block:: text

       1    0.019    0.107    0.100    5.700 v scan_en (in)
      18    0.100    0.106    0.308   12.874 v wire3885/X (sky130_fd_sc_hd__buf_12)
                                      -1.645   slack (VIOLATED)

Diagnosis
---------

The flow leaves ``scan_en`` and ``scan_mode`` free, so that shift paths get hold repair, and times
them against the functional port budget of 5.6 ns. No sign-off mode times these paths, because case
analysis holds both inputs in each mode. A 3.6 mm die cannot carry the scan enable from the west
edge to every flop in the remaining 6.4 ns, and the repair spent its effort on that tree.

Fix
---

When ``SIGNOFF_MODE`` is unset, the functional constraints give paths from ``scan_en`` and
``scan_mode`` two core cycles for setup and keep their hold check on the launch edge. The same
placed database, timed again with the new constraints:

===============================  ======  ======
Figure                           Before  After
===============================  ======  ======
Worst slack, slow (ns)           -1.645  -1.386
Total negative slack, slow (ns)  -317.4  -34.2
Worst hold slack, fast (ns)      0.086   0.086
===============================  ======  ======

The remaining misses end at the registers after the reconstruction SRAMs' read ports of the bring-up
netlist, which the repair had left while it worked on the scan enable. They were not repaired again,
because the RTL replaced that netlist.
