// Lookup input register and the queue that feeds S1.
module rmu_slice_queue #(
  parameter int WIDTH = 139,
  parameter int DEPTH = 4    // lookups held, input register included
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,

  input  logic             take,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data
);

  localparam int RING = DEPTH - 1;

  logic             input_valid;
  logic [WIDTH-1:0] input_data;
  logic [WIDTH-1:0] ring_data [RING];
  logic [RING-1:0]  ring_valid;
  logic [RING-1:0]  read_select;    // one-hot
  logic [RING-1:0]  write_select;   // one-hot

  logic             ring_empty;
  logic             ring_full;
  logic             ring_pop;
  logic             input_direct;
  logic             push;
  logic [WIDTH-1:0] ring_head;

  // HEAD
  assign ring_empty = ring_valid == '0;
  assign ring_full = ring_valid == '1;

  always_comb begin
    ring_head = '0;
    for (int i = 0; i < RING; i++) begin
      ring_head = ring_head | (ring_data[i] & {WIDTH{read_select[i]}});
    end
  end

  assign head_valid = input_valid | !ring_empty;
  assign head_data = ring_empty ? input_data : ring_head;

  // MOVES
  // The input register goes straight to S1 only while the ring is empty, to keep the order. It
  // moves into the ring only while the ring has room before this cycle's pop, so the ring write
  // does not wait for the S1 decision.
  assign ring_pop = take & !ring_empty;
  assign input_direct = take & ring_empty;
  assign push = input_valid & !input_direct & !ring_full;

  // INPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= in_valid | (input_valid & !input_direct & !push);
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      input_data <= in_data;
    end
  end

  // RING
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_valid <= '0;
      read_select <= RING'(1);
      write_select <= RING'(1);
    end else begin
      ring_valid <= (ring_valid & ~(read_select & {RING{ring_pop}})) | (write_select & {RING{push}});
      if (ring_pop) begin
        read_select <= {read_select[RING-2:0], read_select[RING-1]};
      end
      if (push) begin
        write_select <= {write_select[RING-2:0], write_select[RING-1]};
      end
    end
  end

  for (genvar i = 0; i < RING; i++) begin : g_ring
    always_ff @(posedge clk) begin
      if (input_valid & !ring_full & write_select[i]) begin
        ring_data[i] <= input_data;
      end
    end
  end

endmodule
