// Steering: picks up to two lookups a cycle for different slices and holds the credits that issue needs.
module rmu_steer
  import rmu_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // new requests, one a lane
  input  logic [1:0]              new_valid,
  input  logic [1:0][1:0]         new_slice,
  input  logic [1:0][2:0]         new_cause,
  input  logic [1:0][107:0]       new_hdr,
  output logic [1:0]              new_take,

  // replay candidate, straight from the register files
  input  logic                    replay_valid,
  input  logic [SLOT_W-1:0]       replay_slot,
  input  logic [2:0]              replay_cause,
  input  logic [63:0]             replay_lo,
  input  logic [46:0]             replay_hi,      // lane at bit 44, slice at [46:45]
  output logic                    nack_valid,
  output logic [SLOT_W-1:0]       nack_slot,

  // returns
  input  logic [SLICES-1:0]       lk_credit,
  input  logic [LANES-1:0]        xlt_credit_back,
  input  logic [LANES-1:0]        east_back,
  input  logic [SLICES-1:0]       done_back,
  input  logic [SLICES-1:0][5:0]  done_slot,
  input  logic                    stage_back,

  // release step reservation
  input  logic                    release_request,
  output logic                    release_grant,

  // lookups, C2 registers
  output logic [SLICES-1:0]       lk_valid,
  output logic [SLICES-1:0]       lk_lane,
  output logic [SLICES-1:0][5:0]  lk_slot,
  output logic [SLICES-1:0]       lk_replay,
  output logic [SLICES-1:0][2:0]  lk_cause,
  output logic [SLICES-1:0][107:0] lk_hdr
);

  logic [SLICES-1:0]      lk_credit_q;

  // replay candidate register
  logic                   replay_valid_q;
  logic [SLOT_W-1:0]      replay_slot_q;
  logic [2:0]             replay_cause_q;
  logic                   replay_lane_q;
  logic [1:0]             replay_slice_q;
  logic [107:0]           replay_hdr_q;

  // credits
  logic [SLICES-1:0][2:0] slice_credit;
  logic [LANES-1:0][4:0]  east_credit;
  logic [4:0]             stage_free;
  logic [6:0]             slot_free;
  logic [63:0]            free_map;
  logic                   first_lane;     // lane served first among new requests

  logic [SLICES-1:0]      slice_ok;
  logic [LANES-1:0]       east_ok1;
  logic [LANES-1:0]       east_ok2;
  logic                   stage_ok1;
  logic                   stage_ok2;
  logic                   slot_ok1;
  logic                   slot_ok2;
  logic                   hold;

  logic [5:0]             slot_low;
  logic [5:0]             slot_high;
  logic [5:0]             slot_high_reverse;
  // The slot count already says whether one or two slots are free.
  /* verilator lint_off UNUSEDSIGNAL */
  logic                   low_found;
  logic                   high_found;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [63:0]            low_grant;
  logic [63:0]            high_grant_reverse;
  logic [63:0]            high_grant;

  logic                   grant_replay;
  logic [LANES-1:0]       replay_lane;
  logic [LANES-1:0]       eligible;
  logic                   grant0_order0;
  logic                   grant1_order0;
  logic                   grant1_order1;
  logic                   grant0_order1;
  logic [LANES-1:0]       grant_new;

  logic [SLICES-1:0]      sel_replay;
  logic [SLICES-1:0]      sel_lane0;
  logic [SLICES-1:0]      sel_lane1;
  logic [SLICES-1:0]      lk_take;
  logic                   release_take;
  logic [2:0]             done_count;
  logic [63:0]            free_reverse;

  // RETURN REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lk_credit_q <= '0;
    end else begin
      lk_credit_q <= lk_credit;
    end
  end

  // REPLAY CANDIDATE
  // Valid for one cycle. A candidate that cannot issue goes back as a nack.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_valid_q <= 1'b0;
    end else begin
      replay_valid_q <= replay_valid;
    end
  end

  always_ff @(posedge clk) begin
    replay_slot_q <= replay_slot;
    replay_cause_q <= replay_cause;
    replay_lane_q <= replay_hi[44];
    replay_slice_q <= replay_hi[46:45];
    replay_hdr_q <= {replay_hi[43:0], replay_lo};
  end

  // RESOURCES
  always_comb begin
    for (int k = 0; k < SLICES; k++) begin
      slice_ok[k] = slice_credit[k] != 3'd0;
    end
    for (int l = 0; l < LANES; l++) begin
      east_ok1[l] = east_credit[l] != 5'd0;
      east_ok2[l] = east_credit[l] > 5'd1;
    end
  end

  assign stage_ok1 = stage_free != 5'd0;
  assign stage_ok2 = stage_free[4:1] != 4'd0;
  assign slot_ok1 = slot_free != 7'd0;
  assign slot_ok2 = slot_free[6:1] != 6'd0;

  // New lookups wait while a release step waits for its staging entries.
  assign hold = release_request;

  // Lane 0 takes the lowest free slot and lane 1 the highest, so two new
  // requests in one cycle never get the same slot.
  rmu_first_one u_slot_low (
    .request (free_map),
    .found   (low_found),
    .grant   (low_grant),
    .index   (slot_low)
  );

  rmu_first_one u_slot_high (
    .request (free_reverse),
    .found   (high_found),
    .grant   (high_grant_reverse),
    .index   (slot_high_reverse)
  );

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      free_reverse[i] = free_map[63 - i];
      high_grant[i] = high_grant_reverse[63 - i];
    end
  end

  assign slot_high = ~slot_high_reverse;

  // GRANTS
  assign grant_replay = replay_valid_q & !hold & slice_ok[replay_slice_q] & east_ok1[replay_lane_q] & stage_ok1;

  assign replay_lane[0] = grant_replay & !replay_lane_q;
  assign replay_lane[1] = grant_replay & replay_lane_q;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      eligible[l] = new_valid[l] & !hold & slice_ok[new_slice[l]]
              & !(grant_replay & (replay_slice_q == new_slice[l]))
              & (replay_lane[l] ? east_ok2[l] : east_ok1[l]);
    end
  end

  // Both orders (order 0: lane 0 first) are worked out in parallel, and the
  // lane that goes first this cycle picks one.
  assign grant0_order0 = eligible[0] & (grant_replay ? stage_ok2 : stage_ok1) & slot_ok1;
  assign grant1_order0 = eligible[1] & !(grant_replay & grant0_order0) & !(grant0_order0 & (new_slice[0] == new_slice[1]))
                       & ((grant_replay | grant0_order0) ? stage_ok2 : stage_ok1) & (grant0_order0 ? slot_ok2 : slot_ok1);
  assign grant1_order1 = eligible[1] & (grant_replay ? stage_ok2 : stage_ok1) & slot_ok1;
  assign grant0_order1 = eligible[0] & !(grant_replay & grant1_order1) & !(grant1_order1 & (new_slice[0] == new_slice[1]))
                       & ((grant_replay | grant1_order1) ? stage_ok2 : stage_ok1) & (grant1_order1 ? slot_ok2 : slot_ok1);

  assign grant_new[0] = first_lane ? grant0_order1 : grant0_order0;
  assign grant_new[1] = first_lane ? grant1_order1 : grant1_order0;
  assign new_take = grant_new;

  // Release step: two staging entries and one east credit a lane, for the marker copies
  assign release_take = release_request & !release_grant & stage_ok2 & east_ok1[0] & east_ok1[1];

  // C2 REGISTERS
  always_comb begin
    for (int k = 0; k < SLICES; k++) begin
      sel_replay[k] = grant_replay & (replay_slice_q == 2'(k));
      sel_lane0[k] = grant_new[0] & (new_slice[0] == 2'(k));
      sel_lane1[k] = grant_new[1] & (new_slice[1] == 2'(k));
    end
  end

  assign lk_take = sel_replay | sel_lane0 | sel_lane1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lk_valid <= '0;
    end else begin
      lk_valid <= lk_take;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < SLICES; k++) begin
      lk_lane[k] <= (sel_replay[k] & replay_lane_q) | sel_lane1[k];
      lk_replay[k] <= sel_replay[k];
      lk_slot[k] <= ({6{sel_replay[k]}} & replay_slot_q) | ({6{sel_lane0[k]}} & slot_low) | ({6{sel_lane1[k]}} & slot_high);
      lk_cause[k] <= ({3{sel_replay[k]}} & replay_cause_q) | ({3{sel_lane0[k]}} & new_cause[0]) | ({3{sel_lane1[k]}} & new_cause[1]);
      lk_hdr[k] <= ({108{sel_replay[k]}} & replay_hdr_q) | ({108{sel_lane0[k]}} & new_hdr[0]) | ({108{sel_lane1[k]}} & new_hdr[1]);
    end
  end

  // NACK
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      nack_valid <= 1'b0;
      release_grant <= 1'b0;
    end else begin
      nack_valid <= replay_valid_q & !grant_replay;
      release_grant <= release_take;
    end
  end

  always_ff @(posedge clk) begin
    nack_slot <= replay_slot_q;
  end

  // CREDIT COUNTERS
  assign done_count = 3'(done_back[0]) + 3'(done_back[1]) + 3'(done_back[2]) + 3'(done_back[3]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_lane <= 1'b0;
      for (int k = 0; k < SLICES; k++) begin
        slice_credit[k] <= 3'(SLICE_QUEUE);
      end
      for (int l = 0; l < LANES; l++) begin
        east_credit[l] <= 5'(EAST_CREDITS);
      end
      stage_free <= 5'(STAGING);
      slot_free <= 7'(SLOTS);
      free_map <= '1;
    end else begin
      first_lane <= !first_lane;
      for (int k = 0; k < SLICES; k++) begin
        slice_credit[k] <= slice_credit[k] + 3'(lk_credit_q[k]) - 3'(lk_take[k]);
      end
      for (int l = 0; l < LANES; l++) begin
        east_credit[l] <= east_credit[l] + 5'(xlt_credit_back[l]) + 5'(east_back[l])
                        - 5'(replay_lane[l]) - 5'(grant_new[l]) - 5'(release_take);
      end
      stage_free <= stage_free + 5'(stage_back) + 5'(done_count)
                  - 5'(grant_replay) - 5'(grant_new[0]) - 5'(grant_new[1]) - (release_take ? 5'd2 : 5'd0);
      slot_free <= slot_free + 7'(done_count) - 7'(grant_new[0]) - 7'(grant_new[1]);
      free_map <= (free_map & ~({64{grant_new[0]}} & low_grant) & ~({64{grant_new[1]}} & high_grant))
                | slot_mask(done_back[0], done_slot[0]) | slot_mask(done_back[1], done_slot[1])
                | slot_mask(done_back[2], done_slot[2]) | slot_mask(done_back[3], done_slot[3]);
    end
  end

  function automatic logic [63:0] slot_mask(input logic enable, input logic [5:0] slot);
    return {63'd0, enable} << slot;
  endfunction

endmodule
