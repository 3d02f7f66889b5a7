module wss_submit
  import wss_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,
  input  logic                   sub_valid,
  input  logic [127:0]           sub_data,
  output logic                   sub_ready,
  input  logic                   clear_done,
  input  logic [POOLS-1:0][8:0]  pool_load,
  input  logic [POOLS-1:0]       pool_bypass,
  input  logic [POOLS-1:0]       pool_bypass_two,
  output logic [POOLS-1:0]       push_valid,
  output logic [POOLS-1:0][63:0] push_desc,
  input  logic [POOLS-1:0]       push_ready,
  output logic [POOLS-1:0]       reserve_inc,
  output logic                   setup_valid,
  output logic [7:0]             setup_word,
  output logic [7:0]             setup_count,
  output logic [55:0]            setup_successor,
  input  logic                   setup_ready,
  output logic [1:0]             ev_jobs_submitted,
  output logic [1:0]             ev_err_submit
);

  // input buffer, head always in entry 0
  logic         ready_q;
  logic         take;
  logic         leave;
  logic [1:0]   buffer_count;
  logic [1:0]   buffer_remaining;
  logic [1:0]   buffer_next;
  logic [127:0] head;
  logic [127:0] second;
  logic         head_clk;
  logic         second_clk;
  logic         head_load;
  logic         second_load;

  assign sub_ready        = ready_q & ~rst & clear_done;
  assign take             = sub_valid & sub_ready;
  assign buffer_remaining = buffer_count - {1'b0, leave};
  assign buffer_next      = buffer_remaining + {1'b0, take};
  assign head_load        = (take & (buffer_remaining == 2'd0)) | (leave & (buffer_count == 2'd2));
  assign second_load      = take & (buffer_remaining == 2'd1);

  wss_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (head_load),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  wss_clock_gate u_second_gate (
    .clk       (clk),
    .enable    (second_load),
    .scan_en   (scan_en),
    .gated_clk (second_clk)
  );

  // a full buffer takes no beat, so the source of the head follows the count
  always_ff @(posedge head_clk) begin
    head <= (buffer_count == 2'd2) ? second : sub_data;
  end

  always_ff @(posedge second_clk) begin
    second <= sub_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_count <= 2'd0;
      ready_q      <= 1'b0;
    end else begin
      buffer_count <= buffer_next;
      ready_q      <= buffer_next != 2'd2;
    end
  end

  // lane decode
  logic [63:0] lane0;
  logic [63:0] lane1;
  logic [1:0]  kind0;
  logic [1:0]  kind1;
  logic        setup_beat;
  logic        setup_bad;
  logic        setup_good;
  logic        job0;
  logic        job1;
  logic        error0;
  logic        error1;
  logic [2:0]  pool0;
  logic [2:0]  pool1;
  logic        same_pool;

  assign lane0 = head[63:0];
  assign lane1 = head[127:64];
  assign kind0 = lane0[63:62];
  assign kind1 = lane1[63:62];
  assign pool0 = lane0[61:59];
  assign pool1 = lane1[61:59];

  assign setup_beat = kind0 == KIND_SETUP;
  assign setup_bad  = (lane0[53:46] == 8'd0) | (lane0[45:0] != '0) | (kind1 != KIND_JOB) | (lane1[58:53] != '0);
  assign setup_good = setup_beat & ~setup_bad;

  assign job0   = kind0 == KIND_JOB;
  assign job1   = ~setup_beat & (kind1 == KIND_JOB);
  assign error0 = (kind0 == 2'b11) | ((kind0 == KIND_EMPTY) & (lane0[61:0] != '0)) | (setup_beat & setup_bad);
  assign error1 = ~setup_beat & ((kind1 == 2'b11) | (kind1 == KIND_SETUP) | ((kind1 == KIND_EMPTY) & (lane1[61:0] != '0)));

  assign same_pool = job0 & job1 & (pool0 == pool1);

  // room in each pool, before this beat
  logic [POOLS-1:0] room_one;
  logic [POOLS-1:0] room_two;
  logic [POOLS-1:0] bypass_free;
  logic [POOLS-1:0] bypass_two_free;
  logic [POOLS-1:0] queue_one;
  logic [POOLS-1:0] queue_two;
  logic [1:0]       queued [POOLS];

  for (genvar p = 0; p < POOLS; p++) begin : g_room
    logic [9:0] taken;

    assign taken          = {1'b0, pool_load[p]} + 10'(queued[p]);
    assign room_one[p]    = taken < 10'd256;
    assign room_two[p]    = taken < 10'd255;
    assign bypass_free[p] = pool_bypass[p] & (queued[p] == 2'd0);
    assign bypass_two_free[p] = pool_bypass_two[p] & (queued[p] == 2'd0);
    assign queue_one[p]   = queued[p] != 2'd2;
    assign queue_two[p]   = queued[p] == 2'd0;
  end

  // A job bypasses the room rule only for an empty pool with nothing queued
  // and a dispatch queue entry free for each job of the beat in that pool, so
  // it lands in the dispatch queue.
  logic lane0_ok;
  logic lane1_ok;
  logic setup_ok;
  logic [2:0] setup_pool;

  assign setup_pool = pool1;

  assign lane0_ok = ~job0 | (queue_one[pool0] & (room_one[pool0] | (same_pool ? bypass_two_free[pool0] : bypass_free[pool0])));
  assign lane1_ok = ~job1 | (same_pool ? (queue_two[pool1] & (room_two[pool1] | bypass_two_free[pool1]))
                                       : (queue_one[pool1] & (room_one[pool1] | bypass_free[pool1])));
  assign setup_ok = ~setup_good | (setup_ready & room_one[setup_pool]);
  assign leave    = (buffer_count != 2'd0) & lane0_ok & lane1_ok & setup_ok;

  // set-up to the dependency unit
  assign setup_valid     = leave & setup_good;
  assign setup_word      = lane0[61:54];
  assign setup_count     = lane0[53:46];
  assign setup_successor = {lane1[61:59], lane1[52:0]};

  always_comb begin
    reserve_inc = '0;
    if (setup_valid)
      reserve_inc[setup_pool] = 1'b1;
  end

  // push queue of two entries for each pool
  for (genvar p = 0; p < POOLS; p++) begin : g_queue
    logic        lane0_here;
    logic        write0;
    logic        write1;
    logic        pop;
    logic [1:0]  count;
    logic [1:0]  remaining;
    logic [63:0] first_in;
    logic [63:0] entry0;
    logic [63:0] entry1;
    logic        load0;
    logic        load1;
    logic        clk0;
    logic        clk1;

    assign lane0_here = job0 & (pool0 == 3'(p));
    assign write0     = leave & lane0_here;
    assign write1     = leave & job1 & (pool1 == 3'(p));
    assign pop        = push_valid[p] & push_ready[p];
    assign remaining  = count - {1'b0, pop};
    assign first_in   = lane0_here ? lane0 : lane1;
    assign load0      = (pop & (count == 2'd2)) | ((remaining == 2'd0) & (write0 | write1));
    assign load1      = ((remaining == 2'd0) & write0 & write1) | ((remaining == 2'd1) & (write0 | write1));

    wss_clock_gate u_gate0 (
      .clk       (clk),
      .enable    (load0),
      .scan_en   (scan_en),
      .gated_clk (clk0)
    );

    wss_clock_gate u_gate1 (
      .clk       (clk),
      .enable    (load1),
      .scan_en   (scan_en),
      .gated_clk (clk1)
    );

    always_ff @(posedge clk0) begin
      entry0 <= (remaining == 2'd0) ? first_in : entry1;
    end

    always_ff @(posedge clk1) begin
      entry1 <= (remaining == 2'd0) ? lane1 : first_in;
    end

    always_ff @(posedge clk) begin
      if (rst)
        count <= 2'd0;
      else
        count <= remaining + 2'(write0) + 2'(write1);
    end

    assign queued[p]     = count;
    assign push_valid[p] = count != 2'd0;
    assign push_desc[p]  = entry0;

    always_ff @(posedge clk) begin
      if (!rst)
        assert (remaining + 2'(write0) + 2'(write1) <= 2'd2 && !(remaining == 2'd2 && (write0 || write1)));
    end
  end

  // events
  always_ff @(posedge clk) begin
    if (rst) begin
      ev_jobs_submitted <= '0;
      ev_err_submit     <= '0;
    end else begin
      ev_jobs_submitted <= leave ? 2'(job0) + 2'(job1) : 2'd0;
      ev_err_submit     <= leave ? 2'(error0) + 2'(error1) : 2'd0;
    end
  end

endmodule
