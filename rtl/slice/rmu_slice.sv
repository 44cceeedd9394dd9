// Translation slice: search table, four-way mapping cache and their three-stage pipeline.
module rmu_slice
  import rmu_pkg::*;
#(
  parameter int ST_ENTRIES = rmu_pkg::ST_ENTRIES   // 16 to 48
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out,

  input  logic                   lk_valid,
  input  logic                   lk_lane,
  input  logic [SLOT_W-1:0]      lk_slot,
  input  logic                   lk_replay,
  input  logic [2:0]             lk_cause,
  input  logic [HDR_W-1:0]       lk_hdr,
  output logic                   lk_credit,

  input  logic                   fill_valid,
  output logic                   fill_ready,
  input  logic [WALK_W-1:0]      fill_walk,
  input  logic [KEY_W-1:0]       fill_key,
  input  logic [7:0]             fill_domain,
  input  logic [CE_W-1:0]        fill_entry,

  input  logic                   sd_valid,
  input  logic                   sd_release,
  input  logic                   sd_owner,
  input  logic [KEY_W-1:0]       sd_key,
  output logic                   sd_ack,

  input  logic [1:0]             cpl_valid,
  input  logic [ST_IDX_W-1:0]    cpl_entry0,
  input  logic [ST_IDX_W-1:0]    cpl_entry1,
  output logic [1:0]             cpl_error,

  output logic                   res_valid,
  output logic [1:0]             res_kind,
  output logic                   res_lane,
  output logic [SLOT_W-1:0]      res_slot,
  output logic                   res_replay,
  output logic [HDR_W-1:0]       res_hdr,

  output logic                   rpt_valid,
  output logic                   rpt_dropped,
  output logic [WALK_W-1:0]      rpt_walk,

  output logic                   init_done
);

  localparam int LOOKUP_W = 1 + SLOT_W + 1 + 3 + HDR_W;

  // operation kinds in the pipeline
  localparam logic [1:0] KIND_LOOKUP  = 2'd0;
  localparam logic [1:0] KIND_FILL    = 2'd1;
  localparam logic [1:0] KIND_BLOCK   = 2'd2;
  localparam logic [1:0] KIND_RELEASE = 2'd3;

  // Scan chains are stitched by the flow.
  assign scan_out = '0;

  // LOOKUP QUEUE
  logic                head_valid;
  logic [LOOKUP_W-1:0] head_data;
  logic [2:0]          head_cause;
  logic [HDR_W-1:0]    head_hdr;
  logic                lookup_take;

  rmu_slice_queue #(
    .WIDTH (LOOKUP_W),
    .DEPTH (SLICE_QUEUE)
  ) u_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (lk_valid),
    .in_data    ({lk_lane, lk_slot, lk_replay, lk_cause, lk_hdr}),
    .take       (lookup_take),
    .head_valid (head_valid),
    .head_data  (head_data)
  );

  assign head_cause = head_data[HDR_W +: 3];
  assign head_hdr = head_data[HDR_W-1:0];

  // FILL BUFFER
  // The fill stays in its buffer until it has written the set, so S2 and S3 read its fields here.
  logic              fill_free;
  logic              fill_sent;
  logic [WALK_W-1:0] fill_walk_q;
  logic [KEY_W-1:0]  fill_key_q;
  logic [7:0]        fill_domain_q;
  logic [CE_W-1:0]   fill_entry_q;
  logic              fill_go;
  logic              s3_fill;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_free <= 1'b1;
      fill_sent <= 1'b0;
    end else begin
      if (fill_valid & fill_free) begin
        fill_free <= 1'b0;
      end else if (s3_fill) begin
        fill_free <= 1'b1;
      end
      if (fill_go) begin
        fill_sent <= 1'b1;
      end else if (s3_fill) begin
        fill_sent <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fill_valid & fill_free) begin
      fill_walk_q <= fill_walk;
      fill_key_q <= fill_key;
      fill_domain_q <= fill_domain;
      fill_entry_q <= fill_entry;
    end
  end

  assign fill_ready = fill_free;

  // SHOOTDOWN STEP
  // A step is held here until it has passed S3, so S2 and S3 read its key here.
  logic             sd_pending;
  logic             sd_release_q;
  logic             sd_owner_q;
  logic [KEY_W-1:0] sd_key_q;
  logic             sd_go;
  logic             sd_take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sd_pending <= 1'b0;
    end else if (sd_valid) begin
      sd_pending <= 1'b1;
    end else if ((sd_pending & !sd_owner_q) | sd_take) begin
      sd_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (sd_valid) begin
      sd_release_q <= sd_release;
      sd_owner_q <= sd_owner;
      sd_key_q <= sd_key;
    end
  end

  // COMPLETIONS
  logic [1:0]          cpl_valid_q;
  logic [ST_IDX_W-1:0] cpl_entry0_q;
  logic [ST_IDX_W-1:0] cpl_entry1_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cpl_valid_q <= '0;
    end else begin
      cpl_valid_q <= cpl_valid;
    end
  end

  always_ff @(posedge clk) begin
    cpl_entry0_q <= cpl_entry0;
    cpl_entry1_q <= cpl_entry1;
  end

  // TAG CLEAR
  logic             init_active;
  logic [SET_W-1:0] init_set;

  rmu_slice_init u_init (
    .clk    (clk),
    .rst_n  (rst_n),
    .active (init_active),
    .set    (init_set),
    .done   (init_done)
  );

  // PIPELINE REGISTERS
  logic                s2_valid;
  logic [1:0]          s2_kind;
  logic [LOOKUP_W-1:0] s2_lookup;
  logic                s2_blocked;
  logic                s2_counted;
  logic [ST_IDX_W-1:0] s2_entry;
  logic [TAG_W-1:0]    s2_tag;          // tag of the key, for the compare

  logic                s3_valid;
  logic [1:0]          s3_kind;
  logic [LOOKUP_W-1:0] s3_lookup;
  logic                s3_blocked;
  logic                s3_counted;
  logic [ST_IDX_W-1:0] s3_entry;
  logic                s3_write;
  logic [3:0]          s3_hit;
  logic [3:0]          s3_way_valid;
  logic [3:0][TAG_W-1:0] s3_way_tag;
  logic [3:0][7:0]     s3_way_domain;
  logic [1:0]          s3_order;
  logic [CE_W-1:0]     s3_column_entry0;
  logic [CE_W-1:0]     s3_column_entry1;
  logic [3:0]          s3_fill_way;
  logic                s3_fill_advance;

  logic                s2_write_op;   // a fill or block step in S2

  // S1 ARBITRATION
  // The order shootdown step, fill, lookup is decided a cycle ahead from registered state, so the
  // key mux in front of the table compare is driven from flops. A step or fill that arrives on the
  // pins therefore reaches S1 two cycles later.
  logic             write_busy_next;   // a fill or block step in S2 or S3 next cycle
  logic             sd_go_next;
  logic             fill_go_next;
  logic             lookup_turn;
  logic             head_fault;
  logic             head_store;
  logic [KEY_W-1:0] op_key;

  assign write_busy_next = fill_go | (sd_take & !sd_release_q) | s2_write_op;
  assign sd_go_next = sd_pending & sd_owner_q & !sd_take & init_done & (sd_release_q | !write_busy_next);
  assign fill_go_next = !fill_free & !s3_fill & !(fill_sent | fill_go) & init_done & !write_busy_next & !sd_go_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sd_go <= 1'b0;
      fill_go <= 1'b0;
    end else begin
      sd_go <= sd_go_next;
      fill_go <= fill_go_next;
    end
  end

  assign lookup_turn = !sd_go & !fill_go;

  assign head_fault = head_cause != CAUSE_NONE;
  assign head_store = head_hdr[REQ_OP_LSB];

  always_comb begin
    if (sd_go) begin
      op_key = sd_key_q;
    end else if (fill_go) begin
      op_key = fill_key_q;
    end else begin
      op_key = head_hdr[REQ_GA_LSB + 15 +: KEY_W];
    end
  end

  // SEARCH TABLE
  logic                  table_hit;
  logic                  table_blocked;
  logic                  table_saturated;
  logic                  table_free_any;
  logic [ST_IDX_W-1:0]   table_entry;
  logic [ST_ENTRIES-1:0] table_idle;
  logic [1:0]            table_cpl_error;
  logic                  store_request;
  logic                  undo_valid;
  logic [ST_IDX_W-1:0]   undo_entry;

  rmu_slice_table #(
    .ENTRIES (ST_ENTRIES)
  ) u_table (
    .clk          (clk),
    .rst_n        (rst_n),
    .key          (op_key),
    .hit          (table_hit),
    .blocked      (table_blocked),
    .saturated    (table_saturated),
    .free_any     (table_free_any),
    .entry        (table_entry),
    .store_step   (store_request),
    .block_step   (sd_go & !sd_release_q),
    .release_step (sd_go & sd_release_q),
    .undo_valid   (undo_valid),
    .undo_entry   (undo_entry),
    .cpl_valid    (cpl_valid_q),
    .cpl_entry0   (cpl_entry0_q),
    .cpl_entry1   (cpl_entry1_q),
    .cpl_error    (table_cpl_error),
    .idle         (table_idle)
  );

  // S1 DECISIONS
  // A lookup that needs the SRAMs waits out the write cycle of a fill or block step.
  logic lookup_try;
  logic counted;        // a store that takes a count unless it stalls
  logic lookup_stall;
  logic s1_read;

  assign lookup_try = lookup_turn & head_valid & init_done & (head_fault | !s3_write);
  assign store_request = lookup_try & head_store & !head_fault;
  assign counted = store_request & !table_blocked;
  assign lookup_stall = counted & (table_hit ? table_saturated : !table_free_any);
  assign lookup_take = lookup_try & !lookup_stall;

  assign sd_take = sd_go & (sd_release_q | table_hit | table_free_any);

  assign s1_read = (sd_go & !sd_release_q)
                 | fill_go
                 | (lookup_turn & head_valid & init_done & !head_fault & !s3_write);

  // SRAMS
  logic [SET_W-1:0] sram_address;
  logic [1:0]       tag_we;
  logic [1:0]       data_we;
  logic [127:0]     tag_wdata0;
  logic [127:0]     tag_wdata1;
  logic [127:0]     data_wdata0;
  logic [127:0]     data_wdata1;
  logic [127:0]     tag_rdata0;
  logic [127:0]     tag_rdata1;
  logic [127:0]     data_rdata0;
  logic [127:0]     data_rdata1;

  always_comb begin
    if (init_active) begin
      sram_address = init_set;
    end else if (s3_write) begin
      sram_address = (s3_kind == KIND_FILL) ? fill_key_q[SET_W-1:0] : sd_key_q[SET_W-1:0];
    end else begin
      sram_address = op_key[SET_W-1:0];
    end
  end

  rmu_sram_256x128 u_tag0 (
    .clk   (clk),
    .ce    (tag_we[0] | s1_read),
    .we    (tag_we[0]),
    .addr  (sram_address),
    .wdata (tag_wdata0),
    .rdata (tag_rdata0)
  );

  rmu_sram_256x128 u_tag1 (
    .clk   (clk),
    .ce    (tag_we[1] | s1_read),
    .we    (tag_we[1]),
    .addr  (sram_address),
    .wdata (tag_wdata1),
    .rdata (tag_rdata1)
  );

  rmu_sram_256x128 u_data0 (
    .clk   (clk),
    .ce    (data_we[0] | s1_read),
    .we    (data_we[0]),
    .addr  (sram_address),
    .wdata (data_wdata0),
    .rdata (data_rdata0)
  );

  rmu_sram_256x128 u_data1 (
    .clk   (clk),
    .ce    (data_we[1] | s1_read),
    .we    (data_we[1]),
    .addr  (sram_address),
    .wdata (data_wdata1),
    .rdata (data_rdata1)
  );

  // S1 TO S2
  // One fill or block step in S1 to S3 at a time, because each rewrites the set it read.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s2_write_op <= 1'b0;
    end else begin
      s2_valid <= lookup_take | fill_go | sd_take;
      s2_write_op <= fill_go | (sd_take & !sd_release_q);
    end
  end

  always_ff @(posedge clk) begin
    if (sd_go) begin
      s2_kind <= sd_release_q ? KIND_RELEASE : KIND_BLOCK;
    end else if (fill_go) begin
      s2_kind <= KIND_FILL;
    end else begin
      s2_kind <= KIND_LOOKUP;
    end
    s2_lookup <= head_data;
    s2_tag <= op_key[SET_W +: TAG_W];
    s2_blocked <= table_blocked;
    s2_counted <= counted;
    s2_entry <= table_entry;
  end

  // S2: TAG COMPARE
  logic [3:0]       s2_hit;
  logic [3:0]       s2_fill_way;
  logic             s2_fill_advance;
  logic [CE_W-1:0]  s2_column_entry0;
  logic [CE_W-1:0]  s2_column_entry1;

  rmu_slice_tag_compare u_compare (
    .tag_word0     (tag_rdata0),
    .tag_word1     (tag_rdata1),
    .data_word0    (data_rdata0),
    .data_word1    (data_rdata1),
    .tag           (s2_tag),
    .fill          (s2_kind == KIND_FILL),
    .hit           (s2_hit),
    .fill_way      (s2_fill_way),
    .fill_advance  (s2_fill_advance),
    .column_entry0 (s2_column_entry0),
    .column_entry1 (s2_column_entry1)
  );

  // S2 TO S3
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
      s3_write <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
      s3_write <= s2_valid & (((s2_kind == KIND_FILL) & !s2_blocked) | ((s2_kind == KIND_BLOCK) & (s2_hit != '0)));
    end
  end

  always_ff @(posedge clk) begin
    s3_kind <= s2_kind;
    s3_lookup <= s2_lookup;
    s3_blocked <= s2_blocked;
    s3_counted <= s2_counted;
    s3_entry <= s2_entry;
    s3_hit <= s2_hit;
    s3_order <= tag_rdata0[TW_ORDER_LSB +: 2];
    s3_column_entry0 <= s2_column_entry0;
    s3_column_entry1 <= s2_column_entry1;
    s3_fill_way <= s2_fill_way;
    s3_fill_advance <= s2_fill_advance;
  end

  for (genvar w = 0; w < 4; w++) begin : g_way
    logic [63:0] word;

    assign word = (w < 2) ? tag_rdata0[64 * (w % 2) +: 64] : tag_rdata1[64 * (w % 2) +: 64];

    always_ff @(posedge clk) begin
      s3_way_valid[w] <= word[TW_VALID_BIT];
      s3_way_tag[w] <= word[TW_TAG_LSB +: TAG_W];
      s3_way_domain[w] <= word[TW_DOM_LSB +: 8];
    end
  end

  // S3: WRITE BACK
  logic s3_block;

  assign s3_fill = s3_valid & (s3_kind == KIND_FILL);
  assign s3_block = s3_valid & (s3_kind == KIND_BLOCK);

  rmu_slice_set_merge u_merge (
    .clear         (init_active),
    .fill          (s3_write & (s3_kind == KIND_FILL)),
    .block         (s3_write & (s3_kind == KIND_BLOCK)),
    .way_valid     (s3_way_valid),
    .way_tag       (s3_way_tag),
    .way_domain    (s3_way_domain),
    .order         (s3_order),
    .hit           (s3_hit),
    .column_entry0 (s3_column_entry0),
    .column_entry1 (s3_column_entry1),
    .fill_way      (s3_fill_way),
    .fill_advance  (s3_fill_advance),
    .fill_tag      (fill_key_q[SET_W +: TAG_W]),
    .fill_domain   (fill_domain_q),
    .fill_entry    (fill_entry_q),
    .tag_we        (tag_we),
    .tag_wdata0    (tag_wdata0),
    .tag_wdata1    (tag_wdata1),
    .data_we       (data_we),
    .data_wdata0   (data_wdata0),
    .data_wdata1   (data_wdata1)
  );

  // S3: LOOKUP RESULT
  logic                s3_lookup_valid;
  logic                s3_release;
  logic                s3_lane;
  logic [SLOT_W-1:0]   s3_slot;
  logic                s3_replay;
  logic [2:0]          s3_cause;
  logic [HDR_W-1:0]    s3_hdr;
  logic [1:0]          result_kind;
  logic                result_translated;
  logic [HDR_W-1:0]    result_hdr;

  assign {s3_lane, s3_slot, s3_replay, s3_cause, s3_hdr} = s3_lookup;
  assign s3_lookup_valid = s3_valid & (s3_kind == KIND_LOOKUP);
  assign s3_release = s3_valid & (s3_kind == KIND_RELEASE);

  rmu_slice_result u_result (
    .hdr           (s3_hdr),
    .cause         (s3_cause),
    .blocked       (s3_blocked),
    .entry         (s3_entry),
    .hit           (s3_hit),
    .way_domain    (s3_way_domain),
    .column_entry0 (s3_column_entry0),
    .column_entry1 (s3_column_entry1),
    .kind          (result_kind),
    .translated    (result_translated),
    .result_hdr    (result_hdr)
  );

  // A store counted at S1 that leaves S3 without a translation gives its count back.
  assign undo_valid = s3_lookup_valid & s3_counted & !result_translated;
  assign undo_entry = s3_entry;

  // BLOCK DRAIN
  // The owner acknowledges a block once the step has written the set and the entry's count is zero.
  logic                drain_active;
  logic [ST_IDX_W-1:0] drain_entry;
  logic                drain_idle;

  always_comb begin
    drain_idle = 1'b0;
    for (int i = 0; i < ST_ENTRIES; i++) begin
      if (drain_entry == ST_IDX_W'(i)) begin
        drain_idle = table_idle[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_active <= 1'b0;
    end else if (s3_block) begin
      drain_active <= 1'b1;
    end else if (drain_idle) begin
      drain_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (s3_block) begin
      drain_entry <= s3_entry;
    end
  end

  // OUTPUT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      res_kind <= RES_DONE;
      res_lane <= 1'b0;
      res_slot <= '0;
      res_replay <= 1'b0;
      rpt_valid <= 1'b0;
      rpt_dropped <= 1'b0;
      rpt_walk <= '0;
      lk_credit <= 1'b0;
      sd_ack <= 1'b0;
      cpl_error <= '0;
    end else begin
      res_valid <= s3_lookup_valid | s3_release;
      if (s3_release) begin
        res_kind <= RES_RELEASE;
        res_lane <= 1'b0;
        res_slot <= '0;
        res_replay <= 1'b0;
      end else if (s3_lookup_valid) begin
        res_kind <= result_kind;
        res_lane <= s3_lane;
        res_slot <= s3_slot;
        res_replay <= s3_replay;
      end
      rpt_valid <= s3_fill;
      if (s3_fill) begin
        rpt_dropped <= s3_blocked;
        rpt_walk <= fill_walk_q;
      end
      lk_credit <= lookup_take;
      sd_ack <= (sd_pending & !sd_owner_q) | s3_release | (drain_active & drain_idle);
      cpl_error <= table_cpl_error;
    end
  end

  always_ff @(posedge clk) begin
    res_hdr <= result_hdr;
  end

endmodule
