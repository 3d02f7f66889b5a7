module wss_pool #(
  parameter int POOL = 0,
  parameter int DEPTH = wss_pkg::HEAD_CACHE_DEPTH
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        push_valid,
  input  logic [63:0] push_desc,
  output logic        push_ready,

  input  logic        release_valid,
  input  logic [63:0] release_desc,
  output logic        release_ready,

  input  logic        arrival_valid,
  input  logic [63:0] arrival_desc,

  input  logic        reserve_inc,
  input  logic        unreserve0,
  input  logic        unreserve1,
  input  logic [4:0]  allowance,

  output logic [8:0]  pool_load,
  output logic        pool_bypass,
  output logic        pool_bypass_two,
  output logic [8:0]  count,
  output logic [8:0]  reservation,
  output logic        empty,

  input  logic        grant,
  output logic        steal_served,
  output logic        steal_empty,
  output logic [63:0] steal_desc,

  output logic        disp_valid,
  output logic [63:0] disp_data,
  input  logic        disp_ready,

  output logic        ev_dispatched
);

  localparam int FILL_BITS = $clog2(DEPTH + 1);
  localparam int ENTRIES = wss_pkg::DEQUE_ENTRIES;

  // deque state
  logic [8:0]           load_partial;
  logic [FILL_BITS-1:0] cache_fill;
  logic [DEPTH-1:0]     cache_head;
  logic [DEPTH-1:0]     cache_last;
  logic [7:0]           ring_head;
  logic [7:0]           ring_tail;
  logic [7:0]           ring_last;
  logic [8:0]           ring_count;
  logic                 ring_empty;
  logic                 refill_return;
  logic                 pop_return;
  logic                 queue_credit;
  logic                 count_zero;
  logic                 count_one;

  // decisions
  logic                 deque_empty;
  logic                 last_entry;
  logic                 cache_room;
  logic                 settled_head;
  logic                 refill_first;
  logic                 pop;
  logic                 pop_ring;
  logic                 pop_cache;
  logic                 push_take;
  logic [63:0]          push_data;
  logic                 push_direct;
  logic                 push_deque;
  logic                 push_cache;
  logic                 push_ring;
  logic                 swap_cache;
  logic                 swap_ring;
  logic                 refill;
  logic                 release_taken;

  // cache and ring access
  logic [DEPTH-1:0]     cache_next;
  logic [DEPTH-1:0]     cache_previous;
  logic [DEPTH-1:0]     write_push;
  logic [DEPTH-1:0]     write_refill;
  logic [63:0]          head_entry;
  logic [63:0]          tail_entry;
  logic                 sram_enable;
  logic                 sram_write;
  logic [7:0]           sram_address;
  logic [63:0]          sram_read_data;

  // dispatch queue
  logic                 queue_first_valid;
  logic                 queue_second_valid;
  logic [63:0]          queue_second_data;
  logic [2:0]           queue_fill_next;

  // next state
  logic [8:0]           count_next;
  logic [8:0]           reservation_next;
  logic [FILL_BITS-1:0] cache_fill_next;
  logic [8:0]           ring_count_next;
  logic                 ring_up;
  logic                 ring_down;
  logic                 ring_empty_next;
  logic [3:0]           count_is;
  logic [3:0]           count_step;
  logic [2:0]           reservation_index;
  logic [4:0]           reservation_step;
  logic [7:0]           load_step;
  logic [8:0]           load_next;
  logic                 count_zero_next;
  logic                 count_one_next;

  // owner pop and steal
  assign deque_empty = count_zero;
  assign last_entry = count_one;
  assign cache_room = cache_fill < FILL_BITS'(DEPTH);
  assign settled_head = (cache_fill > FILL_BITS'(1)) | ((cache_fill == FILL_BITS'(1)) & !refill_return);

  // a grant gives the port to a refill while the ring holds entries, so that
  // a burst finds the cache full and a waiting grant is not held off by pops
  assign refill_first = grant & !ring_empty;

  // an arrival shares its port cycle with a ring pop as a swap
  assign pop = !deque_empty & queue_credit & (ring_empty | arrival_valid | !refill_first);
  assign pop_ring = pop & !ring_empty;
  assign pop_cache = pop & ring_empty;

  assign steal_served = grant & settled_head & !(last_entry & pop);
  assign steal_empty = grant & (deque_empty | (last_entry & pop));
  assign steal_desc = head_entry;

  // push sources
  assign release_ready = !arrival_valid & !refill_first;
  assign push_ready = !arrival_valid & !release_valid & !refill_first;
  assign release_taken = release_valid & release_ready;
  assign push_take = arrival_valid | release_taken | (push_valid & push_ready);

  always_comb begin
    if (arrival_valid)
      push_data = arrival_desc;
    else if (release_valid)
      push_data = release_desc;
    else
      push_data = push_desc;
  end

  // push placement
  // a push in the cycle of an owner pop takes the place of the popped entry,
  // which leaves the pointers unchanged. In the ring this is one write cycle
  // that relies on the macro returning the old word.
  assign push_direct = push_take & deque_empty & queue_credit;
  assign push_deque = push_take & !push_direct;
  assign swap_cache = push_take & pop_cache;
  assign swap_ring = push_take & pop_ring;
  assign push_cache = push_deque & !pop & ring_empty & cache_room;
  assign push_ring = push_deque & !pop & !push_cache;

  // refill on every free port cycle
  assign refill = !ring_empty & (cache_room | steal_served) & !push_ring & !pop_ring;

  // sram port
  assign sram_enable = push_ring | swap_ring | pop_ring | refill;
  assign sram_write = push_ring | swap_ring;

  always_comb begin
    if (refill)
      sram_address = ring_head;
    else if (pop_ring)
      sram_address = ring_last;
    else
      sram_address = ring_tail;
  end

  wss_sram_256x64 u_sram (
    .clk          (clk),
    .chip_enable  (sram_enable),
    .write_enable (sram_write),
    .address      (sram_address),
    .write_data   (push_data),
    .read_data    (sram_read_data)
  );

  // head cache
  assign cache_next = {cache_last[DEPTH-2:0], cache_last[DEPTH-1]};
  assign cache_previous = {cache_last[0], cache_last[DEPTH-1:1]};

  // a refill returns into the newest slot, unless an owner pop takes it from
  // the read data or a swap overwrites it in the same cycle
  assign write_push = ({DEPTH{push_cache}} & cache_next) | ({DEPTH{swap_cache}} & cache_last);
  assign write_refill = {DEPTH{refill_return & !pop_cache}} & cache_last;

  wss_pool_cache #(
    .DEPTH (DEPTH)
  ) u_cache (
    .clk          (clk),
    .scan_en      (scan_en),
    .write_push   (write_push),
    .write_refill (write_refill),
    .push_data    (push_data),
    .refill_data  (sram_read_data),
    .head_select  (cache_head),
    .last_select  (cache_last),
    .head_entry   (head_entry),
    .last_entry   (tail_entry)
  );

  // dispatch queue
  // a ring pop returns one cycle after its read and goes ahead of a cache pop
  // or direct push of the same cycle
  assign queue_first_valid = pop_return;
  assign queue_second_valid = pop_cache | push_direct;

  always_comb begin
    if (push_direct)
      queue_second_data = push_data;
    else if (refill_return)
      queue_second_data = sram_read_data;
    else
      queue_second_data = tail_entry;
  end

  wss_pool_queue u_queue (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .first_valid  (queue_first_valid),
    .first_data   (sram_read_data),
    .second_valid (queue_second_valid),
    .second_data  (queue_second_data),
    .fill_next    (queue_fill_next),
    .disp_valid   (disp_valid),
    .disp_data    (disp_data),
    .disp_ready   (disp_ready)
  );

  assign ev_dispatched = disp_valid & disp_ready;

  // counters
  // each sum is formed from flops alongside the decisions, which then only
  // select one of them, to keep the pop and steal logic off the adders
  assign count_step[3] = push_deque & !pop & !steal_served;
  assign count_step[2] = (push_deque & (pop ^ steal_served)) | (!push_deque & !pop & !steal_served);
  assign count_step[1] = (push_deque & pop & steal_served) | (!push_deque & (pop ^ steal_served));
  assign count_step[0] = !push_deque & pop & steal_served;

  assign reservation_index = 3'd3 + {2'd0, reserve_inc} - {2'd0, release_taken}
                           - {2'd0, unreserve0} - {2'd0, unreserve1};

  always_comb begin
    reservation_step = '0;
    reservation_step[reservation_index] = 1'b1;
  end

  always_comb begin
    load_step = '0;
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 5; j++) begin
        load_step[i+j] = load_step[i+j] | (count_step[i] & reservation_step[j]);
      end
    end
  end

  always_comb begin
    count_next = '0;
    for (int i = 0; i < 4; i++) begin
      count_next = count_next | ({9{count_step[i]}} & (count + 9'(i) - 9'd2));
    end
    load_next = '0;
    for (int i = 0; i < 8; i++) begin
      load_next = load_next | ({9{load_step[i]}} & (load_partial + 9'(i) - 9'd5));
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_count_is
    assign count_is[i] = count == 9'(i);
  end

  assign count_zero_next = (count_step[2] & count_is[0]) | (count_step[1] & count_is[1])
                         | (count_step[0] & count_is[2]);
  assign count_one_next = (count_step[3] & count_is[0]) | (count_step[2] & count_is[1])
                        | (count_step[1] & count_is[2]) | (count_step[0] & count_is[3]);

  assign reservation_next = reservation + 9'(reservation_index) - 9'd3;
  assign cache_fill_next = cache_fill + FILL_BITS'(push_cache) + FILL_BITS'(refill)
                         - FILL_BITS'(pop_cache & !swap_cache) - FILL_BITS'(steal_served);

  assign ring_up = push_ring;
  assign ring_down = (pop_ring & !swap_ring) | refill;

  always_comb begin
    if (ring_up)
      ring_count_next = ring_count + 9'd1;
    else if (ring_down)
      ring_count_next = ring_count - 9'd1;
    else
      ring_count_next = ring_count;
  end

  assign ring_empty_next = (ring_empty & !ring_up) | ((ring_count == 9'd1) & ring_down);

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
      reservation <= '0;
      load_partial <= '0;
      count_zero <= 1'b1;
      count_one <= 1'b0;
      cache_fill <= '0;
      cache_head <= DEPTH'(1);
      cache_last <= {1'b1, {(DEPTH - 1){1'b0}}};
      ring_head <= '0;
      ring_tail <= '0;
      ring_last <= 8'hff;
      ring_count <= '0;
      ring_empty <= 1'b1;
      refill_return <= 1'b0;
      pop_return <= 1'b0;
      queue_credit <= 1'b1;
      pool_bypass <= 1'b1;
      pool_bypass_two <= 1'b1;
      empty <= 1'b1;
    end else begin
      count <= count_next;
      reservation <= reservation_next;
      load_partial <= load_next;
      count_zero <= count_zero_next;
      count_one <= count_one_next;
      cache_fill <= cache_fill_next;

      if (steal_served)
        cache_head <= {cache_head[DEPTH-2:0], cache_head[DEPTH-1]};

      if (push_cache | refill)
        cache_last <= cache_next;
      else if (pop_cache & !swap_cache)
        cache_last <= cache_previous;

      if (refill)
        ring_head <= ring_head + 8'd1;

      if (push_ring) begin
        ring_tail <= ring_tail + 8'd1;
        ring_last <= ring_tail;
      end else if (pop_ring & !swap_ring) begin
        ring_tail <= ring_last;
        ring_last <= ring_last - 8'd1;
      end

      ring_count <= ring_count_next;
      ring_empty <= ring_empty_next;
      refill_return <= refill;
      pop_return <= pop_ring;
      queue_credit <= ({1'b0, queue_fill_next} + {3'd0, pop_ring}) < 4'(wss_pkg::DISPATCH_QUEUE_DEPTH);
      pool_bypass <= count_zero_next & !pop_ring & (queue_fill_next < 3'(wss_pkg::DISPATCH_QUEUE_DEPTH));
      pool_bypass_two <= count_zero_next & !pop_ring & (queue_fill_next < 3'(wss_pkg::DISPATCH_QUEUE_DEPTH - 1));
      empty <= count_zero_next & !pop_ring & (queue_fill_next == 3'd0);
    end
  end

  assign pool_load = load_partial + {4'd0, allowance};

  // checks
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (count <= 9'(ENTRIES));
      assert ({1'b0, count} + {1'b0, reservation} + {5'd0, allowance} <= 10'(ENTRIES));
      assert (9'(cache_fill) + ring_count == count);
      assert (count_zero == (count == 9'd0));
      assert (count_one == (count == 9'd1));
      assert (ring_empty == (ring_count == 9'd0));
      assert (load_partial == count + reservation);
      assert (!(push_direct & pop));
      assert (!(push_cache & pop_cache));
      assert (!(steal_served & deque_empty));
      assert (!(refill & (push_ring | swap_ring | pop_ring)));
    end
  end

endmodule
