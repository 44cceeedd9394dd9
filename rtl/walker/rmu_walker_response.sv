// Page-table responses: walk lookup, entry select and cluster compare, then the walk's next step.
module rmu_walker_response
  import rmu_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic                          ptw_rsp_valid,
  input  logic [WALK_W-1:0]             ptw_rsp_id,
  input  logic [511:0]                  ptw_rsp_data,
  input  logic                          ptw_rsp_err,

  input  logic [WALKS-1:0][2:0]         walk_entry,
  input  logic [WALKS-1:0][2:0]         walk_level,
  input  logic [WALKS-1:0][KEY_W-1:0]   walk_key,
  input  logic [WALKS-1:0][2:0]         walk_page,
  input  logic [WALKS-1:0]              walk_stale,
  input  logic                          block_step,    // block key loaded in the last cycle
  input  logic [KEY_W-1:0]              block_key,
  input  logic                          flush,         // registered flush request

  output logic [WALKS-1:0]              result,
  output logic                          result_read,
  output logic                          result_fill,
  output logic                          result_walk_error,
  output logic [40:0]                   result_line,
  output logic [2:0]                    result_entry,
  output logic [2:0]                    result_level,
  output logic [11:0]                   result_node,
  output logic [7:0]                    result_domain,
  output logic [1:0]                    result_perm,
  output logic [7:0]                    result_sub_valid,

  output logic                          leaf_write,
  output logic [7:0]                    leaf_index,
  output logic [62:0]                   leaf_data,
  output logic                          table_write,
  output logic [7:0]                    table_index,
  output logic [53:0]                   table_data
);

  // Stage 0 is the input register, stage 1 holds the picked entry and the cluster compare,
  // stage 2 adds the walk's key.
  logic                 line_valid [2];
  logic [WALK_W-1:0]    line_walk [2];
  logic [WALKS-1:0]     line_select;           // walk of the input register, one-hot
  logic                 line_error [2];
  logic [511:0]         line_data;
  logic [2:0]           line_level;
  logic                 line_present;
  logic [11:0]          line_node;
  logic [7:0]           line_domain;
  logic [1:0]           line_perm;
  logic [39:0]          line_base;             // table address, or base frame of a leaf
  logic [7:0]           line_sub_valid;

  logic [2:0]           looked_entry;
  logic [2:0]           looked_level;
  logic [7:0]           pick;
  logic [7:0][39:0]     frame;
  logic [7:0][62:0]     normal;
  logic [39:0]          looked_table;
  logic                 present;
  logic [11:0]          node;
  logic [7:0]           domain;
  logic [1:0]           perm;
  logic [39:0]          base;
  logic [7:0]           sub_valid;

  logic [WALKS-1:0]     step_select;           // walk of stage 1, one-hot
  logic [KEY_W-1:0]     looked_key;
  logic [2:0]           looked_page;

  logic                 step_valid;
  logic [WALK_W-1:0]    step_walk;
  logic                 step_error;
  logic [2:0]           step_level;
  logic [KEY_W-1:0]     step_key;
  logic [2:0]           step_page;
  logic                 step_stale;
  logic                 step_present;
  logic [11:0]          step_node;
  logic [7:0]           step_domain;
  logic [1:0]           step_perm;
  logic [39:0]          step_base;
  logic [7:0]           step_sub_valid;

  logic                 stale;
  logic                 directory;
  logic                 above_range;
  logic                 usable;
  logic [8:0]           field;
  logic [34:0]          write_table;
  logic [27:0]          write_tag;

  // Frame minus position, written as a borrow into the upper bits so that the borrow reaches
  // each bit through its own zero test, not a ripple.
  function automatic logic [39:0] reduce_frame(input logic [39:0] value, input logic [2:0] position);
    logic       borrow;
    logic [3:0] low;
    logic [36:0] upper;
    low = {1'b0, value[2:0]} - {1'b0, position};
    borrow = low[3];
    for (int k = 0; k < 37; k++) begin
      upper[k] = value[3 + k] ^ (borrow & ~|(value[39:3] & ((37'(1) << k) - 37'(1))));
    end
    return {upper, low[2:0]};
  endfunction

  // INPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_valid[0] <= 1'b0;
      line_valid[1] <= 1'b0;
    end else begin
      line_valid[0] <= ptw_rsp_valid;
      line_valid[1] <= line_valid[0];
    end
  end

  // The ID is also taken one-hot, so that each bit selects one walk's state in the lookup
  // below rather than steering a mux tree over all sixteen.
  always_ff @(posedge clk) begin
    line_walk[0] <= ptw_rsp_id;
    line_select <= WALKS'(1) << ptw_rsp_id;
    line_error[0] <= ptw_rsp_err;
    line_data <= ptw_rsp_data;
  end

  // ENTRY SELECT AND CLUSTER COMPARE
  // The walk's entry and level are looked up by ID while each frame is reduced by its position.
  // Page i continues page p's mapping when the two reduced frames are equal. Only the picked
  // entry and the eight compare results are registered. A directory entry is taken unreduced.
  always_comb begin
    looked_entry = '0;
    looked_level = '0;
    for (int c = 0; c < WALKS; c++) begin
      looked_entry = looked_entry | (walk_entry[c] & {3{line_select[c]}});
      looked_level = looked_level | (walk_level[c] & {3{line_select[c]}});
    end
  end

  assign pick = 8'(1) << looked_entry;

  always_comb begin
    looked_table = '0;
    for (int i = 0; i < 8; i++) begin
      frame[i] = line_data[64*i + PTE_FRAME_LSB +: 40];
      normal[i] = {line_data[64*i + PTE_NODE_LSB +: 12], reduce_frame(frame[i], 3'(i)), line_data[64*i +: 11]};
      looked_table = looked_table | (frame[i] & {40{pick[i]}});
    end
  end

  rmu_walker_cluster u_cluster (
    .normal    (normal),
    .pick      (pick),
    .present   (present),
    .node      (node),
    .domain    (domain),
    .perm      (perm),
    .base      (base),
    .sub_valid (sub_valid)
  );

  always_ff @(posedge clk) begin
    line_walk[1] <= line_walk[0];
    line_error[1] <= line_error[0];
    line_level <= looked_level;
    line_present <= present;
    line_node <= node;
    line_domain <= domain;
    line_perm <= perm;
    line_base <= (looked_level == 3'd4) ? base : looked_table;
    line_sub_valid <= sub_valid;
  end

  // WALK KEY
  // The key and page are looked up a cycle later than the entry. They are held from the
  // walk's allocation to its retire, so the later lookup reads the same values.
  assign step_select = WALKS'(1) << line_walk[1];

  always_comb begin
    looked_key = '0;
    looked_page = '0;
    for (int c = 0; c < WALKS; c++) begin
      looked_key = looked_key | (walk_key[c] & {KEY_W{step_select[c]}});
      looked_page = looked_page | (walk_page[c] & {3{step_select[c]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_valid <= 1'b0;
    end else begin
      step_valid <= line_valid[1];
    end
  end

  always_ff @(posedge clk) begin
    step_walk <= line_walk[1];
    step_error <= line_error[1];
    step_level <= line_level;
    step_key <= looked_key;
    step_page <= looked_page;
    step_stale <= |(walk_stale & step_select);
    step_present <= line_present;
    step_node <= line_node;
    step_domain <= line_domain;
    step_perm <= line_perm;
    step_base <= line_base;
    step_sub_valid <= line_sub_valid;
  end

  // NEXT STEP
  // A walk's stale bit only accumulates, so the registered copy misses only a mark made in this
  // cycle, which comes from a new block key or from the flush register.
  assign stale = step_stale | flush | (block_step & (step_key == block_key));
  assign directory = step_level != 3'd4;
  assign above_range = |step_base[39:35];
  assign usable = ~stale & ~step_error & step_present;

  assign result = step_valid ? WALKS'(1) << step_walk : '0;
  assign result_read = usable & directory & ~above_range;
  assign result_fill = usable & ~directory;
  assign result_walk_error = step_error | (step_present & directory & above_range);

  // GA bits of the next level: [47:39], [38:30], [29:21] and [20:12]
  always_comb begin
    case (step_level)
      3'd0:    field = step_key[32:24];
      3'd1:    field = step_key[23:15];
      3'd2:    field = step_key[14:6];
      default: field = {step_key[5:0], step_page};
    endcase
  end

  assign result_line = directory ? {step_base[34:0], field[8:3]} : {1'b0, step_base};
  assign result_entry = field[2:0];
  assign result_level = step_level + 3'd1;
  assign result_node = step_node;
  assign result_domain = step_domain;
  assign result_perm = step_perm;
  assign result_sub_valid = step_sub_valid;

  // CACHE WRITES
  // A level-2 entry addresses a level-3 table, a level-3 entry a leaf table. A write leaves a
  // cycle after its check, and one that meets the flush register still lands before the clear.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      leaf_write <= 1'b0;
      table_write <= 1'b0;
    end else begin
      leaf_write <= step_valid & result_read & (step_level == 3'd3);
      table_write <= step_valid & result_read & (step_level == 3'd2);
    end
  end

  always_ff @(posedge clk) begin
    leaf_index <= step_key[13:6];
    table_index <= step_key[22:15];
    write_tag <= step_key[41:14];
    write_table <= step_base[34:0];
  end

  assign leaf_data = {write_tag, write_table};
  assign table_data = {write_tag[27:9], write_table};

endmodule
