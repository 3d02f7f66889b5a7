module wss_csr_counter #(
  parameter int WIDTH = 2
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             clear,
  input  logic [WIDTH-1:0] increment,
  output logic [31:0]      value
);

  logic enable;
  logic gated_clk;

  assign enable = rst | clear | (increment != '0);

  wss_clock_gate u_gate (
    .clk       (clk),
    .enable    (enable),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (rst || clear)
      value <= '0;
    else
      value <= value + 32'(increment);
  end

endmodule
