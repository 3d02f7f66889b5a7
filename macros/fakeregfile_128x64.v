module fakeregfile_128x64 (
  input  wire        wclk,
  input  wire        rclk,
  input  wire        wen_in,
  input  wire        ren_in,
  input  wire [6:0]  waddr_in,
  input  wire [6:0]  raddr_in,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in,
  output reg  [63:0] rdata_out
);

  reg [63:0] mem [0:127];

`ifndef SYNTHESIS
  // a random start in Verilator gives every word of an array one value, so a run
  // with +sram_random draws each word from the run's seed instead
  integer word;

  initial begin
    if ($test$plusargs("sram_random")) begin
      for (word = 0; word < 128; word = word + 1)
        mem[word] = {$urandom, $urandom};
      $display("- %m: words 0 to 2 start as %h %h %h", mem[0], mem[1], mem[2]);
    end
  end
`endif

  always @(posedge wclk) begin
    if (wen_in)
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

  // a read at the edge of a write to the same address returns the old word,
  // and a cycle without ren_in leaves the output unknown
  always @(posedge rclk) begin
    if (ren_in)
      rdata_out <= mem[raddr_in];
    else
      rdata_out <= {64{1'bx}};
  end

endmodule
