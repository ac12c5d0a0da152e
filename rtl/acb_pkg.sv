// ----------------------------------------------------------------------------
// acb_pkg.sv: sizes, op codes and event codes of the unit
// ----------------------------------------------------------------------------

package acb_pkg;

  // Unit sizes
  localparam int LANES       = 8;
  localparam int GROUPS      = 4;
  localparam int BANKS       = 8;
  localparam int ADDR_W      = 13;
  localparam int ROW_W       = 8;
  localparam int BANK_W      = 3;
  localparam int WORD_W      = 64;
  localparam int MASK_W      = 8;
  localparam int WARPS       = 48;
  localparam int WARP_W      = 6;
  localparam int OP_W        = 3;

  // Copy engine sizes
  localparam int TAGS        = 128;
  localparam int TAG_W       = 9;
  localparam int FAB_ADDR_W  = 48;
  localparam int SECTOR_W    = 512;
  localparam int CMD_W       = 128;
  localparam int FAB_CREDITS = 8;
  localparam int BYTES_W     = 16;
  localparam int QUIET_CYCLES = 512;

  // Scan chains
  localparam int TOP_CHAINS  = 12;
  localparam int PART_CHAINS = 2;

  // Register port
  localparam int CFG_ADDR_W  = 8;
  localparam int CFG_DATA_W  = 32;

  // Load-store op codes
  localparam logic [OP_W-1:0] OP_LOAD          = 3'd0;
  localparam logic [OP_W-1:0] OP_STORE         = 3'd1;
  localparam logic [OP_W-1:0] OP_BAR_INIT      = 3'd2;
  localparam logic [OP_W-1:0] OP_BAR_ARRIVE    = 3'd3;
  localparam logic [OP_W-1:0] OP_BAR_EXPECT_TX = 3'd4;
  localparam logic [OP_W-1:0] OP_BAR_WAIT      = 3'd5;

  // Event kinds from a bank group to the top
  localparam int EV_KIND_W = 2;
  localparam logic [EV_KIND_W-1:0] EV_NONE       = 2'd0;
  localparam logic [EV_KIND_W-1:0] EV_COMPLETE   = 2'd1;
  localparam logic [EV_KIND_W-1:0] EV_REGISTERED = 2'd2;
  localparam logic [EV_KIND_W-1:0] EV_PASSED     = 2'd3;

  // Event word: kind, bank, row, phase, warp
  localparam int EV_W = EV_KIND_W + BANK_W + ROW_W + 1 + WARP_W;

  // Lane request word at a bank group port: op, warp, row, bank, data, mask
  localparam int LREQ_W = OP_W + WARP_W + ROW_W + BANK_W + WORD_W + MASK_W;

  // Barrier word fields
  localparam int BAR_TX_LO       = 0;
  localparam int BAR_TX_HI       = 31;
  localparam int BAR_PENDING_LO  = 32;
  localparam int BAR_PENDING_HI  = 46;
  localparam int BAR_EXPECTED_LO = 47;
  localparam int BAR_EXPECTED_HI = 61;
  localparam int BAR_RESERVED    = 62;
  localparam int BAR_PHASE       = 63;

  // Register map (word addresses)
  localparam logic [CFG_ADDR_W-1:0] REG_ID           = 8'h00;
  localparam logic [CFG_ADDR_W-1:0] REG_CE_CONTROL   = 8'h01;
  localparam logic [CFG_ADDR_W-1:0] REG_CE_STATUS    = 8'h02;
  localparam logic [CFG_ADDR_W-1:0] REG_ERROR_STATUS = 8'h03;
  localparam logic [CFG_ADDR_W-1:0] REG_UNKNOWN_TAGS = 8'h04;
  localparam logic [CFG_ADDR_W-1:0] REG_COPY_COUNT   = 8'h05;
  localparam logic [CFG_ADDR_W-1:0] REG_SECTOR_COUNT = 8'h06;
  localparam logic [CFG_ADDR_W-1:0] REG_WAKE_COUNT   = 8'h07;
  localparam logic [CFG_ADDR_W-1:0] REG_SCRATCH      = 8'h08;
  localparam logic [CFG_DATA_W-1:0] ID_VALUE         = 32'h4143_4201;

endpackage
