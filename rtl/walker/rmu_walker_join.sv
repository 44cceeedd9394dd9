// Walk requests: join a live walk of the same key, else allocate a free context, else refuse.
module rmu_walker_join
  import rmu_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic                          wr_valid,
  input  logic [KEY_W-1:0]              wr_key,
  input  logic [2:0]                    wr_page,
  input  logic [SLOT_W-1:0]             wr_slot,

  input  logic [WALKS-1:0]              live,
  input  logic [WALKS-1:0]              retire,
  input  logic [WALKS-1:0][KEY_W-1:0]   walk_key,

  output logic                          alloc,         // write the new walk into its context
  output logic [WALK_W-1:0]             alloc_walk,
  output logic [KEY_W-1:0]              alloc_key,
  output logic [2:0]                    alloc_page,

  output logic                          wa_valid,
  output logic [SLOT_W-1:0]             wa_slot,
  output logic                          wa_accept,
  output logic [WALK_W-1:0]             wa_walk,
  output logic                          wa_new
);

  logic                 request_valid;
  logic [KEY_W-1:0]     request_key;
  logic [2:0]           request_page;
  logic [SLOT_W-1:0]    request_slot;
  logic [WALKS-1:0]     match;
  logic                 pending_match;
  logic [WALKS-1:0]     pending;
  logic [WALKS-1:0]     open;
  logic [WALKS-1:0]     first_open;
  logic                 joined;
  logic                 any_open;
  logic [WALK_W-1:0]    match_walk;
  logic [WALK_W-1:0]    open_walk;
  logic                 seen;

  // INPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= wr_valid;
    end
  end

  always_ff @(posedge clk) begin
    request_key <= wr_key;
    request_page <= wr_page;
    request_slot <= wr_slot;
  end

  // MATCH AGAINST LIVE WALKS
  // The walk allocated in the last cycle is written into its context only now, so a request
  // right behind it is matched against the allocation register as well. A context retired in
  // this cycle is neither joined nor kept busy, so it can be allocated again at once.
  always_comb begin
    for (int c = 0; c < WALKS; c++) begin
      match[c] = live[c] & ~retire[c] & (walk_key[c] == request_key);
    end
  end

  assign pending_match = alloc & (alloc_key == request_key);
  assign pending = alloc ? WALKS'(1) << alloc_walk : '0;
  assign open = (~live | retire) & ~pending;
  assign joined = (|match) | pending_match;
  assign any_open = |open;

  // FREE CONTEXT
  always_comb begin
    first_open = '0;
    seen = 1'b0;
    for (int c = 0; c < WALKS; c++) begin
      first_open[c] = open[c] & ~seen;
      seen = seen | open[c];
    end
  end

  always_comb begin
    open_walk = '0;
    match_walk = '0;
    for (int c = 0; c < WALKS; c++) begin
      if (first_open[c]) begin
        open_walk = open_walk | WALK_W'(c);
      end
      if (match[c]) begin
        match_walk = match_walk | WALK_W'(c);
      end
    end
  end

  // ALLOCATION REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc <= 1'b0;
    end else begin
      alloc <= request_valid & ~joined & any_open;
    end
  end

  always_ff @(posedge clk) begin
    alloc_walk <= open_walk;
    alloc_key <= request_key;
    alloc_page <= request_page;
  end

  // ANSWER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wa_valid <= 1'b0;
    end else begin
      wa_valid <= request_valid;
    end
  end

  always_ff @(posedge clk) begin
    wa_slot <= request_slot;
    wa_accept <= joined | any_open;
    wa_new <= ~joined & any_open;
    if (pending_match) begin
      wa_walk <= alloc_walk;
    end else if (joined) begin
      wa_walk <= match_walk;
    end else if (any_open) begin
      wa_walk <= open_walk;
    end else begin
      wa_walk <= '0;
    end
  end

endmodule
