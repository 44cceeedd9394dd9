// Port of one walk-cache SRAM: clear, lookup read and entry write, one a cycle.
module rmu_walker_cache_port #(
  parameter int DATA_W = 63    // tag and table address of an entry
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,
  input  logic               clearing,
  input  logic [7:0]         clear_index,
  input  logic               lookup,
  input  logic [7:0]         lookup_index,
  input  logic               write,
  input  logic [7:0]         write_index,
  input  logic [DATA_W-1:0]  write_data,
  output logic [63:0]        read_word
);

  logic               sram_ce;
  logic               sram_we;
  logic [7:0]         sram_addr;
  logic               word_valid;       // valid bit written: 0 while clearing
  logic [DATA_W-1:0]  word_data;
  logic               held;
  logic [7:0]         held_index;
  logic [63:0]        sram_wdata;
  logic               write_clk;

  // PORT OWNER
  // Priority is clear, lookup, new write, held write. A write that meets a lookup is held
  // for one free cycle, and a newer write replaces it, since the cache may lose entries.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sram_ce <= 1'b0;
      held <= 1'b0;
    end else begin
      sram_ce <= clearing | lookup | write | held;
      held <= ~clearing & lookup & (write | held);
    end
  end

  always_ff @(posedge clk) begin
    sram_we <= clearing | (~lookup & (write | held));
    word_valid <= ~clearing;
    if (clearing) begin
      sram_addr <= clear_index;
    end else if (lookup) begin
      sram_addr <= lookup_index;
    end else if (write) begin
      sram_addr <= write_index;
    end else begin
      sram_addr <= held_index;
    end
  end

  // WRITE DATA
  // The word register feeds the SRAM directly. It changes only after a cycle with a new write,
  // and a held write is issued only in a cycle without one, so the SRAM takes the issued word.
  rmu_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write & ~clearing),
    .test_enable (test_mode),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    word_data <= write_data;
    held_index <= write_index;
  end

  assign sram_wdata = {word_valid, 63'(word_data)};

  // SRAM
  rmu_sram_256x64 u_sram (
    .clk   (clk),
    .ce    (sram_ce),
    .we    (sram_we),
    .addr  (sram_addr),
    .wdata (sram_wdata),
    .rdata (read_word)
  );

endmodule
