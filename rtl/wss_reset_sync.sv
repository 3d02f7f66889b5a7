module wss_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst
);

  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk) begin
    first_stage  <= rst_n;
    second_stage <= first_stage;
  end

  // in test mode the pin drives the reset so that scan patterns control it
  assign rst = test_mode ? !rst_n : !second_stage;

endmodule
