// Fill port: offers the built cluster entries to the owning slice, one walk at a time.
module rmu_walker_fill
  import rmu_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          test_mode,
  input  logic                          pause,         // block step or flush registered this cycle
  input  logic [WALKS-1:0]              want_fill,
  input  logic [WALKS-1:0]              walk_stale,
  input  logic [WALKS-1:0][KEY_W-1:0]   walk_key,
  input  logic [WALKS-1:0][40:0]        walk_line,     // base frame in [39:0]
  input  logic [WALKS-1:0][11:0]        walk_node,
  input  logic [WALKS-1:0][7:0]         walk_domain,
  input  logic [WALKS-1:0][1:0]         walk_perm,
  input  logic [WALKS-1:0][7:0]         walk_sub_valid,
  output logic [WALKS-1:0]              fill_grant,
  output logic [WALKS-1:0]              fill_taken,     // in the last cycle
  output logic [WALKS-1:0]              fill_withdraw,  // in the last cycle

  output logic                          fill_valid,
  input  logic                          fill_ready,
  output logic [WALK_W-1:0]             fill_walk,
  output logic [KEY_W-1:0]              fill_key,
  output logic [7:0]                    fill_domain,
  output logic [CE_W-1:0]               fill_entry
);

  logic [WALKS-1:0]     pick;              // walk chosen in the last cycle
  logic [WALK_W-1:0]    pick_walk;
  logic                 pick_live;
  logic                 empty;
  logic                 load;
  logic                 repick;
  logic [WALKS-1:0]     grant;
  logic [WALK_W-1:0]    grant_walk;
  logic [WALKS-1:0]     offered;
  logic                 taken;
  logic                 withdraw;
  logic                 taken_held;        // transfer in the last cycle
  logic                 withdraw_held;     // withdrawal in the last cycle
  logic [KEY_W-1:0]     key;
  logic [CE_W-1:0]      cluster_entry;
  logic [7:0]           domain;
  logic                 load_clk;

  // PICK
  // The walk is chosen a cycle ahead, so the wide entry mux is driven from a register, and the
  // pick is left out of the next choice.
  // The output register is loaded only when empty, so fill_ready drives no more than the
  // valid bit and the state of the offered walk. It comes through the top from the owning slice.
  assign empty = ~fill_valid;
  assign pick_live = |(pick & want_fill);
  assign load = empty & pick_live & ~pause;
  assign repick = load | ~pick_live;

  rmu_walker_arbiter u_arbiter (
    .clk        (clk),
    .rst_n      (rst_n),
    .request    (want_fill & ~pick),
    .advance    (repick),
    .grant      (grant),
    .grant_walk (grant_walk),
    .granted    ()
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick <= '0;
    end else if (repick) begin
      pick <= grant;
    end
  end

  always_ff @(posedge clk) begin
    if (repick) begin
      pick_walk <= grant_walk;
    end
  end

  assign fill_grant = load ? pick : '0;

  always_comb begin
    key = '0;
    cluster_entry = '0;
    domain = '0;
    for (int c = 0; c < WALKS; c++) begin
      key = key | (walk_key[c] & {KEY_W{pick[c]}});
      cluster_entry = cluster_entry | ({walk_sub_valid[c], walk_perm[c], 40'(walk_line[c]), walk_node[c]} & {CE_W{pick[c]}});
      domain = domain | (walk_domain[c] & {8{pick[c]}});
    end
  end

  // HANDSHAKE
  // A walk that turns stale while its fill waits is withdrawn and reported stale instead.
  assign offered = fill_valid ? WALKS'(1) << fill_walk : '0;
  assign taken = fill_valid & fill_ready;
  assign withdraw = fill_valid & ~fill_ready & |(offered & walk_stale);

  // fill_ready comes late from the owning slice, so the walk learns of the transfer a cycle on.
  // The output register loads nothing while it is full, so fill_walk still names that walk.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken_held <= 1'b0;
      withdraw_held <= 1'b0;
    end else begin
      taken_held <= taken;
      withdraw_held <= withdraw;
    end
  end

  assign fill_taken = taken_held ? WALKS'(1) << fill_walk : '0;
  assign fill_withdraw = withdraw_held ? WALKS'(1) << fill_walk : '0;

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_valid <= 1'b0;
    end else if (empty) begin
      fill_valid <= load;
    end else if (taken || withdraw) begin
      fill_valid <= 1'b0;
    end
  end

  rmu_clock_gate u_load_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (test_mode),
    .gated_clk   (load_clk)
  );

  always_ff @(posedge load_clk) begin
    fill_walk <= pick_walk;
    fill_key <= key;
    fill_domain <= domain;
    fill_entry <= cluster_entry;
  end

endmodule
