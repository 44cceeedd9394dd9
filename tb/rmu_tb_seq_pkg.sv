// Test sequences of the RMU testbench, chosen by +test=NAME.
package rmu_tb_seq_pkg;

  import rmu_tb_pkg::*;

  class sequences extends bench;

    static real       period_ns;
    static string     test_name;
    static int        seed;
    static bit        traffic_on;
    static bit        used_key [bit [41:0]];
    static int        set_count [bit [9:0]];    // clusters by {slice, set} that must stay cached
    static int        open_set [4];             // set of each slice that takes the next clusters

    static bit [11:0] unmapped [6] = '{12'h034, 12'h038, 12'h040, 12'h100, 12'h7FC, 12'hFFC};

    // CASE FILES
    static logic [63:0]  case_config [0:3];
    static logic [575:0] case_image [0:1023];
    static logic [383:0] case_vectors [0:1023];

    // COMMON STEPS
    static task tick(int cycles = 1);
      repeat (cycles) @(rising);
    endtask

    // Reset of minimum length; phase 1 makes the first edge after it an AXI edge, -1 takes the next edge.
    static task reset_rmu(int phase);
      @(rising);
      if (phase >= 0 && axi_en == phase[0]) begin
        @(rising);
      end
      #(period_ns / 4.0);
      reset_level = 1'b0;
      in_reset = 1'b1;
      reset_start = cycle + 1;
      bench_reset();
      repeat (RESET_CYCLES) @(rising);
      #(period_ns / 4.0);
      reset_level = 1'b1;
      in_reset = 1'b0;
      reset_end = cycle;
      ptw_first_allowed = reset_end + CLEAR_CYCLES;
    endtask

    static task axi_access(bit write, bit [11:0] addr, bit [31:0] data, bit [3:0] strb, output bit [31:0] rdata,
                           output bit aborted);
      axi_op_t op;
      int      ticket;
      longint  start;
      ticket = axi_next_ticket;
      axi_next_ticket++;
      op.ticket = ticket;
      op.write = write;
      op.addr = addr;
      op.data = data;
      op.strb = strb;
      op.aw_wait = $urandom_range(1);
      op.w_wait = $urandom_range(2);
      axi_queue.push_back(op);
      start = cycle;
      while (!axi_result_aborted.exists(ticket)) begin
        if (cycle - start > 400) begin
          fail($sformatf("AXI %s of %03h did not complete", write ? "write" : "read", addr));
          rdata = '0;
          aborted = 1'b1;
          return;
        end
        @(rising);
      end
      rdata = axi_result_data[ticket];
      aborted = axi_result_aborted[ticket];
      if (!aborted && axi_result_resp[ticket] != 2'b00) begin
        fail($sformatf("AXI %s of %03h answered %0d, not OKAY", write ? "write" : "read", addr,
                       axi_result_resp[ticket]));
      end
      axi_result_data.delete(ticket);
      axi_result_resp.delete(ticket);
      axi_result_aborted.delete(ticket);
    endtask

    static task axi_write(bit [11:0] addr, bit [31:0] data, bit [3:0] strb = 4'hF);
      bit [31:0] unused;
      bit        aborted;
      axi_access(1'b1, addr, data, strb, unused, aborted);
    endtask

    static task axi_read(bit [11:0] addr, output bit [31:0] data);
      bit aborted;
      axi_access(1'b0, addr, '0, '0, data, aborted);
    endtask

    static task axi_expect(bit [11:0] addr, bit [31:0] expected, bit [31:0] care = '1);
      bit [31:0] data;
      axi_read(addr, data);
      if (((data ^ expected) & care) != 0) begin
        fail($sformatf("register %03h reads %08h, expected %08h (mask %08h)", addr, data, expected, care));
      end
    endtask

    static task configure();
      axi_write(REG_ROOT_LO, root[31:0]);
      axi_write(REG_ROOT_HI, {17'd0, root[46:32]});
      axi_write(REG_CTRL, 32'h1);
      enable = 1'b1;
    endtask

    static task wait_ready();
      longint start;
      start = cycle;
      while (west_credits[0] < WEST_CREDITS || west_credits[1] < WEST_CREDITS) begin
        if (cycle - start > 2000) begin
          fail("west credits not returned after reset");
          return;
        end
        @(rising);
      end
    endtask

    static task start_rmu(int phase);
      reset_rmu(phase);
      configure();
      wait_ready();
      axi_expect(REG_STATUS, 32'h1 << ST_READY, 32'h1F);
    endtask

    // A completion that the east side will still send by itself.
    static function bit completions_due();
      foreach (cpl_queue[i]) begin
        if (!cpl_hold_all && !cpl_hold_key.exists(cpl_queue[i].key)) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    // An east credit that the east side will still return by itself.
    static function bit credits_due();
      for (int lane = 0; lane < 2; lane++) begin
        if (!xlt_credit_hold && !xlt_credit_hold_lane[lane] && credit_due[lane].size() > 0) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    static task wait_idle(int timeout = 6000);
      longint start;
      start = cycle;
      while (west_queue.size() > 0 || pending.num() > 0 || ptw_reads.size() > 0 || cpl_inject.size() > 0 ||
             completions_due() || credits_due()) begin
        if (cycle - start > timeout) begin
          int shown;
          fail($sformatf("not idle after %0d cycles: %0d beats unsent, %0d requests and %0d reads in flight",
                         timeout, west_queue.size(), pending.num(), ptw_reads.size()));
          shown = 0;
          foreach (pending[id]) begin
            if (shown < 8) begin
              $display("  waiting: request %06h ga %016h op %0h sent at %0d", id, pending[id].hdr[63:0],
                       pending[id].hdr[67:64], pending[id].sent);
            end
            shown++;
          end
          return;
        end
        @(rising);
      end
    endtask

    static task wait_received(longint count, int timeout);
      longint start;
      start = cycle;
      while (received_count < count) begin
        if (cycle - start > timeout) begin
          fail($sformatf("%0d headers received, %0d expected", received_count, count));
          return;
        end
        @(rising);
      end
    endtask

    static task wait_irq(string what, int timeout);
      longint start;
      start = cycle;
      while (!irq_level) begin
        if (cycle - start > timeout) begin
          fail($sformatf("irq not raised for %s", what));
          return;
        end
        @(rising);
      end
    endtask

    static task wait_line_read(bit [45:0] line, int timeout = 400);
      longint start;
      start = cycle;
      while (!ptw_outstanding_line(line)) begin
        if (cycle - start > timeout) begin
          fail($sformatf("line %012h never read", line));
          return;
        end
        @(rising);
      end
    endtask

    static task clear_irq_status();
      axi_write(REG_IRQ_STATUS, 32'h3F);
    endtask

    // REQUESTS
    static function void send(bit [127:0] hdr, int lane = -1, int gap = 0, bit probe = 1'b0,
                              bit measured = 1'b0);
      beat_t beat;
      int    chosen;
      chosen = lane < 0 ? int'($urandom_range(1)) : lane;
      beat = '0;
      beat.valid[chosen] = 1'b1;
      if (chosen == 0) begin
        beat.hdr0 = hdr;
      end else begin
        beat.hdr1 = hdr;
      end
      beat.gap = gap;
      beat.probe = probe;
      beat.measured = measured;
      west_queue.push_back(beat);
    endfunction

    static function void send_pair(bit [127:0] hdr0, bit [127:0] hdr1, int gap = 0, bit probe = 1'b0,
                                   bit measured = 1'b0);
      beat_t beat;
      beat = '0;
      beat.valid = 2'b11;
      beat.hdr0 = hdr0;
      beat.hdr1 = hdr1;
      beat.gap = gap;
      beat.probe = probe;
      beat.measured = measured;
      west_queue.push_back(beat);
    endfunction

    static function bit [127:0] access(bit [41:0] key, int page, bit [3:0] opcode, bit [7:0] domain);
      bit [5:0] flit;
      bit [7:0] length;
      flit = 6'($urandom);
      length = 8'($urandom_range(64 - int'(flit), 1));
      return make_request(ga_of(key, page, {flit, 6'($urandom)}), opcode, length, domain);
    endfunction

    static function bit [127:0] load(bit [41:0] key, int page, bit [7:0] domain = 8'h3C);
      return access(key, page, OP_READ, domain);
    endfunction

    static function bit [127:0] store(bit [41:0] key, int page, bit [7:0] domain = 8'h3C);
      return access(key, page, $urandom_range(1) ? OP_WRITE : OP_ATOMIC, domain);
    endfunction

    static function bit [127:0] any_access(bit [41:0] key, int store_percent = 25, bit [7:0] domain = 8'h3C);
      return access(key, $urandom_range(7), $urandom_range(99) < store_percent ? OP_WRITE : OP_READ, domain);
    endfunction

    // CLUSTERS
    // A new key of the slice. Without a set given, four clusters in turn share one set, so that every
    // way is used and none is evicted.
    static function bit [41:0] pick_key(bit [8:0] top, int slice_number, int set = -1);
      bit [41:0] key;
      int        chosen;
      chosen = set;
      if (set < 0) begin
        if (open_set[slice_number] < 0 || set_count[{2'(slice_number), 8'(open_set[slice_number])}] >= 4) begin
          do begin
            open_set[slice_number] = $urandom_range(255);
          end while (set_count.exists({2'(slice_number), 8'(open_set[slice_number])}));
          set_count[{2'(slice_number), 8'(open_set[slice_number])}] = 0;
        end
        chosen = open_set[slice_number];
        set_count[{2'(slice_number), 8'(chosen)}]++;
      end
      do begin
        key = {top, 1'b0, $urandom};
        key[7:0] = 8'(chosen);
        key[9:8] = key[9:8] ^ slice_of(key) ^ 2'(slice_number);
      end while (used_key.exists(key));
      used_key[key] = 1'b1;
      return key;
    endfunction

    static function bit [39:0] random_frame();
      return {8'h0, $urandom} & ~40'h7 | 40'h8;
    endfunction

    static function bit [41:0] fresh_cluster(bit [8:0] top, int slice_number, bit [1:0] perm = 2'b11,
                                             bit [7:0] domain = 8'h3C, int set = -1);
      bit [41:0] key;
      key = pick_key(top, slice_number, set);
      map_cluster(key, 12'($urandom), random_frame(), perm, domain);
      return key;
    endfunction

    static function void unmap_page(bit [41:0] key, int page);
      bit [63:0] pte;
      pte = read_entry(pte_address(ga_of(key, page, 12'h0)));
      pte[0] = 1'b0;
      map_page(ga_of(key, page, 12'h0), pte);
    endfunction

    static function void remap_page(bit [41:0] key, int page);
      bit [63:0] pte;
      pte = read_entry(pte_address(ga_of(key, page, 12'h0)));
      pte[0] = 1'b1;
      map_page(ga_of(key, page, 12'h0), pte);
    endfunction

    // A migration: new node and frames, one page left unmapped.
    static function void migrate(bit [41:0] key);
      bit [63:0] pte;
      pte = read_entry(pte_address(ga_of(key, 0, 12'h0)));
      map_cluster(key, pte[63:52] ^ 12'h5A5, random_frame(), pte[2:1], pte[10:3]);
      unmap_page(key, $urandom_range(7));
    endfunction

    // Points the region's level-3 entry at a new leaf table that maps only this cluster.
    static function void move_leaf_table(bit [41:0] key, bit [11:0] node, bit [39:0] frame);
      bit [46:0] new_leaf;
      bit [63:0] ga;
      ga = ga_of(key, 0, 12'h0);
      new_leaf = allocate_table();
      for (int page = 0; page < 8; page++) begin
        write_entry(entry_address(new_leaf, ga_of(key, page, 12'h0), 4),
                    make_pte(1'b1, 2'b11, 8'h3C, frame + 40'(page), node));
      end
      leaf_line[entry_address(new_leaf, ga, 4) >> 6] = 1'b1;
      write_entry(entry_address(table_of(ga, 3), ga, 3), make_directory(new_leaf));
    endfunction

    // Polls IRQ_STATUS until every bit of the mask is set, then clears them.
    static task wait_events(bit [31:0] mask, string what, int timeout);
      bit [31:0] status;
      longint    start;
      start = cycle;
      status = '0;
      while ((status & mask) != mask) begin
        if (cycle - start > timeout) begin
          fail($sformatf("IRQ_STATUS %08h: %s not seen", status, what));
          return;
        end
        axi_read(REG_IRQ_STATUS, status);
      end
      axi_write(REG_IRQ_STATUS, mask);
    endtask

    // Sends one load alone and checks from the page-table reads whether it hit.
    static task expect_hit(bit [41:0] key, bit hit, string what, int page = -1);
      longint reads;
      wait_idle();
      reads = ptw_read_count;
      send(load(key, page < 0 ? int'($urandom_range(7)) : page));
      wait_idle();
      if (hit && ptw_read_count != reads) begin
        fail($sformatf("%s: cluster %011h missed, it should still be cached", what, key));
      end
      if (!hit && ptw_read_count == reads) begin
        fail($sformatf("%s: cluster %011h hit, it should have been replaced", what, key));
      end
    endtask

    static task expect_leaf_reads(bit [41:0] key, int reads, string what);
      bit [45:0] line;
      line = leaf_line_of(key);
      if (!line_reads.exists(line) || line_reads[line] != reads) begin
        fail($sformatf("%s: leaf line of cluster %011h read %0d times, %0d expected", what, key,
                       line_reads.exists(line) ? line_reads[line] : 0, reads));
      end
    endtask

    // SHOOTDOWN STEPS
    static task write_sd_key(bit [41:0] key);
      axi_write(REG_SD_KEY_LO, key[31:0]);
      axi_write(REG_SD_KEY_HI, {22'd0, key[41:32]});
    endtask

    // A STATUS read after the write response shows the command started: busy, or done already.
    static task command_shown(int busy_bit, int next_bit, int done_bit);
      bit [31:0] status;
      bit [31:0] events;
      axi_read(REG_STATUS, status);
      if (!status[busy_bit] && !status[next_bit]) begin
        axi_read(REG_IRQ_STATUS, events);
        if (!events[done_bit]) begin
          fail($sformatf("STATUS %08h after a command write shows no command started", status));
        end
      end
    endtask

    static task block_command(bit [41:0] key);
      sd_active = 1'b1;
      sd_key = key;
      sd_done_seen = 1'b0;
      sd_window = 1'b0;
      if (trace) begin
        $display("cycle %0d: block %011h", cycle, key);
      end
      axi_write(REG_CMD, CMD_BLOCK);
      command_shown(ST_BLOCK_BUSY, ST_BLOCKED, IRQ_BLOCK_DONE);
    endtask

    // Waits for block_done on irq, with only block_done and release_done enabled.
    static task block_done_wait(int timeout = 2000);
      wait_irq("block_done", timeout);
      if (key_stores.exists(sd_key) && key_stores[sd_key] > 0) begin
        fail($sformatf("block_done while %0d stores to cluster %011h are not completed", key_stores[sd_key],
                       sd_key));
      end
      sd_done_seen = 1'b1;
      sd_window = 1'b1;
      if (trace) begin
        $display("cycle %0d: block_done", cycle);
      end
      sd_window_start = cycle + DRAIN_GRACE;
      axi_expect(REG_IRQ_STATUS, 32'h1 << IRQ_BLOCK_DONE, 32'h3F & ~(32'h1 << IRQ_FAULT));
      axi_expect(REG_STATUS, (32'h1 << ST_READY) | (32'h1 << ST_BLOCKED), 32'h1F);
      axi_write(REG_IRQ_STATUS, 32'h1 << IRQ_BLOCK_DONE);
    endtask

    static task release_command(int timeout = 2000);
      sd_window = 1'b0;
      sd_done_seen = 1'b0;
      if (trace) begin
        $display("cycle %0d: release", cycle);
      end
      axi_write(REG_CMD, CMD_RELEASE);
      command_shown(ST_RELEASE_BUSY, ST_RELEASE_BUSY, IRQ_RELEASE_DONE);
      wait_irq("release_done", timeout);
      axi_expect(REG_IRQ_STATUS, 32'h1 << IRQ_RELEASE_DONE, 32'h3F & ~(32'h1 << IRQ_FAULT));
      axi_write(REG_IRQ_STATUS, 32'h1 << IRQ_RELEASE_DONE);
      axi_expect(REG_STATUS, 32'h1 << ST_READY, 32'h1F);
      sd_active = 1'b0;
    endtask

    static task shootdown(bit [41:0] key, bit move);
      write_sd_key(key);
      block_command(key);
      block_done_wait();
      if (move) begin
        migrate(key);
      end
      release_command();
    endtask

    // BACKGROUND TRAFFIC
    static task traffic(bit [41:0] keys [$], int percent, int store_percent);
      while (traffic_on) begin
        if ($urandom_range(99) < percent && west_queue.size() < 4) begin
          if ($urandom_range(1)) begin
            send_pair(any_access(keys[$urandom_range(keys.size() - 1)], store_percent),
                      any_access(keys[$urandom_range(keys.size() - 1)], store_percent));
          end else begin
            send(any_access(keys[$urandom_range(keys.size() - 1)], store_percent));
          end
        end
        @(rising);
      end
    endtask

    // Sends one request to the key in every cycle for a number of cycles.
    static task every_cycle(bit [41:0] key, int cycles);
      for (int i = 0; i < cycles; i++) begin
        send(any_access(key, 30), i % 2);
        @(rising);
      end
    endtask

    // =====================================================================================================
    // WORKLOAD: hits to different slices at two a cycle
    // The figure is the lower rate of two phases, a fixed pair of slices and random pairs. Both give a
    // slice lookups in consecutive cycles, which loads the loop of its queue credits.
    static bit [41:0] hot_keys [4][16];

    // All pairs are queued at once, so a cycle without a send is a cycle short of west credits.
    static task throughput_phase(string name, bit random_slices, int pairs, output real rate,
                                 output longint latency_max);
      longint queued;
      longint sending;
      longint span;
      wait_idle();
      measure_count = 0;
      measure_latency_max = 0;
      measure_latency_min = 0;

      for (int t = 0; t < pairs; t++) begin
        int first;
        int second;
        first = 0;
        second = 1;
        if (random_slices) begin
          first = $urandom_range(3);
          second = (first + 1 + int'($urandom_range(2))) % 4;
        end
        send_pair(any_access(hot_keys[first][$urandom_range(15)]), any_access(hot_keys[second][$urandom_range(15)]),
                  0, 1'b0, 1'b1);
      end
      queued = cycle;
      while (west_queue.size() > 0) begin
        @(rising);
      end
      sending = cycle - queued;
      wait_idle(20000);

      span = measure_last - measure_first + 1;
      rate = real'(measure_count) / real'(span);
      latency_max = measure_latency_max;
      $display("workload %s: %0d hits in %0d cycles, %0.4f a cycle, latency %0d to %0d", name, measure_count, span,
               rate, measure_latency_min, measure_latency_max);
      $display("workload %s: sender short of west credits in %0d cycles", name, sending - pairs);
      if (measure_count != 2 * pairs) begin
        fail($sformatf("workload %s: %0d hits measured, %0d sent", name, measure_count, 2 * pairs));
      end
      if (measure_latency_min != HIT_LATENCY || measure_latency_max != HIT_LATENCY) begin
        fail($sformatf("workload %s: hits to different slices took %0d to %0d cycles, not %0d", name,
                       measure_latency_min, measure_latency_max, HIT_LATENCY));
      end
    endtask

    static task test_workload();
      real    fixed_pair_rate;
      real    random_pair_rate;
      longint fixed_pair_latency;
      longint random_pair_latency;
      start_rmu(1);
      ptw_latency_min = 2;
      ptw_latency_max = 10;
      ptw_ready_percent = 90;
      for (int s = 0; s < 4; s++) begin
        for (int i = 0; i < 16; i++) begin
          hot_keys[s][i] = fresh_cluster(9'h101, s);
        end
      end
      for (int i = 0; i < 16; i++) begin
        send_pair(load(hot_keys[0][i], 0), load(hot_keys[1][i], 0));
        send_pair(load(hot_keys[2][i], 0), load(hot_keys[3][i], 0));
      end
      wait_idle();

      credit_delay_min = 0;
      credit_delay_max = 0;
      cpl_delay_min = 4;
      cpl_delay_max = 40;
      throughput_phase("slices 0 and 1", 1'b0, 2500, fixed_pair_rate, fixed_pair_latency);
      throughput_phase("random slices", 1'b1, 2500, random_pair_rate, random_pair_latency);

      $display("FIGURE lookups_per_cycle %0.4f",
               fixed_pair_rate < random_pair_rate ? fixed_pair_rate : random_pair_rate);
      $display("FIGURE hit_latency_cycles %0d",
               fixed_pair_latency > random_pair_latency ? fixed_pair_latency : random_pair_latency);
    endtask

    // =====================================================================================================
    // WALKS: walk caches, the generated cases, every fault cause, joins and sub-blocks
    static task load_cases();
      int lines;
      int vectors;
      $readmemh("tests/cases/walk_config.hex", case_config);
      $readmemh("tests/cases/walk_image.hex", case_image);
      $readmemh("tests/cases/walk_vectors.hex", case_vectors);
      root = case_config[0][46:0];
      lines = int'(case_config[1]);
      vectors = int'(case_config[2]);
      for (int i = 0; i < lines; i++) begin
        mem_line[case_image[i][557:512]] = case_image[i][511:0];
        if (case_image[i][568]) begin
          mem_error[case_image[i][557:512]] = 1'b1;
        end
        if (case_image[i][569]) begin
          leaf_line[case_image[i][557:512]] = 1'b1;
        end
      end
      $display("walk cases: %0d lines, %0d requests", lines, vectors);
    endtask

    static task send_cases();
      int vectors;
      vectors = int'(case_config[2]);
      for (int i = 0; i < vectors; i++) begin
        bit [127:0] request;
        bit [127:0] expected;
        bit [127:0] care;
        bit [127:0] mine;
        beat_t      beat;
        next_id++;
        request = with_id(case_vectors[i][127:0], next_id);
        expected = with_id(case_vectors[i][255:128], next_id);
        care = case_vectors[i][383:256];
        mine = predict(request);
        if (((mine ^ expected) & care) != 0) begin
          fail($sformatf("case %0d: bench predicts %032h, the reference model %032h", i, mine, expected));
        end
        beat = '0;
        beat.valid[i % 2] = 1'b1;
        beat.has_vector = 1'b1;
        if (i % 2 == 0) begin
          beat.hdr0 = request;
          beat.vector_exp0 = expected;
          beat.vector_care0 = care;
        end else begin
          beat.hdr1 = request;
          beat.vector_exp1 = expected;
          beat.vector_care1 = care;
        end
        beat.gap = $urandom_range(3) == 0 ? $urandom_range(6) : 0;
        west_queue.push_back(beat);
      end
    endtask

    static task expect_reads(string what, longint count_before, int reads);
      if (ptw_read_count - count_before != reads) begin
        fail($sformatf("%s took %0d page-table reads, %0d expected", what, ptw_read_count - count_before, reads));
      end
    endtask

    static task test_walks();
      bit [41:0]  first;
      bit [41:0]  neighbour;
      bit [41:0]  cousin;
      bit [41:0]  key;
      bit [41:0]  set_keys [$];
      bit [127:0] a;
      bit [127:0] b;
      bit [45:0]  line;
      longint     reads;
      mem_clear();
      load_cases();
      start_rmu(0);

      // WALK CACHES FROM COLD
      first = fresh_cluster(9'h0A0, 1);
      neighbour = key_in_slice(first ^ 42'h14, 1);
      cousin = first ^ 42'h80;
      used_key[neighbour] = 1'b1;
      used_key[cousin] = 1'b1;
      map_cluster(neighbour, 12'h0AA, random_frame(), 2'b11, 8'h3C);
      map_cluster(cousin, 12'h0AB, random_frame(), 2'b11, 8'h3C);
      reads = ptw_read_count;
      send(load(first, 2));
      wait_idle();
      expect_reads("a walk from cold caches", reads, 5);
      reads = ptw_read_count;
      send(load(neighbour, 3));
      wait_idle();
      expect_reads("a walk that hits the leaf-table cache", reads, 1);
      reads = ptw_read_count;
      send(load(cousin, 4));
      wait_idle();
      expect_reads("a walk that hits the level-3 cache", reads, 2);

      // LATENCY OF LONE HITS
      tick(10);
      send(load(first, 2), 0, 0, 1'b1);
      wait_idle();
      send(store(neighbour, 3), 1, 0, 1'b1);
      wait_idle();
      a = load(first, 5);
      b = load(neighbour, 6);
      keep_log[id_of(a)] = 1'b1;
      keep_log[id_of(b)] = 1'b1;
      send_pair(a, b);
      wait_idle();
      if (!((done_log[id_of(a)].latency == HIT_LATENCY && done_log[id_of(b)].latency == HIT_LATENCY + 1) ||
            (done_log[id_of(b)].latency == HIT_LATENCY && done_log[id_of(a)].latency == HIT_LATENCY + 1))) begin
        fail($sformatf("two hits to one slice in one cycle took %0d and %0d cycles", done_log[id_of(a)].latency,
                       done_log[id_of(b)].latency));
      end

      // REFILL ORDER: invalid way first, else the pointer, which then advances
      for (int slice_number = 0; slice_number < 4; slice_number++) begin
        bit [41:0] way_keys [$];
        int        set;
        set = $urandom_range(255);
        for (int i = 0; i < 6; i++) begin
          way_keys.push_back(fresh_cluster(9'h0A8, slice_number, 2'b11, 8'h3C, set));
        end
        unmap_page(way_keys[3], 7);
        for (int i = 0; i < 4; i++) begin
          expect_hit(way_keys[i], 1'b0, "filling an empty set", $urandom_range(6));
        end
        for (int i = 0; i < 4; i++) begin
          expect_hit(way_keys[i], 1'b1, "a full set", $urandom_range(6));
        end

        // a fill that rewrites its own way in a full set leaves the pointer
        remap_page(way_keys[3], 7);
        expect_hit(way_keys[3], 1'b0, "a page that its cached entry lacked", 7);
        expect_hit(way_keys[3], 1'b1, "the rewritten way", 7);
        axi_write(REG_IRQ_ENABLE, (32'h1 << IRQ_BLOCK_DONE) | (32'h1 << IRQ_RELEASE_DONE));
        shootdown(way_keys[2], 1'b0);
        axi_write(REG_IRQ_ENABLE, 32'h0);
        expect_hit(way_keys[4], 1'b0, "a fill into the invalidated way");
        expect_hit(way_keys[5], 1'b0, "a fill that takes the pointer's way");
        expect_hit(way_keys[1], 1'b1, "the way after the pointer");
        expect_hit(way_keys[3], 1'b1, "way 3");
        expect_hit(way_keys[4], 1'b1, "the way filled while invalid");
        expect_hit(way_keys[5], 1'b1, "the last fill");
        expect_hit(way_keys[0], 1'b0, "the first victim");
        expect_hit(way_keys[3], 1'b1, "way 3 after the second victim");
        expect_hit(way_keys[4], 1'b1, "way 2 after the second victim");
        expect_hit(way_keys[1], 1'b0, "the second victim");
        expect_hit(way_keys[4], 1'b0, "the third victim");
      end

      // GENERATED CASES
      ptw_latency_max = 30;
      ptw_ready_percent = 70;
      send_cases();
      wait_idle(20000);

      // TRANSLATION DISABLED
      axi_write(REG_CTRL, 32'h0);
      enable = 1'b0;
      send(load(first, 1));
      send(store(cousin, 1));
      send(load(fresh_cluster(9'h0A2, 2), 1));
      send(make_request(64'h0200_0000_0000_1000, OP_READ, 8'd1, 8'h3C));
      send(make_request(ga_of(first, 0, 12'hFC0), OP_READ, 8'd2, 8'h3C));
      wait_idle();
      axi_write(REG_CTRL, 32'h1);
      enable = 1'b1;

      // TWO PAGES OF ONE CLUSTER, ONE INVALID
      for (int order = 0; order < 3; order++) begin
        key = fresh_cluster(9'h0A3, order);
        unmap_page(key, 2);
        line = leaf_line_of(key);
        ptw_hold_line[line] = 1'b1;
        a = order == 2 ? store(key, 2) : load(key, 2);
        b = order == 2 ? store(key, 5) : load(key, 5);
        if (order == 1) begin
          send_pair(b, a);
        end else begin
          send_pair(a, b);
        end
        wait_line_read(line);
        tick(30);
        ptw_hold_line.delete(line);
        wait_idle();
      end

      // A REQUEST JOINS A WALK AFTER ITS PAGE WAS MAPPED
      for (int variant = 0; variant < 2; variant++) begin
        key = fresh_cluster(9'h0A4, variant + 2);
        unmap_page(key, 6);
        if (variant == 1) begin
          unmap_page(key, 1);
        end
        line = leaf_line_of(key);
        ptw_hold_line[line] = 1'b1;
        send(load(key, 1));
        wait_line_read(line);
        remap_page(key, 6);
        send(load(key, 6));
        send(store(key, 6));
        tick(40);
        ptw_hold_line.delete(line);
        wait_idle();
      end

      // AN UPPER-LEVEL ENTRY INVALID, SEVERAL WAITERS
      key = fresh_cluster(9'h0A5, 3);
      write_entry(entry_address(table_of(ga_of(key, 0, 12'h0), 2), ga_of(key, 0, 12'h0), 2), 64'h0);
      line = entry_address(table_of(ga_of(key, 0, 12'h0), 2), ga_of(key, 0, 12'h0), 2) >> 6;
      ptw_hold_line[line] = 1'b1;
      send(load(key, 0));
      send(load(key, 3));
      send(store(key, 7));
      wait_line_read(line);
      tick(20);
      ptw_hold_line.delete(line);
      wait_idle();

      // A READ ERROR ON EVERY WALK CONTEXT
      // Every context holds a walk at once, and each walk's leaf read returns an error.
      begin
        bit [41:0] broken [$];
        for (int i = 0; i < WALKS; i++) begin
          broken.push_back(fresh_cluster(9'h0A9, i % 4));
          mem_error[leaf_line_of(broken[i])] = 1'b1;
          ptw_hold_line[leaf_line_of(broken[i])] = 1'b1;
          send(load(broken[i], i % 8));
        end
        foreach (broken[i]) begin
          wait_line_read(leaf_line_of(broken[i]));
        end
        foreach (broken[i]) begin
          ptw_hold_line.delete(leaf_line_of(broken[i]));
        end
        wait_idle();
      end

      // VALID PAGES THAT ARE NOT CONTIGUOUS
      key = fresh_cluster(9'h0A6, 0);
      for (int page = 0; page < 8; page++) begin
        if (page != 1 && page != 6) begin
          unmap_page(key, page);
        end
      end
      map_page(ga_of(key, 6, 12'h0), make_pte(1'b1, 2'b11, 8'h3C, random_frame(), 12'h666));
      for (int round = 0; round < 6; round++) begin
        send_pair(any_access(key, 30) & ~(128'h7 << 12) | (128'h1 << 12),
                  any_access(key, 30) & ~(128'h7 << 12) | (128'h6 << 12), $urandom_range(4));
      end
      wait_idle();

      // ONE SET, MORE CLUSTERS THAN WAYS
      for (int i = 0; i < 6; i++) begin
        set_keys.push_back(fresh_cluster(9'h0A7, 3, 2'b11, 8'h3C, 8'h5D));
      end
      foreach (set_keys[i]) begin
        send(load(set_keys[i], i));
        wait_idle();
      end
      for (int i = 0; i < 30; i++) begin
        send(any_access(set_keys[$urandom_range(5)]), -1, $urandom_range(3));
      end
      wait_idle();

      // EVERY INDEX BIT OF THE WALK CACHES
      // Two clusters with one cache tag and one index bit apart must not share an entry. One
      // leaf-table index bit apart, the second walk still hits the level-3 cache and reads two
      // lines; one level-3 index bit apart, it reads all five.
      for (int index_bit = 0; index_bit < 16; index_bit++) begin
        bit [41:0] other;
        bit        level3;
        level3 = index_bit >= 8;
        key = fresh_cluster(9'h170 + 9'(index_bit), index_bit % 4);
        other = key_in_slice(key ^ (42'h1 << (level3 ? 7 + index_bit : 6 + index_bit)), (index_bit + 1) % 4);
        used_key[other] = 1'b1;
        map_cluster(other, 12'($urandom), random_frame(), 2'b11, 8'h3C);
        reads = ptw_read_count;
        send(load(key, 0));
        wait_idle();
        expect_reads("a walk from cold caches", reads, 5);
        reads = ptw_read_count;
        send(load(other, 1));
        wait_idle();
        expect_reads($sformatf("a walk with GA bit %0d flipped", level3 ? 22 + index_bit : 21 + index_bit), reads,
                     level3 ? 5 : 2);
      end
    endtask

    // =====================================================================================================
    // INVALID DIRECTORY ENTRIES WITH ADDRESS BITS SET
    // An invalid entry is unmapped whatever its address field holds, so bit 49 must not make it a walk
    // error.
    static task expect_unmapped(bit [63:0] ga, int reads, string what);
      bit [127:0] request;
      bit [127:0] result;
      longint     count;
      request = make_request(ga, OP_READ, 8'd1, 8'h3C);
      keep_log[id_of(request)] = 1'b1;
      count = ptw_read_count;
      send(request);
      wait_idle();

      result = done_log[id_of(request)].result;
      $display("%s: fault %0d cause %0d after %0d page-table reads", what, result[116], result[119:117],
               ptw_read_count - count);
      if (!result[116] || result[119:117] != CAUSE_UNMAPPED) begin
        fail($sformatf("%s: fault %0d cause %0d, not unmapped", what, result[116], result[119:117]));
      end
      expect_reads(what, count, reads);

      wait_irq("fault", 20);
      fault_log_check(request, CAUSE_UNMAPPED);
      axi_write(REG_IRQ_STATUS, 32'h1 << IRQ_FAULT);
      tick(4);
    endtask

    static task test_invalid_directory();
      bit [41:0] key;
      bit [63:0] ga;
      start_rmu(0);
      clear_irq_status();
      axi_write(REG_IRQ_ENABLE, 32'h1 << IRQ_FAULT);
      for (int level = 0; level < 4; level++) begin
        key = fresh_cluster(9'h0C0 + 9'(level), level);
        ga = ga_of(key, level + 1, 12'h240);
        write_entry(entry_address(table_of(ga, level), ga, level), 64'h0002_0000_0012_3000);
        expect_unmapped(ga, level + 1, $sformatf("invalid entry at level %0d", level));
      end

      // the last walk cached its level-3 table, so this one reads the level-3 line alone
      expect_unmapped(ga_of(key, 0, 12'h0), 1, "invalid entry at level 3, from the level-3 cache");
      axi_write(REG_IRQ_ENABLE, 32'h0);
    endtask

    // =====================================================================================================
    // SEARCH TABLE: full table, count limit, completion errors, completions after a reset
    static task fill_table(int slice_number, int count, output bit [41:0] keys [$]);
      keys.delete();
      for (int i = 0; i < count; i++) begin
        keys.push_back(fresh_cluster(9'h0B0, slice_number));
        send(load(keys[i], 0));
      end
      wait_idle();
      foreach (keys[i]) begin
        cpl_hold_key[keys[i]] = 1'b1;
      end
    endtask

    // Sends the oldest held completion of a key on its own.
    static function bit [7:0] complete_one(bit [41:0] key);
      foreach (cpl_queue[i]) begin
        if (cpl_queue[i].key == key) begin
          bit [7:0] handle;
          handle = cpl_queue[i].handle;
          cpl_queue.delete(i);
          cpl_inject.push_back(handle);
          handle_count[handle]--;
          key_stores[key]--;
          return handle;
        end
      end
      fail($sformatf("no completion of cluster %011h to send", key));
      return '0;
    endfunction

    // An entry index of the slice that no store in flight holds.
    static function bit [7:0] idle_handle(int slice_number);
      for (int entry = 0; entry < ST_ENTRIES; entry++) begin
        bit [7:0] handle;
        handle = {2'(slice_number), 6'(entry)};
        if (!handle_count.exists(handle) || handle_count[handle] == 0) begin
          return handle;
        end
      end
      return {2'(slice_number), 6'd0};
    endfunction

    static task expect_cpl_error(string what, bit expected);
      bit [31:0] status;
      tick(20);
      axi_read(REG_IRQ_STATUS, status);
      if (status[IRQ_CPL_ERROR] != expected) begin
        fail($sformatf("%s: IRQ_STATUS.cpl_error is %0d", what, status[IRQ_CPL_ERROR]));
      end
      if (expected && !irq_level) begin
        fail($sformatf("%s: irq low with cpl_error enabled", what));
      end
      axi_write(REG_IRQ_STATUS, 32'h1 << IRQ_CPL_ERROR);
      tick(4);
      if (irq_level) begin
        fail($sformatf("%s: irq still high after cpl_error was cleared", what));
      end
    endtask

    // Stores to a full table's worth of new clusters in one slice must all pass: no entry is stuck.
    static task table_is_free(int slice_number, string what);
      bit [41:0] keys [$];
      longint    count_before;
      fill_table(slice_number, ST_ENTRIES, keys);
      count_before = received_count;
      foreach (keys[i]) begin
        send(store(keys[i], i % 8));
      end
      wait_received(count_before + ST_ENTRIES, 600);
      if (received_count < count_before + ST_ENTRIES) begin
        fail($sformatf("%s: a slice stalls with %0d new clusters", what, ST_ENTRIES));
      end
      foreach (keys[i]) begin
        cpl_hold_key.delete(keys[i]);
      end
      wait_idle();
    endtask

    static task test_table_full();
      bit [41:0] keys [$];
      bit [41:0] extra;
      bit [41:0] single [$];
      bit [7:0]  freed;
      bit [7:0]  handles [$];
      longint    count_before;
      start_rmu(1);
      clear_irq_status();
      axi_write(REG_IRQ_ENABLE, (32'h1 << IRQ_CPL_ERROR) | (32'h1 << IRQ_BLOCK_DONE) | (32'h1 << IRQ_RELEASE_DONE));

      // A STORE TO A NEW CLUSTER WHEN EVERY ENTRY IS TAKEN
      fill_table(2, ST_ENTRIES + 1, keys);
      extra = keys.pop_back();
      count_before = received_count;
      foreach (keys[i]) begin
        send(store(keys[i], i % 8), -1, $urandom_range(2));
      end
      wait_received(count_before + ST_ENTRIES, 800);
      send(store(extra, 3), 0);
      send(load(keys[0], 1), 0);
      tick(150);
      if (pending.num() != 2) begin
        fail($sformatf("a store to cluster %0d of a full table did not stall its slice (%0d waiting)",
                       ST_ENTRIES + 1, pending.num()));
      end
      freed = complete_one(keys[5]);
      wait_received(count_before + ST_ENTRIES + 2, 600);
      if (last_handle[extra] != freed) begin
        fail($sformatf("the stalled store took handle %02h, the freed entry is %02h", last_handle[extra], freed));
      end
      foreach (keys[i]) begin
        cpl_hold_key.delete(keys[i]);
      end
      cpl_hold_key.delete(extra);
      wait_idle();
      tick(50);

      // 64 STORES TO ONE CLUSTER, IN EACH SLICE
      // Once 63 stores are in flight, each round sends one more store, which waits at S1 for a
      // count, and enough loads behind it to fill the slice's queue. They must all wait for a
      // completion. Every round moves the queue's ring on by one place.
      for (int slice_number = 0; slice_number < 4; slice_number++) begin
        fill_table(slice_number, 1, single);
        count_before = received_count;
        for (int i = 0; i < COUNT_MAX; i++) begin
          send(store(single[0], i % 8));
        end
        wait_received(count_before + COUNT_MAX, 2000);
        for (int round = 0; round < SLICE_QUEUE; round++) begin
          count_before = received_count;
          send(store(single[0], round));
          for (int i = 0; i < SLICE_QUEUE - 1; i++) begin
            send(load(single[0], i));
          end
          tick(60);
          if (received_count != count_before) begin
            fail($sformatf("slice %0d: %0d requests passed a store that waits for its count", slice_number,
                           received_count - count_before));
          end
          freed = complete_one(single[0]);
          wait_received(count_before + SLICE_QUEUE, 300);
        end
        cpl_hold_key.delete(single[0]);
        wait_idle();
        tick(60);
      end

      // 63 STORES ON EVERY ENTRY
      // Each slice covers a quarter of the entries: slice k first holds one store on each entry
      // below its quarter, so that its heavy clusters take the entries of that quarter.
      begin
        bit [41:0] pads [$];
        bit [41:0] heavy [$];
        int        per;
        per = (ST_ENTRIES + 3) / 4;
        for (int slice_number = 0; slice_number < 4; slice_number++) begin
          for (int i = 0; i < per * slice_number && i < ST_ENTRIES; i++) begin
            pads.push_back(fresh_cluster(9'h0B3, slice_number));
          end
        end
        for (int i = 0; i < per; i++) begin
          for (int slice_number = 0; slice_number < 4; slice_number++) begin
            if (per * slice_number + i < ST_ENTRIES) begin
              heavy.push_back(fresh_cluster(9'h0B3, slice_number));
            end
          end
        end
        foreach (pads[i]) begin
          send(load(pads[i], 0));
          cpl_hold_key[pads[i]] = 1'b1;
        end
        foreach (heavy[i]) begin
          send(load(heavy[i], 0));
          cpl_hold_key[heavy[i]] = 1'b1;
        end
        wait_idle();
        foreach (pads[i]) begin
          send(store(pads[i], i % 8));
        end
        wait_idle();
        count_before = received_count;
        for (int round = 0; round < COUNT_MAX; round++) begin
          for (int i = 0; i < heavy.size(); i += 2) begin
            if (i + 1 < heavy.size()) begin
              send_pair(store(heavy[i], round % 8), store(heavy[i + 1], (round + 3) % 8));
            end else begin
              send(store(heavy[i], round % 8));
            end
          end
        end
        wait_received(count_before + COUNT_MAX * heavy.size(), 4000);
        foreach (heavy[i]) begin
          if (key_stores[heavy[i]] != COUNT_MAX) begin
            fail($sformatf("cluster %011h holds %0d stores in flight, %0d expected", heavy[i],
                           key_stores[heavy[i]], COUNT_MAX));
          end
        end
        foreach (pads[i]) begin
          cpl_hold_key.delete(pads[i]);
        end
        foreach (heavy[i]) begin
          cpl_hold_key.delete(heavy[i]);
        end
        wait_idle(4000);
        tick(60);
      end

      // TWO STORES ON EVERY ENTRY OF EVERY SLICE
      // Each entry holds two stores of one cluster, first with random keys and then with the
      // complement of the key that the entry held, so that every key bit of every entry's compare
      // is seen at both values. The first stores go in order on one lane.
      begin
        bit [41:0] entry_key [bit [7:0]];
        for (int round = 0; round < 2; round++) begin
          bit [41:0] keys_now [$];
          for (int slice_number = 0; slice_number < 4; slice_number++) begin
            for (int i = 0; i < ST_ENTRIES; i++) begin
              bit [41:0] key;
              key = {10'($urandom), $urandom};
              if (round == 1 && entry_key.exists({2'(slice_number), 6'(i)})) begin
                key = ~entry_key[{2'(slice_number), 6'(i)}];
              end
              key = key_in_slice(key, slice_number);
              while (used_key.exists(key)) begin
                key = key_in_slice(key ^ 42'h4, slice_number);
              end
              used_key[key] = 1'b1;
              map_cluster(key, 12'($urandom), random_frame(), 2'b11, 8'h3C);
              keys_now.push_back(key);
              cpl_hold_key[key] = 1'b1;
              send(load(key, i % 8));
            end
          end
          wait_idle(4000);
          foreach (keys_now[i]) begin
            send(store(keys_now[i], 1), 0);
          end
          foreach (keys_now[i]) begin
            send(store(keys_now[i], 6));
          end
          wait_idle(4000);
          foreach (keys_now[i]) begin
            if (key_stores[keys_now[i]] != 2) begin
              fail($sformatf("cluster %011h holds %0d stores in flight, 2 expected", keys_now[i],
                             key_stores[keys_now[i]]));
            end
            entry_key[last_handle[keys_now[i]]] = keys_now[i];
            cpl_hold_key.delete(keys_now[i]);
          end
          wait_idle(4000);
        end
      end

      // COMPLETIONS OF A ZERO COUNT AND BEYOND THE TABLE
      cpl_inject.push_back(freed);
      expect_cpl_error("completion of a zero count", 1'b1);
      cpl_inject.push_back({2'd1, 6'(ST_ENTRIES + 8)});
      expect_cpl_error("completion beyond the table", 1'b1);
      cpl_inject.push_back({2'd3, 6'd63});
      expect_cpl_error("completion of entry 63", 1'b1);
      expect_cpl_error("no completion", 1'b0);

      // STORES THAT MISS OR FAULT ARE UNDONE, ON EVERY ENTRY
      // Each store misses first, so its count is undone, then hits and keeps its entry, so that the
      // next miss undoes another entry.
      begin
        bit [41:0] cold [$];
        for (int i = 0; i < 8; i++) begin
          cold.push_back(fresh_cluster(9'h0B2, 0, 2'b01));
          send(store(cold[i], i), -1, $urandom_range(2));
        end
        wait_idle();
        cold.delete();
        for (int i = 0; i < ST_ENTRIES; i++) begin
          cold.push_back(fresh_cluster(9'h0B2, 0));
          cpl_hold_key[cold[i]] = 1'b1;
          send(store(cold[i], i % 8));
          wait_idle();
        end
        foreach (cold[i]) begin
          cpl_hold_key.delete(cold[i]);
        end
        wait_idle();
        table_is_free(0, "after stores that missed or faulted");
      end

      // A GOOD AND A BAD COMPLETION IN ONE CYCLE, THEN A BLOCK WAITS ONLY FOR THE REAL STORE
      fill_table(3, 2, single);
      send(store(single[0], 1));
      send(store(single[1], 2));
      wait_idle();
      cpl_inject.push_back(idle_handle(3));
      cpl_hold_key.delete(single[0]);
      expect_cpl_error("a bad completion beside a good one", 1'b1);
      write_sd_key(single[0]);
      block_command(single[0]);
      block_done_wait(300);
      release_command();
      write_sd_key(single[1]);
      block_command(single[1]);
      cpl_inject.push_back(idle_handle(3));
      expect_cpl_error("a bad completion during a block", 1'b1);
      tick(100);
      axi_expect(REG_IRQ_STATUS, 32'h0, 32'h1 << IRQ_BLOCK_DONE);
      cpl_hold_key.delete(single[1]);
      block_done_wait(300);
      release_command();
      table_is_free(3, "after bad completions");

      // A BLOCK ON EVERY ENTRY WAITS FOR THAT ENTRY'S STORE
      // Slice 1 owned none of the keys blocked above. Each of its entries holds one store, and the
      // blocks go in entry order, so each must wait for its own completion and for no later entry.
      fill_table(1, ST_ENTRIES, single);
      foreach (single[i]) begin
        send(store(single[i], i % 8));
      end
      wait_idle();
      for (int entry = 0; entry < ST_ENTRIES; entry++) begin
        bit [41:0] owner_key;
        bit        found;
        found = 1'b0;
        foreach (single[i]) begin
          if (last_handle[single[i]] == {2'd1, 6'(entry)}) begin
            owner_key = single[i];
            found = 1'b1;
          end
        end
        if (!found) begin
          fail($sformatf("no store of slice 1 took entry %0d", entry));
          break;
        end
        write_sd_key(owner_key);
        block_command(owner_key);
        tick(40);
        if (irq_level) begin
          fail($sformatf("block_done while the store on entry %0d is not completed", entry));
        end
        cpl_hold_key.delete(owner_key);
        block_done_wait(300);
        release_command();
      end
      table_is_free(1, "after a block on every entry");

      // COMPLETIONS FROM BEFORE A RESET
      fill_table(1, 8, single);
      foreach (single[i]) begin
        send(store(single[i], i));
      end
      wait_idle();
      foreach (single[i]) begin
        handles.push_back(last_handle[single[i]]);
      end
      reset_rmu(0);
      foreach (single[i]) begin
        cpl_hold_key.delete(single[i]);
      end
      cpl_inject.push_back(handles[0]);
      cpl_inject.push_back(handles[1]);
      tick(2);
      cpl_inject.push_back(handles[2]);
      tick(18);
      cpl_inject.push_back(handles[3]);
      cpl_inject.push_back(handles[4]);
      configure();
      axi_write(REG_IRQ_ENABLE, (32'h1 << IRQ_CPL_ERROR) | (32'h1 << IRQ_BLOCK_DONE) | (32'h1 << IRQ_RELEASE_DONE));
      wait_ready();
      expect_cpl_error("completions in the first cycles after a reset", 1'b1);
      table_is_free(1, "after completions from count_before a reset");
      extra = fresh_cluster(9'h0B1, 1);
      send(load(extra, 0));
      wait_idle();
      write_sd_key(extra);
      block_command(extra);
      block_done_wait(200);
      release_command();
    endtask

    // =====================================================================================================
    // BACK-PRESSURE: every walk busy, replay buffer full, east credits withheld
    static task test_backpressure();
      bit [41:0] keys [$];
      bit [41:0] hammer [$];
      longint    count_before;
      longint    lane_count_before [2];
      start_rmu(0);
      for (int i = 0; i < 100; i++) begin
        keys.push_back(fresh_cluster(9'h0C0 + 9'(i % 4), i % 4));
      end

      // MISSES WITH EVERY READ HELD
      ptw_hold_all = 1'b1;
      count_before = sent_count;
      for (int i = 0; i < 100; i += 2) begin
        send_pair(load(keys[i], i % 8), load(keys[i + 1], (i + 3) % 8));
      end
      tick(500);
      if (ptw_reads.size() != WALKS) begin
        fail($sformatf("%0d walks reading with every response held, %0d expected", ptw_reads.size(), WALKS));
      end
      if (sent_count - count_before != SLOTS + 2 * WEST_CREDITS) begin
        fail($sformatf("%0d misses taken count_before the west link stopped, %0d expected (replay buffer and FIFOs)",
                       sent_count - count_before, SLOTS + 2 * WEST_CREDITS));
      end
      if (received_count != 0) begin
        fail("a header left while every walk was held");
      end
      ptw_hold_all = 1'b0;
      wait_idle(8000);
      foreach (keys[i]) begin
        expect_leaf_reads(keys[i], 1, "one miss a cluster");
      end

      // NO EAST CREDITS
      xlt_credit_hold = 1'b1;
      lane_count_before[0] = lane_received[0];
      lane_count_before[1] = lane_received[1];
      for (int i = 0; i < 60; i += 2) begin
        send_pair(any_access(keys[i]), any_access(keys[i + 1]));
      end
      tick(300);
      for (int lane = 0; lane < 2; lane++) begin
        if (lane_received[lane] - lane_count_before[lane] != EAST_CREDITS) begin
          fail($sformatf("lane %0d sent %0d headers on %0d east credits", lane, lane_received[lane] -
                         lane_count_before[lane], EAST_CREDITS));
        end
      end
      xlt_credit_hold = 1'b0;
      wait_idle();

      // MISSES AND HITS WITH FEW CREDITS AND SLOW MEMORY
      credit_delay_min = 10;
      credit_delay_max = 40;
      ptw_latency_min = 20;
      ptw_latency_max = 80;
      ptw_ready_percent = 30;
      for (int i = 0; i < 100; i++) begin
        keys.push_back(fresh_cluster(9'h0C4 + 9'(i % 4), i % 4));
      end
      for (int i = 0; i < 200; i += 2) begin
        send_pair(any_access(keys[$urandom_range(199)]), any_access(keys[$urandom_range(199)]));
      end
      wait_idle(20000);

      // ONE SLICE: replays and new lookups compete for its queue credits
      credit_delay_min = 0;
      credit_delay_max = 2;
      ptw_latency_min = 1;
      ptw_latency_max = 4;
      ptw_ready_percent = 100;
      for (int i = 0; i < 60; i++) begin
        hammer.push_back(fresh_cluster(9'h0C8, 3));
      end
      for (int i = 0; i < 3; i += 1) begin
        hammer.push_back(keys[4 * i + 3]);
      end
      for (int i = 0; i < 300; i += 2) begin
        send_pair(any_access(hammer[$urandom_range(hammer.size() - 1)]),
                  any_access(hammer[$urandom_range(hammer.size() - 1)]));
      end
      wait_idle(20000);
    endtask

    // =====================================================================================================
    // MISS BURST: two misses a cycle from the first credit after reset
    static task test_miss_burst();
      bit [41:0] keys [$];
      for (int i = 0; i < 128; i++) begin
        keys.push_back(fresh_cluster(9'h0D0, i % 4));
      end
      reset_rmu(1);
      ptw_latency_min = 3;
      ptw_latency_max = 20;
      ptw_ready_percent = 90;
      for (int i = 0; i < 128; i += 2) begin
        send_pair(any_access(keys[i]), any_access(keys[i + 1]));
      end
      configure();
      wait_idle(8000);
      if (west_first_send != west_first_credit) begin
        fail("the first header did not leave in the cycle its credit arrived");
      end

      // the same clusters again: two misses a cycle to pages not yet seen, and hits
      for (int i = 0; i < 128; i += 2) begin
        send_pair(any_access(keys[i]), any_access(keys[i + 1]));
      end
      wait_idle(8000);
    endtask

    // =====================================================================================================
    // SHOOTDOWN
    static task test_shootdown();
      bit [41:0] key;
      bit [41:0] keys [$];
      bit [41:0] walking [$];
      bit [45:0] line;
      int        offsets [$] = '{-16, -8, -4, -2, 0, 2, 4, 8, 16};
      start_rmu(1);
      clear_irq_status();
      axi_write(REG_IRQ_ENABLE, (32'h1 << IRQ_BLOCK_DONE) | (32'h1 << IRQ_RELEASE_DONE));
      key = fresh_cluster(9'h0E0, 1);
      keys.push_back(key);
      for (int i = 0; i < 7; i++) begin
        keys.push_back(fresh_cluster(9'h0E0, i % 4));
      end
      foreach (keys[i]) begin
        send(load(keys[i], 0));
      end
      wait_idle();

      // STORES, WALKS AND FILLS IN FLIGHT
      cpl_hold_key[key] = 1'b1;
      for (int i = 0; i < 6; i++) begin
        walking.push_back(fresh_cluster(9'h0E1, i % 4));
        ptw_hold_line[leaf_line_of(walking[i])] = 1'b1;
        send(load(walking[i], i));
      end
      traffic_on = 1'b1;
      fork
        traffic(keys, 60, 40);
      join_none
      for (int i = 0; i < 4; i++) begin
        send(store(key, i));
      end
      write_sd_key(key);
      tick(20);
      if (!key_stores.exists(key) || key_stores[key] == 0) begin
        fail("no store to the cluster in flight at the block");
      end
      block_command(key);
      tick(100);
      if (irq_level) begin
        fail("block_done count_before the stores to the cluster completed");
      end
      axi_expect(REG_STATUS, (32'h1 << ST_READY) | (32'h1 << ST_BLOCK_BUSY), 32'h1F);
      cpl_hold_key.delete(key);
      foreach (walking[i]) begin
        ptw_hold_line.delete(leaf_line_of(walking[i]));
      end
      block_done_wait();
      tick(60);
      migrate(key);
      fork
        every_cycle(key, 40);
      join_none
      tick(10);
      release_command();
      traffic_on = 1'b0;
      wait_idle();

      // A WALK THAT A BLOCK MADE STALE WRITES NO WALK CACHE
      begin
        bit [41:0]  cold_key;
        bit [41:0]  cousin_key;
        bit [45:0]  level3_line;      // its response comes after the block
        bit [127:0] probe_hdr;
        longint     reads;
        cold_key = fresh_cluster(9'h0E3, 2);
        cousin_key = key_in_slice(cold_key ^ 42'h8, 1);
        used_key[cousin_key] = 1'b1;
        map_cluster(cousin_key, 12'h0E4, random_frame(), 2'b11, 8'h3C);
        level3_line = entry_address(table_of(ga_of(cold_key, 0, 12'h0), 3), ga_of(cold_key, 0, 12'h0), 3) >> 6;
        ptw_hold_line[level3_line] = 1'b1;
        send(load(cold_key, 1));
        wait_line_read(level3_line);
        write_sd_key(cold_key);
        block_command(cold_key);
        block_done_wait();
        ptw_hold_line.delete(level3_line);
        while (ptw_reads.size() > 0) begin
          @(rising);
        end
        tick(20);
        reads = ptw_read_count;
        probe_hdr = load(cousin_key, 2);
        keep_log[id_of(probe_hdr)] = 1'b1;
        send(probe_hdr);
        while (!done_log.exists(id_of(probe_hdr))) begin
          @(rising);
        end
        expect_reads("a walk beside one that a block made stale", reads, 2);
        release_command();
        wait_idle();
      end

      // A FILL OFFERED BEFORE THE BLOCK, QUEUED BEHIND OTHER FILLS OF ITS SLICE
      // Fifteen fills of one slice go first, so the blocked cluster's fill can still wait for the
      // slice when the release comes, and must not land then with the old mapping.
      for (int delay = 0; delay < 25; delay += 6) begin
        bit [41:0] others [$];
        bit [41:0] late_key;
        int        slice_number;
        slice_number = delay % 4;
        late_key = fresh_cluster(9'h0E4, slice_number);
        ptw_hold_line[leaf_line_of(late_key)] = 1'b1;
        for (int i = 0; i < WALKS - 1; i++) begin
          others.push_back(fresh_cluster(9'h0E5, slice_number));
          ptw_hold_line[leaf_line_of(others[i])] = 1'b1;
          send(load(others[i], i % 8));
        end
        send(load(late_key, 4));
        send(store(late_key, 6));
        foreach (others[i]) begin
          wait_line_read(leaf_line_of(others[i]));
        end
        wait_line_read(leaf_line_of(late_key));
        write_sd_key(late_key);
        ptw_latency_min = 1;
        ptw_latency_max = 2;
        foreach (others[i]) begin
          ptw_hold_line.delete(leaf_line_of(others[i]));
        end
        while (ptw_reads.size() > 1) begin
          @(rising);
        end
        ptw_hold_line.delete(leaf_line_of(late_key));
        while (ptw_reads.size() > 0) begin
          @(rising);
        end
        tick(delay);
        block_command(late_key);
        block_done_wait();
        migrate(late_key);
        release_command();
        every_cycle(late_key, 20);
        wait_idle();
      end
      ptw_latency_min = 2;
      ptw_latency_max = 20;

      // A WALK OF THE CLUSTER LIVE AT THE BLOCK, ITS FILL BEFORE OR AFTER
      foreach (offsets[i]) begin
        int offset;
        offset = offsets[i];
        key = fresh_cluster(9'h0E2, i % 4);
        line = leaf_line_of(key);
        ptw_hold_line[line] = 1'b1;
        send(load(key, 3));
        wait_line_read(line);
        send(store(key, 1));
        send(load(key, 5));
        write_sd_key(key);
        tick(20);
        fork
          begin
            tick(20 + offset);
            ptw_hold_line.delete(line);
          end
        join_none
        tick(20);
        block_command(key);
        block_done_wait();
        migrate(key);
        fork
          every_cycle(key, 30);
        join_none
        tick(10);
        release_command();
        wait_idle();
      end

      // A BLOCK ON EVERY WALK CONTEXT
      // Sixteen walks wait for their leaf lines while each cluster is shot down and moved. Every
      // context must turn stale and drop its old line, and its request walks again.
      begin
        bit [41:0] moved [$];
        for (int i = 0; i < WALKS; i++) begin
          moved.push_back(fresh_cluster(9'h0E6, i % 4));
          ptw_hold_line[leaf_line_of(moved[i])] = 1'b1;
          send(load(moved[i], i % 8));
        end
        foreach (moved[i]) begin
          wait_line_read(leaf_line_of(moved[i]));
        end
        foreach (moved[i]) begin
          shootdown(moved[i], 1'b1);
        end
        foreach (moved[i]) begin
          ptw_hold_line.delete(leaf_line_of(moved[i]));
        end
        wait_idle();
        foreach (moved[i]) begin
          expect_leaf_reads(moved[i], 2, "a walk that a block made stale, then its retry");
        end
      end
    endtask

    // =====================================================================================================
    // AXI4-LITE REGISTERS, BOTH PHASES OF axi_clk_en AFTER A RESET
    static task check_rw(bit [11:0] addr, bit [31:0] writable);
      bit [31:0] value;
      value = '0;
      axi_expect(addr, 32'h0);
      for (int i = 0; i < 5; i++) begin
        bit [31:0] data;
        bit [3:0]  strb;
        data = $urandom;
        strb = i == 0 ? 4'hF : 4'($urandom);
        for (int byte_index = 0; byte_index < 4; byte_index++) begin
          if (strb[byte_index]) begin
            value[8 * byte_index +: 8] = data[8 * byte_index +: 8];
          end
        end
        value &= writable;
        axi_write(addr, data, strb);
        axi_expect(addr, value);
      end
      axi_write(addr, 32'hFFFF_FFFF);
      axi_expect(addr, writable);
      axi_write(addr, 32'h0, 4'h0);
      axi_expect(addr, writable);
      axi_write(addr, 32'h0);
      axi_expect(addr, 32'h0);
    endtask

    static task check_ro(bit [11:0] addr);
      bit [31:0] count_before;
      axi_read(addr, count_before);
      axi_write(addr, ~count_before);
      axi_expect(addr, count_before);
    endtask

    static task register_suite();
      axi_expect(REG_ID, ID_VALUE);
      check_ro(REG_ID);
      check_rw(REG_CTRL, 32'h1);
      check_rw(REG_ROOT_LO, 32'hFFFF_F000);
      check_rw(REG_ROOT_HI, 32'h0000_7FFF);
      check_rw(REG_SD_KEY_LO, 32'hFFFF_FFFF);
      check_rw(REG_SD_KEY_HI, 32'h0000_03FF);
      check_rw(REG_IRQ_ENABLE, 32'h0000_003F);
      axi_expect(REG_CMD, 32'h0);
      axi_expect(REG_IRQ_STATUS, 32'h0);
      axi_expect(REG_FAULT_LO, 32'h0);
      axi_expect(REG_FAULT_HI, 32'h0);
      axi_expect(REG_FAULT_INFO, 32'h0);
      check_ro(REG_FAULT_LO);
      check_ro(REG_FAULT_INFO);
      foreach (unmapped[i]) begin
        axi_write(unmapped[i], 32'hFFFF_FFFF);
        axi_expect(unmapped[i], 32'h0);
      end
    endtask

    static task expect_cmd_error(string what);
      bit [31:0] status;
      tick(12);
      axi_read(REG_IRQ_STATUS, status);
      if (!status[IRQ_CMD_ERROR]) begin
        fail($sformatf("%s: no cmd_error", what));
      end
      axi_write(REG_IRQ_STATUS, 32'h1 << IRQ_CMD_ERROR);
    endtask

    static task fault_log_check(bit [127:0] hdr, bit [2:0] cause);
      axi_expect(REG_FAULT_LO, hdr[31:0]);
      axi_expect(REG_FAULT_HI, {12'd0, hdr[51:32]});
      axi_expect(REG_FAULT_INFO, {1'b1, 3'd0, hdr[99:88], hdr[87:76], 1'b0, cause});
    endtask

    static task test_axi();
      bit [31:0]  data;
      bit [41:0]  key;
      bit [127:0] first;
      bit [127:0] second;
      for (int phase = 0; phase < 2; phase++) begin
        reset_rmu(phase);
        axi_expect(REG_ID, ID_VALUE);
        axi_expect(REG_STATUS, 32'h0, 32'h1F);
        axi_write(REG_CMD, CMD_FLUSH);
        axi_expect(REG_STATUS, 32'h0, 32'h1F);
        axi_expect(REG_IRQ_STATUS, 32'h1 << IRQ_CMD_ERROR);
        axi_write(REG_IRQ_STATUS, 32'h1 << IRQ_CMD_ERROR);
        register_suite();
        configure();
        wait_ready();
        axi_expect(REG_STATUS, 32'h1 << ST_READY, 32'h1F);

        // W1C AND IRQ
        axi_write(REG_CMD, CMD_RELEASE);
        tick(12);
        axi_expect(REG_IRQ_STATUS, 32'h1 << IRQ_CMD_ERROR);
        if (irq_level) begin
          fail("irq high with every status bit disabled");
        end
        axi_write(REG_IRQ_ENABLE, 32'h1 << IRQ_CMD_ERROR);
        tick(4);
        if (!irq_level) begin
          fail("irq low with cmd_error set and enabled");
        end
        axi_write(REG_IRQ_STATUS, 32'h0);
        axi_write(REG_IRQ_STATUS, 32'hFFFF_FFFF, 4'h0);
        axi_write(REG_IRQ_STATUS, 32'hFFFF_FF00, 4'hE);
        axi_expect(REG_IRQ_STATUS, 32'h1 << IRQ_CMD_ERROR);
        axi_write(REG_IRQ_ENABLE, 32'h0);
        tick(4);
        if (irq_level) begin
          fail("irq high after its enable was cleared");
        end
        axi_write(REG_IRQ_ENABLE, 32'h3F);
        tick(4);
        if (!irq_level) begin
          fail("irq low after the enable was set again");
        end
        axi_write(REG_IRQ_STATUS, 32'h1 << IRQ_CMD_ERROR, 4'h1);
        axi_expect(REG_IRQ_STATUS, 32'h0);
        tick(4);
        if (irq_level) begin
          fail("irq high after the status was cleared");
        end

        // COMMAND ERRORS
        axi_write(REG_IRQ_ENABLE, 32'h0);
        axi_write(REG_CMD, 32'h0);
        axi_write(REG_CMD, CMD_FLUSH, 4'hE);
        tick(12);
        axi_expect(REG_STATUS, 32'h1 << ST_READY, 32'h1F);
        axi_expect(REG_IRQ_STATUS, 32'h0);
        axi_write(REG_CMD, CMD_BLOCK | CMD_RELEASE);
        expect_cmd_error("block and release at once");
        axi_write(REG_CMD, CMD_RELEASE | CMD_FLUSH);
        expect_cmd_error("release and flush at once");
        axi_expect(REG_STATUS, 32'h1 << ST_READY, 32'h1F);
        key = fresh_cluster(9'h0F0 + 9'(phase), 2);
        send(load(key, 0));
        wait_idle();
        axi_write(REG_IRQ_ENABLE, (32'h1 << IRQ_BLOCK_DONE) | (32'h1 << IRQ_RELEASE_DONE));
        write_sd_key(key);
        block_command(key);
        block_done_wait();
        axi_write(REG_CMD, CMD_BLOCK);
        expect_cmd_error("block while a shootdown is active");
        axi_expect(REG_STATUS, (32'h1 << ST_READY) | (32'h1 << ST_BLOCKED), 32'h1F);
        send(load(key, 1));
        tick(40);
        release_command();
        axi_write(REG_CMD, CMD_RELEASE);
        expect_cmd_error("release after the release");
        axi_write(REG_IRQ_ENABLE, 32'h1 << IRQ_FLUSH_DONE);
        axi_write(REG_CMD, CMD_FLUSH);
        axi_expect(REG_STATUS, (32'h1 << ST_READY) | (32'h1 << ST_FLUSH_BUSY), 32'h1F);
        axi_write(REG_CMD, CMD_FLUSH);
        tick(12);
        axi_expect(REG_IRQ_STATUS, 32'h1 << IRQ_CMD_ERROR, 32'h1 << IRQ_CMD_ERROR);
        wait_irq("flush_done", 1500);
        axi_expect(REG_IRQ_STATUS, (32'h1 << IRQ_FLUSH_DONE) | (32'h1 << IRQ_CMD_ERROR));
        clear_irq_status();
        axi_expect(REG_STATUS, 32'h1 << ST_READY, 32'h1F);
        wait_idle();

        // FAULT LOG
        axi_write(REG_IRQ_ENABLE, 32'h1 << IRQ_FAULT);
        first = make_request(ga_of(key, 2, 12'hFC0), OP_READ, 8'd3, 8'h3C);
        second = make_request(64'h8000_0000_0000_0000 | ga_of(key, 1, 12'h0), OP_WRITE, 8'd1, 8'h3C);
        send(first);
        wait_idle();
        send(second);
        wait_idle();
        wait_irq("fault", 20);
        fault_log_check(first, CAUSE_CROSSING);
        axi_write(REG_IRQ_STATUS, 32'h1 << IRQ_FAULT);
        axi_expect(REG_FAULT_LO, 32'h0);
        axi_expect(REG_FAULT_HI, 32'h0);
        axi_expect(REG_FAULT_INFO, 32'h0);
        tick(4);
        if (irq_level) begin
          fail("irq high after the fault status was cleared");
        end
        send(second);
        wait_idle();
        wait_irq("fault", 20);
        fault_log_check(second, CAUSE_RANGE);
        axi_write(REG_IRQ_STATUS, 32'h1 << IRQ_FAULT);
        axi_write(REG_IRQ_ENABLE, 32'h0);
      end
    endtask

    // =====================================================================================================
    // WALK-CACHE FLUSH WITH WALKS LIVE
    static task test_flush();
      bit [41:0] first;
      bit [41:0] neighbour;
      bit [41:0] later;
      bit [41:0] walking [$];
      longint    live [$];
      longint    reads;
      start_rmu(1);
      clear_irq_status();
      axi_write(REG_IRQ_ENABLE, 32'h1 << IRQ_FLUSH_DONE);

      // fill both walk caches for one leaf table
      first = fresh_cluster(9'h110, 0);
      neighbour = key_in_slice(first ^ 42'h24, 1);
      later = key_in_slice(first ^ 42'h30, 2);
      used_key[neighbour] = 1'b1;
      used_key[later] = 1'b1;
      map_cluster(neighbour, 12'h0C1, random_frame(), 2'b11, 8'h3C);
      map_cluster(later, 12'h0C2, random_frame(), 2'b11, 8'h3C);
      send(load(first, 0));
      wait_idle();
      reads = ptw_read_count;
      send(load(neighbour, 1));
      wait_idle();
      expect_reads("a walk that hits the leaf-table cache", reads, 1);

      // walks live at the flush
      for (int i = 0; i < 6; i++) begin
        walking.push_back(fresh_cluster(9'h111, i % 4));
        ptw_hold_line[leaf_line_of(walking[i])] = 1'b1;
        send(load(walking[i], i));
        send(store(walking[i], 7 - i));
      end
      foreach (walking[i]) begin
        wait_line_read(leaf_line_of(walking[i]));
      end

      // move the leaf table of the region, then flush
      move_leaf_table(later, 12'h7F0, 40'h77_0000);
      foreach (ptw_reads[i]) begin
        live.push_back(ptw_reads[i].serial);
      end
      axi_write(REG_CMD, CMD_FLUSH);
      axi_expect(REG_STATUS, (32'h1 << ST_READY) | (32'h1 << ST_FLUSH_BUSY), 32'h1F);
      tick(300);
      if (irq_level) begin
        fail("flush_done while walks that were live at the flush still wait for their lines");
      end
      foreach (walking[i]) begin
        ptw_hold_line.delete(leaf_line_of(walking[i]));
      end
      wait_irq("flush_done", 1500);
      foreach (live[i]) begin
        foreach (ptw_reads[j]) begin
          if (ptw_reads[j].serial == live[i]) begin
            fail($sformatf("flush_done while read %0d of a walk live at the flush is outstanding",
                           ptw_reads[j].id));
          end
        end
      end
      clear_irq_status();
      wait_idle();

      foreach (walking[i]) begin
        expect_leaf_reads(walking[i], 2, "a walk live at the flush, then its retry");
      end

      // the region now translates by the new leaf table, from cold caches
      reads = ptw_read_count;
      send(load(later, 3));
      wait_idle();
      expect_reads("the first walk after a flush", reads, 5);
      send(store(later, 5));
      send(load(later, 6));
      wait_idle();

      // THE LAST CACHE WRITE BEFORE A FLUSH
      // One walk is the last to write both caches before its region's leaf table moves and the
      // caches are flushed, so the walk of a neighbour after the flush must read all five levels.
      begin
        bit [41:0] writer;
        bit [41:0] reader;
        writer = fresh_cluster(9'h112, 0);
        reader = key_in_slice(writer ^ 42'h2A, 3);
        used_key[reader] = 1'b1;
        map_cluster(reader, 12'h0C3, random_frame(), 2'b11, 8'h3C);
        reads = ptw_read_count;
        send(load(writer, 1));
        wait_idle();
        expect_reads("a walk from cold caches", reads, 5);
        move_leaf_table(reader, 12'h7F1, 40'h78_0000);
        axi_write(REG_CMD, CMD_FLUSH);
        wait_irq("flush_done", 1500);
        clear_irq_status();
        reads = ptw_read_count;
        send(load(reader, 2));
        wait_idle();
        expect_reads("a walk after the flush in the region of the last cache write", reads, 5);
      end

      // A FILL OFFERED AT THE FLUSH
      // Slice 2 holds a store on every entry, and a block step of a new cluster waits there for a
      // free one, so the fills of slice 2 stop. The first waits in the slice's fill buffer, the
      // second in the fill router, and the walker still offers the third when that walk's region
      // moves and the caches are flushed. The offered fill must be withdrawn and its walk end stale.
      begin
        bit [41:0] held_keys [$];
        bit [41:0] early [$];
        bit [41:0] blocker;
        bit [41:0] moved;
        bit [45:0] old_line;
        axi_write(REG_IRQ_ENABLE, 32'h0);
        fill_table(2, ST_ENTRIES, held_keys);
        foreach (held_keys[i]) begin
          send(store(held_keys[i], i % 8));
        end
        wait_idle();
        blocker = fresh_cluster(9'h113, 2);
        early.push_back(fresh_cluster(9'h113, 2));
        early.push_back(fresh_cluster(9'h113, 2));
        moved = fresh_cluster(9'h114, 2);
        old_line = leaf_line_of(moved);
        foreach (early[i]) begin
          ptw_hold_line[leaf_line_of(early[i])] = 1'b1;
          send(load(early[i], 2 * i));
        end
        ptw_hold_line[old_line] = 1'b1;
        send(load(moved, 5));
        foreach (early[i]) begin
          wait_line_read(leaf_line_of(early[i]));
        end
        wait_line_read(old_line);
        write_sd_key(blocker);
        block_command(blocker);
        tick(20);
        foreach (early[i]) begin
          ptw_hold_line.delete(leaf_line_of(early[i]));
          tick(30);
        end
        ptw_hold_line.delete(old_line);
        tick(30);
        move_leaf_table(moved, 12'h7F2, 40'h79_0000);
        axi_write(REG_CMD, CMD_FLUSH);
        tick(40);
        void'(complete_one(held_keys[0]));
        wait_events((32'h1 << IRQ_BLOCK_DONE) | (32'h1 << IRQ_FLUSH_DONE), "block_done and flush_done", 1500);
        sd_done_seen = 1'b1;
        axi_write(REG_IRQ_ENABLE, 32'h1 << IRQ_RELEASE_DONE);
        release_command();
        foreach (held_keys[i]) begin
          cpl_hold_key.delete(held_keys[i]);
        end
        wait_idle();
        expect_leaf_reads(moved, 1, "the walk after the flush, through the moved leaf table");
        if (line_reads[old_line] != 1) begin
          fail($sformatf("old leaf line of cluster %011h read %0d times, once expected", moved,
                         line_reads[old_line]));
        end
      end
    endtask

    // =====================================================================================================
    // RESET IN MID-TRAFFIC, THEN ACCESSES IN THE FIRST CYCLE AFTER IT
    static task test_reset();
      bit [41:0] keys [$];
      for (int i = 0; i < 40; i++) begin
        keys.push_back(fresh_cluster(9'h120, i % 4));
      end
      unmap_page(keys[3], 3);
      start_rmu(0);
      for (int round = 0; round < 3; round++) begin
        ptw_latency_max = 10 + 20 * round;
        cpl_delay_max = 10 + 40 * round;
        traffic_on = 1'b1;
        fork
          traffic(keys, 70, 30);
        join_none
        if (round == 2) begin
          axi_write(REG_CMD, CMD_FLUSH);
        end
        tick($urandom_range(400, 40));
        traffic_on = 1'b0;
        reset_rmu(round % 2);
        for (int i = 0; i < 4; i++) begin
          send_pair(any_access(keys[$urandom_range(39)]), any_access(keys[$urandom_range(39)]));
        end
        axi_expect(REG_CTRL, 32'h0);
        axi_expect(REG_IRQ_STATUS, 32'h0);
        configure();
        wait_idle(3000);
        if (west_first_send != west_first_credit) begin
          fail("the first header after the reset did not leave in the cycle its credit arrived");
        end
      end

      // A RESET WITH SETS ACROSS EACH SLICE CACHED, THEN NEW PAGE TABLES
      // The tag clear must reach every set, so no cluster cached before the reset translates by its
      // old entry once its pages have moved.
      begin
        bit [41:0] cached [$];
        for (int slice_number = 0; slice_number < 4; slice_number++) begin
          for (int i = 0; i < 16; i++) begin
            cached.push_back(fresh_cluster(9'h121, slice_number, 2'b11, 8'h3C,
                                           16 * i + (i + 4 * slice_number) % 16));
          end
        end
        foreach (cached[i]) begin
          send(load(cached[i], i % 8));
        end
        wait_idle();
        traffic_on = 1'b1;
        fork
          traffic(cached, 70, 30);
        join_none
        tick(60);
        traffic_on = 1'b0;
        reset_rmu(1);
        foreach (cached[i]) begin
          migrate(cached[i]);
        end
        configure();
        wait_ready();
        foreach (cached[i]) begin
          send(load(cached[i], (i + 3) % 8));
        end
        wait_idle();
      end
    endtask

    // =====================================================================================================
    // RESETS IN EACH CYCLE OF TRANSFERS BETWEEN THE AXI AND CORE PHASES
    static task after_reset_clean(string what);
      bit [31:0] data;
      axi_read(REG_STATUS, data);
      if (data[4:1] != 0) begin
        fail($sformatf("%s: STATUS %08h after the reset", what, data));
      end
      axi_expect(REG_IRQ_STATUS, 32'h0);
      axi_expect(REG_CTRL, 32'h0);
      axi_expect(REG_SD_KEY_LO, 32'h0);
      axi_expect(REG_FAULT_INFO, 32'h0);
      if (irq_level) begin
        fail($sformatf("%s: irq high after the reset", what));
      end
    endtask

    static task test_reset_axi();
      bit [41:0]  key;
      bit [127:0] hdr;
      axi_op_t    op;
      key = fresh_cluster(9'h130, 1);

      // resets while firmware commands cross to the core
      start_rmu(0);
      for (int step = 0; step < 42; step++) begin
        int offset;
        int kind;
        offset = step / 3;
        kind = step % 3;
        axi_write(REG_IRQ_ENABLE, (32'h1 << IRQ_BLOCK_DONE) | (32'h1 << IRQ_RELEASE_DONE));
        write_sd_key(key);
        if (kind == 1) begin
          block_command(key);
          block_done_wait(300);
        end
        axi_write(REG_IRQ_ENABLE, 32'h3F);
        op.ticket = axi_next_ticket;
        axi_next_ticket++;
        op.write = 1'b1;
        op.addr = REG_CMD;
        op.data = kind == 0 ? CMD_BLOCK : kind == 1 ? CMD_RELEASE : CMD_FLUSH;
        op.strb = 4'hF;
        op.aw_wait = 0;
        op.w_wait = offset % 2;
        axi_queue.push_back(op);
        while (!axi_start_cycle.exists(op.ticket)) begin
          @(rising);
        end
        repeat (offset) @(rising);
        reset_rmu(-1);
        after_reset_clean($sformatf("command, reset %0d cycles after its start", offset));
        configure();
        wait_ready();
        axi_write(REG_IRQ_ENABLE, (32'h1 << IRQ_BLOCK_DONE) | (32'h1 << IRQ_RELEASE_DONE));
        send(load(key, 2));
        wait_idle();
        write_sd_key(key);
        block_command(key);
        block_done_wait(300);
        release_command();
        axi_expect(REG_IRQ_STATUS, 32'h0);
      end

      // resets while a fault event crosses to the AXI registers
      for (int offset = 0; offset < 12; offset++) begin
        clear_irq_status();
        axi_write(REG_IRQ_ENABLE, 32'h1 << IRQ_FAULT);
        hdr = make_request(ga_of(key, 1, 12'h0), OP_READ, 8'd0, 8'h3C);
        send(hdr);
        while (west_queue.size() > 0) begin
          @(rising);
        end
        repeat (4 + offset) @(rising);
        reset_rmu(-1);
        after_reset_clean($sformatf("fault event, reset %0d cycles after the request", 4 + offset));
        configure();
        wait_ready();
      end

      // resets while a completion error crosses from a slice's search table to the AXI registers
      // Port 0's completion names an entry beyond slice 0's table, port 1's an idle entry, whose
      // zero count refuses it. At offset 0, rst_n falls a quarter cycle after the edge at which
      // the RMU samples them, the last edge before the reset at which the east link may send, and
      // the synchronized reset reaches the slices at the edge after the table has registered them;
      // the later offsets find the error further on its way. No error may be left after the reset.
      for (int offset = 0; offset < 12; offset++) begin
        string what;
        what = $sformatf("completion error, reset %0d cycles after the completion", offset);
        clear_irq_status();
        @(rising);
        cpl_inject.push_back({2'd0, 6'(ST_ENTRIES + offset)});
        cpl_inject.push_back(idle_handle(offset % 4));
        repeat (offset) @(rising);
        reset_rmu(-1);
        after_reset_clean(what);
        axi_write(REG_IRQ_ENABLE, 32'h1 << IRQ_CPL_ERROR);
        expect_cpl_error(what, 1'b0);
        configure();
        wait_ready();
      end
    endtask

    // =====================================================================================================
    // RANDOM MIX
    static task test_random();
      bit [41:0] keys [$];
      bit [41:0] victim;
      int        events;
      start_rmu(seed % 2);
      clear_irq_status();
      axi_write(REG_IRQ_ENABLE, (32'h1 << IRQ_BLOCK_DONE) | (32'h1 << IRQ_RELEASE_DONE));
      for (int i = 0; i < 40; i++) begin
        bit [41:0] key;
        key = fresh_cluster(9'h140 + 9'($urandom_range(3)), $urandom_range(3), $urandom_range(3) == 0 ? 2'b01 : 2'b11,
                            $urandom_range(7) == 0 ? 8'h3D : 8'h3C);
        for (int page = 0; page < 8; page++) begin
          case ($urandom_range(9))
            0: unmap_page(key, page);
            1: map_page(ga_of(key, page, 12'h0), make_pte(1'b1, 2'b11, 8'h3C, random_frame(), 12'h111));
            default: ;
          endcase
        end
        keys.push_back(key);
      end
      for (int i = 0; i < 6; i++) begin
        keys.push_back(fresh_cluster(9'h144, 2, 2'b11, 8'h3C, 8'hA7));
      end

      // neighbours share a leaf table and cousins a level-3 table, so the walk caches hit
      for (int i = 8; i < 32; i++) begin
        bit [41:0] related;
        related = keys[i] ^ (i % 2 == 0 ? 42'($urandom_range(63, 1)) : 42'($urandom_range(511, 1)) << 6);
        if (!used_key.exists(related)) begin
          used_key[related] = 1'b1;
          map_cluster(related, 12'($urandom), random_frame(), 2'b11, 8'h3C);
          keys.push_back(related);
        end
      end
      mem_error[leaf_line_of(keys[7])] = 1'b1;
      ptw_latency_min = $urandom_range(1, 4);
      ptw_latency_max = $urandom_range(10, 60);
      ptw_ready_percent = $urandom_range(40, 100);
      credit_delay_max = $urandom_range(0, 20);
      cpl_delay_max = $urandom_range(5, 80);

      traffic_on = 1'b1;
      fork
        begin
          while (traffic_on) begin
            if ($urandom_range(99) < 60 && west_queue.size() < 4) begin
              bit [127:0] hdr;
              hdr = any_access(keys[$urandom_range(keys.size() - 1)], 30);
              case ($urandom_range(39))
                0: hdr[63:57] = 7'($urandom_range(127, 1));
                1: hdr[75:68] = 8'd0;
                2: hdr[75:68] = 8'd65 - 8'(hdr[11:6]);
                3: hdr[107:100] = 8'h3D;
                default: ;
              endcase
              send(hdr, -1, 0);
            end
            @(rising);
          end
        end
      join_none
      for (events = 0; events < 10; events++) begin
        tick($urandom_range(300, 100));
        case ($urandom_range(2))
          0: begin
            victim = keys[$urandom_range(keys.size() - 1)];
            shootdown(victim, 1'b1);
          end
          1: begin
            axi_write(REG_IRQ_ENABLE, 32'h1 << IRQ_FLUSH_DONE);
            axi_write(REG_CMD, CMD_FLUSH);
            wait_irq("flush_done", 3000);
            clear_irq_status();
            axi_write(REG_IRQ_ENABLE, (32'h1 << IRQ_BLOCK_DONE) | (32'h1 << IRQ_RELEASE_DONE));
          end
          default: begin
            bit [31:0] status;
            axi_read(REG_STATUS, status);
          end
        endcase
      end
      traffic_on = 1'b0;
      wait_idle(10000);
    endtask

    // =====================================================================================================
    // RELEASE WITH THE EAST CREDITS OF LANE 0 WITHHELD
    // Every search table is kept full of stores whose completions are held, so that a store to a new
    // cluster waits at S1 of each slice with lookups behind it. Sixteen lookups of lane 0, one to the
    // blocked cluster, then hold every east credit of the lane, and the east side returns none. Each
    // round sends the release at another offset from the completions that let the slices go.
    static task test_release_credits();
      bit [41:0] held [4][$];       // clusters with one store in flight, completion held
      bit [41:0] hits [4][$];
      bit [41:0] stall [4];
      bit [41:0] key;
      int        owner;
      int        offsets [$] = '{60, 12, 6, 2, 0, -2, -6, -12, -24, -36, -80};
      start_rmu(0);
      clear_irq_status();
      axi_write(REG_IRQ_ENABLE, (32'h1 << IRQ_BLOCK_DONE) | (32'h1 << IRQ_RELEASE_DONE));
      owner = 2;

      // hit clusters, and a store on every entry but the one that the block takes
      for (int s = 0; s < 4; s++) begin
        for (int i = 0; i < 4; i++) begin
          hits[s].push_back(fresh_cluster(9'h150, s));
          send(load(hits[s][i], i));
        end
        fill_table(s, s == owner ? ST_ENTRIES - 1 : ST_ENTRIES, held[s]);
        foreach (held[s][i]) begin
          send(store(held[s][i], i % 8));
        end
      end
      wait_idle();

      foreach (offsets[round]) begin
        int        offset;
        longint    base [2];
        longint    full_at;          // the east side holds every credit of lane 0
        longint    release_sent;
        longint    returned;
        bit        strict;
        bit        watching;
        offset = offsets[round];

        // new clusters cached: the one to block, and one a slice for the waiting store
        key = fresh_cluster(9'h151, owner);
        send(load(key, 0));
        for (int s = 0; s < 4; s++) begin
          stall[s] = fresh_cluster(9'h152, s);
          send(load(stall[s], 1));
        end
        wait_idle();

        // block, one request parked on each lane, new mapping
        write_sd_key(key);
        block_command(key);
        block_done_wait();
        send(store(key, 2), 0);
        send(load(key, 5), 1);
        migrate(key);
        tick(DRAIN_GRACE);
        while (east_outstanding[0] > 0) begin
          @(rising);
        end

        // SIXTEEN LOOKUPS OF LANE 0 HELD IN THE SLICES
        xlt_credit_hold_lane[0] = 1'b1;
        base[0] = lane_received[0];
        base[1] = lane_received[1];
        for (int s = 0; s < 4; s++) begin
          cpl_hold_key[stall[s]] = 1'b1;
          send(store(stall[s], 3), 0);
        end
        send(load(key, 1), 0);
        for (int i = 0; i < 3; i++) begin
          for (int s = 0; s < 4; s++) begin
            if (s != owner || i < 2) begin
              send(load(hits[s][i], i + 4), 0);
            end
          end
        end
        for (int s = 0; s < 3; s++) begin
          send(load(hits[s][3], 6), 0);
        end
        tick(60);
        if (lane_received[0] != base[0]) begin
          fail($sformatf("%0d headers of lane 0 passed stores that wait for a search-table entry",
                         lane_received[0] - base[0]));
        end

        // RELEASE AGAINST THE COMPLETIONS THAT FREE ONE ENTRY A SLICE
        full_at = -1;
        release_sent = -1;
        watching = 1'b1;
        fork
          while (watching) begin
            if (full_at < 0 && lane_received[0] - base[0] >= EAST_CREDITS) begin
              full_at = cycle;
            end
            @(rising);
          end
        join_none
        fork
          begin
            if (offset < 0) begin
              tick(-offset);
            end
            release_sent = cycle;
            if (full_at < 0 || full_at >= cycle) begin
              sd_window = 1'b0;
            end
            axi_write(REG_CMD, CMD_RELEASE);
            command_shown(ST_RELEASE_BUSY, ST_RELEASE_BUSY, IRQ_RELEASE_DONE);
          end
          begin
            if (offset > 0) begin
              tick(offset);
            end
            for (int s = 0; s < 4; s++) begin
              void'(complete_one(held[s].pop_front()));
            end
          end
        join
        for (int s = 0; s < 4; s++) begin
          held[s].push_back(stall[s]);
        end
        while (lane_received[0] - base[0] < EAST_CREDITS && cycle - release_sent < 400) begin
          @(rising);
        end
        strict = full_at >= 0 && release_sent > full_at;

        // With every credit of lane 0 held outside, the marker copy of lane 0 cannot be made, so
        // the release must wait and steering must issue nothing, on either lane.
        if (strict) begin
          longint lane_one;
          tick(20);
          lane_one = lane_received[1];
          send(load(hits[0][0], 7), 1);
          send(load(hits[1][0], 7), 1);
          send(load(hits[3][1], 7), 1);
          tick(150);
          axi_expect(REG_IRQ_STATUS, 32'h0, 32'h1 << IRQ_RELEASE_DONE);
          axi_expect(REG_STATUS, (32'h1 << ST_READY) | (32'h1 << ST_BLOCKED) | (32'h1 << ST_RELEASE_BUSY), 32'h1F);
          if (lane_received[1] != lane_one) begin
            fail($sformatf("%0d headers left on lane 1 while the release waited for a credit of lane 0",
                           lane_received[1] - lane_one));
          end
        end
        if (lane_received[0] - base[0] != EAST_CREDITS) begin
          fail($sformatf("lane 0 sent %0d headers on %0d east credits", lane_received[0] - base[0],
                         EAST_CREDITS));
        end

        // CREDITS BACK: the release completes and every request drains
        tick(10);
        returned = cycle;
        xlt_credit_hold_lane[0] = 1'b0;
        sd_window = 1'b0;
        wait_irq("release_done", 1000);
        axi_expect(REG_IRQ_STATUS, 32'h1 << IRQ_RELEASE_DONE, 32'h3F & ~(32'h1 << IRQ_FAULT));
        axi_write(REG_IRQ_STATUS, 32'h1 << IRQ_RELEASE_DONE);
        axi_expect(REG_STATUS, 32'h1 << ST_READY, 32'h1F);
        sd_active = 1'b0;
        sd_done_seen = 1'b0;
        wait_idle();
        watching = 1'b0;
        if (trace) begin
          $display("cycle %0d: release round %0d, offset %0d, release at %0d, lane 0 full at %0d, credits at %0d",
                   cycle, round, offset, release_sent, full_at, returned);
        end
      end

      for (int s = 0; s < 4; s++) begin
        foreach (held[s][i]) begin
          cpl_hold_key.delete(held[s][i]);
        end
      end
      wait_idle();
    endtask

    // =====================================================================================================
    // FILL WITHDRAWN WHILE IT IS OFFERED
    // Fifteen walks of one slice answer first, and the cluster's own leaf line last, so that its
    // fill waits behind theirs and the walker offers it while the fill router holds the one before.
    // The block, or the flush, starts one cycle later in each round, so that the walk turns stale
    // in the cycles around that offer.
    localparam int FILL_SWEEP = 96;

    static task queue_fills(bit [41:0] key, int slice_number);
      bit [41:0] others [$];
      bit [45:0] line;
      line = leaf_line_of(key);
      for (int i = 0; i < WALKS - 1; i++) begin
        others.push_back(fresh_cluster(9'h161, slice_number));
        ptw_hold_line[leaf_line_of(others[i])] = 1'b1;
        send(load(others[i], i % 8));
      end
      ptw_hold_line[line] = 1'b1;
      send(load(key, 4));
      send(store(key, 6));
      foreach (others[i]) begin
        wait_line_read(leaf_line_of(others[i]));
      end
      wait_line_read(line);
      foreach (others[i]) begin
        ptw_hold_line.delete(leaf_line_of(others[i]));
      end
      while (ptw_reads.size() > 1) begin
        @(rising);
      end
      ptw_hold_line.delete(line);
      while (ptw_reads.size() > 0) begin
        @(rising);
      end
    endtask

    static task test_fill_withdraw();
      bit [41:0] key;
      bit [41:0] held [$];
      bit [45:0] line;
      int        reads;
      start_rmu(1);
      clear_irq_status();
      ptw_latency_min = 1;
      ptw_latency_max = 2;
      ptw_ready_percent = 100;

      // BLOCK OF THE CLUSTER
      // A fill written before the block is invalidated by it, and one withdrawn or dropped never
      // lands, so the first lookup after the release walks again and sees the new mapping.
      axi_write(REG_IRQ_ENABLE, (32'h1 << IRQ_BLOCK_DONE) | (32'h1 << IRQ_RELEASE_DONE));
      for (int delay = 0; delay < FILL_SWEEP; delay++) begin
        key = fresh_cluster(9'h160, delay % 4);
        line = leaf_line_of(key);
        write_sd_key(key);
        queue_fills(key, delay % 4);
        tick(delay);
        block_command(key);
        block_done_wait();
        reads = line_reads[line];
        migrate(key);
        release_command();
        for (int page = 0; page < 8; page++) begin
          send(load(key, page));
        end
        wait_idle();
        if (line_reads[line] == reads) begin
          fail($sformatf("delay %0d: cluster %011h translated after the release without a walk", delay, key));
        end
        tick(40);
        for (int page = 0; page < 8; page++) begin
          send(load(key, page));
        end
        wait_idle();
      end

      // FLUSH WHILE THE FILL PORT IS STOPPED
      // Slice 2 holds a store on every entry, and a block step of a new cluster waits there for a
      // free one, so the fills of slice 2 stop: one in the slice's fill buffer, one in the fill
      // router, and the cluster's own is offered by the walker. Its region's leaf table then moves
      // and the caches are flushed, so that fill must be withdrawn and the cluster walk again. The
      // completion that lets slice 2 go comes one cycle later in each round, so that the fill router
      // takes its next fill at another distance from the withdrawal.
      axi_write(REG_IRQ_ENABLE, 32'h0);
      fill_table(2, ST_ENTRIES, held);
      foreach (held[i]) begin
        send(store(held[i], i % 8));
      end
      wait_idle();
      for (int gap = 0; gap < 12; gap++) begin
        bit [41:0] early [$];
        bit [41:0] blocker;
        bit [41:0] refill;
        bit [45:0] old_line;
        blocker = fresh_cluster(9'h163, 2);
        early.push_back(fresh_cluster(9'h163, 2));
        early.push_back(fresh_cluster(9'h163, 2));
        key = fresh_cluster(9'h164, gap % 4);
        old_line = leaf_line_of(key);
        foreach (early[i]) begin
          ptw_hold_line[leaf_line_of(early[i])] = 1'b1;
          send(load(early[i], 3 * i));
        end
        ptw_hold_line[old_line] = 1'b1;
        send(load(key, 5));
        foreach (early[i]) begin
          wait_line_read(leaf_line_of(early[i]));
        end
        wait_line_read(old_line);
        write_sd_key(blocker);
        block_command(blocker);
        tick(20);
        foreach (early[i]) begin
          ptw_hold_line.delete(leaf_line_of(early[i]));
          tick(30);
        end
        ptw_hold_line.delete(old_line);
        tick(30);
        move_leaf_table(key, 12'h7E0 + 12'(gap), 40'h7A_0000 + 40'(gap) * 40'h10);
        axi_write(REG_CMD, CMD_FLUSH);
        tick(gap);
        void'(complete_one(held.pop_front()));
        wait_events((32'h1 << IRQ_BLOCK_DONE) | (32'h1 << IRQ_FLUSH_DONE), "block_done and flush_done", 1500);
        sd_done_seen = 1'b1;
        axi_write(REG_IRQ_ENABLE, 32'h1 << IRQ_RELEASE_DONE);
        release_command();
        axi_write(REG_IRQ_ENABLE, 32'h0);
        wait_idle();
        for (int page = 0; page < 8; page++) begin
          send(load(key, page));
        end
        wait_idle();
        expect_leaf_reads(key, 1, $sformatf("gap %0d: the walk after the flush, through the moved leaf table", gap));
        if (line_reads[old_line] != 1) begin
          fail($sformatf("gap %0d: old leaf line of cluster %011h read %0d times, once expected", gap, key,
                         line_reads[old_line]));
        end

        // the freed entry goes back to a held store
        refill = fresh_cluster(9'h165, 2);
        send(load(refill, 0));
        wait_idle();
        cpl_hold_key[refill] = 1'b1;
        send(store(refill, 1));
        wait_idle();
        held.push_back(refill);
      end
      foreach (held[i]) begin
        cpl_hold_key.delete(held[i]);
      end
      wait_idle();

      // FLUSH DURING THE QUEUED FILLS
      // The page tables stay as they are, because a fill taken before the flush is written.
      axi_write(REG_IRQ_ENABLE, 32'h1 << IRQ_FLUSH_DONE);
      for (int delay = 0; delay < FILL_SWEEP; delay += 3) begin
        key = fresh_cluster(9'h162, delay % 4);
        queue_fills(key, delay % 4);
        tick(delay);
        axi_write(REG_CMD, CMD_FLUSH);
        wait_irq("flush_done", 1500);
        clear_irq_status();
        wait_idle();
        for (int page = 0; page < 8; page++) begin
          send(load(key, page));
        end
        wait_idle();
      end
    endtask

    // =====================================================================================================
    // RUN
    // +test takes one name or a comma-separated list. Each test of a list starts from its own
    // reset with the agents' defaults and the same seed, so that more tests fit the bench's runs.
    static task run();
      string test_list;
      string names [$];
      int    start;
      bench_init();
      if (!$value$plusargs("period_ns=%f", period_ns)) begin
        period_ns = 1.0;
      end
      if (!$value$plusargs("test=%s", test_list)) begin
        test_list = "workload";
      end
      if (!$value$plusargs("seed=%d", seed)) begin
        seed = 1;
      end
      start = 0;
      for (int i = 0; i <= test_list.len(); i++) begin
        if (i == test_list.len() || test_list[i] == ",") begin
          names.push_back(test_list.substr(start, i - 1));
          start = i + 1;
        end
      end

      foreach (names[n]) begin
        int errors_before;
        test_name = names[n];
        errors_before = errors;
        bench_defaults();
        void'($urandom(seed));
        traffic_on = 1'b0;
        foreach (open_set[i]) begin
          open_set[i] = -1;
        end
        $display("test %s, seed %0d, clock %0.3f ns", test_name, seed, period_ns);
        case (test_name)
          "workload":          test_workload();
          "walks":             test_walks();
          "invalid_directory": test_invalid_directory();
          "table_full":        test_table_full();
          "backpressure":      test_backpressure();
          "miss_burst":        test_miss_burst();
          "shootdown":         test_shootdown();
          "axi":               test_axi();
          "flush":             test_flush();
          "reset":             test_reset();
          "reset_axi":         test_reset_axi();
          "random":            test_random();
          "release_credits":   test_release_credits();
          "fill_withdraw":     test_fill_withdraw();
          default:             fail($sformatf("no test named %s", test_name));
        endcase
        wait_idle();
        tick(20);
        if (pending.num() != 0 || cpl_queue.size() != 0) begin
          fail($sformatf("%0d requests and %0d completions left at the end", pending.num(), cpl_queue.size()));
        end
        $display("test %s: %0d errors at cycle %0d", test_name, errors - errors_before, cycle);
      end

      $display("%0d requests sent, %0d received, %0d completions, %0d page-table reads, %0d cycles", sent_count,
               received_count, cpl_sent_count, ptw_read_count, cycle);
      if (errors == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL: %0d errors", errors);
      end
      $finish;
    endtask

  endclass

endpackage
