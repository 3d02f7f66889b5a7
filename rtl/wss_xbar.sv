module wss_xbar
  import wss_pkg::POOLS;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,
  input  logic [POOLS-1:0]       load,
  input  logic [POOLS-1:0][2:0]  thief,
  input  logic [POOLS-1:0][63:0] desc,
  output logic [POOLS-1:0]       arrival_valid,
  output logic [POOLS-1:0][63:0] arrival_desc
);

  logic [POOLS-1:0]       source_valid;
  logic [2:0]             source_thief [POOLS];
  logic [63:0]            source_desc [POOLS];

  // source register at each victim
  always_ff @(posedge clk) begin
    if (rst)
      source_valid <= '0;
    else
      source_valid <= load;
  end

  for (genvar v = 0; v < POOLS; v++) begin : g_source
    logic       source_clk;
    logic [2:0] held_thief;
    logic [63:0] held_desc;

    wss_clock_gate u_gate (
      .clk       (clk),
      .enable    (load[v]),
      .scan_en   (scan_en),
      .gated_clk (source_clk)
    );

    always_ff @(posedge source_clk) begin
      held_thief <= thief[v];
      held_desc  <= desc[v];
    end

    assign source_thief[v] = held_thief;
    assign source_desc[v]  = held_desc;
  end

  // destination register at each thief
  for (genvar t = 0; t < POOLS; t++) begin : g_destination
    logic [POOLS-1:0] hit;
    logic [63:0]      selected;
    logic             destination_clk;
    logic             valid;
    logic [63:0]      held_desc;

    for (genvar v = 0; v < POOLS; v++) begin : g_hit
      assign hit[v] = source_valid[v] & (source_thief[v] == 3'(t));
    end

    // one source at most targets a thief, so an and-or mux is enough
    always_comb begin
      selected = '0;
      for (int v = 0; v < POOLS; v++) begin
        selected = selected | ({64{hit[v]}} & source_desc[v]);
      end
    end

    wss_clock_gate u_gate (
      .clk       (clk),
      .enable    (|hit),
      .scan_en   (scan_en),
      .gated_clk (destination_clk)
    );

    always_ff @(posedge clk) begin
      if (rst)
        valid <= 1'b0;
      else
        valid <= |hit;
    end

    always_ff @(posedge destination_clk) begin
      held_desc <= selected;
    end

    assign arrival_valid[t] = valid;
    assign arrival_desc[t]  = held_desc;

    always_ff @(posedge clk) begin
      if (!rst) begin
        assert ((hit & (hit - 1'b1)) == '0);
      end
    end
  end

endmodule
