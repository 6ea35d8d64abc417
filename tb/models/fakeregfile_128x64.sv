// Simulation model of the 128x64 two-port register file macro.
module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] memory [128];
  logic [63:0] read_word;
  logic        stuck_bit;

  // FAILURE INJECTION
  // +mbist_fail=a,b sticks read data bit 0 at 1 in every instance whose path contains each token.
  initial begin
    string tokens;
    string path;
    string token;
    int    start;
    stuck_bit = 1'b0;
    if ($value$plusargs("mbist_fail=%s", tokens)) begin
      path = $sformatf("%m");
      stuck_bit = 1'b1;
      start = 0;
      for (int i = 0; i <= tokens.len(); i++) begin
        if (i == tokens.len() || tokens.substr(i, i) == ",") begin
          token = tokens.substr(start, i - 1);
          if (!contains(path, token))
            stuck_bit = 1'b0;
          start = i + 1;
        end
      end
    end
  end

  function automatic bit contains(string text, string part);
    if (part.len() == 0)
      return 1'b1;
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part)
        return 1'b1;
    return 1'b0;
  endfunction

  // WRITE PORT
  always_ff @(posedge wclk) begin
    if (wen_in)
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

  // READ PORT
  // A read of the word written at the same edge returns the old word.
  always_ff @(posedge rclk) begin
    if (ren_in)
      read_word <= memory[raddr_in];
  end

  assign rdata_out = {read_word[63:1], read_word[0] | stuck_bit};

endmodule
