// Intra mode-decision engine
module imd_engine
  import imd_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pclk,
  input  logic        presetn,

  input  logic [31:0] src_data,
  input  logic        src_first,
  input  logic        src_valid,
  output logic        src_ready,

  output logic [31:0] lvl_data,
  output logic        lvl_valid,
  output logic        lvl_first,
  output logic        lvl_last,
  input  logic        lvl_ready,

  output logic [31:0] rec_data,
  output logic        rec_valid,
  output logic        rec_first,
  output logic        rec_last,
  input  logic        rec_ready,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        scan_en,
  input  logic        scan_mode,
  // The scan chains are stitched in the netlist, so the RTL leaves their inputs open.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [8:0]  scan_out
);

  localparam int TAG_BITS = 8;
  localparam int PRED_LATENCY = 3;
  localparam int SSD_BEAT_BITS = 16 + $clog2(LANES);
  localparam int LEVEL_BITS_BEAT_BITS = $clog2(26 * LANES + 1);
  localparam int BEAT_SAMPLES = LANES * SAMPLE_BITS;

  assign scan_out = '0;

  // Resets and crossings

  logic core_rst_n;
  logic apb_rst_n;

  imd_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_n)
  );

  imd_reset_sync u_apb_reset_sync (
    .clk       (pclk),
    .rst_n_in  (presetn),
    .scan_mode (scan_mode),
    .rst_n_out (apb_rst_n)
  );

  logic        cfg_req;
  logic [2:0]  cfg_payload;
  logic        cfg_ack;
  logic        cfg_valid;
  logic        cfg_enable;
  logic        cfg_t8x8;
  logic        sts_req;
  logic [31:0] sts_payload;
  logic        sts_ack;
  logic [31:0] status;

  imd_apb u_apb (
    .pclk        (pclk),
    .presetn     (apb_rst_n),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .cfg_req     (cfg_req),
    .cfg_payload (cfg_payload),
    .cfg_ack     (cfg_ack),
    .sts_req     (sts_req),
    .sts_payload (sts_payload),
    .sts_ack     (sts_ack)
  );

  imd_core_link u_core_link (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .cfg_req     (cfg_req),
    .cfg_payload (cfg_payload),
    .cfg_ack     (cfg_ack),
    .cfg_valid   (cfg_valid),
    .cfg_enable  (cfg_enable),
    .cfg_t8x8    (cfg_t8x8),
    .status      (status),
    .sts_req     (sts_req),
    .sts_payload (sts_payload),
    .sts_ack     (sts_ack)
  );

  // Check the crossing payloads
  // A payload may load only while the receiving side's request synchronizer and acknowledge
  // are all low, so the receiver never copies it as it changes.
  always_ff @(posedge pclk) begin
    cfg_payload_receiver_idle: assert (!u_apb.cfg_send
                                       || !(u_core_link.u_cfg_req_sync.sync_stage1
                                            || u_core_link.u_cfg_req_sync.sync_stage2 || cfg_ack));
  end

  always_ff @(posedge clk) begin
    sts_payload_receiver_idle: assert (!u_core_link.sts_send
                                       || !(u_apb.u_sts_req_sync.sync_stage1
                                            || u_apb.u_sts_req_sync.sync_stage2 || sts_ack));
  end

  // Nets between the units

  // clock enables
  logic nbr_clk_en;
  logic pred_clk_en;
  logic cost_clk_en;
  logic xq_clk_en;
  logic iqr_clk_en;
  logic rec_buf_clk_en;
  logic lvl_buf_clk_en;

  // source input and source RAMs
  logic        accept_enable;
  logic [7:0]  header_errors;
  logic        receiving;
  logic        pair_avail;
  logic        pair_buffer;
  logic [5:0]  pair_qp;
  logic [5:0]  pair_column;
  logic        pair_slice_start;
  logic [11:0] pair_lambda;
  logic        pair_take;
  logic        pair_release;
  logic        rd0_even_en;
  logic [7:0]  rd0_even_addr;
  logic        rd0_odd_en;
  logic [7:0]  rd0_odd_addr;
  logic        src_even_p0_en;
  logic        src_even_p0_we;
  logic [3:0]  src_even_p0_wmask;
  logic [7:0]  src_even_p0_addr;
  logic [31:0] src_even_p0_wdata;
  logic [31:0] src_even_p0_rdata;
  logic        src_even_p1_en;
  logic [7:0]  src_even_p1_addr;
  logic [31:0] src_even_p1_rdata;
  logic        src_odd_p0_en;
  logic        src_odd_p0_we;
  logic [3:0]  src_odd_p0_wmask;
  logic [7:0]  src_odd_p0_addr;
  logic [31:0] src_odd_p0_wdata;
  logic [31:0] src_odd_p0_rdata;
  logic        src_odd_p1_en;
  logic [7:0]  src_odd_p1_addr;
  logic [31:0] src_odd_p1_rdata;
  logic        source_read_valid;
  logic        source_read_ctx;
  logic        source_read_mb;
  logic [1:0]  source_read_destination;
  logic [1:0]  source_read_slot;
  logic        source_read_row_pair;

  // sequencer and cost unit
  logic        pair_start;
  logic        macroblock_start;
  logic [5:0]  qp;
  logic [11:0] lambda;
  logic        t8x8_enable;
  logic        decision_valid;
  logic        decision_ctx;
  kind_t       decision_kind;
  logic [3:0]  decision_mode;
  logic [1:0]  luma_prefer_4x4;
  logic [1:0]  luma_choose_8x8;
  logic        macroblock_close_valid;
  logic        macroblock_close_ctx;
  kind_t       macroblock_close_kind;
  logic [1:0]  macroblock_close_chroma_mode;
  logic        decide_start;
  logic        decide_done;
  logic        decide_field;

  // neighbor manager
  logic        nbr_pair_start;
  logic [5:0]  nbr_column;
  logic        avail_left;
  logic        avail_above;
  logic        avail_above_right;
  logic        avail_above_left;
  logic        nbr_ready;
  logic        md_valid;
  logic        md_ctx;
  kind_t       md_kind;
  logic [3:0]  md_sub;
  logic [3:0]  md_mode;
  logic        mbd_valid;
  logic        mbd_ctx;
  logic        mbd_mb;
  kind_t       mbd_kind;
  logic        pd_valid;
  logic        pd_field;
  logic        wb_valid;
  logic        wb_row;
  logic [2:0]  wb_word;
  logic [31:0] wb_data;
  logic        wb_done;
  logic        mpm_ctx;
  logic        mpm_mb;
  kind_t       mpm_kind;
  logic [3:0]  mpm_sub;
  logic [3:0]  mpm_mode;
  logic        mask_ctx;
  logic        mask_mb;
  kind_t       mask_kind;
  logic [3:0]  mask_sub;
  logic [8:0]  mask_modes;

  // predictor
  logic                    prep_valid;
  logic                    prep_ctx;
  logic                    prep_mb;
  logic                    prep_done;
  logic                    ps_valid;
  logic                    ps_ctx;
  logic                    ps_mb;
  kind_t                   ps_kind;
  logic [1:0]              ps_blk;
  logic [3:0]              ps_sub;
  logic [BEAT_BITS-1:0]    ps_beat;
  logic [3:0]              ps_mode;
  logic [TAG_BITS-1:0]     ps_tag;
  logic                    ps_out_valid;
  logic [BEAT_SAMPLES-1:0] ps_out_samples;
  // The tag's buffer slot is used at the command and its top bits are spare, so their echo has no user.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [TAG_BITS-1:0]     ps_out_tag;
  logic [TAG_BITS-1:0]     pr_out_tag;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                    ps_out_ctx;
  logic                    ps_out_mb;
  kind_t                   ps_out_kind;
  logic [1:0]              ps_out_blk;
  logic [3:0]              ps_out_sub;
  logic [BEAT_BITS-1:0]    ps_out_beat;
  logic [3:0]              ps_out_mode;
  logic                    pr_valid;
  logic                    pr_ctx;
  logic                    pr_mb;
  kind_t                   pr_kind;
  logic [1:0]              pr_blk;
  logic [3:0]              pr_sub;
  logic [BEAT_BITS-1:0]    pr_beat;
  logic [3:0]              pr_mode;
  logic [TAG_BITS-1:0]     pr_tag;
  logic                    pr_out_valid;
  logic [BEAT_SAMPLES-1:0] pr_out_samples;
  logic                    pr_out_ctx;
  logic                    pr_out_mb;
  kind_t                   pr_out_kind;
  logic [1:0]              pr_out_blk;
  logic [3:0]              pr_out_sub;
  logic [BEAT_BITS-1:0]    pr_out_beat;
  // The reconstruction port echoes the mode, which nothing downstream needs.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0]              pr_out_mode;
  /* verilator lint_on UNUSEDSIGNAL */

  // reconstruction chain
  logic                             cx_valid;
  logic                             cx_ctx;
  logic                             cx_mb;
  kind_t                            cx_kind;
  logic [1:0]                       cx_blk;
  logic [3:0]                       cx_sub;
  logic [BEAT_BITS-1:0]             cx_beat;
  logic                             cx_pass;
  logic [1:0]                       cx_slot;
  logic [5:0]                       cx_qp;
  logic [LANES*RESIDUAL_BITS-1:0]   cx_residual;
  logic [BEAT_SAMPLES-1:0]          cx_pred;
  logic                             lv_valid;
  logic                             lv_ctx;
  logic                             lv_mb;
  logic [1:0]                       lv_slot;
  logic                             lv_chroma;
  logic [8:0]                       lv_index;
  logic [LANES-1:0]                 lv_mask;
  logic [LANES*LEVEL_BITS-1:0]      lv_levels;
  logic                             rc_valid;
  logic                             rc_ctx;
  logic                             rc_mb;
  kind_t                            rc_kind;
  logic [1:0]                       rc_blk;
  logic [3:0]                       rc_sub;
  logic [BEAT_BITS-1:0]             rc_beat;
  logic [1:0]                       rc_slot;
  logic [BEAT_SAMPLES-1:0]          rc_samples;
  logic                             st_valid;
  logic                             st_ctx;
  // The cost unit keeps one macroblock of each context at a time, so it needs no macroblock tag.
  /* verilator lint_off UNUSEDSIGNAL */
  logic                             st_mb;
  /* verilator lint_on UNUSEDSIGNAL */
  kind_t                            st_kind;
  logic [SSD_BEAT_BITS-1:0]         st_ssd;
  logic [LEVEL_BITS_BEAT_BITS-1:0]  st_bits;

  // buffers
  logic        rb_write_region;
  logic [1:0]  rb_almost_full;
  logic        rb_drain_start;
  logic        rb_drain_region;
  logic        rb_drain_field;
  logic [1:0]  rb_drain_slot_top;
  logic [1:0]  rb_drain_slot_bottom;
  logic [31:0] rb_drain_header;
  logic        rb_drain_done;
  logic        rb_draining;
  logic        lb_pair_start;
  logic [1:0]  lb_almost_full;
  logic        si_valid;
  logic        si_ctx;
  logic        si_mb;
  logic [1:0]  si_type;
  logic [1:0]  si_mode16;
  logic [1:0]  si_chroma_mode;
  logic [63:0] si_block_modes;
  logic [1:0]  si_slot;
  logic        lb_decide;
  logic        lb_field;
  logic [31:0] lb_header;
  logic        lb_drain_done;
  logic [1:0]  lb_free_count;

  // Source input and source RAMs

  imd_src_in u_src_in (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .src_data         (src_data),
    .src_first        (src_first),
    .src_valid        (src_valid),
    .src_ready        (src_ready),
    .accept_enable    (accept_enable),
    .pair_avail       (pair_avail),
    .pair_buffer      (pair_buffer),
    .pair_qp          (pair_qp),
    .pair_column      (pair_column),
    .pair_slice_start (pair_slice_start),
    .pair_lambda      (pair_lambda),
    .pair_take        (pair_take),
    .pair_release     (pair_release),
    .rd0_even_en      (rd0_even_en),
    .rd0_even_addr    (rd0_even_addr),
    .rd0_odd_en       (rd0_odd_en),
    .rd0_odd_addr     (rd0_odd_addr),
    .even_p0_en       (src_even_p0_en),
    .even_p0_we       (src_even_p0_we),
    .even_p0_wmask    (src_even_p0_wmask),
    .even_p0_addr     (src_even_p0_addr),
    .even_p0_wdata    (src_even_p0_wdata),
    .odd_p0_en        (src_odd_p0_en),
    .odd_p0_we        (src_odd_p0_we),
    .odd_p0_wmask     (src_odd_p0_wmask),
    .odd_p0_addr      (src_odd_p0_addr),
    .odd_p0_wdata     (src_odd_p0_wdata),
    .header_errors    (header_errors),
    .receiving        (receiving)
  );

  imd_sram_256x32 u_src_even (
    .clk      (clk),
    .p0_en    (src_even_p0_en),
    .p0_we    (src_even_p0_we),
    .p0_wmask (src_even_p0_wmask),
    .p0_addr  (src_even_p0_addr),
    .p0_wdata (src_even_p0_wdata),
    .p0_rdata (src_even_p0_rdata),
    .p1_en    (src_even_p1_en),
    .p1_addr  (src_even_p1_addr),
    .p1_rdata (src_even_p1_rdata)
  );

  imd_sram_256x32 u_src_odd (
    .clk      (clk),
    .p0_en    (src_odd_p0_en),
    .p0_we    (src_odd_p0_we),
    .p0_wmask (src_odd_p0_wmask),
    .p0_addr  (src_odd_p0_addr),
    .p0_wdata (src_odd_p0_wdata),
    .p0_rdata (src_odd_p0_rdata),
    .p1_en    (src_odd_p1_en),
    .p1_addr  (src_odd_p1_addr),
    .p1_rdata (src_odd_p1_rdata)
  );

  // Sequencer and cost

  imd_seq #(
    .TAG_BITS (TAG_BITS)
  ) u_seq (
    .clk                          (clk),
    .rst_n                        (core_rst_n),
    .cfg_valid                    (cfg_valid),
    .cfg_enable                   (cfg_enable),
    .cfg_t8x8                     (cfg_t8x8),
    .accept_enable                (accept_enable),
    .header_errors                (header_errors),
    .receiving                    (receiving),
    .status                       (status),
    .pair_avail                   (pair_avail),
    .pair_buffer                  (pair_buffer),
    .pair_qp                      (pair_qp),
    .pair_column                  (pair_column),
    .pair_slice_start             (pair_slice_start),
    .pair_lambda                  (pair_lambda),
    .pair_take                    (pair_take),
    .pair_release                 (pair_release),
    .rd0_even_en                  (rd0_even_en),
    .rd0_even_addr                (rd0_even_addr),
    .rd0_odd_en                   (rd0_odd_en),
    .rd0_odd_addr                 (rd0_odd_addr),
    .src_even_p1_en               (src_even_p1_en),
    .src_even_p1_addr             (src_even_p1_addr),
    .src_odd_p1_en                (src_odd_p1_en),
    .src_odd_p1_addr              (src_odd_p1_addr),
    .source_read_valid            (source_read_valid),
    .source_read_ctx              (source_read_ctx),
    .source_read_mb               (source_read_mb),
    .source_read_destination      (source_read_destination),
    .source_read_slot             (source_read_slot),
    .source_read_row_pair         (source_read_row_pair),
    .pair_start                   (pair_start),
    .macroblock_start             (macroblock_start),
    .qp                           (qp),
    .lambda                       (lambda),
    .t8x8_enable                  (t8x8_enable),
    .decision_valid               (decision_valid),
    .decision_ctx                 (decision_ctx),
    .decision_kind                (decision_kind),
    .decision_mode                (decision_mode),
    .luma_prefer_4x4              (luma_prefer_4x4),
    .luma_choose_8x8              (luma_choose_8x8),
    .macroblock_close_valid       (macroblock_close_valid),
    .macroblock_close_ctx         (macroblock_close_ctx),
    .macroblock_close_kind        (macroblock_close_kind),
    .macroblock_close_chroma_mode (macroblock_close_chroma_mode),
    .decide_start                 (decide_start),
    .decide_done                  (decide_done),
    .decide_field                 (decide_field),
    .nbr_pair_start               (nbr_pair_start),
    .nbr_column                   (nbr_column),
    .avail_left                   (avail_left),
    .avail_above                  (avail_above),
    .avail_above_right            (avail_above_right),
    .avail_above_left             (avail_above_left),
    .nbr_ready                    (nbr_ready),
    .md_valid                     (md_valid),
    .md_ctx                       (md_ctx),
    .md_kind                      (md_kind),
    .md_sub                       (md_sub),
    .md_mode                      (md_mode),
    .mbd_valid                    (mbd_valid),
    .mbd_ctx                      (mbd_ctx),
    .mbd_mb                       (mbd_mb),
    .mbd_kind                     (mbd_kind),
    .pd_valid                     (pd_valid),
    .pd_field                     (pd_field),
    .wb_done                      (wb_done),
    .prep_valid                   (prep_valid),
    .prep_ctx                     (prep_ctx),
    .prep_mb                      (prep_mb),
    .prep_done                    (prep_done),
    .ps_valid                     (ps_valid),
    .ps_ctx                       (ps_ctx),
    .ps_mb                        (ps_mb),
    .ps_kind                      (ps_kind),
    .ps_blk                       (ps_blk),
    .ps_sub                       (ps_sub),
    .ps_beat                      (ps_beat),
    .ps_mode                      (ps_mode),
    .ps_tag                       (ps_tag),
    .pr_valid                     (pr_valid),
    .pr_ctx                       (pr_ctx),
    .pr_mb                        (pr_mb),
    .pr_kind                      (pr_kind),
    .pr_blk                       (pr_blk),
    .pr_sub                       (pr_sub),
    .pr_beat                      (pr_beat),
    .pr_mode                      (pr_mode),
    .pr_tag                       (pr_tag),
    .pr_out_valid                 (pr_out_valid),
    .pr_out_ctx                   (pr_out_ctx),
    .pr_out_kind                  (pr_out_kind),
    .pr_out_item_last             (pr_out_tag[3]),
    .cx_valid                     (cx_valid),
    .cx_kind                      (cx_kind),
    .cx_beat                      (cx_beat),
    .rc_valid                     (rc_valid),
    .rc_ctx                       (rc_ctx),
    .rc_mb                        (rc_mb),
    .rc_kind                      (rc_kind),
    .rc_blk                       (rc_blk),
    .rc_sub                       (rc_sub),
    .rc_beat                      (rc_beat),
    .st_valid                     (st_valid),
    .rb_write_region              (rb_write_region),
    .rb_almost_full               (rb_almost_full),
    .rb_drain_start               (rb_drain_start),
    .rb_drain_region              (rb_drain_region),
    .rb_drain_field               (rb_drain_field),
    .rb_drain_slot_top            (rb_drain_slot_top),
    .rb_drain_slot_bottom         (rb_drain_slot_bottom),
    .rb_drain_header              (rb_drain_header),
    .rb_drain_done                (rb_drain_done),
    .rb_draining                  (rb_draining),
    .lb_pair_start                (lb_pair_start),
    .lb_almost_full               (lb_almost_full),
    .si_valid                     (si_valid),
    .si_ctx                       (si_ctx),
    .si_mb                        (si_mb),
    .si_type                      (si_type),
    .si_mode16                    (si_mode16),
    .si_chroma_mode               (si_chroma_mode),
    .si_block_modes               (si_block_modes),
    .si_slot                      (si_slot),
    .lb_decide                    (lb_decide),
    .lb_field                     (lb_field),
    .lb_header                    (lb_header),
    .lb_drain_done                (lb_drain_done),
    .lb_free_count                (lb_free_count),
    .nbr_clk_en                   (nbr_clk_en),
    .pred_clk_en                  (pred_clk_en),
    .cost_clk_en                  (cost_clk_en),
    .xq_clk_en                    (xq_clk_en),
    .iqr_clk_en                   (iqr_clk_en),
    .rec_buf_clk_en               (rec_buf_clk_en),
    .lvl_buf_clk_en               (lvl_buf_clk_en)
  );

  imd_cost #(
    .PRED_LATENCY         (PRED_LATENCY),
    .SSD_BEAT_BITS        (SSD_BEAT_BITS),
    .LEVEL_BITS_BEAT_BITS (LEVEL_BITS_BEAT_BITS)
  ) u_cost (
    .clk                          (clk),
    .rst_n                        (core_rst_n),
    .clk_en                       (cost_clk_en),
    .scan_en                      (scan_en),
    .pair_start                   (pair_start),
    .macroblock_start             (macroblock_start),
    .qp                           (qp),
    .lambda                       (lambda),
    .t8x8_enable                  (t8x8_enable),
    .source_read_valid            (source_read_valid),
    .source_read_ctx              (source_read_ctx),
    .source_read_mb               (source_read_mb),
    .source_read_destination      (source_read_destination),
    .source_read_slot             (source_read_slot),
    .source_read_row_pair         (source_read_row_pair),
    .source_even_port0            (src_even_p0_rdata),
    .source_even_port1            (src_even_p1_rdata),
    .source_odd_port0             (src_odd_p0_rdata),
    .source_odd_port1             (src_odd_p1_rdata),
    .ps_valid                     (ps_valid),
    .ps_ctx                       (ps_ctx),
    .ps_kind                      (ps_kind),
    .ps_beat                      (ps_beat),
    .ps_slot                      (ps_tag[5:4]),
    .ps_out_valid                 (ps_out_valid),
    .ps_out_samples               (ps_out_samples),
    .ps_out_flags                 (ps_out_tag[3:0]),
    .ps_out_ctx                   (ps_out_ctx),
    .ps_out_mb                    (ps_out_mb),
    .ps_out_kind                  (ps_out_kind),
    .ps_out_blk                   (ps_out_blk),
    .ps_out_sub                   (ps_out_sub),
    .ps_out_beat                  (ps_out_beat),
    .ps_out_mode                  (ps_out_mode),
    .pr_valid                     (pr_valid),
    .pr_ctx                       (pr_ctx),
    .pr_kind                      (pr_kind),
    .pr_beat                      (pr_beat),
    .pr_slot                      (pr_tag[5:4]),
    .pr_out_valid                 (pr_out_valid),
    .pr_out_samples               (pr_out_samples),
    .pr_out_flags                 (pr_out_tag[2:0]),
    .pr_out_ctx                   (pr_out_ctx),
    .pr_out_mb                    (pr_out_mb),
    .pr_out_kind                  (pr_out_kind),
    .pr_out_blk                   (pr_out_blk),
    .pr_out_sub                   (pr_out_sub),
    .pr_out_beat                  (pr_out_beat),
    .mpm_ctx                      (mpm_ctx),
    .mpm_mb                       (mpm_mb),
    .mpm_kind                     (mpm_kind),
    .mpm_sub                      (mpm_sub),
    .mpm_mode                     (mpm_mode),
    .mask_ctx                     (mask_ctx),
    .mask_mb                      (mask_mb),
    .mask_kind                    (mask_kind),
    .mask_sub                     (mask_sub),
    .mask_modes                   (mask_modes),
    .decision_valid               (decision_valid),
    .decision_ctx                 (decision_ctx),
    .decision_kind                (decision_kind),
    .decision_mode                (decision_mode),
    .luma_prefer_4x4              (luma_prefer_4x4),
    .luma_choose_8x8              (luma_choose_8x8),
    .cx_valid                     (cx_valid),
    .cx_ctx                       (cx_ctx),
    .cx_mb                        (cx_mb),
    .cx_kind                      (cx_kind),
    .cx_blk                       (cx_blk),
    .cx_sub                       (cx_sub),
    .cx_beat                      (cx_beat),
    .cx_pass                      (cx_pass),
    .cx_slot                      (cx_slot),
    .cx_qp                        (cx_qp),
    .cx_residual                  (cx_residual),
    .cx_pred                      (cx_pred),
    .st_valid                     (st_valid),
    .st_ctx                       (st_ctx),
    .st_kind                      (st_kind),
    .st_ssd                       (st_ssd),
    .st_bits                      (st_bits),
    .macroblock_close_valid       (macroblock_close_valid),
    .macroblock_close_ctx         (macroblock_close_ctx),
    .macroblock_close_kind        (macroblock_close_kind),
    .macroblock_close_chroma_mode (macroblock_close_chroma_mode),
    .decide_start                 (decide_start),
    .decide_done                  (decide_done),
    .decide_field                 (decide_field)
  );

  // Neighbors and prediction

  logic        above0_p0_en;
  logic        above0_p0_we;
  logic [3:0]  above0_p0_wmask;
  logic [8:0]  above0_p0_addr;
  logic [31:0] above0_p0_wdata;
  logic        above0_p1_en;
  logic [8:0]  above0_p1_addr;
  logic [31:0] above0_p1_rdata;
  logic        above1_p0_en;
  logic        above1_p0_we;
  logic [3:0]  above1_p0_wmask;
  logic [8:0]  above1_p0_addr;
  logic [31:0] above1_p0_wdata;
  logic        above1_p1_en;
  logic [8:0]  above1_p1_addr;
  logic [31:0] above1_p1_rdata;

  // The above-row RAMs are written on port 0 and read on port 1 only.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] above0_p0_rdata;
  logic [31:0] above1_p0_rdata;
  /* verilator lint_on UNUSEDSIGNAL */

  logic [12:0][7:0] ps_edge_samples;
  logic [1:0]       ps_edge_available;
  logic [12:0][7:0] pr_edge_samples;
  logic [1:0]       pr_edge_available;
  logic             edge8_valid;
  logic             edge8_ctx;
  logic [24:0][7:0] edge8_samples;
  logic [2:0]       edge8_available;
  logic             prep_edge_valid;
  logic [2:0]       prep_edge_step;
  logic             prep_edge_ctx;
  logic [7:0][7:0]  prep_edge_samples;
  logic [7:0]       prep_edge_corner;
  logic [2:0]       prep_edge_available;

  imd_nbr u_nbr (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .clk_en              (nbr_clk_en),
    .scan_en             (scan_en),
    .nbr_pair_start      (nbr_pair_start),
    .nbr_column          (nbr_column),
    .avail_left          (avail_left),
    .avail_above         (avail_above),
    .avail_above_right   (avail_above_right),
    .avail_above_left    (avail_above_left),
    .nbr_ready           (nbr_ready),
    .above0_p0_en        (above0_p0_en),
    .above0_p0_we        (above0_p0_we),
    .above0_p0_wmask     (above0_p0_wmask),
    .above0_p0_addr      (above0_p0_addr),
    .above0_p0_wdata     (above0_p0_wdata),
    .above0_p1_en        (above0_p1_en),
    .above0_p1_addr      (above0_p1_addr),
    .above0_p1_rdata     (above0_p1_rdata),
    .above1_p0_en        (above1_p0_en),
    .above1_p0_we        (above1_p0_we),
    .above1_p0_wmask     (above1_p0_wmask),
    .above1_p0_addr      (above1_p0_addr),
    .above1_p0_wdata     (above1_p0_wdata),
    .above1_p1_en        (above1_p1_en),
    .above1_p1_addr      (above1_p1_addr),
    .above1_p1_rdata     (above1_p1_rdata),
    .rc_valid            (rc_valid),
    .rc_ctx              (rc_ctx),
    .rc_mb               (rc_mb),
    .rc_kind             (rc_kind),
    .rc_blk              (rc_blk),
    .rc_sub              (rc_sub),
    .rc_beat             (rc_beat),
    .rc_samples          (rc_samples),
    .md_valid            (md_valid),
    .md_ctx              (md_ctx),
    .md_kind             (md_kind),
    .md_sub              (md_sub),
    .md_mode             (md_mode),
    .mbd_valid           (mbd_valid),
    .mbd_ctx             (mbd_ctx),
    .mbd_mb              (mbd_mb),
    .mbd_kind            (mbd_kind),
    .pd_valid            (pd_valid),
    .pd_field            (pd_field),
    .wb_valid            (wb_valid),
    .wb_row              (wb_row),
    .wb_word             (wb_word),
    .wb_data             (wb_data),
    .wb_done             (wb_done),
    .mpm_ctx             (mpm_ctx),
    .mpm_mb              (mpm_mb),
    .mpm_kind            (mpm_kind),
    .mpm_sub             (mpm_sub),
    .mpm_mode            (mpm_mode),
    .mask_ctx            (mask_ctx),
    .mask_mb             (mask_mb),
    .mask_kind           (mask_kind),
    .mask_sub            (mask_sub),
    .mask_modes          (mask_modes),
    .ps_valid            (ps_valid),
    .ps_ctx              (ps_ctx),
    .ps_mb               (ps_mb),
    .ps_kind             (ps_kind),
    .ps_sub              (ps_sub),
    .ps_slot             (ps_tag[5:4]),
    .pr_valid            (pr_valid),
    .pr_ctx              (pr_ctx),
    .pr_mb               (pr_mb),
    .pr_kind             (pr_kind),
    .pr_sub              (pr_sub),
    .pr_slot             (pr_tag[5:4]),
    .prep_valid          (prep_valid),
    .prep_ctx            (prep_ctx),
    .prep_mb             (prep_mb),
    .ps_edge_samples     (ps_edge_samples),
    .ps_edge_available   (ps_edge_available),
    .pr_edge_samples     (pr_edge_samples),
    .pr_edge_available   (pr_edge_available),
    .edge8_valid         (edge8_valid),
    .edge8_ctx           (edge8_ctx),
    .edge8_samples       (edge8_samples),
    .edge8_available     (edge8_available),
    .prep_edge_valid     (prep_edge_valid),
    .prep_edge_step      (prep_edge_step),
    .prep_edge_ctx       (prep_edge_ctx),
    .prep_edge_samples   (prep_edge_samples),
    .prep_edge_corner    (prep_edge_corner),
    .prep_edge_available (prep_edge_available)
  );

  imd_sram_512x32 u_above_0 (
    .clk      (clk),
    .p0_en    (above0_p0_en),
    .p0_we    (above0_p0_we),
    .p0_wmask (above0_p0_wmask),
    .p0_addr  (above0_p0_addr),
    .p0_wdata (above0_p0_wdata),
    .p0_rdata (above0_p0_rdata),
    .p1_en    (above0_p1_en),
    .p1_addr  (above0_p1_addr),
    .p1_rdata (above0_p1_rdata)
  );

  imd_sram_512x32 u_above_1 (
    .clk      (clk),
    .p0_en    (above1_p0_en),
    .p0_we    (above1_p0_we),
    .p0_wmask (above1_p0_wmask),
    .p0_addr  (above1_p0_addr),
    .p0_wdata (above1_p0_wdata),
    .p0_rdata (above1_p0_rdata),
    .p1_en    (above1_p1_en),
    .p1_addr  (above1_p1_addr),
    .p1_rdata (above1_p1_rdata)
  );

  imd_pred #(
    .TAG_BITS     (TAG_BITS),
    .PRED_LATENCY (PRED_LATENCY)
  ) u_pred (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .clk_en              (pred_clk_en),
    .scan_en             (scan_en),
    .ps_valid            (ps_valid),
    .ps_ctx              (ps_ctx),
    .ps_mb               (ps_mb),
    .ps_kind             (ps_kind),
    .ps_blk              (ps_blk),
    .ps_sub              (ps_sub),
    .ps_beat             (ps_beat),
    .ps_mode             (ps_mode),
    .ps_tag              (ps_tag),
    .ps_out_valid        (ps_out_valid),
    .ps_out_samples      (ps_out_samples),
    .ps_out_tag          (ps_out_tag),
    .ps_out_ctx          (ps_out_ctx),
    .ps_out_mb           (ps_out_mb),
    .ps_out_kind         (ps_out_kind),
    .ps_out_blk          (ps_out_blk),
    .ps_out_sub          (ps_out_sub),
    .ps_out_beat         (ps_out_beat),
    .ps_out_mode         (ps_out_mode),
    .pr_valid            (pr_valid),
    .pr_ctx              (pr_ctx),
    .pr_mb               (pr_mb),
    .pr_kind             (pr_kind),
    .pr_blk              (pr_blk),
    .pr_sub              (pr_sub),
    .pr_beat             (pr_beat),
    .pr_mode             (pr_mode),
    .pr_tag              (pr_tag),
    .pr_out_valid        (pr_out_valid),
    .pr_out_samples      (pr_out_samples),
    .pr_out_tag          (pr_out_tag),
    .pr_out_ctx          (pr_out_ctx),
    .pr_out_mb           (pr_out_mb),
    .pr_out_kind         (pr_out_kind),
    .pr_out_blk          (pr_out_blk),
    .pr_out_sub          (pr_out_sub),
    .pr_out_beat         (pr_out_beat),
    .pr_out_mode         (pr_out_mode),
    .prep_done           (prep_done),
    .ps_edge_samples     (ps_edge_samples),
    .ps_edge_available   (ps_edge_available),
    .pr_edge_samples     (pr_edge_samples),
    .pr_edge_available   (pr_edge_available),
    .edge8_valid         (edge8_valid),
    .edge8_ctx           (edge8_ctx),
    .edge8_samples       (edge8_samples),
    .edge8_available     (edge8_available),
    .prep_edge_valid     (prep_edge_valid),
    .prep_edge_step      (prep_edge_step),
    .prep_edge_ctx       (prep_edge_ctx),
    .prep_edge_samples   (prep_edge_samples),
    .prep_edge_corner    (prep_edge_corner),
    .prep_edge_available (prep_edge_available)
  );

  // Reconstruction chain

  logic                           xq_valid;
  logic                           xq_ctx;
  logic                           xq_mb;
  kind_t                          xq_kind;
  logic [1:0]                     xq_blk;
  logic [3:0]                     xq_sub;
  logic [BEAT_BITS-1:0]           xq_beat;
  logic                           xq_pass;
  logic [1:0]                     xq_slot;
  logic [3:0]                     xq_period;
  logic [2:0]                     xq_remainder;
  logic [LANES*14-1:0]            xq_levels;
  logic [LANES*6-1:0]             xq_scale;
  logic [LANES-1:0]               xq_written;
  logic [BEAT_SAMPLES-1:0]        xq_source;
  logic [BEAT_SAMPLES-1:0]        xq_prediction;
  logic [16*14-1:0]               xq_luma_dc;
  logic [8*13-1:0]                xq_chroma_dc;
  logic                           xq_block_valid;
  logic                           xq_block_ctx;
  logic                           xq_block_mb;
  logic [1:0]                     xq_block_blk;
  logic [1:0]                     xq_block_slot;
  logic [1:0]                     xq_block_sub;
  logic [BEAT_BITS-1:0]           xq_block_beat;
  logic [BEAT_SAMPLES-1:0]        xq_block_source;
  logic [BEAT_SAMPLES-1:0]        xq_block_prediction;

  imd_xq u_xq (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .clk_en              (xq_clk_en),
    .scan_en             (scan_en),
    .cx_valid            (cx_valid),
    .cx_ctx              (cx_ctx),
    .cx_mb               (cx_mb),
    .cx_kind             (cx_kind),
    .cx_blk              (cx_blk),
    .cx_sub              (cx_sub),
    .cx_beat             (cx_beat),
    .cx_pass             (cx_pass),
    .cx_slot             (cx_slot),
    .cx_qp               (cx_qp),
    .cx_residual         (cx_residual),
    .cx_pred             (cx_pred),
    .lv_valid            (lv_valid),
    .lv_ctx              (lv_ctx),
    .lv_mb               (lv_mb),
    .lv_slot             (lv_slot),
    .lv_chroma           (lv_chroma),
    .lv_index            (lv_index),
    .lv_mask             (lv_mask),
    .lv_levels           (lv_levels),
    .xq_valid            (xq_valid),
    .xq_ctx              (xq_ctx),
    .xq_mb               (xq_mb),
    .xq_kind             (xq_kind),
    .xq_blk              (xq_blk),
    .xq_sub              (xq_sub),
    .xq_beat             (xq_beat),
    .xq_pass             (xq_pass),
    .xq_slot             (xq_slot),
    .xq_period           (xq_period),
    .xq_remainder        (xq_remainder),
    .xq_levels           (xq_levels),
    .xq_scale            (xq_scale),
    .xq_written          (xq_written),
    .xq_source           (xq_source),
    .xq_prediction       (xq_prediction),
    .xq_luma_dc          (xq_luma_dc),
    .xq_chroma_dc        (xq_chroma_dc),
    .xq_block_valid      (xq_block_valid),
    .xq_block_ctx        (xq_block_ctx),
    .xq_block_mb         (xq_block_mb),
    .xq_block_blk        (xq_block_blk),
    .xq_block_slot       (xq_block_slot),
    .xq_block_sub        (xq_block_sub),
    .xq_block_beat       (xq_block_beat),
    .xq_block_source     (xq_block_source),
    .xq_block_prediction (xq_block_prediction)
  );

  imd_iqr u_iqr (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .clk_en              (iqr_clk_en),
    .scan_en             (scan_en),
    .xq_valid            (xq_valid),
    .xq_ctx              (xq_ctx),
    .xq_mb               (xq_mb),
    .xq_kind             (xq_kind),
    .xq_blk              (xq_blk),
    .xq_sub              (xq_sub),
    .xq_beat             (xq_beat),
    .xq_pass             (xq_pass),
    .xq_slot             (xq_slot),
    .xq_period           (xq_period),
    .xq_remainder        (xq_remainder),
    .xq_levels           (xq_levels),
    .xq_scale            (xq_scale),
    .xq_written          (xq_written),
    .xq_source           (xq_source),
    .xq_prediction       (xq_prediction),
    .xq_luma_dc          (xq_luma_dc),
    .xq_chroma_dc        (xq_chroma_dc),
    .xq_block_valid      (xq_block_valid),
    .xq_block_ctx        (xq_block_ctx),
    .xq_block_mb         (xq_block_mb),
    .xq_block_blk        (xq_block_blk),
    .xq_block_slot       (xq_block_slot),
    .xq_block_sub        (xq_block_sub),
    .xq_block_beat       (xq_block_beat),
    .xq_block_source     (xq_block_source),
    .xq_block_prediction (xq_block_prediction),
    .rc_valid            (rc_valid),
    .rc_ctx              (rc_ctx),
    .rc_mb               (rc_mb),
    .rc_kind             (rc_kind),
    .rc_blk              (rc_blk),
    .rc_sub              (rc_sub),
    .rc_beat             (rc_beat),
    .rc_slot             (rc_slot),
    .rc_samples          (rc_samples),
    .st_valid            (st_valid),
    .st_ctx              (st_ctx),
    .st_mb               (st_mb),
    .st_kind             (st_kind),
    .st_ssd              (st_ssd),
    .st_bits             (st_bits)
  );

  // Reconstruction and levels buffers

  logic        rec_frame_p0_en;
  logic        rec_frame_p0_we;
  logic [3:0]  rec_frame_p0_wmask;
  logic [8:0]  rec_frame_p0_addr;
  logic [31:0] rec_frame_p0_wdata;
  logic        rec_frame_p1_en;
  logic [8:0]  rec_frame_p1_addr;
  logic [31:0] rec_frame_p1_rdata;
  logic        rec_field_p0_en;
  logic        rec_field_p0_we;
  logic [3:0]  rec_field_p0_wmask;
  logic [8:0]  rec_field_p0_addr;
  logic [31:0] rec_field_p0_wdata;
  logic        rec_field_p1_en;
  logic [8:0]  rec_field_p1_addr;
  logic [31:0] rec_field_p1_rdata;

  // The write ports only write, so their read data has no user.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] rec_frame_p0_rdata;
  logic [31:0] rec_field_p0_rdata;
  /* verilator lint_on UNUSEDSIGNAL */

  imd_rec_buf u_rec_buf (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .clk_en               (rec_buf_clk_en),
    .scan_en              (scan_en),
    .rc_valid             (rc_valid),
    .rc_ctx               (rc_ctx),
    .rc_mb                (rc_mb),
    .rc_kind              (rc_kind),
    .rc_blk               (rc_blk),
    .rc_sub               (rc_sub),
    .rc_beat              (rc_beat),
    .rc_slot              (rc_slot),
    .rc_samples           (rc_samples),
    .rb_write_region      (rb_write_region),
    .rb_almost_full       (rb_almost_full),
    .rb_drain_start       (rb_drain_start),
    .rb_drain_region      (rb_drain_region),
    .rb_drain_field       (rb_drain_field),
    .rb_drain_slot_top    (rb_drain_slot_top),
    .rb_drain_slot_bottom (rb_drain_slot_bottom),
    .rb_drain_header      (rb_drain_header),
    .rb_drain_done        (rb_drain_done),
    .rb_draining          (rb_draining),
    .wb_valid             (wb_valid),
    .wb_row               (wb_row),
    .wb_word              (wb_word),
    .wb_data              (wb_data),
    .rec_data             (rec_data),
    .rec_valid            (rec_valid),
    .rec_first            (rec_first),
    .rec_last             (rec_last),
    .rec_ready            (rec_ready),
    .frame_p0_en          (rec_frame_p0_en),
    .frame_p0_we          (rec_frame_p0_we),
    .frame_p0_wmask       (rec_frame_p0_wmask),
    .frame_p0_addr        (rec_frame_p0_addr),
    .frame_p0_wdata       (rec_frame_p0_wdata),
    .frame_p1_en          (rec_frame_p1_en),
    .frame_p1_addr        (rec_frame_p1_addr),
    .frame_p1_rdata       (rec_frame_p1_rdata),
    .field_p0_en          (rec_field_p0_en),
    .field_p0_we          (rec_field_p0_we),
    .field_p0_wmask       (rec_field_p0_wmask),
    .field_p0_addr        (rec_field_p0_addr),
    .field_p0_wdata       (rec_field_p0_wdata),
    .field_p1_en          (rec_field_p1_en),
    .field_p1_addr        (rec_field_p1_addr),
    .field_p1_rdata       (rec_field_p1_rdata)
  );

  imd_sram_512x32 u_rec_frame (
    .clk      (clk),
    .p0_en    (rec_frame_p0_en),
    .p0_we    (rec_frame_p0_we),
    .p0_wmask (rec_frame_p0_wmask),
    .p0_addr  (rec_frame_p0_addr),
    .p0_wdata (rec_frame_p0_wdata),
    .p0_rdata (rec_frame_p0_rdata),
    .p1_en    (rec_frame_p1_en),
    .p1_addr  (rec_frame_p1_addr),
    .p1_rdata (rec_frame_p1_rdata)
  );

  imd_sram_512x32 u_rec_field (
    .clk      (clk),
    .p0_en    (rec_field_p0_en),
    .p0_we    (rec_field_p0_we),
    .p0_wmask (rec_field_p0_wmask),
    .p0_addr  (rec_field_p0_addr),
    .p0_wdata (rec_field_p0_wdata),
    .p0_rdata (rec_field_p0_rdata),
    .p1_en    (rec_field_p1_en),
    .p1_addr  (rec_field_p1_addr),
    .p1_rdata (rec_field_p1_rdata)
  );

  logic [2:0]        lvl_ram_p0_en;
  logic [2:0]        lvl_ram_p0_we;
  logic [2:0][3:0]   lvl_ram_p0_wmask;
  logic [2:0][8:0]   lvl_ram_p0_addr;
  logic [2:0][31:0]  lvl_ram_p0_wdata;
  logic [2:0]        lvl_ram_p1_en;
  logic [2:0][8:0]   lvl_ram_p1_addr;
  logic [2:0][31:0]  lvl_ram_p1_rdata;

  // The levels RAMs are written on port 0 and read on port 1 only.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [2:0][31:0]  lvl_ram_p0_rdata;
  /* verilator lint_on UNUSEDSIGNAL */

  imd_lvl_buf u_lvl_buf (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .clk_en         (lvl_buf_clk_en),
    .scan_en        (scan_en),
    .lb_pair_start  (lb_pair_start),
    .lb_free_count  (lb_free_count),
    .lv_valid       (lv_valid),
    .lv_ctx         (lv_ctx),
    .lv_mb          (lv_mb),
    .lv_slot        (lv_slot),
    .lv_chroma      (lv_chroma),
    .lv_index       (lv_index),
    .lv_mask        (lv_mask),
    .lv_levels      (lv_levels),
    .lb_almost_full (lb_almost_full),
    .si_valid       (si_valid),
    .si_ctx         (si_ctx),
    .si_mb          (si_mb),
    .si_type        (si_type),
    .si_mode16      (si_mode16),
    .si_chroma_mode (si_chroma_mode),
    .si_block_modes (si_block_modes),
    .si_slot        (si_slot),
    .lb_decide      (lb_decide),
    .lb_field       (lb_field),
    .lb_header      (lb_header),
    .lb_drain_done  (lb_drain_done),
    .lvl_data       (lvl_data),
    .lvl_valid      (lvl_valid),
    .lvl_first      (lvl_first),
    .lvl_last       (lvl_last),
    .lvl_ready      (lvl_ready),
    .ram_p0_en      (lvl_ram_p0_en),
    .ram_p0_we      (lvl_ram_p0_we),
    .ram_p0_wmask   (lvl_ram_p0_wmask),
    .ram_p0_addr    (lvl_ram_p0_addr),
    .ram_p0_wdata   (lvl_ram_p0_wdata),
    .ram_p1_en      (lvl_ram_p1_en),
    .ram_p1_addr    (lvl_ram_p1_addr),
    .ram_p1_rdata   (lvl_ram_p1_rdata)
  );

  imd_sram_512x32 u_lvl_0 (
    .clk      (clk),
    .p0_en    (lvl_ram_p0_en[0]),
    .p0_we    (lvl_ram_p0_we[0]),
    .p0_wmask (lvl_ram_p0_wmask[0]),
    .p0_addr  (lvl_ram_p0_addr[0]),
    .p0_wdata (lvl_ram_p0_wdata[0]),
    .p0_rdata (lvl_ram_p0_rdata[0]),
    .p1_en    (lvl_ram_p1_en[0]),
    .p1_addr  (lvl_ram_p1_addr[0]),
    .p1_rdata (lvl_ram_p1_rdata[0])
  );

  imd_sram_512x32 u_lvl_1 (
    .clk      (clk),
    .p0_en    (lvl_ram_p0_en[1]),
    .p0_we    (lvl_ram_p0_we[1]),
    .p0_wmask (lvl_ram_p0_wmask[1]),
    .p0_addr  (lvl_ram_p0_addr[1]),
    .p0_wdata (lvl_ram_p0_wdata[1]),
    .p0_rdata (lvl_ram_p0_rdata[1]),
    .p1_en    (lvl_ram_p1_en[1]),
    .p1_addr  (lvl_ram_p1_addr[1]),
    .p1_rdata (lvl_ram_p1_rdata[1])
  );

  imd_sram_512x32 u_lvl_2 (
    .clk      (clk),
    .p0_en    (lvl_ram_p0_en[2]),
    .p0_we    (lvl_ram_p0_we[2]),
    .p0_wmask (lvl_ram_p0_wmask[2]),
    .p0_addr  (lvl_ram_p0_addr[2]),
    .p0_wdata (lvl_ram_p0_wdata[2]),
    .p0_rdata (lvl_ram_p0_rdata[2]),
    .p1_en    (lvl_ram_p1_en[2]),
    .p1_addr  (lvl_ram_p1_addr[2]),
    .p1_rdata (lvl_ram_p1_rdata[2])
  );

endmodule
