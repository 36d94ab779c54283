// Pauillac-FRE shared sizes
package fre_pkg;

  // block sizes
  localparam int NUM_SLICES    = 8;
  localparam int NUM_CONTEXTS  = 6;
  localparam int NUM_ENTRIES   = 64;
  localparam int NUM_BANKS     = 8;
  localparam int SLICE_CREDITS = 6;
  localparam int TICK_CYCLES   = 256;
  localparam int SCAN_CHAINS   = 4;

  // context sizes
  // Eight contexts or fewer take eight cells each, and more contexts share
  // the 64 cells of the slice equally.
  localparam int SLICE_CELLS   = 64;
  localparam int CELL_UNITS    = 32;
  localparam int CONTEXT_CELLS = (NUM_CONTEXTS <= 8) ? 8 : SLICE_CELLS / NUM_CONTEXTS;
  localparam int CONTEXT_UNITS = CONTEXT_CELLS * CELL_UNITS;
  localparam int CONTEXT_WORDS = CONTEXT_UNITS / NUM_BANKS;
  localparam int MAX_UNIT      = CONTEXT_UNITS - 1;
  localparam int CTX_W         = (NUM_CONTEXTS > 1) ? $clog2(NUM_CONTEXTS) : 1;

  // stream widths
  localparam int DATA_W  = 256;
  localparam int KEEP_W  = 32;
  localparam int USER_W  = 64;
  localparam int DESC_W  = 64;
  localparam int ENTRY_W = 6;
  localparam int COUNT_W = 9;
  localparam int PKTS_W  = 3;
  localparam int LEN_W   = 7;

  // frag_tuser and dgram_tuser fields
  localparam int USER_HASH_LSB    = 0;
  localparam int USER_SEQ_LSB     = 32;
  localparam int USER_ENTRY_LSB   = 32;
  localparam int USER_OUTCOME_LSB = 38;
  localparam int USER_DROPS_LSB   = 40;
  localparam int USER_DROPS_W     = 8;
  localparam int USER_TUNNEL_LSB  = 48;

  // outcome codes on dgram_tuser
  localparam logic [1:0] OUTCOME_ASSEMBLED = 2'd0;
  localparam logic [1:0] OUTCOME_PIECE     = 2'd1;
  localparam logic [1:0] OUTCOME_BYPASS    = 2'd2;

  // fragment actions of the slice S3 stage
  localparam logic [1:0] ACT_NONE   = 2'd0;
  localparam logic [1:0] ACT_STORE  = 2'd1;
  localparam logic [1:0] ACT_DROP   = 2'd2;
  localparam logic [1:0] ACT_BYPASS = 2'd3;

  // descriptor fields
  localparam int DESC_HASH_LSB  = 0;
  localparam int DESC_SEQ_LSB   = 32;
  localparam int DESC_ENTRY_LSB = 48;
  localparam int DESC_FLAG_BIT  = 62;
  localparam int DESC_KIND_BIT  = 63;

  // register map, byte addresses
  localparam logic [11:0] REG_ID           = 12'h000;
  localparam logic [11:0] REG_TIMEOUT      = 12'h004;
  localparam logic [11:0] REG_STATUS       = 12'h008;
  localparam logic [11:0] REG_SCRATCH      = 12'h00C;
  localparam logic [11:0] REG_FRAGMENTS    = 12'h010;
  localparam logic [11:0] REG_DESCRIPTORS  = 12'h014;
  localparam logic [11:0] REG_RELEASED     = 12'h018;
  localparam logic [11:0] REG_ORDER_BREAKS = 12'h01C;
  localparam logic [11:0] REG_AGED_OUT     = 12'h020;
  localparam logic [11:0] REG_EVICTIONS    = 12'h024;
  localparam logic [11:0] REG_SLICE_BASE   = 12'h100;
  localparam logic [31:0] ID_VALUE         = 32'h4652_4501;
  localparam logic [15:0] TIMEOUT_RESET    = 16'h0100;

  // slice register word offsets
  localparam logic [3:0] SREG_ASSEMBLED   = 4'h0;
  localparam logic [3:0] SREG_PIECES      = 4'h1;
  localparam logic [3:0] SREG_BYPASSED    = 4'h2;
  localparam logic [3:0] SREG_DROPPED     = 4'h3;
  localparam logic [3:0] SREG_EXPIRED     = 4'h4;
  localparam logic [3:0] SREG_BIST_CTRL   = 4'h5;
  localparam logic [3:0] SREG_BIST_STATUS = 4'h6;
  localparam logic [3:0] SREG_CONTEXTS    = 4'h7;

endpackage
