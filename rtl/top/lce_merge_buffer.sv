// Merge buffer of 128 lines in eight banks with its tag and error FIFO.
module lce_merge_buffer
  import nairn_pkg::*;
(
  input  logic                             clk,
  input  logic                             gated_clk,
  input  logic                             core_reset,
  input  logic                             test_mode,
  input  logic                             mbist_mode,
  input  logic                             write_valid,
  input  logic                             write_fill,     // a line may be written this cycle
  input  logic [LINE_BITS-1:0]             write_data,
  input  logic [TAG_BITS-1:0]              write_tag,
  input  logic                             write_err,
  input  logic                             read_valid,
  input  logic                             read_room_next, // output stage room at the next edge
  output logic [LINE_BITS-1:0]             read_data,      // in the cycle after read_valid
  output logic [TAG_BITS-1:0]              read_tag,
  output logic                             read_err,
  output logic [$clog2(MERGE_LINES+1)-1:0] line_count,
  output logic                             empty,          // registered, equal to line_count == 0
  output logic                             empty_next,
  input  logic                             bist_wen,
  input  logic                             bist_ren,
  input  logic [BANK_ADDR-1:0]             bist_addr,
  input  logic [1:0]                       bist_pattern,
  input  logic                             bist_check,
  input  logic                             bist_clear,
  output logic [MERGE_BANKS-1:0]           bist_fail
);

  localparam int COUNT_BITS = $clog2(MERGE_LINES + 1);

  logic [BANK_ADDR-1:0]   write_ptr;
  logic [BANK_ADDR-1:0]   read_ptr;
  logic [MERGE_LINES-1:0] read_select;                 // one-hot copy of read_ptr
  logic [MERGE_LINES-1:0] write_select;                // one-hot copy of write_ptr
  logic [MERGE_BANKS-1:0] bank_empty;
  logic [MERGE_BANKS-1:0] bank_room;
  logic [MERGE_BANKS-1:0] bank_read;
  logic [MERGE_BANKS-1:0]                bank_wen;
  logic [MERGE_BANKS-1:0][BANK_ADDR-1:0] bank_waddr;
  logic [MERGE_BANKS-1:0][BANK_BITS-1:0] bank_wdata;
  logic [TAG_BITS:0]      side_entry [MERGE_LINES];    // {err, tag} of each line
  logic [TAG_BITS:0]      side_head;

  logic                   bist_wen_reg;
  logic                   bist_ren_reg;
  logic [BANK_ADDR-1:0]   bist_addr_reg;
  logic [1:0]             bist_pattern_reg;
  logic                   bist_check_reg;
  logic                   bist_clear_reg;

  logic [COUNT_BITS-1:0]  line_count_next;
  logic [COUNT_BITS-1:0]  count_up;
  logic [COUNT_BITS-1:0]  count_down;
  logic                   count_one;

  // POINTERS
  // The empty flag is registered from the next count, so the read decision
  // that it feeds starts at a flop rather than at the count compare.
  // write_valid follows a lane's rd_valid from across the strip, so it only
  // selects between values formed from flops. A read needs a line, so a
  // write always leaves the buffer non-empty.
  assign count_up = line_count + 1'b1;
  assign count_down = line_count - 1'b1;
  assign count_one = (line_count == COUNT_BITS'(1));
  assign line_count_next = (write_valid == read_valid) ? line_count : (write_valid ? count_up : count_down);
  assign empty_next = ~write_valid & (read_valid ? count_one : empty);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      write_ptr <= '0;
      read_ptr <= '0;
      read_select <= MERGE_LINES'(1);
      write_select <= MERGE_LINES'(1);
      line_count <= '0;
      empty <= 1'b1;
    end else begin
      line_count <= line_count_next;
      empty <= empty_next;
      if (write_valid) begin
        write_ptr <= write_ptr + 1'b1;
        write_select <= {write_select[MERGE_LINES-2:0], write_select[MERGE_LINES-1]};
      end
      if (read_valid) begin
        read_ptr <= read_ptr + 1'b1;
        read_select <= {read_select[MERGE_LINES-2:0], read_select[MERGE_LINES-1]};
      end
    end
  end

  // TAG AND ERROR FIFO
  // The entry enables come from the one-hot write_select, whose flops stand
  // among their entries. With the enables decoded from write_ptr, the FIFO
  // spread out and global routing beside the banks overflowed by 14,043 (run
  // top-22).
  //
  // The head entry is picked by the one-hot read_select as a flat AND-OR.
  // A binary read_ptr would drive a 128-way mux tree whose select bits fan
  // out to over a thousand mux inputs.
  always_comb begin
    side_head = '0;
    for (int i = 0; i < MERGE_LINES; i++) begin
      side_head = side_head | (side_entry[i] & {(TAG_BITS + 1){read_select[i]}});
    end
  end

  // Entries and banks are written whenever a line may arrive, so that their
  // enables come from flops. The lane's read valid, which decides whether the
  // line comes, arrived over 400 ps late at the entry gates (run top-18).
  // Only write_valid moves the pointer, and the entry at the pointer is free
  // whenever a line is offered, because the arbiter only grants with room
  // for it. Read out through a register so that tag and error line up with
  // the bank read data. The tag entry is written at once, its bank word one
  // edge later.
  always_ff @(posedge gated_clk) begin
    for (int i = 0; i < MERGE_LINES; i++) begin
      if (write_fill & write_select[i]) begin
        side_entry[i] <= {write_err, write_tag};
      end
    end
    if (read_valid) begin
      {read_err, read_tag} <= side_head;
    end
  end

  // MBIST BUS
  // Registered once here to match the register inside each lane, so every
  // collar sees the bus in the same cycle.
  always_ff @(posedge gated_clk) begin
    if (core_reset) begin
      bist_wen_reg <= 1'b0;
      bist_ren_reg <= 1'b0;
      bist_addr_reg <= '0;
      bist_pattern_reg <= '0;
      bist_check_reg <= 1'b0;
      bist_clear_reg <= 1'b0;
    end else begin
      bist_wen_reg <= bist_wen;
      bist_ren_reg <= bist_ren;
      bist_addr_reg <= bist_addr;
      bist_pattern_reg <= bist_pattern;
      bist_check_reg <= bist_check;
      bist_clear_reg <= bist_clear;
    end
  end

  // BANK WRITE STAGE
  // Each bank takes its write enable, address and data from registers of its
  // own, which stand next to it, so a line is written one edge after it
  // moves. Driven straight from the line mux and the pointer, the write
  // enable of bank 7 had -22.2 ps against the 60 ps that a bank pin must keep
  // (run top-24). The keep attribute stops synthesis from merging the copies.
  // The staged line is counted in line_count and empty, so the bypass stays
  // closed behind it.
  for (genvar j = 0; j < MERGE_BANKS; j++) begin : g_bank_write
    (* keep *)
    always_ff @(posedge gated_clk) begin
      if (core_reset) begin
        bank_wen[j] <= 1'b0;
      end else begin
        bank_wen[j] <= write_fill;
      end
    end

    (* keep *)
    always_ff @(posedge gated_clk) begin
      bank_waddr[j] <= write_ptr;
      bank_wdata[j] <= write_data[j*BANK_BITS +: BANK_BITS];
    end
  end

  // BANK READ ENABLE
  // Each bank takes its read enable from its own copies of the empty and
  // room flags, which stand next to it. With one pair for all eight banks
  // the enable missed by 68.1 ps at bank 6 on the global routes of run
  // top-23.
  //
  // The empty copies leave out the line staged for a write, whose bank word
  // lands only at the next edge, so no entry is read in the cycle its write
  // lands. The read return forms the same flag for its read decision.
  for (genvar j = 0; j < MERGE_BANKS; j++) begin : g_bank_flags
    (* keep *)
    always_ff @(posedge clk) begin
      if (core_reset) begin
        bank_empty[j] <= 1'b1;
        bank_room[j] <= 1'b1;
      end else begin
        bank_empty[j] <= empty | (read_valid & count_one);
        bank_room[j] <= read_room_next;
      end
    end
  end

  assign bank_read = ~bank_empty & bank_room;

  // BANKS
  // Bank j holds line bits 64j+63:64j.
  nairn_sram_bank u_bank0 (
    .clk          (gated_clk),
    .test_mode    (test_mode),
    .mbist_mode   (mbist_mode),
    .wen          (bank_wen[0]),
    .waddr        (bank_waddr[0]),
    .wdata        (bank_wdata[0]),
    .ren          (bank_read[0]),
    .raddr        (read_ptr),
    .rdata        (read_data[63:0]),
    .bist_wen     (bist_wen_reg),
    .bist_ren     (bist_ren_reg),
    .bist_addr    (bist_addr_reg),
    .bist_pattern (bist_pattern_reg),
    .bist_check   (bist_check_reg),
    .bist_clear   (bist_clear_reg),
    .bist_fail    (bist_fail[0])
  );

  nairn_sram_bank u_bank1 (
    .clk          (gated_clk),
    .test_mode    (test_mode),
    .mbist_mode   (mbist_mode),
    .wen          (bank_wen[1]),
    .waddr        (bank_waddr[1]),
    .wdata        (bank_wdata[1]),
    .ren          (bank_read[1]),
    .raddr        (read_ptr),
    .rdata        (read_data[127:64]),
    .bist_wen     (bist_wen_reg),
    .bist_ren     (bist_ren_reg),
    .bist_addr    (bist_addr_reg),
    .bist_pattern (bist_pattern_reg),
    .bist_check   (bist_check_reg),
    .bist_clear   (bist_clear_reg),
    .bist_fail    (bist_fail[1])
  );

  nairn_sram_bank u_bank2 (
    .clk          (gated_clk),
    .test_mode    (test_mode),
    .mbist_mode   (mbist_mode),
    .wen          (bank_wen[2]),
    .waddr        (bank_waddr[2]),
    .wdata        (bank_wdata[2]),
    .ren          (bank_read[2]),
    .raddr        (read_ptr),
    .rdata        (read_data[191:128]),
    .bist_wen     (bist_wen_reg),
    .bist_ren     (bist_ren_reg),
    .bist_addr    (bist_addr_reg),
    .bist_pattern (bist_pattern_reg),
    .bist_check   (bist_check_reg),
    .bist_clear   (bist_clear_reg),
    .bist_fail    (bist_fail[2])
  );

  nairn_sram_bank u_bank3 (
    .clk          (gated_clk),
    .test_mode    (test_mode),
    .mbist_mode   (mbist_mode),
    .wen          (bank_wen[3]),
    .waddr        (bank_waddr[3]),
    .wdata        (bank_wdata[3]),
    .ren          (bank_read[3]),
    .raddr        (read_ptr),
    .rdata        (read_data[255:192]),
    .bist_wen     (bist_wen_reg),
    .bist_ren     (bist_ren_reg),
    .bist_addr    (bist_addr_reg),
    .bist_pattern (bist_pattern_reg),
    .bist_check   (bist_check_reg),
    .bist_clear   (bist_clear_reg),
    .bist_fail    (bist_fail[3])
  );

  nairn_sram_bank u_bank4 (
    .clk          (gated_clk),
    .test_mode    (test_mode),
    .mbist_mode   (mbist_mode),
    .wen          (bank_wen[4]),
    .waddr        (bank_waddr[4]),
    .wdata        (bank_wdata[4]),
    .ren          (bank_read[4]),
    .raddr        (read_ptr),
    .rdata        (read_data[319:256]),
    .bist_wen     (bist_wen_reg),
    .bist_ren     (bist_ren_reg),
    .bist_addr    (bist_addr_reg),
    .bist_pattern (bist_pattern_reg),
    .bist_check   (bist_check_reg),
    .bist_clear   (bist_clear_reg),
    .bist_fail    (bist_fail[4])
  );

  nairn_sram_bank u_bank5 (
    .clk          (gated_clk),
    .test_mode    (test_mode),
    .mbist_mode   (mbist_mode),
    .wen          (bank_wen[5]),
    .waddr        (bank_waddr[5]),
    .wdata        (bank_wdata[5]),
    .ren          (bank_read[5]),
    .raddr        (read_ptr),
    .rdata        (read_data[383:320]),
    .bist_wen     (bist_wen_reg),
    .bist_ren     (bist_ren_reg),
    .bist_addr    (bist_addr_reg),
    .bist_pattern (bist_pattern_reg),
    .bist_check   (bist_check_reg),
    .bist_clear   (bist_clear_reg),
    .bist_fail    (bist_fail[5])
  );

  nairn_sram_bank u_bank6 (
    .clk          (gated_clk),
    .test_mode    (test_mode),
    .mbist_mode   (mbist_mode),
    .wen          (bank_wen[6]),
    .waddr        (bank_waddr[6]),
    .wdata        (bank_wdata[6]),
    .ren          (bank_read[6]),
    .raddr        (read_ptr),
    .rdata        (read_data[447:384]),
    .bist_wen     (bist_wen_reg),
    .bist_ren     (bist_ren_reg),
    .bist_addr    (bist_addr_reg),
    .bist_pattern (bist_pattern_reg),
    .bist_check   (bist_check_reg),
    .bist_clear   (bist_clear_reg),
    .bist_fail    (bist_fail[6])
  );

  nairn_sram_bank u_bank7 (
    .clk          (gated_clk),
    .test_mode    (test_mode),
    .mbist_mode   (mbist_mode),
    .wen          (bank_wen[7]),
    .waddr        (bank_waddr[7]),
    .wdata        (bank_wdata[7]),
    .ren          (bank_read[7]),
    .raddr        (read_ptr),
    .rdata        (read_data[511:448]),
    .bist_wen     (bist_wen_reg),
    .bist_ren     (bist_ren_reg),
    .bist_addr    (bist_addr_reg),
    .bist_pattern (bist_pattern_reg),
    .bist_check   (bist_check_reg),
    .bist_clear   (bist_clear_reg),
    .bist_fail    (bist_fail[7])
  );

endmodule
