// Round-robin pick of one walk context out of sixteen requests.
module rmu_walker_arbiter
  import rmu_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic [WALKS-1:0]  request,
  input  logic              advance,      // the grant is taken this cycle
  output logic [WALKS-1:0]  grant,
  output logic [WALK_W-1:0] grant_walk,
  output logic              granted
);

  // Synthesis would recode the pointer one-hot, four times the flops.
  (* fsm_encoding = "none" *)
  logic [WALK_W-1:0] last;                 // last grant taken
  logic [WALKS-1:0] after_last;            // contexts after the last grant
  logic [WALKS-1:0] masked;
  logic [WALKS-1:0] pick;
  logic             use_masked;
  logic             seen;

  // FIRST REQUEST AFTER THE LAST GRANT, ELSE THE FIRST REQUEST
  assign masked = request & after_last;
  assign use_masked = |masked;
  assign pick = use_masked ? masked : request;

  always_comb begin
    grant = '0;
    seen = 1'b0;
    for (int i = 0; i < WALKS; i++) begin
      grant[i] = pick[i] & ~seen;
      seen = seen | pick[i];
    end
  end

  assign granted = |request;

  always_comb begin
    grant_walk = '0;
    for (int i = 0; i < WALKS; i++) begin
      if (grant[i]) begin
        grant_walk = grant_walk | WALK_W'(i);
      end
    end
  end

  // POINTER
  // The last grant is kept as a walk number and widened to a mask in the next cycle, off the
  // grant path. Its reset value leaves the mask empty, so the first request wins.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last <= WALK_W'(WALKS - 1);
    end else if (advance && granted) begin
      last <= grant_walk;
    end
  end

  always_comb begin
    for (int i = 0; i < WALKS; i++) begin
      after_last[i] = WALK_W'(i) > last;
    end
  end

endmodule
