Run rtl-01: first synthesis of the RTL
======================================

The first synthesis of the RTL listed in ``design.json``, at ``LANES = 8``, gave 36,468 standard
cells and about 310,000 um2 of cell area, with only four of the nine SRAMs:

.. code-block:: text

        2 3.81E+05   sky130_sram_1kbyte_1rw1r_32x256_8
        2 5.69E+05   sky130_sram_2kbyte_1rw1r_32x512_8
    36472 1.26E+06 cells

The above-row and levels SRAMs, with their logic, were removed as unused, because the units that read
them were not yet complete. The macro stage needs all nine SRAMs by name and would stop, so this
netlist was not placed and did not size the floorplan.

Synthesis took 77 seconds.
