// AXI4-Lite register block for configuration, shootdown commands, interrupts and the fault log.
module rmu_axi_regs
  import rmu_pkg::*;
(
  input  logic              clk,
  input  logic              axi_clk,
  input  logic              axi_clk_en,
  input  logic              rst_n,

  input  logic              s_axi_awvalid,
  output logic              s_axi_awready,
  input  logic [11:0]       s_axi_awaddr,
  input  logic              s_axi_wvalid,
  output logic              s_axi_wready,
  input  logic [31:0]       s_axi_wdata,
  input  logic [3:0]        s_axi_wstrb,
  output logic              s_axi_bvalid,
  input  logic              s_axi_bready,
  output logic [1:0]        s_axi_bresp,
  input  logic              s_axi_arvalid,
  output logic              s_axi_arready,
  input  logic [11:0]       s_axi_araddr,
  output logic              s_axi_rvalid,
  input  logic              s_axi_rready,
  output logic [31:0]       s_axi_rdata,
  output logic [1:0]        s_axi_rresp,
  output logic              irq,

  output logic              cfg_enable,
  output logic [ROOT_W-1:0] cfg_root,
  output logic [KEY_W-1:0]  cfg_sd_key,

  output logic              cmd_block,
  output logic              cmd_release,
  output logic              cmd_flush,

  input  logic              st_ready,
  input  logic              st_block_busy,
  input  logic              st_blocked,
  input  logic              st_release_busy,
  input  logic              st_flush_busy,

  input  logic              ev_block_done,
  input  logic              ev_release_done,
  input  logic              ev_flush_done,
  input  logic              ev_cpl_error,
  input  logic              ev_fault,
  input  logic [51:0]       ev_fault_addr,
  input  logic [2:0]        ev_fault_cause,
  input  logic [11:0]       ev_fault_source,
  input  logic [11:0]       ev_fault_tag
);

  // REGISTER MAP
  localparam logic [3:0] REG_ID            = 4'd0;
  localparam logic [3:0] REG_CTRL          = 4'd1;
  localparam logic [3:0] REG_ROOT_LO       = 4'd2;
  localparam logic [3:0] REG_ROOT_HI       = 4'd3;
  localparam logic [3:0] REG_SD_KEY_LO     = 4'd4;
  localparam logic [3:0] REG_SD_KEY_HI     = 4'd5;
  localparam logic [3:0] REG_CMD           = 4'd6;
  localparam logic [3:0] REG_STATUS        = 4'd7;
  localparam logic [3:0] REG_IRQ_STATUS    = 4'd8;
  localparam logic [3:0] REG_IRQ_ENABLE    = 4'd9;
  localparam logic [3:0] REG_FAULT_ADDR_LO = 4'd10;
  localparam logic [3:0] REG_FAULT_ADDR_HI = 4'd11;
  localparam logic [3:0] REG_FAULT_INFO    = 4'd12;

  localparam logic [31:0] ID_VALUE = 32'h524D_5530;

  // IRQ_STATUS bits, also the order of the core event vector
  localparam int IRQ_BLOCK_DONE   = 0;
  localparam int IRQ_RELEASE_DONE = 1;
  localparam int IRQ_FLUSH_DONE   = 2;
  localparam int IRQ_FAULT        = 3;
  localparam int IRQ_CPL_ERROR    = 4;
  localparam int IRQ_CMD_ERROR    = 5;

  localparam int FAULT_LOG_W = 52 + 3 + 12 + 12;

  logic                   port_live;      // out of reset, ports may take transfers

  logic                   aw_full;
  logic                   aw_in_range;    // awaddr[11:6] is zero
  logic [3:0]             aw_index;
  logic                   w_full;
  logic [31:0]            w_data;
  logic [3:0]             w_strb;
  logic                   write_go;
  logic [15:0]            write_hit;      // one-hot register index of the write
  logic [31:0]            write_mask;

  logic                   ctrl_enable;
  logic [19:0]            root_lo;        // root table address [31:12]
  logic [14:0]            root_hi;        // root table address [46:32]
  logic [31:0]            sd_key_lo;
  logic [9:0]             sd_key_hi;
  logic [5:0]             irq_status;
  logic [5:0]             irq_enable;
  logic [5:0]             irq_set;
  logic [5:0]             irq_clear;

  logic [2:0]             cmd_request;    // {flush, release, block}
  logic                   cmd_write;
  logic                   block_can_start;
  logic                   release_can_start;
  logic                   flush_can_start;
  logic [2:0]             cmd_issue;
  logic                   cmd_rejected;
  logic [2:0]             axi_cmd;

  logic                   axi_edge;       // an AXI edge began this core cycle
  logic [4:0]             event_now;
  logic [4:0]             event_held;
  logic [FAULT_LOG_W-1:0] fault_held;
  logic [FAULT_LOG_W-1:0] fault_log;
  logic                   fault_log_load;
  logic                   fault_valid;
  logic [51:0]            fault_addr;
  logic [2:0]             fault_cause;
  logic [11:0]            fault_source;
  logic [11:0]            fault_tag;

  logic [31:0]            read_word;

  // PORT READY
  // The register block is reset by the core reset on AXI edges, so it
  // refuses transfers until the first AXI edge that sees the reset released.
  always_ff @(posedge axi_clk) begin
    port_live <= rst_n;
  end

  // WRITE ADDRESS AND DATA
  assign s_axi_awready = port_live & ~aw_full;
  assign s_axi_wready  = port_live & ~w_full;
  assign write_go      = aw_full & w_full & ~s_axi_bvalid;

  always_ff @(posedge axi_clk) begin
    if (!rst_n) begin
      aw_full <= 1'b0;
    end else if (write_go) begin
      aw_full <= 1'b0;
    end else if (s_axi_awready && s_axi_awvalid) begin
      aw_full <= 1'b1;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (s_axi_awready && s_axi_awvalid) begin
      aw_index    <= s_axi_awaddr[5:2];
      aw_in_range <= (s_axi_awaddr[11:6] == 6'd0);
    end
  end

  always_ff @(posedge axi_clk) begin
    if (!rst_n) begin
      w_full <= 1'b0;
    end else if (write_go) begin
      w_full <= 1'b0;
    end else if (s_axi_wready && s_axi_wvalid) begin
      w_full <= 1'b1;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (s_axi_wready && s_axi_wvalid) begin
      w_data <= s_axi_wdata;
      w_strb <= s_axi_wstrb;
    end
  end

  assign write_hit  = (write_go && aw_in_range) ? (16'd1 << aw_index) : 16'd0;
  assign write_mask = {{8{w_strb[3]}}, {8{w_strb[2]}}, {8{w_strb[1]}}, {8{w_strb[0]}}};

  // WRITE RESPONSE
  always_ff @(posedge axi_clk) begin
    if (!rst_n) begin
      s_axi_bvalid <= 1'b0;
    end else if (write_go) begin
      s_axi_bvalid <= 1'b1;
    end else if (s_axi_bready) begin
      s_axi_bvalid <= 1'b0;
    end
  end

  assign s_axi_bresp = 2'b00;

  // CONFIGURATION REGISTERS
  always_ff @(posedge axi_clk) begin
    if (!rst_n) begin
      ctrl_enable <= 1'b0;
    end else if (write_hit[REG_CTRL] && w_strb[0]) begin
      ctrl_enable <= w_data[0];
    end
  end

  always_ff @(posedge axi_clk) begin
    if (!rst_n) begin
      root_lo <= '0;
    end else if (write_hit[REG_ROOT_LO]) begin
      root_lo <= (root_lo & ~write_mask[31:12]) | (w_data[31:12] & write_mask[31:12]);
    end
  end

  always_ff @(posedge axi_clk) begin
    if (!rst_n) begin
      root_hi <= '0;
    end else if (write_hit[REG_ROOT_HI]) begin
      root_hi <= (root_hi & ~write_mask[14:0]) | (w_data[14:0] & write_mask[14:0]);
    end
  end

  always_ff @(posedge axi_clk) begin
    if (!rst_n) begin
      sd_key_lo <= '0;
    end else if (write_hit[REG_SD_KEY_LO]) begin
      sd_key_lo <= (sd_key_lo & ~write_mask) | (w_data & write_mask);
    end
  end

  always_ff @(posedge axi_clk) begin
    if (!rst_n) begin
      sd_key_hi <= '0;
    end else if (write_hit[REG_SD_KEY_HI]) begin
      sd_key_hi <= (sd_key_hi & ~write_mask[9:0]) | (w_data[9:0] & write_mask[9:0]);
    end
  end

  always_ff @(posedge axi_clk) begin
    if (!rst_n) begin
      irq_enable <= '0;
    end else if (write_hit[REG_IRQ_ENABLE] && w_strb[0]) begin
      irq_enable <= w_data[5:0];
    end
  end

  assign cfg_enable = ctrl_enable;
  assign cfg_root   = {root_hi, root_lo};
  assign cfg_sd_key = {sd_key_hi, sd_key_lo};

  // COMMANDS
  // The status is sampled on the AXI edge of the write. Two writes are at
  // least two AXI edges apart, so the status already shows the previous
  // command, which the core must reflect in the cycle after its pulse.
  assign cmd_write         = write_hit[REG_CMD] & w_strb[0];
  assign cmd_request       = w_data[2:0];
  assign block_can_start   = st_ready & ~st_block_busy & ~st_blocked;
  assign release_can_start = st_ready & st_blocked & ~st_release_busy;
  assign flush_can_start   = st_ready & ~st_flush_busy;

  always_comb begin
    cmd_issue = 3'b000;
    if (cmd_write) begin
      case (cmd_request)
        3'b001:  cmd_issue = {2'b00, block_can_start};
        3'b010:  cmd_issue = {1'b0, release_can_start, 1'b0};
        3'b100:  cmd_issue = {flush_can_start, 2'b00};
        default: cmd_issue = 3'b000;
      endcase
    end
  end

  assign cmd_rejected = cmd_write & (cmd_request != 3'b000) & (cmd_issue == 3'b000);

  always_ff @(posedge axi_clk) begin
    if (!rst_n) begin
      axi_cmd <= '0;
    end else begin
      axi_cmd <= cmd_issue;
    end
  end

  // Core cycle after an AXI edge
  always_ff @(posedge clk) begin
    axi_edge <= axi_clk_en;
  end

  // No reset here, because axi_cmd is cleared on the AXI edges during reset.
  always_ff @(posedge clk) begin
    cmd_block   <= axi_cmd[0] & axi_edge;
    cmd_release <= axi_cmd[1] & axi_edge;
    cmd_flush   <= axi_cmd[2] & axi_edge;
  end

  // CORE EVENTS
  // Each event is held in the core domain until the last core cycle before
  // an AXI edge, and that edge takes it. The fault fields stay those of the
  // first fault not yet taken.
  assign event_now[IRQ_BLOCK_DONE]   = ev_block_done;
  assign event_now[IRQ_RELEASE_DONE] = ev_release_done;
  assign event_now[IRQ_FLUSH_DONE]   = ev_flush_done;
  assign event_now[IRQ_FAULT]        = ev_fault;
  assign event_now[IRQ_CPL_ERROR]    = ev_cpl_error;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_held <= '0;
    end else if (axi_clk_en) begin
      event_held <= event_now;
    end else begin
      event_held <= event_held | event_now;
    end
  end

  always_ff @(posedge clk) begin
    if (ev_fault && (axi_clk_en || !event_held[IRQ_FAULT])) begin
      fault_held <= {ev_fault_tag, ev_fault_source, ev_fault_cause, ev_fault_addr};
    end
  end

  // INTERRUPT STATUS
  // A bit set and cleared on the same edge stays set, so no event is lost.
  assign irq_set[IRQ_CMD_ERROR]     = cmd_rejected;
  assign irq_set[IRQ_CMD_ERROR-1:0] = event_held;
  assign irq_clear                 = (write_hit[REG_IRQ_STATUS] && w_strb[0]) ? w_data[5:0] : 6'd0;

  always_ff @(posedge axi_clk) begin
    if (!rst_n) begin
      irq_status <= '0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_set;
    end
  end

  assign irq = |(irq_status & irq_enable);

  // FAULT LOG
  // Valid while IRQ_STATUS.fault is set. While it is clear the log follows
  // the held fault, so the enable depends on AXI flops alone and the crossing
  // carries only data. A fault taken on the edge that clears the bit is
  // logged, as the bit stays set for it.
  assign fault_valid    = irq_status[IRQ_FAULT];
  assign fault_log_load = ~fault_valid | irq_clear[IRQ_FAULT];

  always_ff @(posedge axi_clk) begin
    if (fault_log_load) begin
      fault_log <= fault_held;
    end
  end

  assign {fault_tag, fault_source, fault_cause, fault_addr} = fault_log;

  // READ
  always_comb begin
    read_word = 32'd0;
    if (s_axi_araddr[11:6] == 6'd0) begin
      case (s_axi_araddr[5:2])
        REG_ID:            read_word = ID_VALUE;
        REG_CTRL:          read_word = {31'd0, ctrl_enable};
        REG_ROOT_LO:       read_word = {root_lo, 12'd0};
        REG_ROOT_HI:       read_word = {17'd0, root_hi};
        REG_SD_KEY_LO:     read_word = sd_key_lo;
        REG_SD_KEY_HI:     read_word = {22'd0, sd_key_hi};
        REG_STATUS:        read_word = {27'd0, st_flush_busy, st_release_busy, st_blocked, st_block_busy, st_ready};
        REG_IRQ_STATUS:    read_word = {26'd0, irq_status};
        REG_IRQ_ENABLE:    read_word = {26'd0, irq_enable};
        REG_FAULT_ADDR_LO: read_word = {32{fault_valid}} & fault_addr[31:0];
        REG_FAULT_ADDR_HI: read_word = {32{fault_valid}} & {12'd0, fault_addr[51:32]};
        REG_FAULT_INFO:    read_word = {32{fault_valid}} & {1'b1, 3'd0, fault_tag, fault_source, 1'b0, fault_cause};
        default:           read_word = 32'd0;
      endcase
    end
  end

  assign s_axi_arready = port_live & ~s_axi_rvalid;

  always_ff @(posedge axi_clk) begin
    if (!rst_n) begin
      s_axi_rvalid <= 1'b0;
    end else if (s_axi_arready && s_axi_arvalid) begin
      s_axi_rvalid <= 1'b1;
    end else if (s_axi_rready) begin
      s_axi_rvalid <= 1'b0;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (s_axi_arready && s_axi_arvalid) begin
      s_axi_rdata <= read_word;
    end
  end

  assign s_axi_rresp = 2'b00;

endmodule
