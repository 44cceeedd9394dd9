// Replay staging queue: two writes a cycle from the egress registers, one read a cycle into the replay buffer.
module rmu_staging
  import rmu_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_mode,

  input  logic [LANES-1:0]        in_valid,
  input  logic [LANES-1:0][1:0]   in_kind,
  input  logic [LANES-1:0][5:0]   in_slot,
  input  logic [LANES-1:0]        in_replay,
  input  logic [LANES-1:0][1:0]   in_slice,
  input  logic [LANES-1:0][107:0] in_hdr,

  input  logic                    pop,
  output logic                    head_valid,
  output logic [1:0]              head_kind,
  output logic [SLOT_W-1:0]       head_slot,
  output logic                    head_replay,
  output logic                    head_lane,
  output logic [1:0]              head_slice,
  output logic [107:0]            head_hdr
);

  // Entry: kind, slot, replay, lane, slice, header
  localparam int ENTRY_W = 2 + 6 + 1 + 1 + 2 + 108;

  logic [STAGING-1:0][ENTRY_W-1:0] entry;
  logic [3:0]                      write_ptr;
  logic [STAGING-1:0]              read_sel;       // one-hot
  logic [4:0]                      count;
  logic [LANES-1:0][ENTRY_W-1:0]   in_entry;
  logic [2:0]                      writes;
  logic [1:0][ENTRY_W-1:0]         bank_data;
  logic [STAGING-1:0]              entry_load;
  logic [STAGING-1:0]              entry_clk;
  logic [ENTRY_W-1:0]              head_entry;
  logic                            take;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      in_entry[l] = {in_kind[l], in_slot[l], in_replay[l], 1'(l), in_slice[l], in_hdr[l]};
    end
  end

  // WRITES
  // Entries are reserved at issue, so the queue never overflows. Lane 0 is
  // written first when both lanes write in one cycle. The two entries
  // written in a cycle are one even and one odd, so each entry has one
  // source: lane 0 goes to the bank of the write pointer, lane 1 to the
  // bank after lane 0.
  assign writes = 3'(in_valid[0]) + 3'(in_valid[1]);

  always_comb begin
    if (write_ptr[0] ^ (in_valid[1] & !in_valid[0])) begin
      bank_data[0] = in_entry[1];
      bank_data[1] = in_entry[0];
    end else begin
      bank_data[0] = in_entry[0];
      bank_data[1] = in_entry[1];
    end
    for (int i = 0; i < STAGING; i++) begin
      entry_load[i] = (4'(i) - write_ptr) < 4'(writes);
    end
  end

  for (genvar i = 0; i < STAGING; i++) begin : g_entry
    rmu_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_load[i]),
      .test_enable (test_mode),
      .gated_clk   (entry_clk[i])
    );

    logic [ENTRY_W-1:0] data;

    always_ff @(posedge entry_clk[i]) begin
      data <= bank_data[i % 2];
    end

    assign entry[i] = data;
  end

  // READ
  always_comb begin
    head_entry = '0;
    for (int i = 0; i < STAGING; i++) begin
      head_entry = head_entry | ({ENTRY_W{read_sel[i]}} & entry[i]);
    end
  end

  assign head_valid = count != 5'd0;
  assign take = head_valid & pop;

  assign head_kind = head_entry[ENTRY_W-1 -: 2];
  assign head_slot = head_entry[ENTRY_W-3 -: 6];
  assign head_replay = head_entry[111];
  assign head_lane = head_entry[110];
  assign head_slice = head_entry[109:108];
  assign head_hdr = head_entry[107:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_sel <= STAGING'(1);
      count <= '0;
    end else begin
      write_ptr <= write_ptr + 4'(writes);
      read_sel <= take ? {read_sel[STAGING-2:0], read_sel[STAGING-1]} : read_sel;
      count <= count + 5'(writes) - 5'(take);
    end
  end

endmodule
