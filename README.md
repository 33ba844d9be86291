# imd_engine

`imd_engine` is the MBAFF intra mode-decision and reconstruction engine of an SD H.264 interlaced broadcast encoder (720x576i25, 4:2:0). For each macroblock pair it evaluates the frame and the field structure with Intra 4x4, 8x8 and 16x16 luma and four chroma modes, reconstructs every chosen block in the loop, and sends the levels, modes and reconstruction of the cheaper structure. It is one flat block in sky130hd (sky130A), with a 81 MHz core clock, an APB slave on its own 50 MHz clock, about 37,000 standard cells and nine OpenRAM SRAMs.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Pair throughput | at most 3,800 cycles | not yet measured | |
| Core clock at ss, 1.60 V, 100 C | 12.345 ns | not yet measured | |
| Utilization at the first floorplan | 45% | not yet measured | |

## Documents

- `doc/specification.rst`: the function, bit-exact, and the implementation
- `doc/interface.rst`: ports, streams, registers, resets
- `doc/design_review.rst`: faults found in the plan and the tests that cover them

## Tools

The project needs the installed `signoff` command (its sign-off), Verilator, Yosys, OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, KLayout, Magic, Netgen and the sky130A kit in `$PDK_ROOT`. Python 3.11 runs the reference model with its standard library alone.

## Test

The test command, which CI runs on a clean checkout, is:

    make ci
