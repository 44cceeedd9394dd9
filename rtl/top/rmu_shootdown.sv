// Shootdown controller: block and release steps to the slices and the walker, walk-cache flush, status and done events.
module rmu_shootdown
  import rmu_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_mode,

  // commands and key from the register block
  input  logic                   cmd_block,
  input  logic                   cmd_release,
  input  logic                   cmd_flush,
  input  logic [KEY_W-1:0]       cfg_sd_key,

  // steps to the slices and the walker, key shared
  output logic                   sd_valid,
  output logic                   sd_release,
  output logic [SLICES-1:0]      sd_owner,
  output logic [KEY_W-1:0]       sd_key,
  input  logic [SLICES-1:0]      slice_ack,
  input  logic                   walker_ack,

  // release step reservation in steering, and the marker copies
  output logic                   release_request,
  input  logic                   release_grant,
  input  logic                   release_done,

  // walk-cache flush
  output logic                   flush_req,
  input  logic                   flush_done,

  output logic                   st_block_busy,
  output logic                   st_blocked,
  output logic                   st_release_busy,
  output logic                   st_flush_busy,
  output logic                   ev_block_done,
  output logic                   ev_release_done,
  output logic                   ev_flush_done
);

  localparam logic [2:0] SD_IDLE     = 3'd0;
  localparam logic [2:0] SD_BLOCK    = 3'd1;   // block step out, acknowledgements pending
  localparam logic [2:0] SD_BLOCKED  = 3'd2;
  localparam logic [2:0] SD_RESERVE  = 3'd3;   // release waits for its staging entries
  localparam logic [2:0] SD_RELEASE  = 3'd4;   // release step out, marker copies pending

  logic [2:0]        sd_state;
  logic [SLICES-1:0] slice_ack_q;
  logic              walker_ack_q;
  logic [4:0]        acks;
  logic [4:0]        acks_now;
  logic              flush_done_q;
  logic              flush_busy;
  logic              key_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_ack_q <= '0;
      walker_ack_q <= 1'b0;
      flush_done_q <= 1'b0;
    end else begin
      slice_ack_q <= slice_ack;
      walker_ack_q <= walker_ack;
      flush_done_q <= flush_done;
    end
  end

  // The acknowledgements of the release step are not needed, because the
  // marker copies already show that the owner has cleared its flag.
  assign acks_now = acks | {walker_ack_q, slice_ack_q};

  // SHOOTDOWN SEQUENCE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sd_state <= SD_IDLE;
      sd_valid <= 1'b0;
      sd_release <= 1'b0;
      acks <= '0;
      ev_block_done <= 1'b0;
      ev_release_done <= 1'b0;
    end else begin
      sd_valid <= 1'b0;
      ev_block_done <= 1'b0;
      ev_release_done <= 1'b0;
      case (sd_state)
        SD_IDLE: begin
          if (cmd_block) begin
            sd_state <= SD_BLOCK;
            sd_valid <= 1'b1;
            sd_release <= 1'b0;
            acks <= '0;
          end
        end
        SD_BLOCK: begin
          acks <= acks_now;
          if (acks_now == 5'h1f) begin
            sd_state <= SD_BLOCKED;
            ev_block_done <= 1'b1;
          end
        end
        SD_BLOCKED: begin
          if (cmd_release) begin
            sd_state <= SD_RESERVE;
          end
        end
        SD_RESERVE: begin
          if (release_grant) begin
            sd_state <= SD_RELEASE;
            sd_valid <= 1'b1;
            sd_release <= 1'b1;
          end
        end
        SD_RELEASE: begin
          if (release_done) begin
            sd_state <= SD_IDLE;
            ev_release_done <= 1'b1;
          end
        end
        default: begin
          sd_state <= SD_IDLE;
        end
      endcase
    end
  end

  // The key and owner stay from the block to the release, whatever firmware writes meanwhile.
  rmu_clock_gate u_gate (
    .clk         (clk),
    .enable      ((sd_state == SD_IDLE) & cmd_block),
    .test_enable (test_mode),
    .gated_clk   (key_clk)
  );

  always_ff @(posedge key_clk) begin
    sd_key <= cfg_sd_key;
    for (int k = 0; k < SLICES; k++) begin
      sd_owner[k] <= slice_of(cfg_sd_key) == 2'(k);
    end
  end

  assign release_request = sd_state == SD_RESERVE;
  assign st_block_busy = sd_state == SD_BLOCK;
  assign st_blocked = (sd_state == SD_BLOCKED) | (sd_state == SD_RESERVE) | (sd_state == SD_RELEASE);
  assign st_release_busy = (sd_state == SD_RESERVE) | (sd_state == SD_RELEASE);

  // WALK-CACHE FLUSH
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_req <= 1'b0;
      flush_busy <= 1'b0;
      ev_flush_done <= 1'b0;
    end else begin
      flush_req <= cmd_flush & !flush_busy;
      flush_busy <= (flush_busy & !flush_done_q) | (cmd_flush & !flush_busy);
      ev_flush_done <= flush_busy & flush_done_q;
    end
  end

  assign st_flush_busy = flush_busy;

endmodule
