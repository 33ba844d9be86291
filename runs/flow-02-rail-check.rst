Run flow-02: rail check before legalization
===========================================

This run used the same bring-up netlist as flow-01, with the placer's timing repair made virtual and
``global_connect`` after placement. Every supply pin was then on VDD or VSS, but the rail check
failed:

.. code-block:: text

   [WARNING PSM-0039] Unconnected instance gen_lane\[3\].u_lane/_10096_/VPWR at location (143.912um, 992.408um).
   [ERROR PSM-0069] Check connectivity failed on VDD.

Diagnosis
---------

After global placement the cells are not yet on rows, so most of them touch no met1 rail.
``check_power_grid`` then reports every such cell as unconnected. The check is meaningful only
after detailed placement.

Fix
---

The place stage checks the grid with ``check_power_grid -floorplanning``, which judges the grid
itself, and checks that each supply pin is on its net. The repair stage, which legalizes, runs the
full check.

The virtual timing repair still took about five minutes of a 13.5 minute stage, so flow-03 placed
without timing weights to measure the difference.
