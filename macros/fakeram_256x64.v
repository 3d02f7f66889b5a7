module fakeram_256x64 (
  input  wire        clk,
  input  wire        ce_in,
  input  wire        we_in,
  input  wire [7:0]  addr_in,
  input  wire [63:0] wd_in,
  output reg  [63:0] rd_out
);

  reg [63:0] mem [0:255];

`ifndef SYNTHESIS
  // a random start in Verilator gives every word of an array one value, so a run
  // with +sram_random draws each word from the run's seed instead
  integer word;

  initial begin
    if ($test$plusargs("sram_random")) begin
      for (word = 0; word < 256; word = word + 1)
        mem[word] = {$urandom, $urandom};
      $display("- %m: words 0 to 2 start as %h %h %h", mem[0], mem[1], mem[2]);
    end
  end
`endif

  // a write cycle returns the old word, and a cycle without ce_in leaves the
  // output unknown so that a reader never relies on held data
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= {64{1'bx}};
    end
  end

endmodule
