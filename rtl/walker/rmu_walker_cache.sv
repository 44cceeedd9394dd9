// Leaf-table and level-3-table walk caches and the lookup that starts every walk.
module rmu_walker_cache
  import rmu_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,
  input  logic               clearing,
  input  logic [7:0]         clear_index,
  input  logic               flush,           // registered flush request
  input  logic [ROOT_W-1:0]  root,

  input  logic               lookup,
  input  logic [WALK_W-1:0]  lookup_walk,
  input  logic [KEY_W-1:0]   lookup_key,
  input  logic [2:0]         lookup_page,

  input  logic               leaf_write,
  input  logic [7:0]         leaf_index,
  input  logic [62:0]        leaf_data,       // tag GA[56:29], leaf table [46:12]
  input  logic               table_write,
  input  logic [7:0]         table_index,
  input  logic [53:0]        table_data,      // tag GA[56:38], level-3 table [46:12]

  output logic               found,
  output logic [WALK_W-1:0]  found_walk,
  output logic [40:0]        found_line,
  output logic [2:0]         found_entry,
  output logic [2:0]         found_level
);

  logic [63:0]        leaf_word;
  logic [63:0]        table_word;
  logic               probe_valid [2];
  logic               probe_read [2];     // the SRAMs were read, not bypassed by a clear
  logic [WALK_W-1:0]  probe_walk [2];
  logic [KEY_W-1:0]   probe_key [2];
  logic [2:0]         probe_page [2];
  logic [KEY_W-1:0]   key;
  logic               leaf_hit;
  logic               table_hit;
  logic [40:0]        first_line;
  logic [2:0]         first_entry;
  logic [2:0]         first_level;

  // SRAM PORTS
  // Key bits: GA[28:21] is key[13:6] and GA[37:30] is key[22:15].
  rmu_walker_cache_port #(.DATA_W(63)) u_leaf (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .clearing     (clearing),
    .clear_index  (clear_index),
    .lookup       (lookup),
    .lookup_index (lookup_key[13:6]),
    .write        (leaf_write),
    .write_index  (leaf_index),
    .write_data   (leaf_data),
    .read_word    (leaf_word)
  );

  rmu_walker_cache_port #(.DATA_W(54)) u_table (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .clearing     (clearing),
    .clear_index  (clear_index),
    .lookup       (lookup),
    .lookup_index (lookup_key[22:15]),
    .write        (table_write),
    .write_index  (table_index),
    .write_data   (table_data),
    .read_word    (table_word)
  );

  // LOOKUP PIPELINE
  // Stage 0 holds the SRAM address, stage 1 meets the read data. A lookup issued with the flush
  // register set misses, because the clear starts only in the next cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      probe_valid[0] <= 1'b0;
      probe_valid[1] <= 1'b0;
    end else begin
      probe_valid[0] <= lookup;
      probe_valid[1] <= probe_valid[0];
    end
  end

  always_ff @(posedge clk) begin
    probe_read[0] <= ~clearing & ~flush;
    probe_walk[0] <= lookup_walk;
    probe_key[0] <= lookup_key;
    probe_page[0] <= lookup_page;
    probe_read[1] <= probe_read[0];
    probe_walk[1] <= probe_walk[0];
    probe_key[1] <= probe_key[0];
    probe_page[1] <= probe_page[0];
  end

  // TAG COMPARE
  assign key = probe_key[1];
  assign leaf_hit = probe_read[1] & leaf_word[63] & (leaf_word[62:35] == key[41:14]);
  assign table_hit = probe_read[1] & table_word[63] & (table_word[53:35] == key[41:23]);

  // FIRST READ OF THE WALK
  always_comb begin
    if (leaf_hit) begin
      first_line = {leaf_word[34:0], key[5:0]};
      first_entry = probe_page[1];
      first_level = 3'd4;
    end else if (table_hit) begin
      first_line = {table_word[34:0], key[14:9]};
      first_entry = key[8:6];
      first_level = 3'd3;
    end else begin
      first_line = {root, key[41:36]};
      first_entry = key[35:33];
      first_level = 3'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      found <= 1'b0;
    end else begin
      found <= probe_valid[1];
    end
  end

  always_ff @(posedge clk) begin
    found_walk <= probe_walk[1];
    found_line <= first_line;
    found_entry <= first_entry;
    found_level <= first_level;
  end

endmodule
