Run rtl-02: synthesis of the complete RTL and the floorplan
===========================================================

Synthesis
---------

With every unit in place, synthesis at ``LANES = 8`` kept all nine SRAMs and gave six times the
planned number of cells. The first such synthesis sized the floorplan, and the one placed here
followed a later edit of ``imd_seq``:

.. code-block:: text

      2 3.81E+05   sky130_sram_1kbyte_1rw1r_32x256_8
      7 1.99E+06   sky130_sram_2kbyte_1rw1r_32x512_8
   219445 3.94E+06 cells
   Chip area for top module '\imd_engine': 3939775.643600

========================  =======  ==========  ==========
Figure                    Plan     First       Placed
========================  =======  ==========  ==========
Standard cells            37,000   218,866     219,436
Standard-cell area (um2)  480,000  1,558,484   1,566,581
Flip-flops                                     27,012
Synthesis time                     9 min 36 s  9 min 44 s
========================  =======  ==========  ==========

===============  ==========================
Unit             Cells, with its submodules
===============  ==========================
``imd_xq``       62,040
``imd_iqr``      45,059
``imd_nbr``      37,262
``imd_pred``     31,821
``imd_cost``     20,290
``imd_lvl_buf``  10,004
``imd_rec_buf``  7,827
``imd_seq``      3,691
===============  ==========================

Half of the flops are enable flops (``edfxtp``), whose scan twin is ``sedfxtp``.

Floorplan
---------

The core is sized from this synthesis, so ``FLOOR_CELL_AREA`` is 1,558,000 um2. With 2,373,194 um2
of SRAM at 45% utilization, the core needs 8,735,987 um2. The die is 1.5 times as wide as it is high,
with a 60 um edge channel on each side, so its height ``H`` solves
``(1.5 H - 120) (H - 120) = 8,735,987``, which gives 2,513.38 um. The core is then snapped to whole
sites and rows.

======================  ===========================================
Item                    Value (um)
======================  ===========================================
Die                     3,770.07 x 2,513.38
Core                    60.26, 62.56 to 3,709.90, 2,450.72
Core area               8,715,924 um2 (planned utilization 45.1%)
Channels between SRAMs  60.26 (source to above-row), 120.52 (clock)
======================  ===========================================

===========  ======  ==================  ========
SRAM         Orient  Lower left          Top edge
===========  ======  ==================  ========
u_src_even   FS      60.26, 2,052.80     2,450.30
u_above_0    FS      600.30, 2,033.76    2,450.30
u_rec_frame  N       1,403.46, 2,033.76  2,450.30
u_src_odd    N       60.26, 65.60        463.10
u_above_1    N       600.30, 67.26       483.80
u_rec_field  FS      1,403.46, 67.26     483.80
u_lvl_0      FS      3,026.80, 67.26     483.80
u_lvl_1      N       3,026.80, 1,053.96  1,470.50
u_lvl_2      N       3,026.80, 2,033.76  2,450.30
===========  ======  ==================  ========

Each top edge lies 0.8 um above a multiple of 6.9 um. An SRAM moved by less than one pitch for this
leaves a gap of under 7 um to the core edge, which the row cut's halo of 7 um clears of rows.
