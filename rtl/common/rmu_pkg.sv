// Shared widths, header fields and codes of the remote mapping unit.
package rmu_pkg;

  // SIZES
  localparam int LANES       = 2;
  localparam int SLICES      = 4;
  localparam int WAYS        = 4;
  localparam int SETS        = 256;
  localparam int ST_ENTRIES  = 16;   // search-table entries a slice, 16 to 48
  localparam int ST_IDX_W    = 6;    // entry index in a store handle
  localparam int ST_COUNT_W  = 6;    // in-flight stores an entry
  localparam int WALKS       = 16;
  localparam int WALK_W      = 4;
  localparam int SLOTS       = 64;   // replay buffer entries
  localparam int SLOT_W      = 6;
  localparam int STAGING     = 16;
  localparam int INGRESS     = 8;    // west FIFO entries a lane, and west credits a lane
  localparam int EAST_CREDITS = 16;  // east credits a lane after reset
  localparam int SLICE_QUEUE = 5;    // lookup queue at each slice, and steering credits a slice
  localparam int HDR_W       = 128;
  localparam int KEY_W       = 42;   // cluster key, GA[56:15]
  localparam int TAG_W       = 34;   // key[41:8]
  localparam int SET_W       = 8;    // key[7:0]
  localparam int ROOT_W      = 35;   // table addresses [46:12]
  localparam int SCAN_CHAINS = 4;    // chains a partition

  // REQUEST HEADER
  localparam int REQ_GA_LSB     = 0;    // [63:0]
  localparam int REQ_OP_LSB     = 64;   // [67:64]
  localparam int REQ_LEN_LSB    = 68;   // [75:68] length in 64-byte flits
  localparam int REQ_SRC_LSB    = 76;   // [87:76]
  localparam int REQ_TAG_LSB    = 88;   // [99:88]
  localparam int REQ_DOM_LSB    = 100;  // [107:100]
  // [127:108] reserved, passed nowhere

  // TRANSLATED HEADER
  localparam int XLT_RPA_LSB    = 0;    // [51:0]
  localparam int XLT_NODE_LSB   = 52;   // [63:52]
  // [107:64] opcode, length, source, tag and domain at the request's positions
  localparam int XLT_HANDLE_LSB = 108;  // [115:108] {slice, entry}
  localparam int XLT_FAULT_BIT  = 116;
  localparam int XLT_CAUSE_LSB  = 117;  // [119:117]
  // [127:120] zero

  // OPCODES
  // Bit 0 marks a store (write or atomic): it needs write permission and is counted.
  localparam logic [3:0] OP_READ   = 4'h0;
  localparam logic [3:0] OP_WRITE  = 4'h1;
  localparam logic [3:0] OP_ATOMIC = 4'h3;

  // FAULT CAUSES
  localparam logic [2:0] CAUSE_NONE     = 3'd0;
  localparam logic [2:0] CAUSE_RANGE    = 3'd1;  // GA[63:57] not zero
  localparam logic [2:0] CAUSE_CROSSING = 3'd2;  // zero length or crosses a 4 KB page
  localparam logic [2:0] CAUSE_UNMAPPED = 3'd3;  // invalid entry at any level
  localparam logic [2:0] CAUSE_PERM     = 3'd4;
  localparam logic [2:0] CAUSE_DOMAIN   = 3'd5;
  localparam logic [2:0] CAUSE_WALK_ERR = 3'd6;  // read error or table address above 2^47
  localparam logic [2:0] CAUSE_DISABLED = 3'd7;

  // PAGE-TABLE ENTRY
  localparam int PTE_VALID_BIT  = 0;
  localparam int PTE_PERM_LSB   = 1;    // [2:1] {write, read}
  localparam int PTE_DOM_LSB    = 3;    // [10:3]
  localparam int PTE_FRAME_LSB  = 12;   // [51:12] frame, or next table address
  localparam int PTE_NODE_LSB   = 52;   // [63:52]

  // CLUSTER ENTRY (62 bits of a 64-bit way word)
  localparam int CE_NODE_LSB    = 0;    // [11:0]
  localparam int CE_BASE_LSB    = 12;   // [51:12] RPA[51:12] of page 0
  localparam int CE_PERM_LSB    = 52;   // [53:52]
  localparam int CE_VALID_LSB   = 54;   // [61:54] sub-block valid
  localparam int CE_W           = 62;

  // TAG WORD (64 bits a way)
  localparam int TW_VALID_BIT   = 0;
  localparam int TW_TAG_LSB     = 1;    // [34:1]
  localparam int TW_DOM_LSB     = 35;   // [42:35]
  localparam int TW_ORDER_LSB   = 43;   // [44:43] refill-order pointer, way 0's word only

  // SLICE RESULT KINDS
  localparam logic [1:0] RES_DONE    = 2'd0;  // translated or faulted, leaves east
  localparam logic [1:0] RES_MISS    = 2'd1;  // to the replay buffer, needs a walk
  localparam logic [1:0] RES_BLOCKED = 2'd2;  // to the replay buffer, waits for the release
  localparam logic [1:0] RES_RELEASE = 2'd3;  // release marker, no header

  // WALK REPORT KINDS
  localparam logic [1:0] RPT_FILLED  = 2'd0;  // fill written, from the slice
  localparam logic [1:0] RPT_DROPPED = 2'd1;  // fill met a block, from the slice
  localparam logic [1:0] RPT_STALE   = 2'd2;  // shootdown or flush, no fill, from the walker
  localparam logic [1:0] RPT_FAULT   = 2'd3;  // the starter faults, from the walker

  // Slice of a cluster key: XOR fold of the whole key, two bits at a time.
  function automatic logic [1:0] slice_of(input logic [KEY_W-1:0] key);
    logic [1:0] fold;
    fold = 2'b00;
    for (int i = 0; i < KEY_W; i += 2) begin
      fold ^= key[i +: 2];
    end
    return fold;
  endfunction

endpackage
