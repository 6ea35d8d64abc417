// March C- MBIST controller driving every macro collar over the broadcast bus.
module lce_mbist
  import nairn_pkg::*;
(
  input  logic                          clk,
  input  logic                          core_reset,
  input  logic                          mbist_mode,

  // register block
  input  logic                          start,
  output logic                          busy,
  output logic                          done,
  output logic [MBIST_MACROS-1:0]       fail,
  output logic [15:0]                   cycles,

  // broadcast bus and fail flags
  output logic                          bist_wen,
  output logic                          bist_ren,
  output logic [BANK_ADDR-1:0]          bist_addr,
  output logic [1:0]                    bist_pattern,
  output logic                          bist_check,
  output logic                          bist_clear,
  input  logic [MBIST_MACROS-1:0]       bist_fail
);

  // The last read sets a sticky flag three edges after it leaves here (lane
  // bus register, macro read, compare). Up to two registers on the way back
  // and the input register below make six edges, so the capture needs a
  // drain of at least seven. Eight keeps one cycle spare.
  localparam int DRAIN_CYCLES = 8;

  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  logic                          generating;
  logic [2:0]                    drain_count;
  logic                          background;               // 0 solid, 1 checkerboard
  logic [2:0]                    element;
  logic                          step;                     // second operation of the element
  logic [BANK_ADDR-1:0]          index;
  logic [MBIST_MACROS-1:0]       bist_fail_q;

  logic                          run_start;
  logic                          op_read;
  logic                          op_value;
  logic                          op_down;
  logic [BANK_ADDR-1:0]          op_addr;
  logic                          checker_bit;
  logic [1:0]                    op_pattern;
  logic                          last_step;
  logic                          last_index;
  logic                          last_op;
  logic                          drain_end;

  // MARCH C- SEQUENCE
  // Elements 0 to 5 are w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, r0.
  // Every element after the first starts with a read, odd elements read 0
  // and write 1, even ones read 1 and write 0.
  assign op_read     = (element != 3'd0) && !step;
  assign op_value    = element[0] ^ op_read;
  assign op_down     = (element == 3'd3) || (element == 3'd4);
  assign op_addr     = index ^ {BANK_ADDR{op_down}};
  assign checker_bit = op_value ^ op_addr[0];
  assign op_pattern  = background ? {checker_bit, !checker_bit} : {op_value, op_value};

  assign last_step   = (element == 3'd0) || (element == LAST_ELEMENT) || step;
  assign last_index  = &index;
  assign last_op     = last_step && last_index && (element == LAST_ELEMENT) && background;

  assign run_start   = start && mbist_mode && !busy;
  assign drain_end   = busy && !generating && (drain_count == '0);

  // SEQUENCER
  always_ff @(posedge clk) begin
    if (core_reset || run_start) begin
      background <= 1'b0;
      element    <= 3'd0;
      step       <= 1'b0;
      index      <= '0;
    end else if (generating) begin
      if (last_step) begin
        step  <= 1'b0;
        index <= index + 1'b1;
        if (last_index) begin
          if (element == LAST_ELEMENT) begin
            element    <= 3'd0;
            background <= 1'b1;
          end else begin
            element <= element + 1'b1;
          end
        end
      end else begin
        step <= 1'b1;
      end
    end
  end

  // RUN CONTROL
  always_ff @(posedge clk) begin
    if (core_reset) begin
      busy        <= 1'b0;
      done        <= 1'b0;
      generating  <= 1'b0;
      drain_count <= '0;
      cycles      <= '0;
      fail        <= '0;
    end else if (run_start) begin
      busy        <= 1'b1;
      done        <= 1'b0;
      generating  <= 1'b1;
      cycles      <= '0;
      fail        <= '0;
    end else if (busy) begin
      cycles <= cycles + 1'b1;
      if (generating) begin
        if (last_op) begin
          generating  <= 1'b0;
          drain_count <= 3'(DRAIN_CYCLES - 1);
        end
      end else if (drain_end) begin
        busy <= 1'b0;
        done <= 1'b1;
        fail <= bist_fail_q;
      end else begin
        drain_count <= drain_count - 1'b1;
      end
    end
  end

  // BUS REGISTERS
  always_ff @(posedge clk) begin
    if (core_reset) begin
      bist_wen     <= 1'b0;
      bist_ren     <= 1'b0;
      bist_check   <= 1'b0;
      bist_clear   <= 1'b0;
      bist_addr    <= '0;
      bist_pattern <= '0;
    end else begin
      bist_wen     <= generating && !op_read;
      bist_ren     <= generating && op_read;
      bist_check   <= generating && op_read;
      bist_clear   <= run_start;
      bist_addr    <= op_addr;
      bist_pattern <= op_pattern;
    end
  end

  // FAIL FLAGS
  always_ff @(posedge clk) begin
    bist_fail_q <= bist_fail;
  end

endmodule
