module wss_dep_release
  import wss_pkg::*;
#(
  parameter int SLOTS = 12
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,
  input  logic [1:0]             bank_active,
  input  logic [1:0]             bank_release,
  input  logic [1:0][55:0]       bank_successor,
  output logic [$clog2(SLOTS+1)-1:0] free_slots,
  output logic [POOLS-1:0]       release_valid,
  output logic [POOLS-1:0][63:0] release_desc,
  input  logic [POOLS-1:0]       release_ready
);

  localparam int COUNT_WIDTH = $clog2(SLOTS + 1);

  logic [SLOTS-1:0]        slot_valid;
  logic [55:0]             slot_successor [SLOTS];
  logic [SLOTS-1:0]        older [SLOTS];
  logic [SLOTS-1:0]        free;
  logic [SLOTS-1:0]        first_free;
  logic [SLOTS-1:0]        second_free;
  logic [SLOTS-1:0]        allocate0;
  logic [SLOTS-1:0]        allocate1;
  logic [SLOTS-1:0]        oldest;
  logic [SLOTS-1:0]        taken;
  logic [POOLS-1:0]        load;
  logic [POOLS-1:0]        waiting;

  // slots for the completions in the bank stages, taken before the zero test
  assign free        = ~slot_valid;
  assign first_free  = free & (~free + 1'b1);
  assign second_free = (free & ~first_free) & (~(free & ~first_free) + 1'b1);
  assign allocate0   = bank_active[0] ? first_free : '0;
  assign allocate1   = bank_active[1] ? (bank_active[0] ? second_free : first_free) : '0;

  always_comb begin
    free_slots = '0;
    for (int i = 0; i < SLOTS; i++)
      free_slots = free_slots + COUNT_WIDTH'(free[i]);
  end

  for (genvar i = 0; i < SLOTS; i++) begin : g_slot
    logic        write;
    logic        gated_clk;
    logic [55:0] value;
    logic [2:0]  pool;
    logic [SLOTS-1:0] same_pool;

    assign write = allocate0[i] | allocate1[i];

    wss_clock_gate u_gate (
      .clk       (clk),
      .enable    (write),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      value <= allocate0[i] ? bank_successor[0] : bank_successor[1];
    end

    assign slot_successor[i] = value;
    assign pool = value[55:53];

    always_ff @(posedge clk) begin
      if (rst)
        slot_valid[i] <= 1'b0;
      else if (allocate0[i])
        slot_valid[i] <= bank_release[0];
      else if (allocate1[i])
        slot_valid[i] <= bank_release[1];
      else if (taken[i])
        slot_valid[i] <= 1'b0;
    end

    // age: a new slot is younger than every slot held, and bank 0 goes first
    always_ff @(posedge clk) begin
      if (write)
        older[i] <= slot_valid | (allocate1[i] ? allocate0 : '0);
      else
        older[i] <= older[i] & ~(allocate0 | allocate1);
    end

    for (genvar j = 0; j < SLOTS; j++) begin : g_compare
      assign same_pool[j] = slot_valid[j] & (slot_successor[j][55:53] == pool);
    end

    assign oldest[i] = slot_valid[i] & ((same_pool & older[i]) == '0);
    assign taken[i]  = oldest[i] & load[pool];
  end

  // Up to two pools take their oldest slot at each edge, which matches the two
  // banks that fill the slots. The pool priority turns every cycle.
  logic [POOLS-1:0] request;
  logic [POOLS-1:0] rotated;
  logic [POOLS-1:0] rotated_first;
  logic [POOLS-1:0] rotated_second;
  logic [POOLS-1:0] grant_first;
  logic [POOLS-1:0] grant_second;
  logic [2:0]       turn;
  logic [52:0]      port_first;
  logic [52:0]      port_second;

  always_comb begin
    waiting = '0;
    for (int i = 0; i < SLOTS; i++) begin
      if (oldest[i])
        waiting[slot_successor[i][55:53]] = 1'b1;
    end
  end

  assign request        = waiting & (~release_valid | release_ready);
  assign rotated        = (request >> turn) | (request << (POOLS - int'(turn)));
  assign rotated_first  = rotated & (~rotated + 1'b1);
  assign rotated_second = (rotated & ~rotated_first) & (~(rotated & ~rotated_first) + 1'b1);
  assign grant_first    = (rotated_first << turn) | (rotated_first >> (POOLS - int'(turn)));
  assign grant_second   = (rotated_second << turn) | (rotated_second >> (POOLS - int'(turn)));
  assign load           = grant_first | grant_second;

  always_ff @(posedge clk) begin
    if (rst)
      turn <= 3'd0;
    else
      turn <= turn + 3'd1;
  end

  always_comb begin
    port_first  = '0;
    port_second = '0;
    for (int i = 0; i < SLOTS; i++) begin
      if (oldest[i] && grant_first[slot_successor[i][55:53]])
        port_first = port_first | slot_successor[i][52:0];
      if (oldest[i] && grant_second[slot_successor[i][55:53]])
        port_second = port_second | slot_successor[i][52:0];
    end
  end

  // one output register for each pool
  for (genvar p = 0; p < POOLS; p++) begin : g_pool
    logic        gated_clk;
    logic [52:0] payload;

    wss_clock_gate u_gate (
      .clk       (clk),
      .enable    (load[p]),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      payload <= grant_first[p] ? port_first : port_second;
    end

    always_ff @(posedge clk) begin
      if (rst)
        release_valid[p] <= 1'b0;
      else if (load[p])
        release_valid[p] <= 1'b1;
      else if (release_ready[p])
        release_valid[p] <= 1'b0;
    end

    assign release_desc[p] = {KIND_JOB, 3'(p), 6'd0, payload};
  end

  // a release always finds its slot
  always_comb begin
    if (!rst) begin
      assert (!(bank_release[0] && allocate0 == '0));
      assert (!(bank_release[1] && allocate1 == '0));
    end
  end

endmodule
