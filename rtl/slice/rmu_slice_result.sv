// Outcome and translated header of a lookup at S3.
module rmu_slice_result
  import rmu_pkg::*;
(
  input  logic [HDR_W-1:0]    hdr,
  input  logic [2:0]          cause,          // fault found before the slice
  input  logic                blocked,
  input  logic [ST_IDX_W-1:0] entry,
  input  logic [3:0]          hit,
  input  logic [3:0][7:0]     way_domain,
  input  logic [CE_W-1:0]     column_entry0,
  input  logic [CE_W-1:0]     column_entry1,

  output logic [1:0]          kind,
  output logic                translated,     // a translation without fault
  output logic [HDR_W-1:0]    result_hdr
);

  localparam int UPPER_W = 37;   // frame bits above the page add
  localparam int LEVELS = 6;     // prefix levels that cover them

  logic                 store;
  logic [2:0]           page;
  logic [CE_W-1:0]      cluster;
  logic [7:0]           domain;
  logic [7:0]           sub_block;
  logic                 present;
  logic                 domain_ok;
  logic                 permitted;
  logic                 faulted;
  logic [2:0]           fault_cause;
  logic [7:0]           handle;
  logic [3:0]           frame_low;
  logic [UPPER_W-1:0]   base_upper;
  (* keep *)
  logic [UPPER_W-1:0]   ones [LEVELS+1];  // ones[k][i]: upper bits i down to i-2^k+1 all set
  logic [UPPER_W-1:0]   carry;
  logic [39:0]          frame;
  logic [HDR_W-1:0]     done_hdr;

  assign store = hdr[REQ_OP_LSB];
  assign page = hdr[REQ_GA_LSB + 12 +: 3];

  // FINAL WAY SELECT
  assign cluster = (hit[0] | hit[1]) ? column_entry0 : column_entry1;

  always_comb begin
    domain = '0;
    for (int w = 0; w < 4; w++) begin
      domain = domain | (way_domain[w] & {8{hit[w]}});
    end
  end

  // CHECKS
  assign sub_block = cluster[CE_VALID_LSB +: 8];
  assign present = (hit != '0) & sub_block[page];
  assign domain_ok = domain == hdr[REQ_DOM_LSB +: 8];
  assign permitted = store ? cluster[CE_PERM_LSB + 1] : cluster[CE_PERM_LSB];

  always_comb begin
    if (cause != CAUSE_NONE) begin
      kind = RES_DONE;
      faulted = 1'b1;
      fault_cause = cause;
    end else if (blocked) begin
      kind = RES_BLOCKED;
      faulted = 1'b0;
      fault_cause = CAUSE_NONE;
    end else if (!present) begin
      kind = RES_MISS;
      faulted = 1'b0;
      fault_cause = CAUSE_NONE;
    end else if (!domain_ok) begin
      kind = RES_DONE;
      faulted = 1'b1;
      fault_cause = CAUSE_DOMAIN;
    end else if (!permitted) begin
      kind = RES_DONE;
      faulted = 1'b1;
      fault_cause = CAUSE_PERM;
    end else begin
      kind = RES_DONE;
      faulted = 1'b0;
      fault_cause = CAUSE_NONE;
    end
  end

  assign translated = (kind == RES_DONE) & !faulted;

  // TRANSLATED HEADER
  assign handle = store ? {2'b00, entry} : 8'h00;


  // RPA FRAME
  // The carry of the page add increments the upper bits through a parallel prefix of all-ones
  // flags. Its levels are kept, because synthesis otherwise folds them into a ripple of half adders.
  assign frame_low = {1'b0, cluster[CE_BASE_LSB +: 3]} + {1'b0, page};
  assign base_upper = cluster[CE_BASE_LSB + 3 +: UPPER_W];
  assign ones[0] = base_upper;

  for (genvar k = 1; k <= LEVELS; k++) begin : g_level
    for (genvar i = 0; i < UPPER_W; i++) begin : g_bit
      if (i >= (1 << (k - 1))) begin : g_pair
        assign ones[k][i] = ones[k-1][i] & ones[k-1][i - (1 << (k - 1))];
      end else begin : g_edge
        assign ones[k][i] = ones[k-1][i];
      end
    end
  end

  assign carry = {ones[LEVELS][UPPER_W-2:0], 1'b1} & {UPPER_W{frame_low[3]}};
  assign frame = {base_upper ^ carry, frame_low[2:0]};

  always_comb begin
    done_hdr = '0;
    done_hdr[REQ_OP_LSB +: 44] = hdr[REQ_OP_LSB +: 44];
    if (faulted) begin
      done_hdr[XLT_RPA_LSB +: 52] = hdr[REQ_GA_LSB +: 52];
      done_hdr[XLT_FAULT_BIT] = 1'b1;
      done_hdr[XLT_CAUSE_LSB +: 3] = fault_cause;
    end else begin
      done_hdr[XLT_RPA_LSB +: 52] = {frame, hdr[REQ_GA_LSB +: 12]};
      done_hdr[XLT_NODE_LSB +: 12] = cluster[CE_NODE_LSB +: 12];
      done_hdr[XLT_HANDLE_LSB +: 8] = handle;
    end
  end

  assign result_hdr = (kind == RES_DONE) ? done_hdr : hdr;

endmodule
