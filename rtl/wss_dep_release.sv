module wss_dep_release
  import wss_pkg::*;
#(
  parameter int SLOTS = 12
) (
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       scan_en,
  input  logic [1:0]                 bank_active,
  input  logic [1:0]                 bank_release,
  input  logic [1:0][55:0]           bank_successor,
  output logic [$clog2(SLOTS+1)-1:0] free_slots,
  output logic [POOLS-1:0]           release_valid,
  output logic [POOLS-1:0][63:0]     release_desc,
  input  logic [POOLS-1:0]           release_ready
);

  localparam int COUNT_WIDTH = $clog2(SLOTS + 1);
  localparam int HALF = POOLS / 2;

  logic [SLOTS-1:0] slot_valid;
  logic [52:0]      slot_payload [SLOTS];
  logic [POOLS-1:0] slot_pool [SLOTS];
  logic [SLOTS-1:0] older [SLOTS];
  logic [SLOTS-1:0] free;
  logic [SLOTS-1:0] first_free;
  logic [SLOTS-1:0] second_free;
  logic [SLOTS-1:0] allocate0;
  logic [SLOTS-1:0] allocate1;
  logic [SLOTS-1:0] oldest;
  logic [SLOTS-1:0] taken;
  logic [POOLS-1:0] load;
  logic [POOLS-1:0] bank_pool [2];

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

  assign bank_pool[0] = POOLS'(1) << bank_successor[0][55:53];
  assign bank_pool[1] = POOLS'(1) << bank_successor[1][55:53];

  for (genvar i = 0; i < SLOTS; i++) begin : g_slot
    logic             write;
    logic             gated_clk;
    logic [52:0]      payload;
    logic [POOLS-1:0] pool;
    logic [SLOTS-1:0] same_pool;

    assign write = allocate0[i] | allocate1[i];

    wss_clock_gate u_gate (
      .clk       (clk),
      .enable    (write),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    // the pool is kept one-hot to shorten the drain path
    always_ff @(posedge gated_clk) begin
      payload <= allocate0[i] ? bank_successor[0][52:0] : bank_successor[1][52:0];
      pool    <= allocate0[i] ? bank_pool[0] : bank_pool[1];
    end

    assign slot_payload[i] = payload;
    assign slot_pool[i]    = pool;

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
      assign same_pool[j] = slot_valid[j] & ((slot_pool[j] & pool) != '0);
    end

    assign oldest[i] = slot_valid[i] & ((same_pool & older[i]) == '0);
    assign taken[i]  = oldest[i] & ((pool & load) != '0);
  end

  // Pools 0 to 3 and pools 4 to 7 each take one slot per edge, which matches
  // the two banks that fill the slots. Priority within a half turns each cycle.
  // Which pools hold slots is kept in flops, so that the choice of pool does
  // not wait for the age comparison.
  logic [POOLS-1:0] waiting;
  logic [POOLS-1:0] holding;
  logic [POOLS-1:0] several;
  logic [POOLS-1:0] request;
  logic [1:0]       turn;

  always_comb begin
    waiting = '0;
    several = '0;
    for (int i = 0; i < SLOTS; i++) begin
      if (oldest[i])
        waiting = waiting | slot_pool[i];
      if (slot_valid[i] && !oldest[i])
        several = several | slot_pool[i];
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      holding <= '0;
    else
      holding <= (holding & ~(load & ~several))
               | (bank_release[0] ? bank_pool[0] : '0)
               | (bank_release[1] ? bank_pool[1] : '0);
  end

  assign request = holding & (~release_valid | release_ready);

  always_ff @(posedge clk) begin
    if (rst)
      turn <= 2'd0;
    else
      turn <= turn + 2'd1;
  end

  for (genvar h = 0; h < 2; h++) begin : g_half
    logic [HALF-1:0] half_request;
    logic [HALF-1:0] grant;
    logic [52:0]     port;

    assign half_request = request[h * HALF +: HALF];

    always_comb begin
      grant = '0;
      for (int k = HALF - 1; k >= 0; k--) begin
        if (half_request[2'(turn + 2'(k))])
          grant = HALF'(1) << 2'(turn + 2'(k));
      end
    end

    assign load[h * HALF +: HALF] = grant;

    always_comb begin
      port = '0;
      for (int i = 0; i < SLOTS; i++) begin
        if (oldest[i] && (slot_pool[i][h * HALF +: HALF] & grant) != '0)
          port = port | slot_payload[i];
      end
    end

    // one output register for each pool
    for (genvar q = 0; q < HALF; q++) begin : g_pool
      localparam int P = h * HALF + q;

      logic        gated_clk;
      logic [52:0] payload;

      wss_clock_gate u_gate (
        .clk       (clk),
        .enable    (grant[q]),
        .scan_en   (scan_en),
        .gated_clk (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        payload <= port;
      end

      always_ff @(posedge clk) begin
        if (rst)
          release_valid[P] <= 1'b0;
        else if (grant[q])
          release_valid[P] <= 1'b1;
        else if (release_ready[P])
          release_valid[P] <= 1'b0;
      end

      assign release_desc[P] = {KIND_JOB, 3'(P), 6'd0, payload};
    end
  end

  // a release always finds its slot
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (holding == waiting);
      assert (!(bank_release[0] && allocate0 == '0));
      assert (!(bank_release[1] && allocate1 == '0));
    end
  end

endmodule
