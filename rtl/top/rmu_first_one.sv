// Lowest set bit of a 64-bit vector, as a one-hot grant and as an index.
module rmu_first_one (
  input  logic [63:0] request,
  output logic        found,
  output logic [63:0] grant,
  output logic [5:0]  index
);

  logic [7:0]      group_any;
  logic [7:0]      group_first;    // one-hot
  logic [7:0][7:0] group_low;      // one-hot within each group
  logic [7:0][2:0] group_low_index;
  logic [2:0]      group_index;

  function automatic logic [7:0] low8(input logic [7:0] bits);
    logic [7:0] below;
    below[0] = 1'b0;
    for (int i = 1; i < 8; i++) begin
      below[i] = below[i-1] | bits[i-1];
    end
    return bits & ~below;
  endfunction

  function automatic logic [2:0] encode8(input logic [7:0] onehot);
    logic [2:0] position;
    position = 3'd0;
    for (int i = 0; i < 8; i++) begin
      position = position | ({3{onehot[i]}} & 3'(i));
    end
    return position;
  endfunction

  // Eight groups of eight, searched in parallel
  always_comb begin
    for (int g = 0; g < 8; g++) begin
      group_any[g] = |request[8*g +: 8];
      group_low[g] = low8(request[8*g +: 8]);
      group_low_index[g] = encode8(group_low[g]);
    end
  end

  assign group_first = low8(group_any);
  assign group_index = encode8(group_first);
  assign found = |group_any;

  always_comb begin
    for (int g = 0; g < 8; g++) begin
      grant[8*g +: 8] = {8{group_first[g]}} & group_low[g];
    end
  end

  assign index = {group_index, group_low_index[group_index]};

endmodule
