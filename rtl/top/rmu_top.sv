// Remote mapping unit: west ingress, steering, four translation slices, walker, replay buffer and east egress.
module rmu_top
  import rmu_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         axi_clk_en,
  input  logic         scan_en,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  scan_in,       // chains 20 to 31 are the top's own, stitched by the flow
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]  scan_out,

  // west request link
  input  logic [1:0]   req_valid,
  input  logic [127:0] req_hdr0,
  input  logic [127:0] req_hdr1,
  output logic [1:0]   req_credit,

  // east translated link
  output logic [1:0]   xlt_valid,
  output logic [127:0] xlt_hdr0,
  output logic [127:0] xlt_hdr1,
  input  logic [1:0]   xlt_credit,

  // east completions
  input  logic [1:0]   cpl_valid,
  input  logic [7:0]   cpl_handle0,
  input  logic [7:0]   cpl_handle1,

  // east page-table port
  output logic         ptw_req_valid,
  input  logic         ptw_req_ready,
  output logic [40:0]  ptw_req_line,
  output logic [3:0]   ptw_req_id,
  input  logic         ptw_rsp_valid,
  input  logic [3:0]   ptw_rsp_id,
  input  logic [511:0] ptw_rsp_data,
  input  logic         ptw_rsp_err,

  // north AXI4-Lite
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [11:0]  s_axi_awaddr,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [11:0]  s_axi_araddr,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         irq
);

  // CLOCK AND RESET
  logic              axi_clk;
  logic              rst_sync_n;
  logic [SLICES-1:0] rst_slice_n;
  logic              rst_walker_n;
  logic              rst_top_n;

  // configuration and commands
  logic              cfg_enable;
  logic              cfg_enable_west;
  logic [ROOT_W-1:0] cfg_root;
  logic [ROOT_W-1:0] walker_root;
  logic [KEY_W-1:0]  cfg_sd_key;
  logic              cmd_block;
  logic              cmd_release;
  logic              cmd_flush;
  logic              st_ready;
  logic              st_block_busy;
  logic              st_blocked;
  logic              st_release_busy;
  logic              st_flush_busy;
  logic              ev_block_done;
  logic              ev_release_done;
  logic              ev_flush_done;
  logic              ev_cpl_error;
  logic              ev_fault;
  logic [51:0]       ev_fault_addr;
  logic [2:0]        ev_fault_cause;
  logic [11:0]       ev_fault_source;
  logic [11:0]       ev_fault_tag;

  // start-up
  logic [SLICES-1:0] slice_init_done;
  logic              walker_init_done;
  logic [SLICES:0]   init_q;

  // west ingress
  logic [LANES-1:0]        new_valid;
  logic [LANES-1:0][1:0]   new_slice;
  logic [LANES-1:0][2:0]   new_cause;
  logic [LANES-1:0][107:0] new_hdr;
  logic [LANES-1:0]        new_take;

  // lookups
  logic [SLICES-1:0]        lk_valid;
  logic [SLICES-1:0]        lk_lane;
  logic [SLICES-1:0][5:0]   lk_slot;
  logic [SLICES-1:0]        lk_replay;
  logic [SLICES-1:0][2:0]   lk_cause;
  logic [SLICES-1:0][107:0] lk_hdr;
  logic [SLICES-1:0]        lk_credit;

  // slice results and reports
  logic [SLICES-1:0]        res_valid;
  logic [SLICES-1:0][1:0]   res_kind;
  logic [SLICES-1:0]        res_lane;
  logic [SLICES-1:0][5:0]   res_slot;
  logic [SLICES-1:0]        res_replay;
  logic [SLICES-1:0][127:0] res_hdr;
  logic [SLICES-1:0]        rpt_valid;
  logic [SLICES-1:0]        rpt_dropped;
  logic [SLICES-1:0][1:0]   rpt_kind;
  logic [SLICES-1:0][3:0]   rpt_walk;

  // egress and staging
  logic [LANES-1:0][119:0]  xlt_hdr;
  logic [LANES-1:0]         staging_in_valid;
  logic [LANES-1:0][1:0]    staging_in_kind;
  logic [LANES-1:0][5:0]    staging_in_slot;
  logic [LANES-1:0]         staging_in_replay;
  logic [LANES-1:0][1:0]    staging_in_slice;
  logic [LANES-1:0][107:0]  staging_in_hdr;
  logic                     staging_valid;
  logic [1:0]               staging_kind;
  logic [5:0]               staging_slot;
  logic                     staging_replay;
  logic                     staging_lane;
  logic [1:0]               staging_slice;
  logic [107:0]             staging_hdr;
  logic                     staging_pop;

  // returns to steering
  logic [LANES-1:0]         xlt_credit_back;
  logic [LANES-1:0]         east_back;
  logic [SLICES-1:0]        done_back;
  logic [SLICES-1:0][5:0]   done_slot;
  logic                     stage_back;

  // replay
  logic                     replay_valid;
  logic [5:0]               replay_slot;
  logic [2:0]               replay_cause;
  logic [63:0]              replay_lo;
  logic [46:0]              replay_hi;
  logic                     nack_valid;
  logic [5:0]               nack_slot;
  logic                     release_done;

  // walker
  logic                     wr_valid;
  logic [KEY_W-1:0]         wr_key;
  logic [2:0]               wr_page;
  logic [5:0]               wr_slot;
  logic                     wa_valid;
  logic [5:0]               wa_slot;
  logic                     wa_accept;
  logic [3:0]               wa_walk;
  logic                     wa_new;
  logic                     wrpt_valid;
  logic                     wrpt_fault;
  logic [1:0]               wrpt_kind;
  logic [3:0]               wrpt_walk;
  logic [2:0]               wrpt_cause;
  logic                     rt_valid;
  logic [3:0]               rt_walk;
  logic                     walker_fill_valid;
  logic                     walker_fill_ready;
  logic [3:0]               walker_fill_walk;
  logic [KEY_W-1:0]         walker_fill_key;
  logic [7:0]               walker_fill_domain;
  logic [CE_W-1:0]          walker_fill_entry;
  logic                     walker_sd_ack;
  logic                     flush_req;
  logic                     flush_done;

  // fills to the slices
  logic [SLICES-1:0]        fill_valid;
  logic [SLICES-1:0]        fill_ready;
  logic [3:0]               fill_walk;
  logic [KEY_W-1:0]         fill_key;
  logic [7:0]               fill_domain;
  logic [CE_W-1:0]          fill_entry;

  // shootdown
  logic                     sd_valid;
  logic                     sd_release;
  logic [SLICES-1:0]        sd_owner;
  logic [KEY_W-1:0]         sd_key;
  logic [SLICES-1:0]        sd_ack;
  logic                     release_request;
  logic                     release_grant;

  // completions
  logic [SLICES-1:0][1:0]   slice_cpl_valid;
  logic [5:0]               slice_cpl_entry0;
  logic [5:0]               slice_cpl_entry1;
  logic [SLICES-1:0][1:0]   slice_cpl_error;

  rmu_clock_div u_clock_div (
    .clk        (clk),
    .axi_clk_en (axi_clk_en),
    .test_mode  (test_mode),
    .axi_clk    (axi_clk)
  );

  rmu_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_sync_n)
  );

  // RESET DISTRIBUTION
  // One flop for each partition and one for the top's own logic, so that
  // each reset tree starts from its own register.
  (* keep *) logic [SLICES-1:0] rst_slice_q;
  (* keep *) logic              rst_walker_q;
  (* keep *) logic              rst_top_q;

  always_ff @(posedge clk) begin
    rst_slice_q <= {SLICES{rst_sync_n}};
    rst_walker_q <= rst_sync_n;
    rst_top_q <= rst_sync_n;
  end

  assign rst_slice_n = rst_slice_q;
  assign rst_walker_n = rst_walker_q;
  assign rst_top_n = rst_top_q;

  // SCAN
  // The top's own chains 20 to 23 are stitched by the flow.
  assign scan_out[31:20] = '0;

  // CONFIGURATION COPIES
  always_ff @(posedge clk) begin
    cfg_enable_west <= cfg_enable;
    walker_root <= cfg_root;
  end

  // START-UP
  always_ff @(posedge clk) begin
    if (!rst_top_n) begin
      init_q <= '0;
      st_ready <= 1'b0;
    end else begin
      init_q <= {walker_init_done, slice_init_done};
      st_ready <= init_q == '1;
    end
  end

  // WEST INGRESS
  rmu_ingress u_ingress0 (
    .clk        (clk),
    .rst_n      (rst_top_n),
    .test_mode  (test_mode),
    .cfg_enable (cfg_enable_west),
    .init_done  (st_ready),
    .req_valid  (req_valid[0]),
    .req_hdr    (req_hdr0),
    .req_credit (req_credit[0]),
    .new_valid  (new_valid[0]),
    .new_slice  (new_slice[0]),
    .new_cause  (new_cause[0]),
    .new_hdr    (new_hdr[0]),
    .new_take   (new_take[0])
  );

  rmu_ingress u_ingress1 (
    .clk        (clk),
    .rst_n      (rst_top_n),
    .test_mode  (test_mode),
    .cfg_enable (cfg_enable_west),
    .init_done  (st_ready),
    .req_valid  (req_valid[1]),
    .req_hdr    (req_hdr1),
    .req_credit (req_credit[1]),
    .new_valid  (new_valid[1]),
    .new_slice  (new_slice[1]),
    .new_cause  (new_cause[1]),
    .new_hdr    (new_hdr[1]),
    .new_take   (new_take[1])
  );

  // STEERING
  rmu_steer u_steer (
    .clk             (clk),
    .rst_n           (rst_top_n),
    .new_valid       (new_valid),
    .new_slice       (new_slice),
    .new_cause       (new_cause),
    .new_hdr         (new_hdr),
    .new_take        (new_take),
    .replay_valid    (replay_valid),
    .replay_slot     (replay_slot),
    .replay_cause    (replay_cause),
    .replay_lo       (replay_lo),
    .replay_hi       (replay_hi),
    .nack_valid      (nack_valid),
    .nack_slot       (nack_slot),
    .lk_credit       (lk_credit),
    .xlt_credit_back (xlt_credit_back),
    .east_back       (east_back),
    .done_back       (done_back),
    .done_slot       (done_slot),
    .stage_back      (stage_back),
    .release_request (release_request),
    .release_grant   (release_grant),
    .lk_valid        (lk_valid),
    .lk_lane         (lk_lane),
    .lk_slot         (lk_slot),
    .lk_replay       (lk_replay),
    .lk_cause        (lk_cause),
    .lk_hdr          (lk_hdr)
  );

  // TRANSLATION SLICES
  // Header bits [127:108] of a lookup are reserved and go out as zero.
  rmu_slice u_slice0 (
    .clk         (clk),
    .rst_n       (rst_slice_n[0]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[0+:4]),
    .scan_out    (scan_out[0+:4]),
    .lk_valid    (lk_valid[0]),
    .lk_lane     (lk_lane[0]),
    .lk_slot     (lk_slot[0]),
    .lk_replay   (lk_replay[0]),
    .lk_cause    (lk_cause[0]),
    .lk_hdr      ({20'd0, lk_hdr[0]}),
    .lk_credit   (lk_credit[0]),
    .fill_valid  (fill_valid[0]),
    .fill_ready  (fill_ready[0]),
    .fill_walk   (fill_walk),
    .fill_key    (fill_key),
    .fill_domain (fill_domain),
    .fill_entry  (fill_entry),
    .sd_valid    (sd_valid),
    .sd_release  (sd_release),
    .sd_owner    (sd_owner[0]),
    .sd_key      (sd_key),
    .sd_ack      (sd_ack[0]),
    .cpl_valid   (slice_cpl_valid[0]),
    .cpl_entry0  (slice_cpl_entry0),
    .cpl_entry1  (slice_cpl_entry1),
    .cpl_error   (slice_cpl_error[0]),
    .res_valid   (res_valid[0]),
    .res_kind    (res_kind[0]),
    .res_lane    (res_lane[0]),
    .res_slot    (res_slot[0]),
    .res_replay  (res_replay[0]),
    .res_hdr     (res_hdr[0]),
    .rpt_valid   (rpt_valid[0]),
    .rpt_dropped (rpt_dropped[0]),
    .rpt_walk    (rpt_walk[0]),
    .init_done   (slice_init_done[0])
  );

  rmu_slice u_slice1 (
    .clk         (clk),
    .rst_n       (rst_slice_n[1]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[4+:4]),
    .scan_out    (scan_out[4+:4]),
    .lk_valid    (lk_valid[1]),
    .lk_lane     (lk_lane[1]),
    .lk_slot     (lk_slot[1]),
    .lk_replay   (lk_replay[1]),
    .lk_cause    (lk_cause[1]),
    .lk_hdr      ({20'd0, lk_hdr[1]}),
    .lk_credit   (lk_credit[1]),
    .fill_valid  (fill_valid[1]),
    .fill_ready  (fill_ready[1]),
    .fill_walk   (fill_walk),
    .fill_key    (fill_key),
    .fill_domain (fill_domain),
    .fill_entry  (fill_entry),
    .sd_valid    (sd_valid),
    .sd_release  (sd_release),
    .sd_owner    (sd_owner[1]),
    .sd_key      (sd_key),
    .sd_ack      (sd_ack[1]),
    .cpl_valid   (slice_cpl_valid[1]),
    .cpl_entry0  (slice_cpl_entry0),
    .cpl_entry1  (slice_cpl_entry1),
    .cpl_error   (slice_cpl_error[1]),
    .res_valid   (res_valid[1]),
    .res_kind    (res_kind[1]),
    .res_lane    (res_lane[1]),
    .res_slot    (res_slot[1]),
    .res_replay  (res_replay[1]),
    .res_hdr     (res_hdr[1]),
    .rpt_valid   (rpt_valid[1]),
    .rpt_dropped (rpt_dropped[1]),
    .rpt_walk    (rpt_walk[1]),
    .init_done   (slice_init_done[1])
  );

  rmu_slice u_slice2 (
    .clk         (clk),
    .rst_n       (rst_slice_n[2]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[8+:4]),
    .scan_out    (scan_out[8+:4]),
    .lk_valid    (lk_valid[2]),
    .lk_lane     (lk_lane[2]),
    .lk_slot     (lk_slot[2]),
    .lk_replay   (lk_replay[2]),
    .lk_cause    (lk_cause[2]),
    .lk_hdr      ({20'd0, lk_hdr[2]}),
    .lk_credit   (lk_credit[2]),
    .fill_valid  (fill_valid[2]),
    .fill_ready  (fill_ready[2]),
    .fill_walk   (fill_walk),
    .fill_key    (fill_key),
    .fill_domain (fill_domain),
    .fill_entry  (fill_entry),
    .sd_valid    (sd_valid),
    .sd_release  (sd_release),
    .sd_owner    (sd_owner[2]),
    .sd_key      (sd_key),
    .sd_ack      (sd_ack[2]),
    .cpl_valid   (slice_cpl_valid[2]),
    .cpl_entry0  (slice_cpl_entry0),
    .cpl_entry1  (slice_cpl_entry1),
    .cpl_error   (slice_cpl_error[2]),
    .res_valid   (res_valid[2]),
    .res_kind    (res_kind[2]),
    .res_lane    (res_lane[2]),
    .res_slot    (res_slot[2]),
    .res_replay  (res_replay[2]),
    .res_hdr     (res_hdr[2]),
    .rpt_valid   (rpt_valid[2]),
    .rpt_dropped (rpt_dropped[2]),
    .rpt_walk    (rpt_walk[2]),
    .init_done   (slice_init_done[2])
  );

  rmu_slice u_slice3 (
    .clk         (clk),
    .rst_n       (rst_slice_n[3]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[12+:4]),
    .scan_out    (scan_out[12+:4]),
    .lk_valid    (lk_valid[3]),
    .lk_lane     (lk_lane[3]),
    .lk_slot     (lk_slot[3]),
    .lk_replay   (lk_replay[3]),
    .lk_cause    (lk_cause[3]),
    .lk_hdr      ({20'd0, lk_hdr[3]}),
    .lk_credit   (lk_credit[3]),
    .fill_valid  (fill_valid[3]),
    .fill_ready  (fill_ready[3]),
    .fill_walk   (fill_walk),
    .fill_key    (fill_key),
    .fill_domain (fill_domain),
    .fill_entry  (fill_entry),
    .sd_valid    (sd_valid),
    .sd_release  (sd_release),
    .sd_owner    (sd_owner[3]),
    .sd_key      (sd_key),
    .sd_ack      (sd_ack[3]),
    .cpl_valid   (slice_cpl_valid[3]),
    .cpl_entry0  (slice_cpl_entry0),
    .cpl_entry1  (slice_cpl_entry1),
    .cpl_error   (slice_cpl_error[3]),
    .res_valid   (res_valid[3]),
    .res_kind    (res_kind[3]),
    .res_lane    (res_lane[3]),
    .res_slot    (res_slot[3]),
    .res_replay  (res_replay[3]),
    .res_hdr     (res_hdr[3]),
    .rpt_valid   (rpt_valid[3]),
    .rpt_dropped (rpt_dropped[3]),
    .rpt_walk    (rpt_walk[3]),
    .init_done   (slice_init_done[3])
  );

  // EGRESS
  rmu_egress u_egress (
    .clk             (clk),
    .rst_n           (rst_top_n),
    .test_mode       (test_mode),
    .res_valid       (res_valid),
    .res_kind        (res_kind),
    .res_lane        (res_lane),
    .res_slot        (res_slot),
    .res_replay      (res_replay),
    .res_hdr         (res_hdr),
    .xlt_valid       (xlt_valid),
    .xlt_hdr         (xlt_hdr),
    .xlt_credit      (xlt_credit),
    .staging_valid   (staging_in_valid),
    .staging_kind    (staging_in_kind),
    .staging_slot    (staging_in_slot),
    .staging_replay  (staging_in_replay),
    .staging_slice   (staging_in_slice),
    .staging_hdr     (staging_in_hdr),
    .xlt_credit_back (xlt_credit_back),
    .east_back       (east_back),
    .done_back       (done_back),
    .done_slot       (done_slot)
  );

  assign xlt_hdr0 = {8'd0, xlt_hdr[0]};
  assign xlt_hdr1 = {8'd0, xlt_hdr[1]};

  // STAGING AND REPLAY BUFFER
  rmu_staging u_staging (
    .clk         (clk),
    .rst_n       (rst_top_n),
    .test_mode   (test_mode),
    .in_valid    (staging_in_valid),
    .in_kind     (staging_in_kind),
    .in_slot     (staging_in_slot),
    .in_replay   (staging_in_replay),
    .in_slice    (staging_in_slice),
    .in_hdr      (staging_in_hdr),
    .pop         (staging_pop),
    .head_valid  (staging_valid),
    .head_kind   (staging_kind),
    .head_slot   (staging_slot),
    .head_replay (staging_replay),
    .head_lane   (staging_lane),
    .head_slice  (staging_slice),
    .head_hdr    (staging_hdr)
  );

  // Slices report filled or dropped, the walker stale or fault.
  always_comb begin
    for (int k = 0; k < SLICES; k++) begin
      rpt_kind[k] = {1'b0, rpt_dropped[k]};
    end
  end

  assign wrpt_kind = {1'b1, wrpt_fault};

  rmu_replay u_replay (
    .clk            (clk),
    .rst_n          (rst_top_n),
    .staging_valid  (staging_valid),
    .staging_kind   (staging_kind),
    .staging_slot   (staging_slot),
    .staging_replay (staging_replay),
    .staging_lane   (staging_lane),
    .staging_slice  (staging_slice),
    .staging_hdr    (staging_hdr),
    .staging_pop    (staging_pop),
    .stage_back     (stage_back),
    .wr_valid       (wr_valid),
    .wr_key         (wr_key),
    .wr_page        (wr_page),
    .wr_slot        (wr_slot),
    .wa_valid       (wa_valid),
    .wa_slot        (wa_slot),
    .wa_accept      (wa_accept),
    .wa_walk        (wa_walk),
    .wa_new         (wa_new),
    .rpt_valid      (rpt_valid),
    .rpt_kind       (rpt_kind),
    .rpt_walk       (rpt_walk),
    .wrpt_valid     (wrpt_valid),
    .wrpt_kind      (wrpt_kind),
    .wrpt_walk      (wrpt_walk),
    .wrpt_cause     (wrpt_cause),
    .rt_valid       (rt_valid),
    .rt_walk        (rt_walk),
    .replay_valid   (replay_valid),
    .replay_slot    (replay_slot),
    .replay_cause   (replay_cause),
    .replay_lo      (replay_lo),
    .replay_hi      (replay_hi),
    .nack_valid     (nack_valid),
    .nack_slot      (nack_slot),
    .release_done   (release_done)
  );

  // WALKER
  rmu_walker u_walker (
    .clk           (clk),
    .rst_n         (rst_walker_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[19:16]),
    .scan_out      (scan_out[19:16]),
    .cfg_root      (walker_root),
    .wr_valid      (wr_valid),
    .wr_key        (wr_key),
    .wr_page       (wr_page),
    .wr_slot       (wr_slot),
    .wa_valid      (wa_valid),
    .wa_slot       (wa_slot),
    .wa_accept     (wa_accept),
    .wa_walk       (wa_walk),
    .wa_new        (wa_new),
    .fill_valid    (walker_fill_valid),
    .fill_ready    (walker_fill_ready),
    .fill_walk     (walker_fill_walk),
    .fill_key      (walker_fill_key),
    .fill_domain   (walker_fill_domain),
    .fill_entry    (walker_fill_entry),
    .wrpt_valid    (wrpt_valid),
    .wrpt_fault    (wrpt_fault),
    .wrpt_walk     (wrpt_walk),
    .wrpt_cause    (wrpt_cause),
    .rt_valid      (rt_valid),
    .rt_walk       (rt_walk),
    .sd_valid      (sd_valid),
    .sd_release    (sd_release),
    .sd_key        (sd_key),
    .sd_ack        (walker_sd_ack),
    .flush_req     (flush_req),
    .flush_done    (flush_done),
    .init_done     (walker_init_done),
    .ptw_req_valid (ptw_req_valid),
    .ptw_req_ready (ptw_req_ready),
    .ptw_req_line  (ptw_req_line),
    .ptw_req_id    (ptw_req_id),
    .ptw_rsp_valid (ptw_rsp_valid),
    .ptw_rsp_id    (ptw_rsp_id),
    .ptw_rsp_data  (ptw_rsp_data),
    .ptw_rsp_err   (ptw_rsp_err)
  );

  // FILL ROUTER
  rmu_fill_router u_fill_router (
    .clk        (clk),
    .rst_n      (rst_top_n),
    .test_mode  (test_mode),
    .in_valid   (walker_fill_valid),
    .in_ready   (walker_fill_ready),
    .in_walk    (walker_fill_walk),
    .in_key     (walker_fill_key),
    .in_domain  (walker_fill_domain),
    .in_entry   (walker_fill_entry),
    .out_valid  (fill_valid),
    .out_ready  (fill_ready),
    .out_walk   (fill_walk),
    .out_key    (fill_key),
    .out_domain (fill_domain),
    .out_entry  (fill_entry)
  );

  // COMPLETIONS
  rmu_cpl_decode u_cpl_decode (
    .clk          (clk),
    .rst_n        (rst_top_n),
    .cpl_valid    (cpl_valid),
    .cpl_handle0  (cpl_handle0),
    .cpl_handle1  (cpl_handle1),
    .slice_valid  (slice_cpl_valid),
    .slice_entry0 (slice_cpl_entry0),
    .slice_entry1 (slice_cpl_entry1)
  );

  // SHOOTDOWN
  rmu_shootdown u_shootdown (
    .clk             (clk),
    .rst_n           (rst_top_n),
    .test_mode       (test_mode),
    .cmd_block       (cmd_block),
    .cmd_release     (cmd_release),
    .cmd_flush       (cmd_flush),
    .cfg_sd_key      (cfg_sd_key),
    .sd_valid        (sd_valid),
    .sd_release      (sd_release),
    .sd_owner        (sd_owner),
    .sd_key          (sd_key),
    .slice_ack       (sd_ack),
    .walker_ack      (walker_sd_ack),
    .release_request (release_request),
    .release_grant   (release_grant),
    .release_done    (release_done),
    .flush_req       (flush_req),
    .flush_done      (flush_done),
    .st_block_busy   (st_block_busy),
    .st_blocked      (st_blocked),
    .st_release_busy (st_release_busy),
    .st_flush_busy   (st_flush_busy),
    .ev_block_done   (ev_block_done),
    .ev_release_done (ev_release_done),
    .ev_flush_done   (ev_flush_done)
  );

  // EVENTS
  rmu_event_collect u_events (
    .clk             (clk),
    .rst_n           (rst_top_n),
    .xlt_valid       (xlt_valid),
    .xlt_hdr         (xlt_hdr),
    .cpl_error       (slice_cpl_error),
    .ev_fault        (ev_fault),
    .ev_fault_addr   (ev_fault_addr),
    .ev_fault_cause  (ev_fault_cause),
    .ev_fault_source (ev_fault_source),
    .ev_fault_tag    (ev_fault_tag),
    .ev_cpl_error    (ev_cpl_error)
  );

  // REGISTER BLOCK
  rmu_axi_regs u_axi (
    .clk             (clk),
    .axi_clk         (axi_clk),
    .axi_clk_en      (axi_clk_en),
    .rst_n           (rst_top_n),
    .s_axi_awvalid   (s_axi_awvalid),
    .s_axi_awready   (s_axi_awready),
    .s_axi_awaddr    (s_axi_awaddr),
    .s_axi_wvalid    (s_axi_wvalid),
    .s_axi_wready    (s_axi_wready),
    .s_axi_wdata     (s_axi_wdata),
    .s_axi_wstrb     (s_axi_wstrb),
    .s_axi_bvalid    (s_axi_bvalid),
    .s_axi_bready    (s_axi_bready),
    .s_axi_bresp     (s_axi_bresp),
    .s_axi_arvalid   (s_axi_arvalid),
    .s_axi_arready   (s_axi_arready),
    .s_axi_araddr    (s_axi_araddr),
    .s_axi_rvalid    (s_axi_rvalid),
    .s_axi_rready    (s_axi_rready),
    .s_axi_rdata     (s_axi_rdata),
    .s_axi_rresp     (s_axi_rresp),
    .irq             (irq),
    .cfg_enable      (cfg_enable),
    .cfg_root        (cfg_root),
    .cfg_sd_key      (cfg_sd_key),
    .cmd_block       (cmd_block),
    .cmd_release     (cmd_release),
    .cmd_flush       (cmd_flush),
    .st_ready        (st_ready),
    .st_block_busy   (st_block_busy),
    .st_blocked      (st_blocked),
    .st_release_busy (st_release_busy),
    .st_flush_busy   (st_flush_busy),
    .ev_block_done   (ev_block_done),
    .ev_release_done (ev_release_done),
    .ev_flush_done   (ev_flush_done),
    .ev_cpl_error    (ev_cpl_error),
    .ev_fault        (ev_fault),
    .ev_fault_addr   (ev_fault_addr),
    .ev_fault_cause  (ev_fault_cause),
    .ev_fault_source (ev_fault_source),
    .ev_fault_tag    (ev_fault_tag)
  );

endmodule
