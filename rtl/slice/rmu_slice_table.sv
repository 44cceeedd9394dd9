// Search table of cluster keys with in-flight store counts and block flags.
module rmu_slice_table
  import rmu_pkg::*;
#(
  parameter int ENTRIES = ST_ENTRIES
) (
  input  logic                clk,
  input  logic                rst_n,

  // keyed operation at S1
  input  logic [KEY_W-1:0]    key,
  output logic                hit,          // a used entry holds the key
  output logic                blocked,      // and its block flag is set
  output logic                saturated,    // and its count is at the maximum
  output logic                free_any,
  output logic [ST_IDX_W-1:0] entry,        // the matching entry, else the first free one
  input  logic                store_step,   // a store lookup at S1
  input  logic                block_step,
  input  logic                release_step,

  // decrements by index, applied in the next cycle
  input  logic                undo_valid,
  input  logic [ST_IDX_W-1:0] undo_entry,
  input  logic [1:0]          cpl_valid,
  input  logic [ST_IDX_W-1:0] cpl_entry0,
  input  logic [ST_IDX_W-1:0] cpl_entry1,
  output logic [1:0]          cpl_error,

  output logic [ENTRIES-1:0]  idle          // count zero
);

  localparam logic [ST_COUNT_W-1:0] COUNT_MAX = '1;

  logic [ENTRIES-1:0] used;
  logic [ENTRIES-1:0] match;
  logic [ENTRIES-1:0] flagged;
  logic [ENTRIES-1:0] full;
  logic [ENTRIES-1:0] free;
  logic [ENTRIES-1:0] first_free;
  logic [ENTRIES-1:0] allocate;
  logic [ENTRIES-1:0] refused0;
  logic [ENTRIES-1:0] refused1;

  function automatic logic [ST_IDX_W-1:0] encode(input logic [ENTRIES-1:0] onehot);
    logic [ST_IDX_W-1:0] index;
    index = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      index = index | (ST_IDX_W'(i) & {ST_IDX_W{onehot[i]}});
    end
    return index;
  endfunction

  // LOOKUP RESULTS
  assign free = ~used;
  assign hit = |match;
  assign blocked = |(match & flagged);
  assign saturated = |(match & full);
  assign free_any = |free;

  for (genvar i = 0; i < ENTRIES; i++) begin : g_first
    if (i == 0) begin : g_lowest
      assign first_free[i] = free[i];
    end else begin : g_upper
      assign first_free[i] = free[i] & ~|free[i-1:0];
    end
  end

  assign entry = hit ? encode(match) : encode(first_free);
  assign allocate = first_free & {ENTRIES{(store_step | block_step) & !hit}};

  // DECREMENT SELECTS
  // Undo and completion indexes are decoded and registered here, so the count update starts from
  // flops. A decrement therefore applies in the cycle after it is presented.
  logic [ENTRIES-1:0] undo_select;
  logic [ENTRIES-1:0] first_select;
  logic [ENTRIES-1:0] second_select;
  logic [1:0]         out_of_range;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      undo_select <= '0;
      first_select <= '0;
      second_select <= '0;
      out_of_range <= '0;
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        undo_select[i] <= undo_valid & (undo_entry == ST_IDX_W'(i));
        first_select[i] <= cpl_valid[0] & (cpl_entry0 == ST_IDX_W'(i));
        second_select[i] <= cpl_valid[1] & (cpl_entry1 == ST_IDX_W'(i));
      end
      out_of_range[0] <= cpl_valid[0] & (cpl_entry0 >= ST_IDX_W'(ENTRIES));
      out_of_range[1] <= cpl_valid[1] & (cpl_entry1 >= ST_IDX_W'(ENTRIES));
    end
  end

  // ENTRIES
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic [KEY_W-1:0]      stored_key;
    logic [ST_COUNT_W-1:0] count;
    logic                  flag;

    logic                  undo_here;
    logic                  first_here;
    logic                  second_here;
    logic [1:0]            requested;      // decrements asked for this cycle
    logic [1:0]            granted;        // decrements applied
    logic [ST_COUNT_W-1:0] drained;
    (* keep *)
    logic [ST_COUNT_W-1:0] raised;

    logic                  count_up;
    logic                  flag_set;
    logic                  flag_clear;

    assign used[i] = (count != '0) | flag;
    assign match[i] = used[i] & (stored_key == key);
    assign flagged[i] = flag;
    assign full[i] = count == COUNT_MAX;
    assign idle[i] = count == '0;

    // Decrements apply in the order undo, completion 0, completion 1, each only while the count
    // before this cycle's increment covers it, so a stray completion never takes a new store's count.
    assign undo_here = undo_select[i];
    assign first_here = first_select[i];
    assign second_here = second_select[i];
    assign requested = {1'b0, undo_here} + {1'b0, first_here} + {1'b0, second_here};
    assign granted = (ST_COUNT_W'(requested) > count) ? count[1:0] : requested;
    assign refused0[i] = first_here & (count <= ST_COUNT_W'(undo_here));
    assign refused1[i] = second_here & (count <= (ST_COUNT_W'(undo_here) + ST_COUNT_W'(first_here)));
    assign drained = count - ST_COUNT_W'(granted);

    // The raised count is kept as a net of its own, because synthesis otherwise folds the late
    // increment into the carry chain of the decrements.
    assign raised = drained + ST_COUNT_W'(1);

    // The increment is decided from this entry's own match, flag and count, so it does not wait
    // for the table-wide stall that the slice derives from the same compare.
    assign count_up = store_step & ((match[i] & !flag & !full[i]) | allocate[i]);
    assign flag_set = block_step & (match[i] | allocate[i]);
    assign flag_clear = release_step & match[i];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count <= '0;
        flag <= 1'b0;
      end else begin
        if (count_up) begin
          count <= raised;
        end else begin
          count <= drained;
        end
        if (flag_set) begin
          flag <= 1'b1;
        end else if (flag_clear) begin
          flag <= 1'b0;
        end
      end
    end

    // A free entry takes every keyed operation's key, which costs nothing while it is free and
    // keeps the table-wide hit out of the 42-bit write enable.
    always_ff @(posedge clk) begin
      if (free[i] & (store_step | block_step)) begin
        stored_key <= key;
      end
    end
  end

  // COMPLETION ERRORS
  assign cpl_error[0] = out_of_range[0] | (|refused0);
  assign cpl_error[1] = out_of_range[1] | (|refused1);

endmodule
