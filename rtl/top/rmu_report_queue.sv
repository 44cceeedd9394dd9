// Walk report queue: up to five reports a cycle in (four slices and the walker), one a cycle out.
module rmu_report_queue
  import rmu_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic [4:0]               in_valid,
  input  logic [4:0][1:0]          in_kind,
  input  logic [4:0][WALK_W-1:0]   in_walk,
  input  logic [2:0]               in_cause,     // walker's report, on input 4

  output logic                     out_valid,
  output logic [1:0]               out_kind,
  output logic [WALK_W-1:0]        out_walk,
  output logic [2:0]               out_cause
);

  // A walk has one report and its context is held until the retire, so
  // never more than WALKS reports wait.
  localparam int DEPTH = WALKS;
  localparam int ENTRY_W = 2 + WALK_W + 3;

  logic [DEPTH-1:0][ENTRY_W-1:0] entry;
  logic [3:0]                    write_ptr;
  logic [DEPTH-1:0]              read_sel;     // one-hot
  logic [4:0]                    count;
  logic [4:0][ENTRY_W-1:0]       in_entry;
  logic [4:0][2:0]               rank;
  logic [4:0][2:0]               bank;
  logic [2:0]                    writes;
  logic [7:0][ENTRY_W-1:0]       bank_data;
  logic [DEPTH-1:0]              entry_load;
  logic                          take;
  logic [ENTRY_W-1:0]            head;

  always_comb begin
    for (int s = 0; s < 5; s++) begin
      in_entry[s] = {in_kind[s], in_walk[s], (s == 4) ? in_cause : 3'd0};
    end
  end

  // Reports take consecutive entries in source order. Five consecutive
  // entries lie in five of the eight banks (entry index modulo 8), so each
  // entry has one source.
  assign rank[0] = 3'd0;
  assign rank[1] = 3'(in_valid[0]);
  assign rank[2] = rank[1] + 3'(in_valid[1]);
  assign rank[3] = rank[2] + 3'(in_valid[2]);
  assign rank[4] = rank[3] + 3'(in_valid[3]);
  assign writes = rank[4] + 3'(in_valid[4]);

  always_comb begin
    for (int s = 0; s < 5; s++) begin
      bank[s] = write_ptr[2:0] + rank[s];
    end
    for (int b = 0; b < 8; b++) begin
      bank_data[b] = '0;
      for (int s = 0; s < 5; s++) begin
        bank_data[b] = bank_data[b] | ({ENTRY_W{in_valid[s] & (bank[s] == 3'(b))}} & in_entry[s]);
      end
    end
    for (int i = 0; i < DEPTH; i++) begin
      entry_load[i] = (4'(i) - write_ptr) < 4'(writes);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (entry_load[i]) begin
        entry[i] <= bank_data[i % 8];
      end
    end
  end

  // One report a cycle leaves.
  assign out_valid = count != 5'd0;
  assign take = out_valid;

  always_comb begin
    head = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head = head | ({ENTRY_W{read_sel[i]}} & entry[i]);
    end
  end

  assign out_kind = head[ENTRY_W-1 -: 2];
  assign out_walk = head[3 +: WALK_W];
  assign out_cause = head[2:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_sel <= DEPTH'(1);
      count <= '0;
    end else begin
      write_ptr <= write_ptr + 4'(writes);
      read_sel <= take ? {read_sel[DEPTH-2:0], read_sel[DEPTH-1]} : read_sel;
      count <= count + 5'(writes) - 5'(take);
    end
  end

endmodule
