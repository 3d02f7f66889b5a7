module pool_miter (
  input  logic        clk,
  input  logic        rst,
  input  logic        push_valid,
  input  logic [63:0] push_desc,
  input  logic        release_valid,
  input  logic [63:0] release_desc,
  input  logic        arrival_valid,
  input  logic [63:0] arrival_desc,
  input  logic        reserve_inc,
  input  logic        unreserve0,
  input  logic        unreserve1,
  input  logic [4:0]  allowance,
  input  logic        grant,
  input  logic        disp_ready
);

  typedef struct packed {
    logic        push_ready;
    logic        release_ready;
    logic [8:0]  pool_load;
    logic        pool_bypass;
    logic        pool_bypass_two;
    logic [8:0]  count;
    logic [8:0]  reservation;
    logic        empty;
    logic        steal_served;
    logic        steal_empty;
    logic [63:0] steal_desc;
    logic        disp_valid;
    logic [63:0] disp_data;
    logic        ev_dispatched;
  } pool_outputs_t;

  logic          reset_done;
  logic          reset_settled;
  pool_outputs_t gold;
  pool_outputs_t mutant;

  formal_clock u_clock (
    .clk           (clk),
    .rst           (rst),
    .reset_done    (reset_done),
    .reset_settled (reset_settled)
  );

  wss_pool #(
    .POOL (6)
  ) u_gold (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (1'b0),
    .push_valid    (push_valid),
    .push_desc     (push_desc),
    .push_ready    (gold.push_ready),
    .release_valid (release_valid),
    .release_desc  (release_desc),
    .release_ready (gold.release_ready),
    .arrival_valid (arrival_valid),
    .arrival_desc  (arrival_desc),
    .reserve_inc   (reserve_inc),
    .unreserve0    (unreserve0),
    .unreserve1    (unreserve1),
    .allowance     (allowance),
    .pool_load     (gold.pool_load),
    .pool_bypass   (gold.pool_bypass),
    .pool_bypass_two (gold.pool_bypass_two),
    .count         (gold.count),
    .reservation   (gold.reservation),
    .empty         (gold.empty),
    .grant         (grant),
    .steal_served  (gold.steal_served),
    .steal_empty   (gold.steal_empty),
    .steal_desc    (gold.steal_desc),
    .disp_valid    (gold.disp_valid),
    .disp_data     (gold.disp_data),
    .disp_ready    (disp_ready),
    .ev_dispatched (gold.ev_dispatched)
  );

  wss_pool_mutant #(
    .POOL (6)
  ) u_mutant (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (1'b0),
    .push_valid    (push_valid),
    .push_desc     (push_desc),
    .push_ready    (mutant.push_ready),
    .release_valid (release_valid),
    .release_desc  (release_desc),
    .release_ready (mutant.release_ready),
    .arrival_valid (arrival_valid),
    .arrival_desc  (arrival_desc),
    .reserve_inc   (reserve_inc),
    .unreserve0    (unreserve0),
    .unreserve1    (unreserve1),
    .allowance     (allowance),
    .pool_load     (mutant.pool_load),
    .pool_bypass   (mutant.pool_bypass),
    .pool_bypass_two (mutant.pool_bypass_two),
    .count         (mutant.count),
    .reservation   (mutant.reservation),
    .empty         (mutant.empty),
    .grant         (grant),
    .steal_served  (mutant.steal_served),
    .steal_empty   (mutant.steal_empty),
    .steal_desc    (mutant.steal_desc),
    .disp_valid    (mutant.disp_valid),
    .disp_data     (mutant.disp_data),
    .disp_ready    (disp_ready),
    .ev_dispatched (mutant.ev_dispatched)
  );

  // environment
`ifdef UNRESERVE_EXCLUSIVE
  always_comb begin
    if (reset_done)
      assume (!(unreserve0 & unreserve1));
  end
`endif

  // reservation step 0 of the unmutated pool
`ifdef STEP_ZERO_CHECK
  always_comb begin
    if (reset_done)
      assert (!u_gold.reservation_step[0]);
  end
`endif

`ifdef DEQUE_BOUND
  always_comb begin
    if (reset_done)
      assume (gold.count <= 9'(wss_pkg::DEQUE_ENTRIES));
  end
`endif

  // state without reset starts equal in both copies
  always_comb begin
    if (reset_settled) begin
      for (int i = 0; i < 8; i++)
        assume (u_gold.u_cache.entry[i] == u_mutant.u_cache.entry[i]);
      for (int i = 0; i < 4; i++)
        assume (u_gold.u_queue.slot[i] == u_mutant.u_queue.slot[i]);
    end
  end

  // sram ports
  logic        gold_enable;
  logic        gold_write;
  logic [7:0]  gold_address;
  logic [63:0] gold_write_data;
  logic [63:0] gold_read_data;
  logic        gold_used;
  logic        mutant_enable;
  logic        mutant_write;
  logic [7:0]  mutant_address;
  logic [63:0] mutant_write_data;
  logic [63:0] mutant_read_data;
  logic        mutant_used;

  assign gold_enable = u_gold.u_sram.u_macro.ce_in;
  assign gold_write = u_gold.u_sram.u_macro.we_in;
  assign gold_address = u_gold.u_sram.u_macro.addr_in;
  assign gold_write_data = u_gold.u_sram.u_macro.wd_in;
  assign gold_read_data = u_gold.u_sram.u_macro.rd_out;
  assign gold_used = u_gold.refill | u_gold.pop_ring;

  assign mutant_enable = u_mutant.u_sram.u_macro.ce_in;
  assign mutant_write = u_mutant.u_sram.u_macro.we_in;
  assign mutant_address = u_mutant.u_sram.u_macro.addr_in;
  assign mutant_write_data = u_mutant.u_sram.u_macro.wd_in;
  assign mutant_read_data = u_mutant.u_sram.u_macro.rd_out;
  assign mutant_used = u_mutant.refill | u_mutant.pop_ring;

  // Each copy keeps the word at one free address. A read whose data is used
  // returns that word there, and elsewhere the same word in both copies. The
  // other reads return free words.
  logic [7:0]  tracked_address;
  logic [63:0] gold_word;
  logic [63:0] mutant_word;
  logic        gold_tracked_read;
  logic        mutant_tracked_read;
  logic [63:0] gold_tracked_word;
  logic [63:0] mutant_tracked_word;
  logic        shared_read;
  logic        tracked_used;

  always_ff @(posedge clk) begin
    tracked_address <= tracked_address;

    if (gold_enable && gold_write && gold_address == tracked_address)
      gold_word <= gold_write_data;
    if (mutant_enable && mutant_write && mutant_address == tracked_address)
      mutant_word <= mutant_write_data;

    gold_tracked_read <= reset_done && gold_enable && gold_address == tracked_address;
    mutant_tracked_read <= reset_done && mutant_enable && mutant_address == tracked_address;
    gold_tracked_word <= gold_word;
    mutant_tracked_word <= mutant_word;
    shared_read <= reset_done && gold_enable && gold_used && mutant_enable && mutant_used
                && gold_address == mutant_address && gold_address != tracked_address;
    tracked_used <= reset_done && gold_enable && gold_used && gold_address == tracked_address;
  end

  // The tracked word differs only after a read that the mutant turned into a
  // write. With the bound the two SRAMs start unrelated, otherwise equal.
`ifdef DEQUE_BOUND
  localparam logic UNPAIRED_SRAM = 1'b1;
`else
  localparam logic UNPAIRED_SRAM = 1'b0;
`endif

  logic       dirty;
  logic [7:0] tracked_offset;
  logic       tracked_live;

  always_ff @(posedge clk) begin
    if (!reset_done)
      dirty <= UNPAIRED_SRAM;
    else if (gold_enable && gold_address == tracked_address)
      dirty <= mutant_write && !gold_write;
  end

  assign tracked_offset = tracked_address - u_gold.ring_head;
  assign tracked_live = {1'b0, tracked_offset} < u_gold.ring_count;

  always_comb begin
    if (reset_settled && !UNPAIRED_SRAM)
      assume (gold_word == mutant_word);
    if (gold_tracked_read)
      assume (gold_read_data == gold_tracked_word);
    if (mutant_tracked_read)
      assume (mutant_read_data == mutant_tracked_word);
    if (shared_read)
      assume (gold_read_data == mutant_read_data);
  end

  // equivalence
  always_comb begin
    if (reset_done) begin
      assert (gold == mutant);
      assert (gold_enable == mutant_enable);
      assert (!gold_enable || gold_address == mutant_address);
      assert (gold_used == mutant_used);
      assert (!tracked_used || gold_read_data == mutant_read_data);
    end
  end

  // register correspondence, for the induction
  always_comb begin
    if (reset_done) begin
      assert (u_gold.count == u_mutant.count);
      assert (u_gold.reservation == u_mutant.reservation);
      assert (u_gold.load_partial == u_mutant.load_partial);
      assert (u_gold.count_zero == u_mutant.count_zero);
      assert (u_gold.count_one == u_mutant.count_one);
      assert (u_gold.cache_fill == u_mutant.cache_fill);
      assert (u_gold.cache_head == u_mutant.cache_head);
      assert (u_gold.cache_last == u_mutant.cache_last);
      assert (u_gold.ring_head == u_mutant.ring_head);
      assert (u_gold.ring_tail == u_mutant.ring_tail);
      assert (u_gold.ring_last == u_mutant.ring_last);
      assert (u_gold.ring_count == u_mutant.ring_count);
      assert (u_gold.ring_empty == u_mutant.ring_empty);
      assert (u_gold.refill_return == u_mutant.refill_return);
      assert (u_gold.pop_return == u_mutant.pop_return);
      assert (u_gold.queue_credit == u_mutant.queue_credit);
      assert (u_gold.pool_bypass == u_mutant.pool_bypass);
      assert (u_gold.pool_bypass_two == u_mutant.pool_bypass_two);
      assert (u_gold.empty == u_mutant.empty);
      assert (u_gold.u_queue.fill == u_mutant.u_queue.fill);
      assert (u_gold.u_queue.disp_valid == u_mutant.u_queue.disp_valid);
      for (int i = 0; i < 8; i++)
        assert (u_gold.u_cache.entry[i] == u_mutant.u_cache.entry[i]);
      for (int i = 0; i < 4; i++)
        assert (u_gold.u_queue.slot[i] == u_mutant.u_queue.slot[i]);
      if (u_gold.refill_return || u_gold.pop_return)
        assert (gold_read_data == mutant_read_data);
      assert (gold_word == mutant_word || dirty);
    end
  end

  // Without the bound a ring that is pushed past 256 entries reads words it
  // has not written since, so the tracked word must then never differ.
`ifdef DEQUE_BOUND
  always_comb begin
    if (reset_done) begin
      assert (!dirty || !tracked_live);
      assert (u_gold.ring_tail == u_gold.ring_head + u_gold.ring_count[7:0]);
      assert (u_gold.ring_last == u_gold.ring_tail - 8'd1);
      assert (u_gold.ring_empty == (u_gold.ring_count == 9'd0));
      assert (9'(u_gold.cache_fill) + u_gold.ring_count == u_gold.count);
      assert (u_gold.ring_count <= u_gold.count);
      assert (u_gold.cache_fill <= 4'd8);
      assert (u_gold.count_zero == (u_gold.count == 9'd0));
      assert (u_gold.count_one == (u_gold.count == 9'd1));
    end
  end
`else
  always_comb begin
    if (reset_done)
      assert (!dirty);
  end
`endif

endmodule
