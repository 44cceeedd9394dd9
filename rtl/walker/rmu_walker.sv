// Page-table walker partition: sixteen walks, two walk caches and the page-table read port.
module rmu_walker
  import rmu_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out,

  input  logic [ROOT_W-1:0]      cfg_root,

  input  logic                   wr_valid,
  input  logic [KEY_W-1:0]       wr_key,
  input  logic [2:0]             wr_page,
  input  logic [SLOT_W-1:0]      wr_slot,
  output logic                   wa_valid,
  output logic [SLOT_W-1:0]      wa_slot,
  output logic                   wa_accept,
  output logic [WALK_W-1:0]      wa_walk,
  output logic                   wa_new,

  output logic                   fill_valid,
  input  logic                   fill_ready,
  output logic [WALK_W-1:0]      fill_walk,
  output logic [KEY_W-1:0]       fill_key,
  output logic [7:0]             fill_domain,
  output logic [CE_W-1:0]        fill_entry,

  output logic                   wrpt_valid,
  output logic                   wrpt_fault,
  output logic [WALK_W-1:0]      wrpt_walk,
  output logic [2:0]             wrpt_cause,

  input  logic                   rt_valid,
  input  logic [WALK_W-1:0]      rt_walk,

  input  logic                   sd_valid,
  input  logic                   sd_release,
  input  logic [KEY_W-1:0]       sd_key,
  output logic                   sd_ack,

  input  logic                   flush_req,
  output logic                   flush_done,
  output logic                   init_done,

  output logic                   ptw_req_valid,
  input  logic                   ptw_req_ready,
  output logic [40:0]            ptw_req_line,
  output logic [WALK_W-1:0]      ptw_req_id,
  input  logic                   ptw_rsp_valid,
  input  logic [WALK_W-1:0]      ptw_rsp_id,
  input  logic [511:0]           ptw_rsp_data,
  input  logic                   ptw_rsp_err
);

  // Scan is inserted by the flow.
  assign scan_out = '0;

  logic                        reset_n;

  logic [ROOT_W-1:0]           root;
  logic                        retire_valid;
  logic [WALK_W-1:0]           retire_walk;
  logic [WALKS-1:0]            retire;
  logic                        block_active;
  logic                        block_step;
  logic [WALKS-1:0]            block_wait;        // walks of the blocked key with a fill on its way
  logic [WALKS-1:0]            block_wait_next;
  logic                        block_busy;
  logic [KEY_W-1:0]            block_key;
  logic                        block_key_clk;
  logic                        flush;

  logic                        clearing;
  logic [7:0]                  clear_index;

  logic                        alloc;
  logic [WALK_W-1:0]           alloc_walk;
  logic [KEY_W-1:0]            alloc_key;
  logic [2:0]                  alloc_page;

  logic                        found;
  logic [WALK_W-1:0]           found_walk;
  logic [40:0]                 found_line;
  logic [2:0]                  found_entry;
  logic [2:0]                  found_level;

  logic [WALKS-1:0]            result;
  logic                        result_read;
  logic                        result_fill;
  logic                        result_walk_error;
  logic [40:0]                 result_line;
  logic [2:0]                  result_entry;
  logic [2:0]                  result_level;
  logic [11:0]                 result_node;
  logic [7:0]                  result_domain;
  logic [1:0]                  result_perm;
  logic [7:0]                  result_sub_valid;
  logic                        leaf_write;
  logic [7:0]                  leaf_index;
  logic [62:0]                 leaf_data;
  logic                        table_write;
  logic [7:0]                  table_index;
  logic [53:0]                 table_data;

  logic [WALKS-1:0]            read_busy;
  logic [WALKS-1:0]            read_sent;
  logic [WALKS-1:0]            fill_grant;
  logic [WALKS-1:0]            fill_taken;
  logic [WALKS-1:0]            fill_withdraw;
  logic [WALKS-1:0]            report_grant;

  logic [WALKS-1:0]            walk_live;
  logic [WALKS-1:0]            walk_fill_out;
  logic [WALKS-1:0]            walk_blocked;
  logic [WALKS-1:0]            walk_stale;
  logic [WALKS-1:0]            want_read;
  logic [WALKS-1:0]            want_fill;
  logic [WALKS-1:0]            want_report;
  logic [WALKS-1:0][KEY_W-1:0] walk_key;
  logic [WALKS-1:0][2:0]       walk_page;
  logic [WALKS-1:0][40:0]      walk_line;
  logic [WALKS-1:0][2:0]       walk_entry;
  logic [WALKS-1:0][2:0]       walk_level;
  logic [WALKS-1:0]            walk_error;
  logic [WALKS-1:0][11:0]      walk_node;
  logic [WALKS-1:0][7:0]       walk_domain;
  logic [WALKS-1:0][1:0]       walk_perm;
  logic [WALKS-1:0][7:0]       walk_sub_valid;

  // RESET REGISTER
  // The reset fans out to every control flop, so it starts from a register of its own.
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // INPUT REGISTERS
  always_ff @(posedge clk) begin
    root <= cfg_root;
    retire_walk <= rt_walk;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      retire_valid <= 1'b0;
      flush <= 1'b0;
    end else begin
      retire_valid <= rt_valid;
      flush <= flush_req;
    end
  end

  assign retire = retire_valid ? WALKS'(1) << retire_walk : '0;

  // SHOOTDOWN
  // The block key register is the input register of sd_key, so every walk of the key is
  // marked stale in the next cycle. A fill offered or taken up to that cycle may still be on
  // its way to the slice, so the block is acknowledged only when each such walk of the key
  // has retired, which the replay buffer does after the slice's report. A fill withdrawn
  // instead ends in a stale report and a retire, which only delays the acknowledge.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      block_active <= 1'b0;
      block_step <= 1'b0;
    end else begin
      block_step <= sd_valid & ~sd_release;
      if (sd_valid) begin
        block_active <= ~sd_release;
      end
    end
  end

  assign block_wait_next = block_step ? (walk_blocked & walk_fill_out & ~retire) : (block_wait & ~retire);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      block_wait <= '0;
      block_busy <= 1'b0;
      sd_ack <= 1'b0;
    end else begin
      block_wait <= block_wait_next;
      block_busy <= (block_step | block_busy) & |block_wait_next;
      sd_ack <= (sd_valid & sd_release) | ((block_step | block_busy) & ~|block_wait_next);
    end
  end

  rmu_clock_gate u_block_key_gate (
    .clk         (clk),
    .enable      (sd_valid & ~sd_release),
    .test_enable (test_mode),
    .gated_clk   (block_key_clk)
  );

  always_ff @(posedge block_key_clk) begin
    block_key <= sd_key;
  end

  // JOIN OR ALLOCATE
  rmu_walker_join u_join (
    .clk          (clk),
    .rst_n        (reset_n),
    .wr_valid     (wr_valid),
    .wr_key       (wr_key),
    .wr_page      (wr_page),
    .wr_slot      (wr_slot),
    .live         (walk_live),
    .retire       (retire),
    .walk_key     (walk_key),
    .alloc        (alloc),
    .alloc_walk   (alloc_walk),
    .alloc_key    (alloc_key),
    .alloc_page   (alloc_page),
    .wa_valid     (wa_valid),
    .wa_slot      (wa_slot),
    .wa_accept    (wa_accept),
    .wa_walk      (wa_walk),
    .wa_new       (wa_new)
  );

  // WALK CONTEXTS
  for (genvar c = 0; c < WALKS; c++) begin : g_walk
    rmu_walker_context u_context (
      .clk               (clk),
      .rst_n             (reset_n),
      .test_mode         (test_mode),
      .alloc             (alloc && alloc_walk == WALK_W'(c)),
      .retire            (retire[c]),
      .found             (found && found_walk == WALK_W'(c)),
      .result            (result[c]),
      .read_busy         (read_busy[c]),
      .read_sent         (read_sent[c]),
      .fill_grant        (fill_grant[c]),
      .fill_taken        (fill_taken[c]),
      .fill_withdraw     (fill_withdraw[c]),
      .report_grant      (report_grant[c]),
      .alloc_key         (alloc_key),
      .alloc_page        (alloc_page),
      .found_line        (found_line),
      .found_entry       (found_entry),
      .found_level       (found_level),
      .result_read       (result_read),
      .result_fill       (result_fill),
      .result_walk_error (result_walk_error),
      .result_line       (result_line),
      .result_entry      (result_entry),
      .result_level      (result_level),
      .result_node       (result_node),
      .result_domain     (result_domain),
      .result_perm       (result_perm),
      .result_sub_valid  (result_sub_valid),
      .block_active      (block_active),
      .block_key         (block_key),
      .flush             (flush),
      .live              (walk_live[c]),
      .fill_out          (walk_fill_out[c]),
      .blocked           (walk_blocked[c]),
      .stale             (walk_stale[c]),
      .want_read         (want_read[c]),
      .want_fill         (want_fill[c]),
      .want_report       (want_report[c]),
      .key               (walk_key[c]),
      .page              (walk_page[c]),
      .line              (walk_line[c]),
      .entry             (walk_entry[c]),
      .level             (walk_level[c]),
      .walk_error        (walk_error[c]),
      .node              (walk_node[c]),
      .domain            (walk_domain[c]),
      .perm              (walk_perm[c]),
      .sub_valid         (walk_sub_valid[c])
    );
  end

  // WALK CACHES
  rmu_walker_cache u_cache (
    .clk         (clk),
    .rst_n       (reset_n),
    .test_mode   (test_mode),
    .clearing    (clearing),
    .clear_index (clear_index),
    .flush       (flush),
    .root        (root),
    .lookup      (alloc),
    .lookup_walk (alloc_walk),
    .lookup_key  (alloc_key),
    .lookup_page (alloc_page),
    .leaf_write  (leaf_write),
    .leaf_index  (leaf_index),
    .leaf_data   (leaf_data),
    .table_write (table_write),
    .table_index (table_index),
    .table_data  (table_data),
    .found       (found),
    .found_walk  (found_walk),
    .found_line  (found_line),
    .found_entry (found_entry),
    .found_level (found_level)
  );

  // INIT AND FLUSH
  rmu_walker_sequencer u_sequencer (
    .clk         (clk),
    .rst_n       (reset_n),
    .flush       (flush),
    .live        (walk_live),
    .retire      (retire),
    .clearing    (clearing),
    .clear_index (clear_index),
    .init_done   (init_done),
    .flush_done  (flush_done)
  );

  // READS
  rmu_walker_read u_read (
    .clk           (clk),
    .rst_n         (reset_n),
    .init_done     (init_done),
    .want_read     (want_read),
    .walk_line     (walk_line),
    .read_busy     (read_busy),
    .read_sent     (read_sent),
    .ptw_req_valid (ptw_req_valid),
    .ptw_req_ready (ptw_req_ready),
    .ptw_req_line  (ptw_req_line),
    .ptw_req_id    (ptw_req_id)
  );

  // RESPONSES
  rmu_walker_response u_response (
    .clk               (clk),
    .rst_n             (reset_n),
    .ptw_rsp_valid     (ptw_rsp_valid),
    .ptw_rsp_id        (ptw_rsp_id),
    .ptw_rsp_data      (ptw_rsp_data),
    .ptw_rsp_err       (ptw_rsp_err),
    .walk_entry        (walk_entry),
    .walk_level        (walk_level),
    .walk_key          (walk_key),
    .walk_page         (walk_page),
    .walk_stale        (walk_stale),
    .block_step        (block_step),
    .block_key         (block_key),
    .flush             (flush),
    .result            (result),
    .result_read       (result_read),
    .result_fill       (result_fill),
    .result_walk_error (result_walk_error),
    .result_line       (result_line),
    .result_entry      (result_entry),
    .result_level      (result_level),
    .result_node       (result_node),
    .result_domain     (result_domain),
    .result_perm       (result_perm),
    .result_sub_valid  (result_sub_valid),
    .leaf_write        (leaf_write),
    .leaf_index        (leaf_index),
    .leaf_data         (leaf_data),
    .table_write       (table_write),
    .table_index       (table_index),
    .table_data        (table_data)
  );

  // FILLS
  rmu_walker_fill u_fill (
    .clk            (clk),
    .rst_n          (reset_n),
    .test_mode      (test_mode),
    .pause          (block_step | flush),
    .want_fill      (want_fill),
    .walk_stale     (walk_stale),
    .walk_key       (walk_key),
    .walk_line      (walk_line),
    .walk_node      (walk_node),
    .walk_domain    (walk_domain),
    .walk_perm      (walk_perm),
    .walk_sub_valid (walk_sub_valid),
    .fill_grant     (fill_grant),
    .fill_taken     (fill_taken),
    .fill_withdraw  (fill_withdraw),
    .fill_valid     (fill_valid),
    .fill_ready     (fill_ready),
    .fill_walk      (fill_walk),
    .fill_key       (fill_key),
    .fill_domain    (fill_domain),
    .fill_entry     (fill_entry)
  );

  // REPORTS
  rmu_walker_report u_report (
    .clk          (clk),
    .rst_n        (reset_n),
    .want_report  (want_report),
    .walk_stale   (walk_stale),
    .walk_error   (walk_error),
    .report_grant (report_grant),
    .wrpt_valid   (wrpt_valid),
    .wrpt_fault   (wrpt_fault),
    .wrpt_walk    (wrpt_walk),
    .wrpt_cause   (wrpt_cause)
  );

endmodule
