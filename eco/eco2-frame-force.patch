Metal-only respin, ECO 2: CTRL.FRAME_FORCE forces frame pairs

diff -ruN a/doc/interface.rst b/doc/interface.rst
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -154,12 +154,12 @@
 Address     Name       Access  Reset        Fields
 ==========  =========  ======  ===========  ====================================================
 0x000       ID         RO      0x494D4401   Block identifier and revision
-0x004       CTRL       RW      0x00000005   Bit 0 ENABLE, bit 1 FRAME_FORCE (reserved), bit 2 T8X8_EN
+0x004       CTRL       RW      0x00000005   Bit 0 ENABLE, bit 1 FRAME_FORCE, bit 2 T8X8_EN
 0x008       STATUS     RO      0x00000000   Bits 15:0 PAIRS, 23:16 HDR_ERRORS, 24 BUSY, 25 LAST_FIELD, 26 CFG_VALID
 0x00C       SCRATCH    RW      0x00000000   Free for software
 ==========  =========  ======  ===========  ====================================================
 
-``CTRL.ENABLE`` lets the engine accept new pairs. ``CTRL.T8X8_EN`` allows Intra 8x8 macroblocks; with it at 0 the engine still evaluates 8x8 blocks but never chooses them, as a Main-profile stream requires. ``CTRL.FRAME_FORCE`` is reserved for forcing the frame structure in a later stepping. In this revision it reads 0 and ignores writes. Other bits of ``CTRL`` read 0 and ignore writes.
+``CTRL.ENABLE`` lets the engine accept new pairs. ``CTRL.T8X8_EN`` allows Intra 8x8 macroblocks; with it at 0 the engine still evaluates 8x8 blocks but never chooses them, as a Main-profile stream requires. ``CTRL.FRAME_FORCE`` makes the pair decision take the frame structure whatever the costs of the two structures, so the output header's field bit is 0 and ``STATUS.LAST_FIELD`` reads 0 once a forced pair has been decided. Both structures are still evaluated. Like ``T8X8_EN``, it takes effect at the next pair that starts after the value reaches the core, and a pair in flight keeps the decision rule it started with. Other bits of ``CTRL`` read 0 and ignore writes.
 
 ``STATUS.PAIRS`` counts pairs whose two packets have been sent since the core reset, modulo 65,536. ``HDR_ERRORS`` counts header errors and stops at 255. ``BUSY`` is as above. ``LAST_FIELD`` is the field bit of the last pair decided. ``CFG_VALID`` is 1 once the core has received a configuration after its reset. Every ``STATUS`` field is cleared by a core reset and reaches the APB side through the status transfer. A read lags the core by at most 15 ``clk`` cycles plus 11 ``pclk`` cycles, so a change in the core shows in every read that ends at least that long after it. While ``rst_n`` is held, ``STATUS`` keeps the last value sent before the reset, and the cleared value arrives within the lag after the reset ends.
 
diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -292,6 +292,36 @@
     return words, DEFAULT_CTRL
 
 
+# CTRL of each frame_force pair: set before pair 2, cleared by an APB reset before 4, a write
+# undone by an APB reset before 5, set again after an APB reset before 6, cleared before 8
+FRAME_FORCE_SCHEDULE = [0x5, 0x5, 0x7, 0x7, 0x5, 0x5, 0x7, 0x7, 0x5]
+
+
+def field_content(index, seed):
+    """Interlaced content on which the field structure wins."""
+    kind = index % 3
+    if kind == 0:
+        return two_textures(16, 4, seed)
+    if kind == 1:
+        return combed(flat(60 + 7 * index, 110, 140), flat(170, 150, 100))
+    return two_textures(24, 8, seed)
+
+
+def frame_force_case():
+    words = []
+    for column in range(len(FRAME_FORCE_SCHEDULE)):
+        words += pair_words(field_content(column, 800 + column), column, 0, 30 + 2 * (column % 3),
+                            slice_start=int(column == 0))
+    return words, FRAME_FORCE_SCHEDULE
+
+
+def frame_force_reset_case():
+    words = []
+    for index, column in enumerate((20, 21, 22)):
+        words += pair_words(field_content(index, 820 + index), column, 2, 32)
+    return words, 0x7
+
+
 def after_reset_case():
     words = []
     for index, column in enumerate((10, 11, 12)):
@@ -308,23 +338,39 @@
     "no8x8": (no8x8_case, "Texture where Intra 8x8 would win, with CTRL.T8X8_EN at 0"),
     "hdr_errors": (hdr_errors_case, "Good pairs mixed with header errors and stray words"),
     "after_reset": (after_reset_case, "First pair after a core reset without slice start"),
+    "frame_force": (frame_force_case, "Field content with CTRL.FRAME_FORCE set and cleared between pairs"),
+    "frame_force_reset": (frame_force_reset_case, "Field content under CTRL.FRAME_FORCE after a core reset"),
 }
 
 
 # outputs
 
 def write_case(name, words, ctrl):
-    engine = model.Engine(ctrl=ctrl)
-    results = engine.run(words)
+    # A list gives the CTRL value of each pair in turn, for cases of whole good pairs only.
+    schedule = ctrl if isinstance(ctrl, list) else None
     folder = CASES / name
     folder.mkdir(parents=True, exist_ok=True)
+    if schedule:
+        if len(words) != len(schedule) * (1 + model.SAMPLE_WORDS):
+            raise ValueError(f"{name}: {len(schedule)} CTRL values for {len(words)} source words")
+        ctrl = schedule[0]
+        engine = model.Engine(ctrl=ctrl)
+        for index, value in enumerate(schedule):
+            engine.ctrl = value
+            engine.run(words[index * (1 + model.SAMPLE_WORDS):(index + 1) * (1 + model.SAMPLE_WORDS)])
+        results = engine.results
+        model.write_hex(folder / "ctrl.hex", schedule)
+    else:
+        engine = model.Engine(ctrl=ctrl)
+        results = engine.run(words)
+        (folder / "ctrl.hex").unlink(missing_ok=True)
     model.write_hex(folder / "src.hex", [first << 32 | data for first, data in words], digits=9)
     model.write_hex(folder / "lvl.hex", [w for r in results for w in r.levels_words])
     model.write_hex(folder / "rec.hex", [w for r in results for w in r.reconstruction_words])
     fields = sum(r.winner.field for r in results)
     model.write_hex(folder / "info.hex",
                     [len(words), len(results), ctrl, engine.header_errors, fields])
-    return results, engine.header_errors
+    return results, engine.header_errors, ctrl
 
 
 def eight_by_eight_would_win(results):
@@ -402,12 +448,15 @@
         ("``rec.hex``", "Expected reconstruction words, 8 digits a line, 193 a pair"),
         ("``info.hex``", "Source words, output pairs, ``CTRL`` value, header errors, "
                          "field pairs"),
+        ("``ctrl.hex``", "``CTRL`` value of each pair, only in cases that change it between pairs"),
     ])
     lines += [
         "",
         "Send every case after a core reset, with the ``CTRL`` value programmed before the "
         "first pair. The header error count in ``info.hex`` counts from that reset, and the "
-        "``after_reset`` case relies on it for its first pair.",
+        "``after_reset`` case relies on it for its first pair. In a case with ``ctrl.hex``, "
+        "each new value must reach the core after the pair before it has started and before "
+        "its own pair starts.",
         "",
     ]
     lines += table(("Case", "Pairs", "Source words", "Content"),
@@ -428,7 +477,7 @@
         builder, description = CASE_BUILDERS[name]
         start = time.time()
         words, ctrl = builder()
-        results, errors = write_case(name, words, ctrl)
+        results, errors, ctrl = write_case(name, words, ctrl)
         tally(results, counts)
         fields = sum(r.winner.field for r in results)
         summary[name] = (description, len(results), len(words))
diff -ruN a/model/imd_model.py b/model/imd_model.py
--- a/model/imd_model.py
+++ b/model/imd_model.py
@@ -22,6 +22,7 @@
 CHROMA_MODE_BITS = (1, 3, 3, 5)
 DC_MODE = 2
 
+CTRL_FRAME_FORCE = 0x2
 CTRL_T8X8_EN = 0x4
 
 # quantizer and scaling tables
@@ -1060,6 +1061,8 @@
         frame = code_structure(source, False, neighbors, header, self.rounding, t8x8_enable)
         field = code_structure(source, True, neighbors, header, self.rounding, t8x8_enable)
         winner = field if field.cost < frame.cost else frame
+        if self.ctrl & CTRL_FRAME_FORCE:
+            winner = frame
 
         output_header = (int(winner.field) | header.qp << 1 | header.column << 7
                          | slice_start << 13)
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -237,6 +237,20 @@
     assert result.reconstruction_words[129] & 0xFF == planes[1][0][0]
 
 
+def test_frame_force_takes_frame_structure():
+    # the even rows and the odd rows hold different flat values, so the field structure wins
+    top = [0x40404040] * 4 + [0xC0C0C0C0] * 4
+    chroma = [0x80808080] * 64
+    words = [(1, 30 | 1 << 12 | 60 << 16)] + [(0, word) for word in top * 16 + chroma]
+    free = model.Engine(ctrl=0x5).run(words)[0]
+    forced = model.Engine(ctrl=0x7).run(words)[0]
+    assert free.winner.field
+    assert not forced.winner.field
+    assert forced.levels_words[0] == free.levels_words[0] & ~1
+    assert forced.structures[0].cost == free.structures[0].cost
+    assert forced.levels_words[1:] != free.levels_words[1:]
+
+
 def main():
     tests = [(name, function) for name, function in sorted(globals().items())
              if name.startswith("test_") and callable(function)]
diff -ruN a/rtl/imd_apb.sv b/rtl/imd_apb.sv
--- a/rtl/imd_apb.sv
+++ b/rtl/imd_apb.sv
@@ -45,6 +45,7 @@
   logic [9:0]             word;
 
   logic                   ctrl_enable;
+  logic                   ctrl_frame_force;
   logic                   ctrl_t8x8;
   logic [31:0]            scratch;
   logic [STATUS_BITS-1:0] status;
@@ -66,7 +67,7 @@
   always_comb begin
     case (word)
       WORD_ID:      read_value = BLOCK_ID;
-      WORD_CTRL:    read_value = {29'd0, ctrl_t8x8, 1'b0, ctrl_enable};
+      WORD_CTRL:    read_value = {29'd0, ctrl_t8x8, ctrl_frame_force, ctrl_enable};
       WORD_STATUS:  read_value = {{(32 - STATUS_BITS){1'b0}}, status};
       WORD_SCRATCH: read_value = scratch;
       default:      read_value = '0;
@@ -90,11 +91,13 @@
   always_ff @(posedge pclk or negedge presetn) begin
     if (!presetn) begin
       ctrl_enable <= 1'b1;
+      ctrl_frame_force <= 1'b0;
       ctrl_t8x8 <= 1'b1;
       scratch <= '0;
     end else if (write_done) begin
       if (word == WORD_CTRL) begin
         ctrl_enable <= apb_pwdata[0];
+        ctrl_frame_force <= apb_pwdata[1];
         ctrl_t8x8 <= apb_pwdata[2];
       end
       if (word == WORD_SCRATCH) begin
@@ -134,13 +137,10 @@
   // Load the payload only in the cycle that raises the request
   always_ff @(posedge pclk) begin
     if (cfg_send) begin
-      cfg_payload[0] <= ctrl_enable;
-      cfg_payload[2] <= ctrl_t8x8;
+      cfg_payload <= {ctrl_t8x8, ctrl_frame_force, ctrl_enable};
     end
   end
 
-  assign cfg_payload[1] = 1'b0;
-
   // Receive the status when the request rises. After reset, first see the request low,
   // because a request that was high then may be one the core considers done.
   imd_sync u_sts_req_sync (
diff -ruN a/rtl/imd_core_link.sv b/rtl/imd_core_link.sv
--- a/rtl/imd_core_link.sv
+++ b/rtl/imd_core_link.sv
@@ -6,13 +6,11 @@
   input  logic        rst_n,
 
   input  logic        cfg_req,
-  // Bit 1 is reserved for FRAME_FORCE and always 0
-  /* verilator lint_off UNUSEDSIGNAL */
   input  logic [2:0]  cfg_payload,
-  /* verilator lint_on UNUSEDSIGNAL */
   output logic        cfg_ack,
   output logic        cfg_valid,
   output logic        cfg_enable,
+  output logic        cfg_frame_force,
   output logic        cfg_t8x8,
 
   input  logic [31:0] status,
@@ -47,6 +45,7 @@
       request_armed <= 1'b0;
       cfg_valid <= 1'b0;
       cfg_enable <= 1'b0;
+      cfg_frame_force <= 1'b0;
       cfg_t8x8 <= 1'b0;
     end else begin
       cfg_ack <= cfg_req_sync;
@@ -58,6 +57,7 @@
       if (cfg_req_sync & ~cfg_ack & request_armed) begin
         cfg_valid <= 1'b1;
         cfg_enable <= cfg_payload[0];
+        cfg_frame_force <= cfg_payload[1];
         cfg_t8x8 <= cfg_payload[2];
       end
     end
diff -ruN a/rtl/imd_engine.sv b/rtl/imd_engine.sv
--- a/rtl/imd_engine.sv
+++ b/rtl/imd_engine.sv
@@ -74,6 +74,7 @@
   logic        cfg_ack;
   logic        cfg_valid;
   logic        cfg_enable;
+  logic        cfg_frame_force;
   logic        cfg_t8x8;
   logic        sts_req;
   logic [31:0] sts_payload;
@@ -100,18 +101,19 @@
   );
 
   imd_core_link u_core_link (
-    .clk         (clk),
-    .rst_n       (core_rst_n),
-    .cfg_req     (cfg_req),
-    .cfg_payload (cfg_payload),
-    .cfg_ack     (cfg_ack),
-    .cfg_valid   (cfg_valid),
-    .cfg_enable  (cfg_enable),
-    .cfg_t8x8    (cfg_t8x8),
-    .status      (status),
-    .sts_req     (sts_req),
-    .sts_payload (sts_payload),
-    .sts_ack     (sts_ack)
+    .clk             (clk),
+    .rst_n           (core_rst_n),
+    .cfg_req         (cfg_req),
+    .cfg_payload     (cfg_payload),
+    .cfg_ack         (cfg_ack),
+    .cfg_valid       (cfg_valid),
+    .cfg_enable      (cfg_enable),
+    .cfg_frame_force (cfg_frame_force),
+    .cfg_t8x8        (cfg_t8x8),
+    .status          (status),
+    .sts_req         (sts_req),
+    .sts_payload     (sts_payload),
+    .sts_ack         (sts_ack)
   );
 
   // Check the crossing payloads
@@ -425,6 +427,7 @@
     .rst_n                        (core_rst_n),
     .cfg_valid                    (cfg_valid),
     .cfg_enable                   (cfg_enable),
+    .cfg_frame_force              (cfg_frame_force),
     .cfg_t8x8                     (cfg_t8x8),
     .accept_enable                (accept_enable),
     .header_errors                (header_errors),
diff -ruN a/rtl/imd_seq.sv b/rtl/imd_seq.sv
--- a/rtl/imd_seq.sv
+++ b/rtl/imd_seq.sv
@@ -13,6 +13,7 @@
   // configuration and status
   input  logic                 cfg_valid,
   input  logic                 cfg_enable,
+  input  logic                 cfg_frame_force,
   input  logic                 cfg_t8x8,
   output logic                 accept_enable,
   input  logic [7:0]           header_errors,
@@ -267,6 +268,7 @@
   logic [5:0]  next_position;
   logic        slice_processed;
   logic        pair_field;
+  logic        frame_force;
   logic        pair_source_buffer;
   logic [5:0]  column;
   logic        last_field;
@@ -320,6 +322,7 @@
       qp <= '0;
       lambda <= '0;
       t8x8_enable <= 1'b0;
+      frame_force <= 1'b0;
       rb_write_region <= 1'b0;
       pair_take <= 1'b0;
       pair_release <= 1'b0;
@@ -388,6 +391,7 @@
             column <= pair_column;
             lambda <= pair_lambda;
             t8x8_enable <= cfg_t8x8;
+            frame_force <= cfg_frame_force;
             slice_position <= next_position;
             slice_processed <= pair_slice_start || first_after_reset;
             first_after_reset <= 1'b0;
@@ -483,11 +487,12 @@
           end
         end
 
+        // FRAME_FORCE overrides the cost comparison, which still runs
         PAIR_DECIDE: begin
           if (decide_done) begin
             pair_state <= PAIR_HANDOFF;
-            pair_field <= decide_field;
-            last_field <= decide_field;
+            pair_field <= decide_field & ~frame_force;
+            last_field <= decide_field & ~frame_force;
           end
         end
 
diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -10,7 +10,7 @@
 
 Inputs change one fifth of a period after the rising edge of their clock, and the testbench samples outputs at the edge. Both resets are asserted 0.5 ns after time 0, so that asynchronous resets see an edge, and outputs are judged from the second clock edge of the reset on.
 
-Expected data is read with ``$readmemh`` from ``src.hex``, ``lvl.hex``, ``rec.hex`` and ``info.hex`` of a case. The lengths are checked against ``info.hex``, and a missing or short file fails the run at time 0. Before the first pair, ``CTRL`` is written with the value from ``info.hex`` and 3 µs are allowed for it to reach the core. Up to two cases can be loaded at once, for the runs that send one case after another.
+Expected data is read with ``$readmemh`` from ``src.hex``, ``lvl.hex``, ``rec.hex`` and ``info.hex`` of a case, and from ``ctrl.hex`` where a case changes ``CTRL`` between pairs. The lengths are checked against ``info.hex``, and a missing or short file fails the run at time 0. Before the first pair, ``CTRL`` is written with the value from ``info.hex`` and 3 µs are allowed for it to reach the core. Up to two cases can be loaded at once, for the runs that send one case after another.
 
 The following checks apply in every run:
 
@@ -41,7 +41,7 @@
 ``+test=src_stalls +seed=2``     The ``slices`` case with random gaps in ``src_valid``, from one cycle to 2,500 cycles, inside pairs and between them.
 ``+test=core_reset +seed=3``     ``rst_n`` is asserted three times while the ``workload`` case runs: inside the source words of the third pair, while the second pair is processed, and while the second pair's packets drain under random ready. The ``after_reset`` case is offered with its header in the cycle in which ``rst_n`` rises. Its outputs must match exactly, ``STATUS`` must count from 0 again, and ``SCRATCH`` and ``CTRL`` must keep the values written before the reset. A receiver that held an unfinished packet at a reset must drop it at the next first flag, exactly once, and the last reset must cut a levels packet.
 ``+test=apb_reset +seed=4``      The ``no8x8`` case under ``CTRL`` 0x1. ``presetn`` is asserted after the first levels word of the next-to-last pair, so every pair keeps its configuration. A read of ``CTRL`` starts in the cycle in which ``presetn`` rises and must complete with 0x5. ``SCRATCH`` must read 0. The ``workload`` case then runs under the defaults.
-``+test=apb_regs +seed=5``       Register map and transfer timing. The core reset is released 2 µs before the APB reset, and ``src_ready`` must stay low until the configuration arrives. The run checks ``ID``, reset values, ``CTRL`` bits (``FRAME_FORCE`` reads 0), ``SCRATCH`` patterns, address bits 1:0 ignored, writes to ``ID`` and ``STATUS`` ignored without error, and unmapped addresses (``apb_pslverr``, reads 0, no effect). It also checks back-to-back transfers, ``src_ready`` low while ``CTRL.ENABLE`` is 0, and two quick ``CTRL`` writes, of which the core must keep the later.
+``+test=apb_regs +seed=5``       Register map and transfer timing. The core reset is released 2 µs before the APB reset, and ``src_ready`` must stay low until the configuration arrives. The run checks ``ID``, reset values, ``CTRL`` bits (``FRAME_FORCE`` is read-write), ``SCRATCH`` patterns, address bits 1:0 ignored, writes to ``ID`` and ``STATUS`` ignored without error, and unmapped addresses (``apb_pslverr``, reads 0, no effect). It also checks back-to-back transfers, ``src_ready`` low while ``CTRL.ENABLE`` is 0, and two quick ``CTRL`` writes, of which the core must keep the later. The ``frame_force`` case then streams without gaps while ``CTRL.FRAME_FORCE`` is set by a write, cleared by ``presetn`` alone, written and undone by ``presetn``, set by a write just after ``presetn``, and cleared by a write. Each change comes 100 cycles after the pair before it has started, and ``ctrl.hex`` gives the value that each pair must follow. The case's own check requires every pair under ``FRAME_FORCE`` to be a frame pair and the structure to change at every change of the bit. Then ``rst_n`` alone is pulsed just after a write that sets ``FRAME_FORCE``, and every pair of ``frame_force_reset`` must come out as a frame pair. A second ``rst_n`` pulse comes just before a write that clears the bit, and the first two pairs of ``frame_force`` must come out as field pairs again.
 ``+test=cdc_reset +seed=6``      Resets against the configuration and status transfers, each pulse from under one period to four periods wide with both edges at random phases. Three rounds of APB resets with the engine idle write ``CTRL`` to 0x1 or 0x5 just before each reset. The first round leaves the default after the reset, the second writes 0x4, so that an offered header must wait while ``ENABLE`` is 0, and the third has two resets, each followed by a random write or none. A burst of 48 short APB resets follows, each between two writes and with ``CTRL`` read back, then 160 short core resets with the engine idle, each 1 to 40 cycles after ``src_ready`` rises, which must rise again after each. A core reset then cuts the first levels packet of a case near its end, and both resets together follow just after a pair completes, while ``STATUS.PAIRS`` changes. After each round, after the bursts and after each of the last two resets, the first pair of ``no8x8`` (exact under 0x1) or of ``qp_extremes`` (exact under 0x5) shows that the core follows the last ``CTRL`` written after the last APB reset, or 0x5 without such a write, and ``STATUS`` must count from the last core reset. Last come 192 rounds that each write ``CTRL`` with ``ENABLE`` 0 (0x0 or 0x4, after 0x1 or 0x5) a random 0 to 24 ``pclk`` cycles into the configuration transfer, and assert ``rst_n`` 0 to 6 ``pclk`` periods after the write's access cycle ends, mostly within two. Pulses are up to four ``clk`` periods or up to 2.5 µs wide. The first pair of ``no8x8`` or ``qp_extremes`` is offered in the instant ``rst_n`` rises, no source word may be taken in the next 2 µs, and ``CTRL`` must keep the value written. A write of 0x1 or 0x5 must then let the header in within 3 µs. Every 24th round lets the pair through, exact under that value, with ``presetn`` asserted up to about 1.5 µs before its last output word and released 1 to 2.5 µs after the pair completes. Sixteen back-to-back ``STATUS`` reads from the synchronizer's release on must each show 0 or count the pair. The RTL's payload assertions run throughout.
 ===============================  ===========================================================================================
 
@@ -93,10 +93,12 @@
 ``rows``                     25        ``src_stalls``               1.7
 ``slices``                   1.6       ``core_reset``               2.2
 ``qp_extremes``              0.8       ``apb_reset``                2.2
-``no8x8``                    0.6       ``apb_regs``                 0.1
+``no8x8``                    0.6       ``apb_regs``                 1.2
 ``hdr_errors``               0.8       ``cdc_reset``                2.5
 ===========================  ========  ===========================  ========
 
+The ``apb_regs`` time, with its ``FRAME_FORCE`` streams, was measured in run eco-01 on a host on which the twelve runs took 12.9 s together, against 11.6 s for the runs without these streams.
+
 Limits
 ------
 
diff -ruN a/tb/imd_engine_tb.sv b/tb/imd_engine_tb.sv
--- a/tb/imd_engine_tb.sv
+++ b/tb/imd_engine_tb.sv
@@ -24,7 +24,8 @@
   localparam logic [11:0] ADDR_SCRATCH = 12'h00C;
   localparam logic [31:0] ID_VALUE = 32'h494D_4401;
   localparam logic [31:0] CTRL_DEFAULT = 32'h0000_0005;
-  localparam logic [31:0] CTRL_BITS = 32'h0000_0005;
+  localparam logic [31:0] CTRL_BITS = 32'h0000_0007;
+  localparam logic [31:0] CTRL_FRAME_FORCE = 32'h0000_0002;
   localparam int STATUS_BUSY = 24;
   localparam int STATUS_LAST_FIELD = 25;
   localparam int STATUS_CFG_VALID = 26;
@@ -45,6 +46,7 @@
   localparam int QUIET_CYCLES = 1000;
   localparam int REPORT_LIMIT = 20;
   localparam int MISMATCH_LIMIT = 10;
+  localparam int FORCE_MARGIN_CYCLES = 100;
   localparam int BUSY_PAIRS = 80;
   localparam int BUSY_GAP_CYCLES = 16;
 
@@ -65,6 +67,13 @@
   localparam int GAPS_NONE = 0;
   localparam int GAPS_RANDOM = 1;
 
+  // CTRL changes between the pairs of a case
+  localparam int CHANGE_NONE = 0;
+  localparam int CHANGE_WRITE = 1;
+  localparam int CHANGE_RESET = 2;
+  localparam int CHANGE_WRITE_RESET = 3;
+  localparam int CHANGE_RESET_WRITE = 4;
+
   // CTRL writes after an APB reset
   localparam int AFTER_NONE = 0;
   localparam int AFTER_DISABLE = 1;
@@ -180,6 +189,7 @@
   int case_hdr_errors [SLOTS];
   int case_field_pairs [SLOTS];
   logic [31:0] case_ctrl [SLOTS];
+  logic [31:0] pair_ctrl [SLOTS][MAX_PAIRS];
   bit case_open_end [SLOTS];
 
   // scoreboard
@@ -422,6 +432,20 @@
       if (src_mem[src_next + i][32]) last_header = i;
     case_open_end[slot] = (last_header >= 0) && (src_words - 1 - last_header < PAIR_WORDS - 1);
 
+    // CTRL of each pair, from ctrl.hex where the case changes it
+    for (int p = 0; p < MAX_PAIRS; p++) pair_ctrl[slot][p] = case_ctrl[slot];
+    if (file_exists({dir, "/ctrl.hex"})) begin
+      logic [32:0] values [MAX_PAIRS + 1];
+      foreach (values[i]) values[i] = 33'h1_0000_0000;
+      $readmemh({dir, "/ctrl.hex"}, values);
+      for (int p = 0; p < pairs; p++) begin
+        if (values[p][32]) fail($sformatf("%s/ctrl.hex is shorter than %0d pairs", dir, pairs));
+        pair_ctrl[slot][p] = values[p][31:0];
+      end
+      if (!values[pairs][32]) fail($sformatf("%s/ctrl.hex is longer than %0d pairs", dir, pairs));
+      if (values[0][31:0] != case_ctrl[slot]) fail($sformatf("%s/ctrl.hex does not start with the CTRL of info.hex", dir));
+    end
+
     src_next += src_words + 1;
     lvl_next += pairs * LEVELS_WORDS + 1;
     rec_next += pairs * RECON_WORDS + 1;
@@ -1065,6 +1089,7 @@
     else if (test_name == "core_reset") names = '{"workload", "after_reset"};
     else if (test_name == "apb_reset") names = '{"no8x8", "workload"};
     else if (test_name == "cdc_reset") names = '{"no8x8", "qp_extremes"};
+    else if (test_name == "apb_regs") names = '{"frame_force", "frame_force_reset"};
     if (names[0] != "" && case_choice != "") names[0] = case_choice;
   endfunction
 
@@ -1497,14 +1522,16 @@
     script_read(ADDR_STATUS, configured);
     play_script("read-only registers");
 
-    // CTRL keeps ENABLE and T8X8_EN only
+    // CTRL keeps ENABLE, FRAME_FORCE and T8X8_EN only
     script_write(ADDR_CTRL, 32'hFFFF_FFFF);
-    script_read(ADDR_CTRL, 32'h5);
+    script_read(ADDR_CTRL, 32'h7);
     script_write(ADDR_CTRL, 32'h2);
-    script_read(ADDR_CTRL, 32'h0);
+    script_read(ADDR_CTRL, 32'h2);
     script_write(ADDR_CTRL, 32'h4);
     script_read(ADDR_CTRL, 32'h4);
     script_write(ADDR_CTRL, 32'hFFFF_FFFA);
+    script_read(ADDR_CTRL, 32'h2);
+    script_write(ADDR_CTRL, 32'hFFFF_FFF8);
     script_read(ADDR_CTRL, 32'h0);
     script_write(ADDR_CTRL, 32'h1);
     script_read(ADDR_CTRL, 32'h1);
@@ -1573,6 +1600,118 @@
     wait_src_ready(CONFIG_SETTLE_NS, "after the last CTRL write");
     script_read(ADDR_STATUS, configured);
     play_script("STATUS at the end");
+
+    run_frame_force();
+  endtask
+
+  // FRAME_FORCE set and cleared between pairs
+
+  // Pair p starts when the pair before it hands over to its drains, a few
+  // cycles around the first levels word of that pair. A change made from
+  // FORCE_MARGIN_CYCLES later reaches the core within a few microseconds,
+  // long before pair p ends and the next pair can start.
+  task automatic wait_pair_started(int pair);
+    while (levels_started < pair && !finished) clk_step();
+    wait_cycles(FORCE_MARGIN_CYCLES);
+  endtask
+
+  // Change CTRL as the plan says and return the value the core will follow
+  task automatic change_ctrl(int change, logic [31:0] value, inout logic [31:0] ctrl, input string where);
+    case (change)
+      CHANGE_WRITE: begin
+        apb_write(ADDR_CTRL, value);
+        ctrl = value;
+        note($sformatf("CTRL %0h written %s", value, where));
+      end
+      CHANGE_RESET: begin
+        presetn_pulse(4, where);
+        ctrl = CTRL_DEFAULT;
+      end
+      CHANGE_WRITE_RESET: begin
+        apb_write(ADDR_CTRL, ctrl | CTRL_FRAME_FORCE);
+        note($sformatf("CTRL %0h written %s", ctrl | CTRL_FRAME_FORCE, where));
+        repeat (pick(RNG_MAIN, 0, 24)) @(posedge pclk);
+        presetn_pulse(4, where);
+        ctrl = CTRL_DEFAULT;
+      end
+      CHANGE_RESET_WRITE: begin
+        presetn_pulse(4, where);
+        apb_write(ADDR_CTRL, value);
+        ctrl = value;
+        note($sformatf("CTRL %0h written %s", value, where));
+      end
+      default: ;
+    endcase
+    apb_expect(ADDR_CTRL, ctrl, {"CTRL ", where});
+  endtask
+
+  // The bit changes between pairs of a case streaming without gaps, each
+  // change after the pair before has started and before its own pair
+  // starts. The case's ctrl.hex gives the value each pair must follow, and
+  // its expected packets hold the structure of each pair.
+  task automatic run_frame_force();
+    int plan [9] = '{CHANGE_NONE, CHANGE_NONE, CHANGE_WRITE, CHANGE_NONE, CHANGE_RESET, CHANGE_WRITE_RESET,
+                     CHANGE_RESET_WRITE, CHANGE_NONE, CHANGE_WRITE};
+    logic [31:0] ctrl = CTRL_DEFAULT;
+    int pairs = case_pairs[0];
+    string where;
+
+    // check that the case shows the bit at work
+    if (pairs != $size(plan)) fail($sformatf("case %s has %0d pairs, the plan %0d", case_name[0], pairs, $size(plan)));
+    if (case_ctrl[0] != CTRL_DEFAULT || case_ctrl[1] != (CTRL_DEFAULT | CTRL_FRAME_FORCE))
+      fail("frame_force must start under the default CTRL and frame_force_reset run under FRAME_FORCE");
+    for (int p = 0; p < pairs && p < MAX_PAIRS; p++) begin
+      bit field = lvl_mem[case_lvl_base[0] + p * LEVELS_WORDS][0];
+      if (pair_ctrl[0][p][1] && field) fail($sformatf("case %s pair %0d: field under FRAME_FORCE", case_name[0], p));
+      if (p > 0 && pair_ctrl[0][p][1] != pair_ctrl[0][p - 1][1] && field == lvl_mem[case_lvl_base[0] + (p - 1) * LEVELS_WORDS][0])
+        fail($sformatf("case %s pair %0d: the structure stays the same where FRAME_FORCE changes", case_name[0], p));
+    end
+    for (int p = 0; p < case_pairs[1]; p++)
+      if (rec_mem[case_rec_base[1] + p * RECON_WORDS][0]) fail($sformatf("case %s pair %0d: field under FRAME_FORCE", case_name[1], p));
+
+    // changes while pairs stream
+    free_readies();
+    expect_case(0);
+    start_source(0, GAPS_NONE);
+    for (int p = 1; p < pairs && !finished; p++) begin
+      if (plan[p] == CHANGE_NONE) begin
+        if (pair_ctrl[0][p] != ctrl) fail($sformatf("the plan keeps CTRL %0h for pair %0d, ctrl.hex gives %0h", ctrl, p, pair_ctrl[0][p]));
+        continue;
+      end
+      wait_pair_started(p - 1);
+      where = $sformatf("before pair %0d", p);
+      change_ctrl(plan[p], pair_ctrl[0][p], ctrl, where);
+      if (ctrl != pair_ctrl[0][p]) fail($sformatf("the plan leaves CTRL %0h for pair %0d, ctrl.hex gives %0h", ctrl, p, pair_ctrl[0][p]));
+    end
+    wait_outputs();
+    for (int p = 0; p < pairs; p++)
+      note($sformatf("frame_force pair %0d: CTRL %0h, %s pair", p, pair_ctrl[0][p],
+                     lvl_mem[case_lvl_base[0] + p * LEVELS_WORDS][0] ? "field" : "frame"));
+    check_status("after the FRAME_FORCE changes", !case_open_end[0]);
+
+    // a core reset just after FRAME_FORCE is written: the APB side keeps it
+    where = "after FRAME_FORCE was written";
+    ctrl = CTRL_DEFAULT | CTRL_FRAME_FORCE;
+    apb_write(ADDR_CTRL, ctrl);
+    repeat (pick(RNG_MAIN, 0, 24)) @(posedge pclk);
+    rst_n_pulse(ctrl, 1'b0, 1, 4, where);
+    #(CONFIG_SETTLE_NS);
+    send_case(1, GAPS_NONE);
+    check_status({"after a core reset ", where}, !case_open_end[1]);
+    apb_expect(ADDR_CTRL, ctrl, {"CTRL after a core reset ", where});
+
+    // a core reset just before FRAME_FORCE is cleared
+    where = "before FRAME_FORCE was cleared";
+    rst_n_pulse(ctrl, 1'b0, 1, 4, where);
+    repeat (pick(RNG_MAIN, 0, 24)) @(posedge pclk);
+    ctrl = CTRL_DEFAULT;
+    apb_write(ADDR_CTRL, ctrl);
+    #(CONFIG_SETTLE_NS);
+    expect_pairs(0, 2);
+    start_source(0, GAPS_NONE);
+    src_end = src_pos + 2 * PAIR_WORDS;
+    wait_outputs();
+    check_status({"after a core reset ", where}, 1'b1);
   endtask
 
   // reset pulses against the configuration and status transfers
