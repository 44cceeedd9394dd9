// Replay buffer: slot states, header register files, walk requests, reports, retires and reissue.
module rmu_replay
  import rmu_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  // staging head
  input  logic                     staging_valid,
  input  logic [1:0]               staging_kind,
  input  logic [SLOT_W-1:0]        staging_slot,
  input  logic                     staging_replay,
  input  logic                     staging_lane,
  input  logic [1:0]               staging_slice,
  input  logic [107:0]             staging_hdr,
  output logic                     staging_pop,
  output logic                     stage_back,

  // walk requests and answers
  output logic                     wr_valid,
  output logic [KEY_W-1:0]         wr_key,
  output logic [2:0]               wr_page,
  output logic [SLOT_W-1:0]        wr_slot,
  input  logic                     wa_valid,
  input  logic [SLOT_W-1:0]        wa_slot,
  input  logic                     wa_accept,
  input  logic [WALK_W-1:0]        wa_walk,
  input  logic                     wa_new,

  // walk reports and retire
  input  logic [SLICES-1:0]        rpt_valid,
  input  logic [SLICES-1:0][1:0]   rpt_kind,
  input  logic [SLICES-1:0][WALK_W-1:0] rpt_walk,
  input  logic                     wrpt_valid,
  input  logic [1:0]               wrpt_kind,
  input  logic [WALK_W-1:0]        wrpt_walk,
  input  logic [2:0]               wrpt_cause,
  output logic                     rt_valid,
  output logic [WALK_W-1:0]        rt_walk,

  // reissue
  output logic                     replay_valid,
  output logic [SLOT_W-1:0]        replay_slot,
  output logic [2:0]               replay_cause,
  output logic [63:0]              replay_lo,
  output logic [46:0]              replay_hi,
  input  logic                     nack_valid,
  input  logic [SLOT_W-1:0]        nack_slot,

  output logic                     release_done
);

  // SLOT STATES
  // Free and reserved are one state here, because the slot allocator of
  // steering tells them apart.
  localparam logic [2:0] STATE_IDLE        = 3'd0;
  localparam logic [2:0] STATE_WALK_NEEDED = 3'd1;
  localparam logic [2:0] STATE_WALK_ASKED  = 3'd2;
  localparam logic [2:0] STATE_WALKING     = 3'd3;
  localparam logic [2:0] STATE_BLOCKED     = 3'd4;
  localparam logic [2:0] STATE_READY       = 3'd5;

  logic [SLOTS-1:0][2:0]        state;
  logic [SLOTS-1:0][WALK_W-1:0] walk;
  logic [SLOTS-1:0]             starter;
  logic [SLOTS-1:0][2:0]        cause;

  // input registers
  logic                         wa_valid_q;
  logic [SLOT_W-1:0]            wa_slot_q;
  logic                         wa_accept_q;
  logic [WALK_W-1:0]            wa_walk_q;
  logic                         wa_new_q;
  logic [SLICES-1:0]            rpt_valid_q;
  logic [SLICES-1:0][1:0]       rpt_kind_q;
  logic [SLICES-1:0][WALK_W-1:0] rpt_walk_q;
  logic                         wrpt_valid_q;
  logic [1:0]                   wrpt_kind_q;
  logic [WALK_W-1:0]            wrpt_walk_q;
  logic [2:0]                   wrpt_cause_q;

  // report being matched
  logic                         queue_valid;
  logic [1:0]                   queue_kind;
  logic [WALK_W-1:0]            queue_walk;
  logic [2:0]                   queue_cause;
  logic                         match_valid;
  logic [1:0]                   match_kind;
  logic [WALK_W-1:0]            match_walk;
  logic [2:0]                   match_cause;
  logic [WALKS-1:0]             retired;
  logic                         joined_retired;

  // staging head
  logic                         pop_miss;
  logic                         pop_block;
  logic                         pop_marker;
  logic                         rf_write;
  logic                         marker_seen;
  logic                         release_now;

  // register file reads
  logic [SLOTS-1:0]             ready_vector;
  logic [SLOTS-1:0]             need_vector;
  logic [5:0]                   ready_start;
  logic [5:0]                   need_start;
  logic                         ready_found;
  logic [SLOTS-1:0]             ready_grant;
  logic [5:0]                   ready_index;
  logic                         need_found;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [SLOTS-1:0]             need_grant;     // a retry changes its slot only when it is sent
  /* verilator lint_on UNUSEDSIGNAL */
  logic [5:0]                   need_index;
  logic                         retry_busy;
  logic                         retry_ok;
  logic                         pick_retry;
  logic                         pick_ready;
  logic                         retry_turn;
  logic                         address_valid;
  logic                         address_retry;
  logic [SLOT_W-1:0]            address_slot;
  logic                         data_valid;
  logic                         data_retry;
  logic [SLOT_W-1:0]            data_slot;
  logic [2:0]                   data_cause;
  logic                         retry_send;
  logic [63:0]                  rdata_lo;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0]                  rdata_hi;       // bits [63:47] are written as zero
  /* verilator lint_on UNUSEDSIGNAL */

  // PARTITION INPUT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wa_valid_q <= 1'b0;
      rpt_valid_q <= '0;
      wrpt_valid_q <= 1'b0;
    end else begin
      wa_valid_q <= wa_valid;
      rpt_valid_q <= rpt_valid;
      wrpt_valid_q <= wrpt_valid;
    end
  end

  always_ff @(posedge clk) begin
    wa_slot_q <= wa_slot;
    wa_accept_q <= wa_accept;
    wa_walk_q <= wa_walk;
    wa_new_q <= wa_new;
    rpt_kind_q <= rpt_kind;
    rpt_walk_q <= rpt_walk;
    wrpt_kind_q <= wrpt_kind;
    wrpt_walk_q <= wrpt_walk;
    wrpt_cause_q <= wrpt_cause;
  end

  // REPORT QUEUE
  rmu_report_queue u_reports (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  ({wrpt_valid_q, rpt_valid_q}),
    .in_kind   ({wrpt_kind_q, rpt_kind_q}),
    .in_walk   ({wrpt_walk_q, rpt_walk_q}),
    .in_cause  (wrpt_cause_q),
    .out_valid (queue_valid),
    .out_kind  (queue_kind),
    .out_walk  (queue_walk),
    .out_cause (queue_cause)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      match_valid <= 1'b0;
      rt_valid <= 1'b0;
    end else begin
      match_valid <= queue_valid;
      rt_valid <= match_valid;
    end
  end

  always_ff @(posedge clk) begin
    match_kind <= queue_kind;
    match_walk <= queue_walk;
    match_cause <= queue_cause;
    rt_walk <= match_walk;
  end

  // RETIRED WALKS
  // The walker lets requests join a walk until it sees the retire, so an
  // answer can join a walk whose report is already matched. A walk ID is
  // flagged from the match of its report to the answer that starts the
  // next walk under that ID, and a slot that joins a flagged walk is ready
  // at once. Answers come in request order, so every late join arrives
  // before that next start.
  assign joined_retired = retired[wa_walk_q] | (match_valid & (match_walk == wa_walk_q));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retired <= '0;
    end else begin
      for (int w = 0; w < WALKS; w++) begin
        if (match_valid && (match_walk == WALK_W'(w))) begin
          retired[w] <= 1'b1;
        end else if (wa_valid_q && wa_accept_q && wa_new_q && (wa_walk_q == WALK_W'(w))) begin
          retired[w] <= 1'b0;
        end
      end
    end
  end

  // STAGING HEAD
  // Staging drains one entry a cycle. A replayed request already has its
  // header in the register files, so only new ones are written.
  assign staging_pop = staging_valid;
  assign pop_miss = staging_valid & (staging_kind == RES_MISS);
  assign pop_block = staging_valid & (staging_kind == RES_BLOCKED);
  assign pop_marker = staging_valid & (staging_kind == RES_RELEASE);
  assign rf_write = (pop_miss | pop_block) & !staging_replay;

  // The slots that wait for the release become ready when the second marker copy leaves.
  assign release_now = pop_marker & marker_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      marker_seen <= 1'b0;
      release_done <= 1'b0;
      stage_back <= 1'b0;
    end else begin
      marker_seen <= marker_seen ^ pop_marker;
      release_done <= release_now;
      stage_back <= staging_pop;
    end
  end

  // READ SELECTION
  // One read a cycle, for a ready slot to reissue or for a walk retry.
  // Only one retry is in the read pipeline at a time.
  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      ready_vector[i] = state[i] == STATE_READY;
      need_vector[i] = state[i] == STATE_WALK_NEEDED;
    end
  end

  rmu_rotate_pick u_ready_pick (
    .request (ready_vector),
    .start   (ready_start),
    .found   (ready_found),
    .grant   (ready_grant),
    .index   (ready_index)
  );

  rmu_rotate_pick u_need_pick (
    .request (need_vector),
    .start   (need_start),
    .found   (need_found),
    .grant   (need_grant),
    .index   (need_index)
  );

  assign retry_busy = (address_valid & address_retry) | (data_valid & data_retry);
  assign retry_ok = need_found & !retry_busy;
  assign pick_retry = retry_ok & (!ready_found | retry_turn);
  assign pick_ready = ready_found & !pick_retry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_start <= '0;
      need_start <= '0;
      retry_turn <= 1'b0;
      address_valid <= 1'b0;
      data_valid <= 1'b0;
    end else begin
      if (pick_ready) begin
        ready_start <= ready_index + 6'd1;
      end
      if (pick_retry) begin
        need_start <= need_index + 6'd1;
      end
      if (ready_found && retry_ok) begin
        retry_turn <= !retry_turn;
      end
      address_valid <= pick_ready | pick_retry;
      data_valid <= address_valid;
    end
  end

  always_ff @(posedge clk) begin
    address_retry <= pick_retry;
    address_slot <= pick_retry ? need_index : ready_index;
    data_retry <= address_retry;
    data_slot <= address_slot;
    // The slot is idle from its pick on, so its cause can be read a cycle later.
    data_cause <= cause[address_slot];
  end

  // HEADER REGISTER FILES
  // The low file holds header bits [63:0]. The high file holds bits
  // [107:64] with the lane at bit 44 and the slice at bits [46:45].
  rmu_rf_64x64 u_rf_lo (
    .clk   (clk),
    .ren   (address_valid),
    .raddr (address_slot),
    .rdata (rdata_lo),
    .wen   (rf_write),
    .waddr (staging_slot),
    .wdata (staging_hdr[63:0])
  );

  rmu_rf_64x64 u_rf_hi (
    .clk   (clk),
    .ren   (address_valid),
    .raddr (address_slot),
    .rdata (rdata_hi),
    .wen   (rf_write),
    .waddr (staging_slot),
    .wdata ({17'd0, staging_slice, staging_lane, staging_hdr[107:64]})
  );

  // REISSUE
  assign replay_valid = data_valid & !data_retry;
  assign replay_slot = data_slot;
  assign replay_cause = data_cause;
  assign replay_lo = rdata_lo;
  assign replay_hi = rdata_hi[46:0];

  // WALK REQUESTS
  // A miss asks for its walk as it leaves staging. A retry uses the port
  // only in a cycle without one, and is dropped otherwise, so its slot
  // stays in walk needed and is picked again.
  assign retry_send = data_valid & data_retry & !pop_miss;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_valid <= 1'b0;
    end else begin
      wr_valid <= pop_miss | retry_send;
    end
  end

  always_ff @(posedge clk) begin
    if (pop_miss) begin
      wr_key <= staging_hdr[REQ_GA_LSB + 15 +: KEY_W];
      wr_page <= staging_hdr[REQ_GA_LSB + 12 +: 3];
      wr_slot <= staging_slot;
    end else begin
      wr_key <= rdata_lo[REQ_GA_LSB + 15 +: KEY_W];
      wr_page <= rdata_lo[REQ_GA_LSB + 12 +: 3];
      wr_slot <= data_slot;
    end
  end

  // SLOT STATE
  // Each event below applies to one state only, so no two of them meet on a slot.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= '0;
    end else begin
      for (int i = 0; i < SLOTS; i++) begin
        case (state[i])
          STATE_IDLE: begin
            if (pop_miss && (staging_slot == 6'(i))) begin
              state[i] <= STATE_WALK_ASKED;
            end else if (pop_block && (staging_slot == 6'(i))) begin
              state[i] <= STATE_BLOCKED;
            end else if (nack_valid && (nack_slot == 6'(i))) begin
              state[i] <= STATE_READY;
            end
          end
          STATE_WALK_NEEDED: begin
            if (retry_send && (data_slot == 6'(i))) begin
              state[i] <= STATE_WALK_ASKED;
            end
          end
          STATE_WALK_ASKED: begin
            if (wa_valid_q && (wa_slot_q == 6'(i))) begin
              if (!wa_accept_q) begin
                state[i] <= STATE_WALK_NEEDED;
              end else if (!wa_new_q && joined_retired) begin
                state[i] <= STATE_READY;
              end else begin
                state[i] <= STATE_WALKING;
              end
            end
          end
          STATE_WALKING: begin
            if (match_valid && (walk[i] == match_walk)) begin
              state[i] <= STATE_READY;
            end
          end
          STATE_BLOCKED: begin
            if (release_now) begin
              state[i] <= STATE_READY;
            end
          end
          STATE_READY: begin
            if (pick_ready && ready_grant[i]) begin
              state[i] <= STATE_IDLE;
            end
          end
          default: begin
            state[i] <= STATE_IDLE;
          end
        endcase
      end
    end
  end

  // A fault report faults the starter alone; the other waiters look up again.
  always_ff @(posedge clk) begin
    for (int i = 0; i < SLOTS; i++) begin
      if ((state[i] == STATE_WALK_ASKED) && wa_valid_q && (wa_slot_q == 6'(i))) begin
        walk[i] <= wa_walk_q;
        starter[i] <= wa_new_q;
      end
      if ((state[i] == STATE_WALKING) && match_valid && (walk[i] == match_walk)) begin
        cause[i] <= ((match_kind == RPT_FAULT) && starter[i]) ? match_cause : CAUSE_NONE;
      end else if (((state[i] == STATE_BLOCKED) && release_now) || (state[i] == STATE_WALK_ASKED)) begin
        cause[i] <= CAUSE_NONE;
      end
    end
  end

endmodule
