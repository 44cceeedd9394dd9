// Page-table read port: one line read a cycle, picked among the walks that need one.
module rmu_walker_read
  import rmu_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       init_done,
  input  logic [WALKS-1:0]           want_read,
  input  logic [WALKS-1:0][40:0]     walk_line,
  output logic [WALKS-1:0]           read_busy,   // picked, on the port, or sent in the last cycle
  output logic [WALKS-1:0]           read_sent,   // taken by the port in the last cycle

  output logic                       ptw_req_valid,
  input  logic                       ptw_req_ready,
  output logic [40:0]                ptw_req_line,
  output logic [WALK_W-1:0]          ptw_req_id
);

  logic [WALKS-1:0]   pick;                // walk chosen for the port
  logic               pick_valid;
  logic [WALK_W-1:0]  pick_walk;
  logic               open;
  logic               move;
  logic               repick;
  logic [WALKS-1:0]   grant;
  logic [WALK_W-1:0]  grant_walk;
  logic               granted;
  logic [WALKS-1:0]   offered;
  logic               sent_valid;          // read taken by the port in the last cycle
  logic [WALK_W-1:0]  sent_walk;
  logic [40:0]        line;

  // PICK
  // A walk is chosen a cycle ahead of the output register, and its state changes only a cycle
  // after the port takes the read, so ptw_req_ready reaches the pick and output registers
  // but no walk context. Until then the walk is masked by read_busy.
  assign open = ~ptw_req_valid | ptw_req_ready;
  assign move = pick_valid & open;
  assign repick = move | ~pick_valid;

  rmu_walker_arbiter u_arbiter (
    .clk        (clk),
    .rst_n      (rst_n),
    .request    (want_read & {WALKS{init_done}}),
    .advance    (repick),
    .grant      (grant),
    .grant_walk (grant_walk),
    .granted    (granted)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
    end else if (repick) begin
      pick_valid <= granted;
    end
  end

  always_ff @(posedge clk) begin
    if (repick) begin
      pick <= grant;
      pick_walk <= grant_walk;
    end
  end

  always_comb begin
    line = '0;
    for (int c = 0; c < WALKS; c++) begin
      line = line | (walk_line[c] & {41{pick[c]}});
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ptw_req_valid <= 1'b0;
    end else if (open) begin
      ptw_req_valid <= pick_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (open) begin
      ptw_req_line <= line;
      ptw_req_id <= pick_walk;
    end
  end

  // WALK STATE
  assign offered = ptw_req_valid ? WALKS'(1) << ptw_req_id : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent_valid <= 1'b0;
    end else begin
      sent_valid <= ptw_req_valid & ptw_req_ready;
    end
  end

  always_ff @(posedge clk) begin
    sent_walk <= ptw_req_id;
  end

  assign read_sent = sent_valid ? WALKS'(1) << sent_walk : '0;

  assign read_busy = (pick_valid ? pick : '0) | offered | read_sent;

endmodule
