// Frequent-pattern payload placement, stage E3.
module lane_enc_fpc_pack
  import nairn_pkg::*;
#(
  localparam int PAYLOAD_BITS = 8 * (int'(SIZE_RAW) - 1)
)
(
  input  logic [LINE_BITS-1:0]       line,
  input  logic [FPC_HEADER_BITS-1:0] header,
  input  logic [FPC_WORDS-1:1][6:0]  drop,
  output logic [PAYLOAD_BITS-1:0]    payload
);

  localparam int NIBBLES      = LINE_BITS / 4;
  localparam int SHIFT_STEPS  = 7;
  localparam int DATA_NIBBLES = (PAYLOAD_BITS - FPC_HEADER_BITS) / 4;

  // KEPT FIELD AT THE BOTTOM OF EACH SLOT
  logic [LINE_BITS-1:0]             slot_data;
  logic [NIBBLES*SHIFT_STEPS-1:0]   slot_shift;

  always_comb begin
    for (int i = 0; i < FPC_WORDS; i++) begin
      logic [31:0] word;
      logic [31:0] field;
      logic [7:0]  kept;
      logic [6:0]  shift;
      word = line[32*i +: 32];
      case (header[3*i +: 3])
        FPC_ZERO: begin
          field = '0;
          kept = 8'b0000_0000;
        end
        FPC_SEXT4: begin
          field = {28'd0, word[3:0]};
          kept = 8'b0000_0001;
        end
        FPC_SEXT8, FPC_REPBYTE: begin
          field = {24'd0, word[7:0]};
          kept = 8'b0000_0011;
        end
        FPC_SEXT16: begin
          field = {16'd0, word[15:0]};
          kept = 8'b0000_1111;
        end
        FPC_HIGH16: begin
          field = {16'd0, word[31:16]};
          kept = 8'b0000_1111;
        end
        FPC_TWO8: begin
          field = {16'd0, word[23:16], word[7:0]};
          kept = 8'b0000_1111;
        end
        default: begin
          field = word;
          kept = 8'b1111_1111;
        end
      endcase
      shift = (i == 0) ? 7'd0 : drop[i];
      for (int n = 0; n < 8; n++) begin
        slot_data[32*i+4*n +: 4] = field[4*n +: 4];
        slot_shift[SHIFT_STEPS*(8*i+n) +: SHIFT_STEPS] = kept[n] ? shift : 7'd0;
      end
    end
  end

  // COMPACTION
  // Each nibble carries its own shift count. Shifting by the low bit first keeps every
  // step free of collisions, so the two candidates of a position can simply be ORed.
  logic [LINE_BITS-1:0] packed_data;

  always_comb begin
    logic [LINE_BITS-1:0]           data;
    logic [NIBBLES*SHIFT_STEPS-1:0] shift;
    logic [LINE_BITS-1:0]           data_next;
    logic [NIBBLES*SHIFT_STEPS-1:0] shift_next;
    data = slot_data;
    shift = slot_shift;
    for (int step = 0; step < SHIFT_STEPS; step++) begin
      for (int j = 0; j < NIBBLES; j++) begin
        logic stay;
        logic arrive;
        int   from;
        from = (j + (1 << step)) % NIBBLES;
        stay = !shift[SHIFT_STEPS*j+step];
        arrive = (j + (1 << step) < NIBBLES) && shift[SHIFT_STEPS*from+step];
        data_next[4*j +: 4] = ({4{stay}} & data[4*j +: 4]) | ({4{arrive}} & data[4*from +: 4]);
        shift_next[SHIFT_STEPS*j +: SHIFT_STEPS] = ({SHIFT_STEPS{stay}} & shift[SHIFT_STEPS*j +: SHIFT_STEPS])
                                                 | ({SHIFT_STEPS{arrive}} & shift[SHIFT_STEPS*from +: SHIFT_STEPS]);
      end
      data = data_next;
      shift = shift_next;
    end
    packed_data = data;
  end

  // HEADER AND DATA
  always_comb begin
    payload[FPC_HEADER_BITS-1:0] = header;
    for (int j = 0; j < DATA_NIBBLES; j++) begin
      payload[FPC_HEADER_BITS+4*j +: 4] = packed_data[4*j +: 4];
    end
  end

endmodule
