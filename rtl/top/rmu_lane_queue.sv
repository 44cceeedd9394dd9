// Lane queue of the east region: up to four results a cycle in, one a cycle out to the egress register.
module rmu_lane_queue
  import rmu_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_mode,

  // arrivals from the transport registers, slice k on input k
  input  logic [SLICES-1:0]       in_valid,
  input  logic [SLICES-1:0][1:0]  in_kind,
  input  logic [SLICES-1:0][5:0]  in_slot,
  input  logic [SLICES-1:0]       in_replay,
  input  logic [SLICES-1:0][117:0] in_payload,

  // egress register (C8)
  output logic                    out_done,
  output logic                    out_stage,
  output logic [1:0]              out_kind,
  output logic [SLOT_W-1:0]       out_slot,
  output logic                    out_replay,
  output logic [1:0]              out_slice,
  output logic [119:0]            out_hdr
);

  // Entry: kind, slot, replay, slice, payload. The payload is the result
  // header without handle bits [115:114] and the zero bits [127:120].
  localparam int ENTRY_W = 2 + 6 + 1 + 2 + 118;
  localparam int DEPTH = EAST_CREDITS;

  logic [DEPTH-1:0][ENTRY_W-1:0]  entry;
  logic [DEPTH-1:0]               head;     // one-hot
  logic [3:0]                     tail;
  logic [4:0]                     count;

  logic [SLICES-1:0][ENTRY_W-1:0] arrival;
  logic [SLICES-1:0]              first;
  logic                           empty;
  logic [SLICES-1:0][1:0]         rank;
  logic [SLICES-1:0][1:0]         bank;
  logic [2:0]                     writes;
  logic [3:0][ENTRY_W-1:0]        bank_data;
  logic [DEPTH-1:0]               entry_load;
  logic [DEPTH-1:0]               entry_clk;

  logic [ENTRY_W-1:0]             head_entry;
  logic [ENTRY_W-1:0]             first_entry;
  logic [ENTRY_W-1:0]             next_entry;
  logic                           load;
  logic [1:0]                     next_kind;
  logic [117:0]                   next_payload;
  logic                           next_done;
  logic                           next_store;

  // ARRIVALS
  always_comb begin
    for (int k = 0; k < SLICES; k++) begin
      arrival[k] = {in_kind[k], in_slot[k], in_replay[k], 2'(k), in_payload[k]};
    end
  end

  assign rank[0] = 2'd0;
  assign rank[1] = 2'(in_valid[0]);
  assign rank[2] = 2'(in_valid[0]) + 2'(in_valid[1]);
  assign rank[3] = 2'(in_valid[0]) + 2'(in_valid[1]) + 2'(in_valid[2]);
  assign writes = 3'(rank[3]) + 3'(in_valid[3]);

  // WRITE PORTS
  // Every arrival is written, in slice order from the tail. Four
  // consecutive entries lie in four different banks (entry index modulo 4),
  // so each bank takes at most one arrival a cycle and each entry has one
  // source.
  always_comb begin
    for (int k = 0; k < SLICES; k++) begin
      bank[k] = tail[1:0] + rank[k];
    end
    for (int b = 0; b < 4; b++) begin
      bank_data[b] = '0;
      for (int k = 0; k < SLICES; k++) begin
        bank_data[b] = bank_data[b] | ({ENTRY_W{in_valid[k] & (bank[k] == 2'(b))}} & arrival[k]);
      end
    end
    for (int i = 0; i < DEPTH; i++) begin
      entry_load[i] = (4'(i) - tail) < 4'(writes);
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    rmu_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_load[i]),
      .test_enable (test_mode),
      .gated_clk   (entry_clk[i])
    );

    logic [ENTRY_W-1:0] data;

    always_ff @(posedge entry_clk[i]) begin
      data <= bank_data[i % 4];
    end

    assign entry[i] = data;
  end

  // READ PORT
  always_comb begin
    head_entry = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head_entry = head_entry | ({ENTRY_W{head[i]}} & entry[i]);
    end
  end

  // An arrival at an empty queue is written and read in the same cycle, so
  // the one of the lowest slice number goes straight to the egress register.
  assign first[0] = in_valid[0];
  assign first[1] = in_valid[1] & !in_valid[0];
  assign first[2] = in_valid[2] & (in_valid[1:0] == 2'b00);
  assign first[3] = in_valid[3] & (in_valid[2:0] == 3'b000);

  always_comb begin
    first_entry = ({ENTRY_W{first[0]}} & arrival[0]) | ({ENTRY_W{first[1]}} & arrival[1])
                | ({ENTRY_W{first[2]}} & arrival[2]) | ({ENTRY_W{first[3]}} & arrival[3]);
  end

  assign empty = count == 5'd0;
  assign load = !empty | (in_valid != '0);
  assign next_entry = empty ? first_entry : head_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= DEPTH'(1);
      tail <= '0;
      count <= '0;
    end else begin
      head <= load ? {head[DEPTH-2:0], head[DEPTH-1]} : head;
      tail <= tail + 4'(writes);
      count <= count + 5'(writes) - 5'(load);
    end
  end

  // EGRESS REGISTER
  // The top adds its slice number to the handle of a translated store.
  assign next_kind = next_entry[ENTRY_W-1 -: 2];
  assign next_payload = next_entry[117:0];
  assign next_done = next_kind == RES_DONE;
  assign next_store = next_done & !next_payload[114] & next_payload[REQ_OP_LSB];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_done <= 1'b0;
      out_stage <= 1'b0;
    end else begin
      out_done <= load & next_done;
      out_stage <= load & !next_done;
    end
  end

  always_ff @(posedge clk) begin
    out_kind <= next_kind;
    out_slot <= next_entry[ENTRY_W-3 -: 6];
    out_replay <= next_entry[120];
    out_slice <= next_entry[119:118];
    out_hdr[107:0] <= next_payload[107:0];
    out_hdr[115:108] <= next_store ? {next_entry[119:118], next_payload[113:108]} : 8'd0;
    out_hdr[116] <= next_payload[114];
    out_hdr[119:117] <= next_payload[117:115];
  end

endmodule
