// Page-table memory: random ready and latency, answers in any order, one a cycle.
module rmu_tb_ptw (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ptw_req_valid,
  output logic         ptw_req_ready,
  input  logic [40:0]  ptw_req_line,
  input  logic [3:0]   ptw_req_id,
  output logic         ptw_rsp_valid,
  output logic [3:0]   ptw_rsp_id,
  output logic [511:0] ptw_rsp_data,
  output logic         ptw_rsp_err
);

  import rmu_tb_pkg::*;

  initial begin
    ptw_req_ready = 1'b0;
    ptw_rsp_valid = 1'b0;
    ptw_rsp_id = '0;
    ptw_rsp_data = '0;
    ptw_rsp_err = 1'b0;
  end

  function automatic void accept(bit [3:0] id, bit [45:0] line);
    read_t r;
    foreach (ptw_reads[i]) begin
      if (ptw_reads[i].id == id) begin
        bench::fail($sformatf("second page-table read on id %0d", id));
      end
      if (ptw_reads[i].line == line && leaf_line.exists(line)) begin
        bench::fail($sformatf("two walks read leaf line %012h at once", line));
      end
    end
    if (line[45:41] != 0) begin
      bench::fail($sformatf("page-table read of line %012h, at or above 2^47", line));
    end
    if (cycle < ptw_first_allowed) begin
      bench::fail($sformatf("page-table read %0d cycles after reset, before the walk caches can be clear",
                     cycle - reset_end));
    end
    r.id = id;
    r.line = line;
    r.data = mem_line.exists(line) ? mem_line[line] : '0;
    r.error = mem_error.exists(line);
    r.due = cycle + 1 + $urandom_range(ptw_latency_max, ptw_latency_min);
    r.serial = ptw_read_count;
    ptw_reads.push_back(r);
    ptw_read_count++;
    line_reads[line] = (line_reads.exists(line) ? line_reads[line] : 0) + 1;
    if (trace) begin
      $display("cycle %0d: read %0d line %012h%s", cycle, id, line, r.error ? " error" : "");
    end
  endfunction

  always @(negedge clk) begin
    ptw_rsp_valid = 1'b0;
    ptw_req_ready = 1'b0;
    if (!rst_n) begin
      if (bench::late_in_reset() && ptw_req_valid) begin
        bench::fail("ptw_req_valid during reset");
      end
    end else begin

      // READ: this cycle's valid and this ready meet at the next edge
      ptw_req_ready = $urandom_range(99) < ptw_ready_percent;
      if (ptw_req_valid && ptw_req_ready) begin
        accept(ptw_req_id, ptw_req_line);
      end

      // ANSWER: any due read that is not held
      if (!ptw_hold_all) begin
        automatic int answerable [$];
        foreach (ptw_reads[i]) begin
          if (ptw_reads[i].due <= cycle && !ptw_hold_line.exists(ptw_reads[i].line)) begin
            answerable.push_back(i);
          end
        end
        if (answerable.size() > 0) begin
          int pick;
          pick = answerable[$urandom_range(answerable.size() - 1)];
          ptw_rsp_valid = 1'b1;
          ptw_rsp_id = ptw_reads[pick].id;
          ptw_rsp_data = ptw_reads[pick].data;
          ptw_rsp_err = ptw_reads[pick].error;
          if (trace) begin
            $display("cycle %0d: answer %0d line %012h", cycle, ptw_rsp_id, ptw_reads[pick].line);
          end
          ptw_reads.delete(pick);
        end
      end
    end
  end

endmodule
