# Metal-only respin of imd_engine
# Run from the root of a patched copy (make eco-rtl), whose design.json gives the patched RTL.
# The copy's own synthesis (make eco-synth) is the resynthesized patched RTL. The respin layout and
# the base it starts from lie outside the copy, under build/eco and build/flow.
include = ["signoff/imd_engine.limits.toml", "signoff/imd_engine.power.toml"]
design = "design.json"
patience = 4

[vars]
eco = "eco12"

[files]
synth = "build/flow/results/1_synth.v"
odb = "../layout-$eco/6_final.odb"
gds = "../layout-$eco/6_final.gds"

# Cell placement, every layer through li1, pins and outline stay as in the base layout
[frozen]
start = "../../flow/results/6_final.odb"
keep = ["placement", "base_layers", "pins", "outline"]
layers = ["li1"]
reason = "a metal-only respin changes only mcon, met1 to met4 and their vias, and reconnects spare and tie cells"

[[mode]]
name = "func"
sdc = ["constraints/imd_engine_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/imd_engine_shift.sdc"]

# The SRAMs have a typical Liberty view only. Every mode times them at the slow and fast corners
# through the cell derates in constraints/imd_engine_common.tcl (1.95 late, 0.60 early, 2.00 on
# setup), which scripts/sram_derate.py derives from the kit's views.

# The layout was made with LEF copies that give each SRAM input a gate area
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "../../flow/sram/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "../../flow/sram/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

# Only the address and write-mask inputs carry the 0.04 ns limit. Listing every SRAM pin also took
# the outputs' 27.56 fF capacitance limit away, and the electrical check then had no limit to hold
# them to (sign-off of run flow-10).
[[timing.macro_pin]]
name = ["u_*/u_macro/addr0*", "u_*/u_macro/addr1*", "u_*/u_macro/wmask0*"]
reason = "the SRAM Liberty limits the address and write-mask input slew to 0.04 ns, which no cell of the kit meets; these pins are held to the constraints' 0.75 ns"

# scan is stitched by the flow after synthesis
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement, and the RTL ties scan_out low"

# Byte address bits 1:0 are ignored, since every register is a 32-bit word
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are word-aligned and the APB side ignores address bits 1:0"

# Configuration and status crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.cfg_req", "u_apb.sts_ack", "u_core_link.cfg_ack", "u_core_link.sts_req"]
reason = "four-phase request and acknowledge of the configuration and status transfers, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb.cfg_payload"]
reason = "the CTRL payload holds from the request's rise until the acknowledge has been low for eight pclk cycles, and the core copies it on its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_core_link.sts_payload"]
reason = "the STATUS payload holds from the request's rise until the acknowledge has been low for eight clk cycles, and the APB side copies it on its synchronized request"

# Resets
# In shift mode scan_mode passes the raw resets to every flop, and the tester holds them high.
[[crossing]]
scheme = "other"
from = ["presetn", "rst_n"]
modes = ["shift"]
reason = "in shift mode scan_mode passes both raw resets to every flop, and the tester holds them high for the whole test, so no reset edge meets a clock"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.sync_stage1", "u_core_reset_sync.sync_stage2"]
modes = ["func"]
reason = "the core reset is asserted asynchronously and released through its two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset_sync.sync_stage1", "u_apb_reset_sync.sync_stage2"]
modes = ["func"]
reason = "the APB reset is asserted asynchronously and released through its two-flop synchronizer"

# ECO 2 carries FRAME_FORCE across the configuration crossing in a spare flop
[[crossing]]
scheme = "qualified"
from = ["spare_apb_1_sdfrtp_1"]
reason = "payload bit 1 of CTRL, loaded beside u_apb.cfg_payload in the cycle that raises the request and copied by the core on its synchronized request"

# Respin targets
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
