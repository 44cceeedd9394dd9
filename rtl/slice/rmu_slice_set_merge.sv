// Write words and enables for a fill, a block step or the tag clear at S3.
module rmu_slice_set_merge
  import rmu_pkg::*;
(
  input  logic                  clear,          // tag clear after reset
  input  logic                  fill,
  input  logic                  block,

  // set as read
  input  logic [3:0]            way_valid,
  input  logic [3:0][TAG_W-1:0] way_tag,
  input  logic [3:0][7:0]       way_domain,
  input  logic [1:0]            order,
  input  logic [3:0]            hit,
  input  logic [CE_W-1:0]       column_entry0,  // the entry kept in each column
  input  logic [CE_W-1:0]       column_entry1,

  // fill
  input  logic [3:0]            fill_way,
  input  logic                  fill_advance,
  input  logic [TAG_W-1:0]      fill_tag,
  input  logic [7:0]            fill_domain,
  input  logic [CE_W-1:0]       fill_entry,

  output logic [1:0]            tag_we,
  output logic [127:0]          tag_wdata0,
  output logic [127:0]          tag_wdata1,
  output logic [1:0]            data_we,
  output logic [127:0]          data_wdata0,
  output logic [127:0]          data_wdata1
);

  logic [3:0]            new_valid;
  logic [3:0][TAG_W-1:0] new_tag;
  logic [3:0][7:0]       new_domain;
  logic [1:0]            new_order;
  logic [3:0][63:0]      new_word;
  logic [3:0]            written;

  // TAG WORDS
  // A fill rewrites its way whole. A block step clears the valid bit of the key's way.
  for (genvar w = 0; w < 4; w++) begin : g_way
    assign written[w] = fill & fill_way[w];
    assign new_valid[w] = written[w] | (way_valid[w] & !(block & hit[w]));
    assign new_tag[w] = written[w] ? fill_tag : way_tag[w];
    assign new_domain[w] = written[w] ? fill_domain : way_domain[w];
  end

  assign new_order = order + {1'b0, fill & fill_advance};

  for (genvar w = 0; w < 4; w++) begin : g_word
    logic [1:0] word_order;

    assign word_order = (w == 0) ? new_order : 2'b00;
    assign new_word[w] = clear ? 64'd0 : {19'd0, word_order, new_domain[w], new_tag[w], new_valid[w]};
  end

  assign tag_wdata0 = {new_word[1], new_word[0]};
  assign tag_wdata1 = {new_word[3], new_word[2]};

  assign tag_we[0] = clear | (fill & (fill_way[0] | fill_way[1] | fill_advance)) | (block & (hit[0] | hit[1]));
  assign tag_we[1] = clear | (fill & (fill_way[2] | fill_way[3])) | (block & (hit[2] | hit[3]));

  // CLUSTER ENTRIES
  assign data_we[0] = fill & (fill_way[0] | fill_way[1]);
  assign data_we[1] = fill & (fill_way[2] | fill_way[3]);

  assign data_wdata0 = fill_way[1] ? {2'b00, fill_entry, 2'b00, column_entry0} : {2'b00, column_entry0, 2'b00, fill_entry};
  assign data_wdata1 = fill_way[3] ? {2'b00, fill_entry, 2'b00, column_entry1} : {2'b00, column_entry1, 2'b00, fill_entry};

endmodule
