module wss_pool_cache #(
  parameter int DEPTH = wss_pkg::HEAD_CACHE_DEPTH
) (
  input  logic             clk,
  input  logic             scan_en,
  input  logic [DEPTH-1:0] write_push,
  input  logic [DEPTH-1:0] write_refill,
  input  logic [63:0]      push_data,
  input  logic [63:0]      refill_data,
  input  logic [DEPTH-1:0] head_select,
  input  logic [DEPTH-1:0] last_select,
  output logic [63:0]      head_entry,
  output logic [63:0]      last_entry
);

  logic [63:0]      entry [DEPTH];
  logic [DEPTH-1:0] entry_clock;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    wss_clock_gate u_gate (
      .clk       (clk),
      .enable    (write_push[i] | write_refill[i]),
      .scan_en   (scan_en),
      .gated_clk (entry_clock[i])
    );

    logic [63:0] value;

    always_ff @(posedge entry_clock[i]) begin
      value <= write_push[i] ? push_data : refill_data;
    end

    assign entry[i] = value;
  end

  // one-hot selects
  always_comb begin
    head_entry = '0;
    last_entry = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head_entry = head_entry | ({64{head_select[i]}} & entry[i]);
      last_entry = last_entry | ({64{last_select[i]}} & entry[i]);
    end
  end

endmodule
