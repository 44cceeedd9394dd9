// East egress: C7 transport registers, lane queues, xlt_ output registers and the returns to steering.
module rmu_egress
  import rmu_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     test_mode,

  // slice results (C6 registers of the slices)
  input  logic [SLICES-1:0]        res_valid,
  input  logic [SLICES-1:0][1:0]   res_kind,
  input  logic [SLICES-1:0]        res_lane,
  input  logic [SLICES-1:0][5:0]   res_slot,
  input  logic [SLICES-1:0]        res_replay,
  input  logic [SLICES-1:0][127:0] res_hdr,

  // east translated link
  output logic [LANES-1:0]         xlt_valid,
  output logic [LANES-1:0][119:0]  xlt_hdr,
  input  logic [LANES-1:0]         xlt_credit,

  // staging writes, one a lane
  output logic [LANES-1:0]         staging_valid,
  output logic [LANES-1:0][1:0]    staging_kind,
  output logic [LANES-1:0][5:0]    staging_slot,
  output logic [LANES-1:0]         staging_replay,
  output logic [LANES-1:0][1:0]    staging_slice,
  output logic [LANES-1:0][107:0]  staging_hdr,

  // returns to steering
  output logic [LANES-1:0]         xlt_credit_back,
  output logic [LANES-1:0]         east_back,
  output logic [SLICES-1:0]        done_back,
  output logic [SLICES-1:0][5:0]   done_slot
);

  logic [SLICES-1:0]         transport_valid;
  logic [SLICES-1:0][1:0]    transport_kind;
  logic [SLICES-1:0]         transport_lane;
  logic [SLICES-1:0][5:0]    transport_slot;
  logic [SLICES-1:0]         transport_replay;
  logic [SLICES-1:0][117:0]  transport_payload;

  logic [LANES-1:0][SLICES-1:0] lane_valid;
  logic [LANES-1:0][119:0]   out_hdr;

  // C7 TRANSPORT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      transport_valid <= '0;
    end else begin
      transport_valid <= res_valid;
    end
  end

  always_ff @(posedge clk) begin
    transport_kind <= res_kind;
    transport_lane <= res_lane;
    transport_slot <= res_slot;
    transport_replay <= res_replay;
  end

  for (genvar k = 0; k < SLICES; k++) begin : g_transport
    always_ff @(posedge clk) begin
      transport_payload[k] <= {res_hdr[k][119:116], res_hdr[k][113:0]};
    end
  end

  // HIT RETURNS
  // A done result gives back its replay slot and staging entry as soon as it is known.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_back <= '0;
      xlt_credit_back <= '0;
    end else begin
      for (int k = 0; k < SLICES; k++) begin
        done_back[k] <= transport_valid[k] & (transport_kind[k] == RES_DONE);
      end
      xlt_credit_back <= xlt_credit;
    end
  end

  always_ff @(posedge clk) begin
    done_slot <= transport_slot;
  end

  // LANE QUEUES
  // A release marker is copied into both lanes.
  always_comb begin
    for (int k = 0; k < SLICES; k++) begin
      lane_valid[0][k] = transport_valid[k] & ((transport_kind[k] == RES_RELEASE) | !transport_lane[k]);
      lane_valid[1][k] = transport_valid[k] & ((transport_kind[k] == RES_RELEASE) | transport_lane[k]);
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    rmu_lane_queue u_queue (
      .clk        (clk),
      .rst_n      (rst_n),
      .test_mode  (test_mode),
      .in_valid   (lane_valid[l]),
      .in_kind    (transport_kind),
      .in_slot    (transport_slot),
      .in_replay  (transport_replay),
      .in_payload (transport_payload),
      .out_done   (xlt_valid[l]),
      .out_stage  (staging_valid[l]),
      .out_kind   (staging_kind[l]),
      .out_slot   (staging_slot[l]),
      .out_replay (staging_replay[l]),
      .out_slice  (staging_slice[l]),
      .out_hdr    (out_hdr[l])
    );

    assign xlt_hdr[l] = out_hdr[l];
    assign staging_hdr[l] = out_hdr[l][107:0];

    // A result that leaves the lane queue for staging gives back its east credit.
    assign east_back[l] = staging_valid[l];
  end

endmodule
