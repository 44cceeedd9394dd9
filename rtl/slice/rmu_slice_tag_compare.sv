// Way hits, column pre-select and fill way of one set as read at S2.
module rmu_slice_tag_compare
  import rmu_pkg::*;
(
  input  logic [127:0]     tag_word0,      // ways 0 and 1
  input  logic [127:0]     tag_word1,      // ways 2 and 3
  input  logic [127:0]     data_word0,
  input  logic [127:0]     data_word1,
  input  logic [TAG_W-1:0] tag,
  input  logic             fill,

  output logic [3:0]       hit,
  output logic [3:0]       fill_way,       // one-hot
  output logic             fill_advance,   // the victim was taken, so the refill order moves on
  output logic [CE_W-1:0]  column_entry0,
  output logic [CE_W-1:0]  column_entry1
);

  logic [3:0][63:0] way_word;
  logic [3:0]       way_valid;
  logic [3:0]       first_invalid;
  logic [3:0]       victim;
  logic [1:0]       order;
  logic [1:0]       upper;           // take way 1 or way 3 in each column

  assign way_word = {tag_word1, tag_word0};
  assign order = tag_word0[TW_ORDER_LSB +: 2];

  // WAY HITS
  for (genvar w = 0; w < 4; w++) begin : g_way
    assign way_valid[w] = way_word[w][TW_VALID_BIT];
    assign hit[w] = way_valid[w] & (way_word[w][TW_TAG_LSB +: TAG_W] == tag);
  end

  // FILL WAY
  assign first_invalid[0] = !way_valid[0];
  assign first_invalid[1] = !way_valid[1] & way_valid[0];
  assign first_invalid[2] = !way_valid[2] & (way_valid[1:0] == 2'b11);
  assign first_invalid[3] = !way_valid[3] & (way_valid[2:0] == 3'b111);

  assign victim = 4'b0001 << order;

  always_comb begin
    if (hit != '0) begin
      fill_way = hit;
    end else if (way_valid != '1) begin
      fill_way = first_invalid;
    end else begin
      fill_way = victim;
    end
  end

  assign fill_advance = (hit == '0) & (way_valid == '1);

  // COLUMN PRE-SELECT
  // A lookup keeps the entry of its hit way. A fill keeps the other way of the written column,
  // which its merge must write back unchanged.
  assign upper[0] = fill ? fill_way[0] : hit[1];
  assign upper[1] = fill ? fill_way[2] : hit[3];

  assign column_entry0 = upper[0] ? data_word0[64 +: CE_W] : data_word0[0 +: CE_W];
  assign column_entry1 = upper[1] ? data_word1[64 +: CE_W] : data_word1[0 +: CE_W];

endmodule
