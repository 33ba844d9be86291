Run rtl-03: the scan enable port net
====================================

This was the first placement of the RTL of rtl-02. All stage checks passed, and global placement
took 12 minutes 19 seconds for 226,912 movable cells. The worst slack at placement was -1,029.9 ns,
on the net from the ``scan_en`` port to the scan enables of all 27,012 scan flops:

.. code-block:: text

    27077  140.864 1054.696  823.817  829.417 ^ scan_en (in)
                                      -1029.862   slack (VIOLATED)

Diagnosis
---------

``repair_design -pre_placement`` buffers high-fanout nets that a cell drives, but not a net that a
port drives alone, so the scan enable reached placement as one net. The repair stage would have
buffered it after placement, where flow-03 showed that a net of 1,800 loads already took over ten
minutes. The repair run was stopped.

Fix
---

The place stage runs ``buffer_ports -inputs -outputs -buffer_cell sky130_fd_sc_hd__buf_4`` before
the pre-placement repair. Without ``-buffer_cell`` the command chose
``sky130_fd_sc_hd__clkdlybuf4s15_1``, a delay cell, for all 188 ports.

========================================  ===========  ===========
Figure                                    Before       After
========================================  ===========  ===========
Buffers from the pre-placement repair     6,931        8,276
Worst slack at placement, slow (ns)       -1,029.9     -9.2
Total negative slack at placement (ns)    -25.9 M      -1,854
Worst hold slack at placement, fast (ns)  0.112        0.165
Place stage                               12 min 19 s  12 min 12 s
========================================  ===========  ===========

The figures after the fix come from rtl-04, which also timed the flow constraints of flow-05.
