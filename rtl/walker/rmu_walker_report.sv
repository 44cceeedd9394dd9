// Walker reports: a stale walk or a faulting starter, one report a cycle.
module rmu_walker_report
  import rmu_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [WALKS-1:0]     want_report,
  input  logic [WALKS-1:0]     walk_stale,
  input  logic [WALKS-1:0]     walk_error,
  output logic [WALKS-1:0]     report_grant,

  output logic                 wrpt_valid,
  output logic                 wrpt_fault,
  output logic [WALK_W-1:0]    wrpt_walk,
  output logic [2:0]           wrpt_cause
);

  logic [WALKS-1:0]   grant;
  logic [WALK_W-1:0]  grant_walk;
  logic               granted;
  logic               stale;
  logic               walk_err;

  // PICK
  rmu_walker_arbiter u_arbiter (
    .clk        (clk),
    .rst_n      (rst_n),
    .request    (want_report),
    .advance    (1'b1),
    .grant      (grant),
    .grant_walk (grant_walk),
    .granted    (granted)
  );

  assign report_grant = grant;

  // KIND AND CAUSE
  // Staleness is judged at the report, so a walk that turns stale after its fault reports stale.
  assign stale = |(grant & walk_stale);
  assign walk_err = |(grant & walk_error);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wrpt_valid <= 1'b0;
    end else begin
      wrpt_valid <= granted;
    end
  end

  always_ff @(posedge clk) begin
    wrpt_walk <= grant_walk;
    if (stale) begin
      wrpt_fault <= 1'b0;
      wrpt_cause <= CAUSE_NONE;
    end else begin
      wrpt_fault <= 1'b1;
      wrpt_cause <= walk_err ? CAUSE_WALK_ERR : CAUSE_UNMAPPED;
    end
  end

endmodule
