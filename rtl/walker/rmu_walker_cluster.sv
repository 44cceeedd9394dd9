// Cluster entry of a leaf line: the starting page's PTE and the pages that continue its mapping.
module rmu_walker_cluster
  import rmu_pkg::*;
(
  input  logic [7:0][62:0]  normal,       // per PTE: node, reduced frame, domain, perm, valid
  input  logic [7:0]        pick,         // starting page, or the directory entry of the line (one-hot)
  output logic              present,
  output logic [11:0]       node,
  output logic [7:0]        domain,
  output logic [1:0]        perm,
  output logic [39:0]       base,         // reduced frame of the picked entry
  output logic [7:0]        sub_valid
);

  logic [62:0] selected;
  logic [62:0] word;

  // PICKED ENTRY
  always_comb begin
    selected = '0;
    for (int i = 0; i < 8; i++) begin
      selected = selected | (normal[i] & {63{pick[i]}});
    end
  end

  assign present = selected[0];
  assign perm = selected[2:1];
  assign domain = selected[10:3];
  assign base = selected[50:11];
  assign node = selected[62:51];

  // SUB-BLOCK VALID
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      word = normal[i];
      sub_valid[i] = word[0] & (word[62:1] == selected[62:1]);
    end
  end

endmodule
