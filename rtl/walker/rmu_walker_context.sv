// One walk context: its key, its place in the table walk and the cluster entry it built.
module rmu_walker_context
  import rmu_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,

  // EVENTS OF THIS CONTEXT
  input  logic               alloc,
  input  logic               retire,
  input  logic               found,           // cache lookup finished
  input  logic               result,          // response handled
  input  logic               read_busy,       // picked for the read port, on it, or just sent
  input  logic               read_sent,       // read taken by the port in the last cycle
  input  logic               fill_grant,
  input  logic               fill_taken,      // in the last cycle
  input  logic               fill_withdraw,   // in the last cycle
  input  logic               report_grant,

  // SHARED BUSES
  input  logic [KEY_W-1:0]   alloc_key,
  input  logic [2:0]         alloc_page,
  input  logic [40:0]        found_line,
  input  logic [2:0]         found_entry,
  input  logic [2:0]         found_level,
  input  logic               result_read,
  input  logic               result_fill,
  input  logic               result_walk_error,
  input  logic [40:0]        result_line,
  input  logic [2:0]         result_entry,
  input  logic [2:0]         result_level,
  input  logic [11:0]        result_node,
  input  logic [7:0]         result_domain,
  input  logic [1:0]         result_perm,
  input  logic [7:0]         result_sub_valid,

  // STALE SOURCES
  input  logic               block_active,
  input  logic [KEY_W-1:0]   block_key,
  input  logic               flush,

  output logic               live,
  output logic               fill_out,        // fill offered, or taken and walk not yet retired
  output logic               blocked,         // key equals the active block key
  output logic               stale,
  output logic               want_read,
  output logic               want_fill,
  output logic               want_report,
  output logic [KEY_W-1:0]   key,
  output logic [2:0]         page,
  output logic [40:0]        line,            // next line RPA[46:6], or the base frame once the leaf is read
  output logic [2:0]         entry,           // entry of the next line that the walk uses
  output logic [2:0]         level,
  output logic               walk_error,      // fault cause 6 rather than 3
  output logic [11:0]        node,
  output logic [7:0]         domain,
  output logic [1:0]         perm,
  output logic [7:0]         sub_valid
);

  typedef enum logic [2:0] {
    ST_FREE,
    ST_LOOKUP,     // walk-cache lookup in flight
    ST_READ,       // next line to be read
    ST_WAIT,       // read outstanding
    ST_FILL,       // cluster entry built, fill to be offered
    ST_SEND,       // fill offered on the port
    ST_END,        // fault to be reported
    ST_DONE        // walk ended, waits for its retire
  } state_t;

  state_t state;
  logic   sent;
  logic   stale_held;           // stale as of the last cycle
  logic   mark;
  logic   key_clk;
  logic   walk_clk;

  // STALE
  assign live = state != ST_FREE;
  assign blocked = live & block_active & (key == block_key);
  assign mark = blocked | (live & flush);
  assign stale = stale_held | mark;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stale_held <= 1'b0;
    end else if (alloc) begin
      stale_held <= 1'b0;
    end else begin
      stale_held <= stale;
    end
  end

  // REQUESTS
  // They follow the registered stale bit, which keeps the key compare out of the pickers. A walk
  // in ST_FILL turns stale only in the cycle of a block step or a flush, and the fill port loads
  // nothing in that cycle.
  assign want_read = (state == ST_READ) & ~stale_held & ~read_busy;
  assign want_fill = (state == ST_FILL) & ~stale_held;
  assign want_report = (state == ST_END) | ((((state == ST_READ) & ~read_busy) | (state == ST_FILL)) & stale_held);

  // FILL SENT
  assign fill_out = sent | (state == ST_SEND);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent <= 1'b0;
    end else if (alloc || retire) begin
      sent <= 1'b0;
    end else if (fill_taken) begin
      sent <= 1'b1;
    end
  end

  // STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= ST_FREE;
    end else if (alloc) begin
      state <= ST_LOOKUP;
    end else if (retire) begin
      state <= ST_FREE;
    end else if (found) begin
      state <= ST_READ;
    end else if (result) begin
      if (result_read) begin
        state <= ST_READ;
      end else if (result_fill) begin
        state <= ST_FILL;
      end else begin
        state <= ST_END;
      end
    end else if (read_sent) begin
      state <= ST_WAIT;
    end else if (fill_grant) begin
      state <= ST_SEND;
    end else if (fill_taken || report_grant) begin
      state <= ST_DONE;
    end else if (fill_withdraw) begin
      state <= ST_END;
    end
  end

  // KEY
  rmu_clock_gate u_key_gate (
    .clk         (clk),
    .enable      (alloc),
    .test_enable (test_mode),
    .gated_clk   (key_clk)
  );

  always_ff @(posedge key_clk) begin
    key <= alloc_key;
    page <= alloc_page;
  end

  // WALK POSITION AND OUTCOME
  // The outcome fields also load on the lookup, which comes before any response of the walk.
  rmu_clock_gate u_walk_gate (
    .clk         (clk),
    .enable      (found | result),
    .test_enable (test_mode),
    .gated_clk   (walk_clk)
  );

  always_ff @(posedge walk_clk) begin
    if (found) begin
      line <= found_line;
      entry <= found_entry;
      level <= found_level;
    end else begin
      line <= result_line;
      entry <= result_entry;
      level <= result_level;
    end
  end

  always_ff @(posedge walk_clk) begin
    walk_error <= result_walk_error;
    node <= result_node;
    domain <= result_domain;
    perm <= result_perm;
    sub_valid <= result_sub_valid;
  end

endmodule
