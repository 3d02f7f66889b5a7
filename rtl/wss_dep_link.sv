module wss_dep_link (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        clear_done,
  input  logic        release_room,
  input  logic        cpl_valid,
  input  logic [47:0] cpl_data,
  output logic        cpl_ready,
  input  logic        pop,
  output logic        head_valid,
  output logic [7:0]  head_word,
  output logic [7:0]  head_decrement,
  output logic [2:0]  pending,
  output logic [1:0]  bank_held,
  output logic        format_error
);

  localparam int DEPTH = 3;

  logic        capture_valid;
  logic [47:0] capture_data;
  logic        capture_accepted;
  logic        capture_taken;
  logic        capture_good;
  logic        ready_q;

  // port flops, with no logic ahead of them
  always_ff @(posedge clk) begin
    capture_valid <= cpl_valid;
    capture_data  <= cpl_data;
  end

  assign cpl_ready = ready_q & ~rst & clear_done;

  always_ff @(posedge clk) begin
    capture_accepted <= cpl_ready;
  end

  assign capture_taken = capture_valid & capture_accepted;
  assign format_error  = capture_taken & ((capture_data[31:0] != 32'd0) | (capture_data[39:32] == 8'd0));
  assign capture_good  = capture_taken & ~format_error;

  // skid queue, head always in entry 0
  logic [15:0]            entry [DEPTH];
  logic [1:0]             count;
  logic [1:0]             remaining;
  logic [15:0]            incoming;

  assign remaining = count - {1'b0, pop};
  assign incoming  = capture_data[47:32];

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic        fill;
    logic        shift;
    logic        load;
    logic        gated_clk;
    logic [15:0] next;
    logic [15:0] value;

    assign fill = capture_good & (remaining == 2'(i));
    assign load = fill | shift;

    if (i == DEPTH - 1) begin : g_last
      assign shift = 1'b0;
      assign next  = incoming;
    end else begin : g_inner
      assign shift = pop & (count > 2'(i + 1));
      assign next  = fill ? incoming : entry[i + 1];
    end

    wss_clock_gate u_gate (
      .clk       (clk),
      .enable    (load),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      value <= next;
    end

    assign entry[i] = value;
  end

  always_ff @(posedge clk) begin
    if (rst)
      count <= 2'd0;
    else
      count <= remaining + {1'b0, capture_good};
  end

  assign head_valid     = count != 2'd0;
  assign head_word      = entry[0][15:8];
  assign head_decrement = entry[0][7:0];
  assign pending        = {1'b0, count} + {2'b00, capture_good};

  // banks named by the completion in the port flops and those in the queue
  always_comb begin
    bank_held = '0;
    if (capture_taken)
      bank_held[capture_data[40]] = 1'b1;
    for (int i = 0; i < DEPTH; i++) begin
      if (count > 2'(i))
        bank_held[entry[i][8]] = 1'b1;
    end
  end

  // room for the word in the port flops and for transfers at the next two edges
  logic [2:0] skid_need;
  logic       skid_room;

  assign skid_need = {1'b0, remaining} + {2'b00, capture_good} + {2'b00, cpl_ready} + 3'd1;
  assign skid_room = skid_need <= 3'(DEPTH);

  always_ff @(posedge clk) begin
    if (rst)
      ready_q <= 1'b0;
    else
      ready_q <= skid_room & release_room;
  end

  always_ff @(posedge clk) begin
    if (!rst)
      assert (!(capture_good && remaining == 2'(DEPTH)));
  end

endmodule
