module wss_dep_bank (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        clearing,
  input  logic [6:0]  clear_address,
  input  logic        start_valid,
  input  logic        start_setup,
  input  logic [6:0]  start_address,
  input  logic [7:0]  start_operand,
  input  logic [55:0] setup_successor,
  output logic        completion_active,
  output logic        completion_applied,
  output logic        completion_error,
  output logic        release_now,
  output logic        setup_armed,
  output logic        setup_refused,
  output logic [55:0] successor
);

  logic        stage_valid;
  logic        stage_setup;
  logic [6:0]  stage_address;
  logic [7:0]  stage_operand;
  logic        stage_forward;
  logic [63:0] last_word;
  logic [63:0] read_data;
  logic [63:0] current;
  logic [63:0] new_word;
  logic        write_enable;
  logic [6:0]  write_address;
  logic [63:0] write_data;

  // operation read at this edge
  always_ff @(posedge clk) begin
    if (rst)
      stage_valid <= 1'b0;
    else
      stage_valid <= start_valid;
  end

  always_ff @(posedge clk) begin
    stage_setup   <= start_setup;
    stage_address <= start_address;
    stage_operand <= start_operand;
    stage_forward <= stage_valid & (start_address == stage_address);
  end

  // counter bank
  assign write_enable  = clearing | stage_valid;
  assign write_address = clearing ? clear_address : stage_address;
  assign write_data    = clearing ? 64'd0 : new_word;

  wss_rf_128x64 u_bank (
    .clk           (clk),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .read_enable   (start_valid),
    .read_address  (start_address),
    .read_data     (read_data)
  );

  // The bank returns the old word when it is written at the read edge, so the
  // word written then is taken from last_word instead. An operation always
  // writes its word back, changed or not, which keeps the write enable early.
  assign current = stage_forward ? last_word : read_data;

  logic [7:0] count;
  logic [7:0] remaining;
  logic       armed;
  logic       underflow;

  assign count     = current[63:56];
  assign successor = current[55:0];
  assign armed     = count != 8'd0;
  assign underflow = stage_operand > count;
  assign remaining = count - stage_operand;

  assign completion_active  = stage_valid & ~stage_setup;
  assign completion_error   = completion_active & (~armed | underflow);
  assign completion_applied = completion_active & armed & ~underflow;
  assign release_now        = completion_applied & (count == stage_operand);
  assign setup_refused      = stage_valid & stage_setup & armed;
  assign setup_armed        = stage_valid & stage_setup & ~armed;

  always_comb begin
    new_word = current;
    if (setup_armed)
      new_word = {stage_operand, setup_successor};
    else if (completion_applied)
      new_word[63:56] = remaining;
  end

  // word after the operation, for the next one
  logic forward_clk;

  wss_clock_gate u_forward_gate (
    .clk       (clk),
    .enable    (stage_valid),
    .scan_en   (scan_en),
    .gated_clk (forward_clk)
  );

  always_ff @(posedge forward_clk) begin
    last_word <= new_word;
  end

  // checks
  logic read_collision;

  always_ff @(posedge clk) begin
    read_collision <= start_valid & write_enable & (write_address == start_address);
  end

  always_ff @(posedge clk) begin
    if (!rst && stage_valid)
      assert (!read_collision || stage_forward);
  end

endmodule
