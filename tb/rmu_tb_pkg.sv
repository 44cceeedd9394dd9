// Shared state of the testbench: page tables, prediction, scoreboard and agent controls.
package rmu_tb_pkg;


  // SPECIFIED NUMBERS
  localparam int WEST_CREDITS = 8;
  localparam int EAST_CREDITS = 16;
  localparam int HIT_LATENCY  = 8;
  localparam int RESET_CYCLES = 16;
  localparam int CLEAR_CYCLES = 256;
  localparam int ST_ENTRIES   = rmu_pkg::ST_ENTRIES;
  localparam int COUNT_MAX    = 63;
  localparam int SLICE_QUEUE  = rmu_pkg::SLICE_QUEUE;
  localparam int WALKS        = 16;
  localparam int SLOTS        = 64;
  localparam int KEY_W        = 42;

  // Results that met S1 before a block can still sit in a lane queue of 16 behind the slice.
  localparam int DRAIN_GRACE  = 24;

  // REGISTERS
  localparam bit [11:0] REG_ID          = 12'h000;
  localparam bit [11:0] REG_CTRL        = 12'h004;
  localparam bit [11:0] REG_ROOT_LO     = 12'h008;
  localparam bit [11:0] REG_ROOT_HI     = 12'h00C;
  localparam bit [11:0] REG_SD_KEY_LO   = 12'h010;
  localparam bit [11:0] REG_SD_KEY_HI   = 12'h014;
  localparam bit [11:0] REG_CMD         = 12'h018;
  localparam bit [11:0] REG_STATUS      = 12'h01C;
  localparam bit [11:0] REG_IRQ_STATUS  = 12'h020;
  localparam bit [11:0] REG_IRQ_ENABLE  = 12'h024;
  localparam bit [11:0] REG_FAULT_LO    = 12'h028;
  localparam bit [11:0] REG_FAULT_HI    = 12'h02C;
  localparam bit [11:0] REG_FAULT_INFO  = 12'h030;
  localparam bit [31:0] ID_VALUE        = 32'h524D_5530;

  localparam int IRQ_BLOCK_DONE   = 0;
  localparam int IRQ_RELEASE_DONE = 1;
  localparam int IRQ_FLUSH_DONE   = 2;
  localparam int IRQ_FAULT        = 3;
  localparam int IRQ_CPL_ERROR    = 4;
  localparam int IRQ_CMD_ERROR    = 5;

  localparam int ST_READY        = 0;
  localparam int ST_BLOCK_BUSY   = 1;
  localparam int ST_BLOCKED      = 2;
  localparam int ST_RELEASE_BUSY = 3;
  localparam int ST_FLUSH_BUSY   = 4;

  localparam bit [31:0] CMD_BLOCK   = 32'h1;
  localparam bit [31:0] CMD_RELEASE = 32'h2;
  localparam bit [31:0] CMD_FLUSH   = 32'h4;

  // OPCODES AND CAUSES
  localparam bit [3:0] OP_READ   = 4'h0;
  localparam bit [3:0] OP_WRITE  = 4'h1;
  localparam bit [3:0] OP_ATOMIC = 4'h3;

  localparam bit [2:0] CAUSE_RANGE    = 3'd1;
  localparam bit [2:0] CAUSE_CROSSING = 3'd2;
  localparam bit [2:0] CAUSE_UNMAPPED = 3'd3;
  localparam bit [2:0] CAUSE_PERM     = 3'd4;
  localparam bit [2:0] CAUSE_DOMAIN   = 3'd5;
  localparam bit [2:0] CAUSE_WALK_ERR = 3'd6;
  localparam bit [2:0] CAUSE_DISABLED = 3'd7;

  // RUN STATE
  event   rising;           // each rising edge of clk, after cycle counts it
  bit     reset_level;      // drives rst_n
  longint cycle;            // rising edges of clk so far
  int     errors;
  bit     trace;            // +trace prints every read and result
  bit     in_reset;
  longint reset_start;      // first edge that saw rst_n low
  longint reset_end;        // last edge that saw rst_n low

  // PAGE-TABLE MEMORY
  bit [511:0] mem_line [bit [45:0]];
  bit         mem_error [bit [45:0]];
  bit         leaf_line [bit [45:0]];   // lines of PTEs, one cluster each
  bit         table_used [bit [34:0]];   // tables taken, by address [46:12]
  bit [46:0]  root;
  bit         enable;

  // SCOREBOARD
  typedef struct {
    bit [127:0] hdr;
    int         lane;
    longint     sent;        // edge that loads the west input register
    bit         probe;       // uncontended hit: latency is checked
    bit         measured;    // counted for throughput
    bit         has_vector;
    bit [127:0] vector_exp;
    bit [127:0] vector_care;
    longint     latency;
    bit         received;
    bit [127:0] result;      // translated header as it left east
  } request_t;

  request_t   pending [bit [23:0]];
  request_t   done_log [bit [23:0]];     // requests a test asked to keep after receipt
  bit         keep_log [bit [23:0]];
  bit [23:0]  next_id;
  longint     sent_count;
  longint     received_count;
  longint     lane_received [2];
  longint     probe_count;
  longint     probe_latency_max;
  longint     measure_count;
  longint     measure_first;
  longint     measure_last;
  longint     measure_latency_max;
  longint     measure_latency_min;

  // Stores whose completion has not been sent, by handle and by key.
  int         handle_count [bit [7:0]];
  bit [41:0]  handle_key [bit [7:0]];
  int         key_stores [bit [41:0]];
  bit [7:0]   key_handle [bit [41:0]];
  bit [7:0]   last_handle [bit [41:0]];

  // Shootdown window: no translation of the key may leave while it is open.
  bit         sd_active;
  bit [41:0]  sd_key;
  bit         sd_done_seen;
  bit         sd_window;
  longint     sd_window_start;
  longint     sd_window_outputs;

  // WEST SENDER QUEUE
  typedef struct packed {
    bit [1:0]   valid;
    bit [127:0] hdr0;
    bit [127:0] hdr1;
    bit         probe;
    bit         measured;
    bit         has_vector;
    bit [127:0] vector_exp0;
    bit [127:0] vector_care0;
    bit [127:0] vector_exp1;
    bit [127:0] vector_care1;
    int         gap;        // idle cycles before the beat
  } beat_t;

  beat_t  west_queue [$];
  int     west_credits [2];
  longint west_first_credit;
  longint west_first_send;

  // EAST RECEIVER CONTROLS
  typedef struct {
    bit [7:0]  handle;
    bit [41:0] key;
    longint    due;
  } completion_t;

  completion_t cpl_queue [$];
  bit [7:0]    cpl_inject [$];      // completions the test sends as they are, two a cycle at most
  bit          cpl_hold_all;
  bit          cpl_hold_key [bit [41:0]];
  int          cpl_delay_min;
  int          cpl_delay_max;
  longint      credit_due [2][$];
  bit          xlt_credit_hold;
  bit          xlt_credit_hold_lane [2];
  int          credit_delay_min;
  int          credit_delay_max;
  int          east_outstanding [2];
  longint      cpl_sent_count;

  // PAGE-TABLE MEMORY CONTROLS
  typedef struct {
    bit [3:0]   id;
    bit [45:0]  line;
    bit [511:0] data;
    bit         error;
    longint     due;
    longint     serial;
  } read_t;

  read_t  ptw_reads [$];
  bit     ptw_hold_all;
  bit     ptw_hold_line [bit [45:0]];
  int     ptw_latency_min;
  int     ptw_latency_max;
  int     ptw_ready_percent;
  longint ptw_read_count;
  int     line_reads [bit [45:0]];
  longint ptw_first_allowed;

  // AXI MASTER QUEUE
  typedef struct {
    int        ticket;
    bit        write;
    bit [11:0] addr;
    bit [31:0] data;
    bit [3:0]  strb;
    int        aw_wait;     // AXI cycles before awvalid or arvalid
    int        w_wait;      // AXI cycles before wvalid
  } axi_op_t;

  axi_op_t   axi_queue [$];
  int        axi_next_ticket;
  bit [31:0] axi_result_data [int];
  bit [1:0]  axi_result_resp [int];
  bit        axi_result_aborted [int];
  longint    axi_start_cycle [int];
  bit        axi_en;
  bit        irq_level;
  longint    irq_rise;

  // Helpers live in a class so that Verilator keeps them as calls instead of inlining every use.
  class bench;

    static function void fail(string message);
      errors++;
      $display("ERROR cycle %0d: %s", cycle, message);
      if (errors >= 20) begin
        $display("BENCH FAIL: too many errors");
        $finish;
      end
    endfunction

    static function bit late_in_reset();
      return in_reset && cycle >= reset_start + RESET_CYCLES / 2;
    endfunction

    static function bit [41:0] key_of(bit [63:0] ga);
      return ga[56:15];
    endfunction

    static function bit [1:0] slice_of(bit [41:0] key);
      bit [1:0] fold;
      fold = 2'b00;
      for (int i = 0; i < KEY_W; i += 2) begin
        fold ^= key[i +: 2];
      end
      return fold;
    endfunction

    static function bit [41:0] key_in_slice(bit [41:0] key, int number);
      bit [41:0] adjusted;
      adjusted = key;
      adjusted[1:0] = adjusted[1:0] ^ slice_of(key) ^ 2'(number);
      return adjusted;
    endfunction

    static function bit [63:0] ga_of(bit [41:0] key, int page, bit [11:0] offset);
      return {7'd0, key, 3'(page), offset};
    endfunction

    static function void mem_clear();
      mem_line.delete();
      mem_error.delete();
      leaf_line.delete();
      table_used.delete();
    endfunction

    static function bit [63:0] read_entry(bit [51:0] address);
      bit [511:0] line;
      line = mem_line.exists(address[51:6]) ? mem_line[address[51:6]] : '0;
      return line[64 * address[5:3] +: 64];
    endfunction

    static function void write_entry(bit [51:0] address, bit [63:0] value);
      bit [511:0] line;
      line = mem_line.exists(address[51:6]) ? mem_line[address[51:6]] : '0;
      line[64 * address[5:3] +: 64] = value;
      mem_line[address[51:6]] = line;
    endfunction

    static function bit [63:0] make_pte(bit valid, bit [1:0] perm, bit [7:0] domain, bit [39:0] frame,
                                        bit [11:0] node);
      return {node, frame, 1'b0, domain, perm, valid};
    endfunction

    static function bit [63:0] make_directory(bit [46:0] address);
      return {12'd0, 5'd0, address[46:12], 12'h001};
    endfunction

    static function bit [51:0] entry_address(bit [46:0] table_base, bit [63:0] ga, int level);
      bit [8:0] index;
      index = ga[48 - 9 * level +: 9];
      return {5'd0, table_base} + {40'd0, index, 3'b000};
    endfunction

    // A free 4 KB table anywhere below 2^47, so that every address bit of the walk caches toggles.
    static function bit [46:0] allocate_table();
      bit [34:0] frame;
      bit        taken;
      do begin
        frame = {3'($urandom), $urandom};
        taken = table_used.exists(frame) || frame == root[46:12] || frame < 35'h100;
        for (int line = 0; line < 64 && !taken; line++) begin
          taken = mem_line.exists({frame, 6'(line)});
        end
      end while (taken);
      table_used[frame] = 1'b1;
      return {frame, 12'h000};
    endfunction

    // Table address of a level on the path of ga, creating missing directories.
    static function bit [46:0] table_of(bit [63:0] ga, int level);
      bit [46:0] base;
      bit [63:0] entry;
      base = root;
      for (int current = 0; current < level; current++) begin
        entry = read_entry(entry_address(base, ga, current));
        if (!entry[0]) begin
          entry = make_directory(allocate_table());
          write_entry(entry_address(base, ga, current), entry);
        end
        base = entry[46:0] & ~47'hFFF;
      end
      return base;
    endfunction

    static function bit [51:0] pte_address(bit [63:0] ga);
      return entry_address(table_of(ga, 4), ga, 4);
    endfunction

    static function void map_page(bit [63:0] ga, bit [63:0] pte);
      bit [51:0] address;
      address = pte_address(ga);
      write_entry(address, pte);
      leaf_line[address[51:6]] = 1'b1;
    endfunction

    static function void map_cluster(bit [41:0] key, bit [11:0] node, bit [39:0] frame, bit [1:0] perm,
                                     bit [7:0] domain);
      for (int page = 0; page < 8; page++) begin
        map_page(ga_of(key, page, 12'h0), make_pte(1'b1, perm, domain, frame + 40'(page), node));
      end
    endfunction

    static function bit [45:0] leaf_line_of(bit [41:0] key);
      return pte_address(ga_of(key, 0, 12'h0)) >> 6;
    endfunction

    // The walk as the tables stand now: cause, or zero with the PTE of the page.
    static function bit [2:0] walk_cause(bit [63:0] ga, output bit [63:0] pte);
      bit [46:0] base;
      bit [51:0] address;
      bit [63:0] entry;
      base = root;
      pte = '0;
      for (int level = 0; level < 4; level++) begin
        address = entry_address(base, ga, level);
        if (mem_error.exists(address[51:6])) begin
          return CAUSE_WALK_ERR;
        end
        entry = read_entry(address);
        if (!entry[0]) begin
          return CAUSE_UNMAPPED;
        end
        if (entry[51:47] != 0) begin
          return CAUSE_WALK_ERR;
        end
        base = {entry[46:12], 12'h000};
      end
      address = entry_address(base, ga, 4);
      if (mem_error.exists(address[51:6])) begin
        return CAUSE_WALK_ERR;
      end
      pte = read_entry(address);
      if (!pte[0]) begin
        return CAUSE_UNMAPPED;
      end
      return 3'd0;
    endfunction

    static function bit [2:0] c1_cause(bit [127:0] hdr);
      if (hdr[63:57] != 0) begin
        return CAUSE_RANGE;
      end
      if (hdr[75:68] == 0 || 9'(hdr[11:6]) + 9'(hdr[75:68]) > 9'd64) begin
        return CAUSE_CROSSING;
      end
      if (!enable) begin
        return CAUSE_DISABLED;
      end
      return 3'd0;
    endfunction

    static function bit [127:0] fault_header(bit [127:0] hdr, bit [2:0] cause);
      return {8'd0, cause, 1'b1, 8'd0, hdr[107:64], 12'd0, hdr[51:0]};
    endfunction

    // Expected translated header; a translated store carries its slice in the handle and entry zero.
    static function bit [127:0] predict(bit [127:0] hdr);
      bit [2:0]  cause;
      bit [63:0] pte;
      bit        store;
      cause = c1_cause(hdr);
      if (cause != 0) begin
        return fault_header(hdr, cause);
      end
      cause = walk_cause(hdr[63:0], pte);
      if (cause != 0) begin
        return fault_header(hdr, cause);
      end
      store = hdr[64];
      if (pte[10:3] != hdr[107:100]) begin
        return fault_header(hdr, CAUSE_DOMAIN);
      end
      if ((store && !pte[2]) || (!store && !pte[1])) begin
        return fault_header(hdr, CAUSE_PERM);
      end
      return {8'd0, 3'd0, 1'b0, store ? {slice_of(key_of(hdr[63:0])), 6'd0} : 8'd0, hdr[107:64], pte[63:52],
              pte[51:12], hdr[11:0]};
    endfunction

    static function bit [23:0] id_of(bit [127:0] hdr);
      return {hdr[87:76], hdr[99:88]};
    endfunction

    static function bit [127:0] with_id(bit [127:0] hdr, bit [23:0] id);
      bit [127:0] marked;
      marked = hdr;
      marked[87:76] = id[23:12];
      marked[99:88] = id[11:0];
      return marked;
    endfunction

    static function bit [127:0] make_request(bit [63:0] ga, bit [3:0] opcode, bit [7:0] length,
                                             bit [7:0] domain);
      bit [127:0] hdr;
      hdr = '0;
      hdr[63:0] = ga;
      hdr[67:64] = opcode;
      hdr[75:68] = length;
      hdr[107:100] = domain;
      hdr[127:108] = 20'($urandom);
      next_id++;
      return with_id(hdr, next_id);
    endfunction

    static function void sb_send(int lane, bit [127:0] hdr, bit probe, bit measured, bit has_vector,
                                 bit [127:0] vector_exp, bit [127:0] vector_care);
      request_t r;
      r.hdr = hdr;
      r.lane = lane;
      r.sent = cycle + 1;
      r.probe = probe;
      r.measured = measured;
      r.has_vector = has_vector;
      r.vector_exp = vector_exp;
      r.vector_care = vector_care;
      r.latency = 0;
      r.received = 1'b0;
      r.result = '0;
      if (pending.exists(id_of(hdr))) begin
        fail($sformatf("bench reused request id %06h", id_of(hdr)));
      end
      pending[id_of(hdr)] = r;
      sent_count++;
    endfunction

    // Checks one header from the east link; returns 1, with its cluster, for a translated store to complete.
    static function bit sb_receive(int lane, bit [127:0] xlt, output bit [41:0] key);
      bit [23:0]  id;
      request_t   r;
      bit [127:0] expected;
      bit [127:0] care;
      bit [7:0]   handle;
      bit         store_done;
      id = id_of(xlt);
      key = '0;
      if (!pending.exists(id)) begin
        fail($sformatf("lane %0d: header %032h matches no request in flight (lost, repeated or from before a reset)",
                       lane, xlt));
        return 1'b0;
      end
      r = pending[id];
      pending.delete(id);
      if (trace) begin
        $display("cycle %0d: lane %0d result %032h for %016h", cycle, lane, xlt, r.hdr[63:0]);
      end
      received_count++;
      lane_received[lane]++;
      r.latency = cycle - r.sent + 1;
      r.received = 1'b1;
      r.result = xlt;
      key = key_of(r.hdr[63:0]);
      handle = xlt[115:108];
      if (lane != r.lane) begin
        fail($sformatf("request %06h sent on lane %0d left on lane %0d", id, r.lane, lane));
      end

      // translated header
      expected = predict(r.hdr);
      store_done = r.hdr[64] && !expected[116];
      care = '1;
      if (store_done) begin
        care[113:108] = '0;
      end
      if (((xlt ^ expected) & care) != 0) begin
        fail($sformatf("request %06h ga %016h op %0h len %0d dom %02h: got %032h expected %032h", id, r.hdr[63:0],
                       r.hdr[67:64], r.hdr[75:68], r.hdr[107:100], xlt, expected));
      end
      if (r.has_vector && ((xlt ^ r.vector_exp) & r.vector_care) != 0) begin
        fail($sformatf("request %06h: got %032h, the reference model gives %032h", id, xlt, r.vector_exp));
      end

      // store handle
      if (store_done) begin
        if (int'(handle[5:0]) >= ST_ENTRIES) begin
          fail($sformatf("store %06h: handle %02h names an entry beyond the table", id, handle));
        end
        if (handle_count.exists(handle) && handle_count[handle] > 0 && handle_key[handle] != key) begin
          fail($sformatf("store %06h: handle %02h is held by cluster %011h and given to cluster %011h", id, handle,
                         handle_key[handle], key));
        end
        if (key_stores.exists(key) && key_stores[key] > 0 && key_handle[key] != handle) begin
          fail($sformatf("store %06h: cluster %011h has stores in flight on handle %02h and got %02h", id, key,
                         key_handle[key], handle));
        end
        handle_count[handle] = (handle_count.exists(handle) ? handle_count[handle] : 0) + 1;
        handle_key[handle] = key;
        key_stores[key] = (key_stores.exists(key) ? key_stores[key] : 0) + 1;
        key_handle[key] = handle;
        last_handle[key] = handle;
      end

      // shootdown window
      if (sd_active && key == sd_key && !(xlt[116] && xlt[119:117] inside {CAUSE_RANGE, CAUSE_CROSSING,
                                                                            CAUSE_DISABLED})) begin
        if (sd_done_seen && store_done) begin
          fail($sformatf("store %06h to cluster %011h translated after block_done", id, key));
        end
        if (sd_window && cycle >= sd_window_start) begin
          sd_window_outputs++;
          fail($sformatf("request %06h to blocked cluster %011h left before the release", id, key));
        end
      end

      // latency and throughput
      if (r.probe) begin
        probe_count++;
        if (r.latency > probe_latency_max) begin
          probe_latency_max = r.latency;
        end
        if (r.latency != HIT_LATENCY) begin
          fail($sformatf("uncontended hit %06h took %0d cycles, not %0d", id, r.latency, HIT_LATENCY));
        end
      end
      if (r.measured) begin
        if (measure_count == 0) begin
          measure_first = cycle;
        end
        measure_count++;
        measure_last = cycle;
        if (r.latency > measure_latency_max) begin
          measure_latency_max = r.latency;
        end
        if (measure_latency_min == 0 || r.latency < measure_latency_min) begin
          measure_latency_min = r.latency;
        end
      end
      if (keep_log.exists(id)) begin
        done_log[id] = r;
      end
      return store_done;
    endfunction

    static function bit ptw_outstanding_line(bit [45:0] line);
      foreach (ptw_reads[i]) begin
        if (ptw_reads[i].line == line) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    // Clears what a reset voids: requests in flight, credits, completions, reads and transfers.
    static function void bench_reset();
      pending.delete();
      west_queue.delete();
      west_credits[0] = 0;
      west_credits[1] = 0;
      west_first_credit = -1;
      west_first_send = -1;
      cpl_queue.delete();
      cpl_inject.delete();
      credit_due[0].delete();
      credit_due[1].delete();
      east_outstanding[0] = 0;
      east_outstanding[1] = 0;
      handle_count.delete();
      handle_key.delete();
      key_stores.delete();
      key_handle.delete();
      ptw_reads.delete();
      ptw_hold_line.delete();
      ptw_hold_all = 1'b0;
      sd_active = 1'b0;
      sd_done_seen = 1'b0;
      sd_window = 1'b0;
      enable = 1'b0;
    endfunction

    // Agent settings that tests change, restored as each test starts.
    static function void bench_defaults();
      cpl_hold_all = 1'b0;
      cpl_hold_key.delete();
      cpl_delay_min = 2;
      cpl_delay_max = 30;
      xlt_credit_hold = 1'b0;
      xlt_credit_hold_lane[0] = 1'b0;
      xlt_credit_hold_lane[1] = 1'b0;
      credit_delay_min = 0;
      credit_delay_max = 4;
      ptw_latency_min = 2;
      ptw_latency_max = 20;
      ptw_ready_percent = 80;
    endfunction

    static function void bench_init();
      trace = $test$plusargs("trace");
      cycle = 0;
      errors = 0;
      in_reset = 1'b1;
      reset_start = 1;
      reset_end = 0;
      mem_clear();
      root = 47'h12_3450_0000;
      next_id = 24'd0;
      sent_count = 0;
      received_count = 0;
      lane_received[0] = 0;
      lane_received[1] = 0;
      probe_count = 0;
      probe_latency_max = 0;
      measure_count = 0;
      measure_first = 0;
      measure_last = 0;
      measure_latency_max = 0;
      measure_latency_min = 0;
      cpl_sent_count = 0;
      ptw_read_count = 0;
      ptw_first_allowed = 0;
      bench_defaults();
      axi_next_ticket = 0;
      axi_en = 1'b0;
      irq_level = 1'b0;
      irq_rise = -1;
      sd_window_outputs = 0;
      bench_reset();
    endfunction

  endclass

endpackage
