// Address and tag store of the lane line buffer, one entry a slot.
module lane_line_fifo
  import nairn_pkg::*;
(
  input  logic                  clk,
  input  logic                  test_mode,
  input  logic                  write_enable,
  input  logic [BANK_ADDR-2:0]  write_slot,
  input  logic [ADDR_BITS-1:0]  write_addr,
  input  logic [TAG_BITS-1:0]   write_tag,
  input  logic [BANK_ADDR-2:0]  addr_slot,
  output logic [ADDR_BITS-1:0]  addr,
  input  logic [BANK_ADDR-2:0]  tag_slot,
  output logic [TAG_BITS-1:0]   tag
);

  logic [LINE_SLOTS-1:0][ADDR_BITS-1:0] addr_entry;
  logic [LINE_SLOTS-1:0][TAG_BITS-1:0]  tag_entry;

  // ENTRIES
  // Each entry has its own clock gate, which takes the place of a hold mux on every entry flop.
  for (genvar i = 0; i < LINE_SLOTS; i++) begin : gen_entry
    logic                 entry_write;
    logic                 entry_clk;
    logic [ADDR_BITS-1:0] entry_addr;
    logic [TAG_BITS-1:0]  entry_tag;

    assign entry_write = write_enable && write_slot == i;

    nairn_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write),
      .test_enable (test_mode),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_addr <= write_addr;
      entry_tag  <= write_tag;
    end

    assign addr_entry[i] = entry_addr;
    assign tag_entry[i]  = entry_tag;
  end

  // READ PORTS
  assign addr = addr_entry[addr_slot];
  assign tag  = tag_entry[tag_slot];

endmodule
