Run flow-04: cells and supplies after repair
============================================

This run placed the bring-up netlist of flow-01 with the high-fanout nets buffered before placement
(flow-03). The repair stage met setup at the slow corner with both corners loaded:

.. code-block:: text

   [INFO RSZ-0094] Found 1706 endpoints with setup violations.
       final |      67 |     219 |       22 |     13 |     0 |    +0.0% |    0.020 |      -70.4 |        0.0 |      0 | rec_word\[12\]$_DFF_PN0_/SCE

It then failed its supply checks twice. First, the 2,454 buffers from ``repair_design`` were on no
supply net (9,688 pins), because nothing ran ``global_connect`` after them. With that added, 31
buffers still touched no rail:

.. code-block:: text

   [WARNING PSM-0039] Unconnected instance wire3159/VPWR at location (109.937um, 1534.385um).
   [ERROR PSM-0069] Check connectivity failed on VDD.

Diagnosis
---------

Each of the 31 was a ``sky130_fd_sc_hd__probec_p_8``. The platform bars the probe cells (they carry
shapes on every metal), but only the ORFS scripts apply its ``DONT_USE_CELLS``, and the project's
own stages did not.

Fix
---

The stage make file reads the platform configuration after ``flow/config.mk``, and every stage
applies ``set_dont_use $::env(DONT_USE_CELLS)`` after reading its database. The repair stage runs
``global_connect`` after legalization. A stage now keeps its database as ``*.failed.odb`` when a
check fails, so that the cause can be looked at without running the stage again.

==============================  ======  =====
Figure                          Before  After
==============================  ======  =====
Supply pins on no net           9,688   0
Cells off the rails (PSM-0039)  31      0
==============================  ======  =====

The figures after the fix come from flow-05.
