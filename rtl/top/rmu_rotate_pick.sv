// Rotating-priority pick of one set bit among 64, served from a start index upwards.
module rmu_rotate_pick (
  input  logic [63:0] request,
  input  logic [5:0]  start,
  output logic        found,
  output logic [63:0] grant,      // one-hot
  output logic [5:0]  index
);

  logic [63:0] upper;
  logic        upper_found;
  logic [63:0] upper_grant;
  logic [5:0]  upper_index;
  logic [63:0] any_grant;
  logic [5:0]  any_index;

  assign upper = request & ({64{1'b1}} << start);

  rmu_first_one u_upper (
    .request (upper),
    .found   (upper_found),
    .grant   (upper_grant),
    .index   (upper_index)
  );

  rmu_first_one u_any (
    .request (request),
    .found   (found),
    .grant   (any_grant),
    .index   (any_index)
  );

  assign grant = upper_found ? upper_grant : any_grant;
  assign index = upper_found ? upper_index : any_index;

endmodule
