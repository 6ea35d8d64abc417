// Shared widths, encodings and sizes of Nairn-LCE.
package nairn_pkg;

  // LINE AND BEAT
  localparam int LINE_BITS = 512;
  localparam int BEAT_BITS = 256;
  localparam int ADDR_BITS = 40;
  localparam int TAG_BITS  = 16;
  localparam int ENC_BITS  = 4;
  localparam int SIZE_BITS = 7;

  // ENCODINGS
  localparam int BDI_CONFIGS = 3;               // BDI ids 3 to 2+BDI_CONFIGS are built; 3 keeps the lane nearest its planned size

  localparam logic [ENC_BITS-1:0] ENC_RAW     = 4'd0;
  localparam logic [ENC_BITS-1:0] ENC_ZERO    = 4'd1;
  localparam logic [ENC_BITS-1:0] ENC_REP     = 4'd2;
  localparam logic [ENC_BITS-1:0] ENC_B8D1    = 4'd3;
  localparam logic [ENC_BITS-1:0] ENC_B8D2    = 4'd4;
  localparam logic [ENC_BITS-1:0] ENC_B8D4    = 4'd5;
  localparam logic [ENC_BITS-1:0] ENC_B4D1    = 4'd6;
  localparam logic [ENC_BITS-1:0] ENC_B4D2    = 4'd7;
  localparam logic [ENC_BITS-1:0] ENC_B2D1    = 4'd8;
  localparam logic [ENC_BITS-1:0] ENC_FPC     = 4'd9;

  localparam logic [SIZE_BITS-1:0] SIZE_RAW   = 7'd64;
  localparam logic [SIZE_BITS-1:0] SIZE_ZERO  = 7'd0;
  localparam logic [SIZE_BITS-1:0] SIZE_REP   = 7'd8;
  localparam logic [SIZE_BITS-1:0] SIZE_B8D1  = 7'd17;
  localparam logic [SIZE_BITS-1:0] SIZE_B8D2  = 7'd25;
  localparam logic [SIZE_BITS-1:0] SIZE_B8D4  = 7'd41;
  localparam logic [SIZE_BITS-1:0] SIZE_B4D1  = 7'd22;
  localparam logic [SIZE_BITS-1:0] SIZE_B4D2  = 7'd38;
  localparam logic [SIZE_BITS-1:0] SIZE_B2D1  = 7'd38;
  localparam logic [SIZE_BITS-1:0] SIZE_FPC_MIN = 7'd6;     // header alone
  localparam logic [SIZE_BITS-1:0] SIZE_FPC_MAX = 7'd70;    // 16 words of 35 bits

  localparam int FPC_WORDS       = 16;
  localparam int FPC_HEADER_BITS = 48;

  // FPC word prefixes
  localparam logic [2:0] FPC_ZERO    = 3'b000;
  localparam logic [2:0] FPC_SEXT4   = 3'b001;
  localparam logic [2:0] FPC_SEXT8   = 3'b010;
  localparam logic [2:0] FPC_SEXT16  = 3'b011;
  localparam logic [2:0] FPC_HIGH16  = 3'b100;
  localparam logic [2:0] FPC_TWO8    = 3'b101;
  localparam logic [2:0] FPC_REPBYTE = 3'b110;
  localparam logic [2:0] FPC_RAW     = 3'b111;

  // LANE
  localparam int LINE_SLOTS   = 64;             // line buffer, two entries a line
  localparam int BANK_WORDS   = 128;
  localparam int BANK_BITS    = 64;
  localparam int BANK_ADDR    = 7;
  localparam int LANE_BANKS   = 4;

  // TOP
  localparam int LANES        = 4;
  localparam int WQ_LINES     = 3;              // write queue a lane, from the top model
  localparam int MERGE_LINES  = 128;
  localparam int MERGE_BANKS  = 8;
  localparam int MBIST_MACROS = LANES * LANE_BANKS + MERGE_BANKS;

  // AXI4-LITE
  localparam int AXI_ADDR_BITS = 12;
  localparam int AXI_DATA_BITS = 32;

  // SCAN
  localparam int LANE_SCAN_CHAINS = 21;
  localparam int TOP_SCAN_CHAINS  = 22;             // the last one holds the aclk flops
  localparam int SCAN_CHAINS      = LANES * LANE_SCAN_CHAINS + TOP_SCAN_CHAINS;

endpackage
