`timescale 1ns / 1ps

module tb_pool;

  parameter int DEPTH = wss_pkg::HEAD_CACHE_DEPTH;
  parameter int RANDOM_CYCLES = 200000;

  localparam int LIMIT = wss_pkg::DEQUE_ENTRIES;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        push_valid = 1'b0;
  logic [63:0] push_desc = '0;
  logic        push_ready;
  logic        release_valid = 1'b0;
  logic [63:0] release_desc = '0;
  logic        release_ready;
  logic        arrival_valid = 1'b0;
  logic [63:0] arrival_desc = '0;
  logic        reserve_inc = 1'b0;
  logic        unreserve0 = 1'b0;
  logic        unreserve1 = 1'b0;
  logic [4:0]  allowance = '0;
  logic [8:0]  pool_load;
  logic        pool_bypass;
  logic        pool_bypass_two;
  logic [8:0]  count;
  logic [8:0]  reservation;
  logic        empty;
  logic        grant = 1'b0;
  logic        steal_served;
  logic        steal_empty;
  logic [63:0] steal_desc;
  logic        disp_valid;
  logic [63:0] disp_data;
  logic        disp_ready = 1'b0;
  logic        ev_dispatched;

  wss_pool #(
    .POOL  (3),
    .DEPTH (DEPTH)
  ) dut (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (1'b0),
    .push_valid    (push_valid),
    .push_desc     (push_desc),
    .push_ready    (push_ready),
    .release_valid (release_valid),
    .release_desc  (release_desc),
    .release_ready (release_ready),
    .arrival_valid (arrival_valid),
    .arrival_desc  (arrival_desc),
    .reserve_inc   (reserve_inc),
    .unreserve0    (unreserve0),
    .unreserve1    (unreserve1),
    .allowance     (allowance),
    .pool_load     (pool_load),
    .pool_bypass   (pool_bypass),
    .pool_bypass_two (pool_bypass_two),
    .count         (count),
    .reservation   (reservation),
    .empty         (empty),
    .grant         (grant),
    .steal_served  (steal_served),
    .steal_empty   (steal_empty),
    .steal_desc    (steal_desc),
    .disp_valid    (disp_valid),
    .disp_data     (disp_data),
    .disp_ready    (disp_ready),
    .ev_dispatched (ev_dispatched)
  );

  always #5 clk = !clk;

  // reference deque and the entries that left it for the dispatch port
  logic [63:0] deque_model [$];
  logic [63:0] dispatch_model [$];
  int          reservation_model;
  int          errors;
  int          cycle;
  longint      next_id;

  // stimulus settings of the running phase
  int          push_rate;
  int          release_rate;
  int          arrival_rate;
  int          grant_rate;
  int          ready_rate;
  int          reserve_rate;
  int          burst_rate;
  bit          fill_only;

  bit          push_done;
  bit          release_done;
  bit          arrival_done;
  bit          drop_allowance;

  // statistics
  int          pushes;
  int          pops;
  int          steals;
  int          dispatches;
  int          grant_wait;
  int          longest_wait;
  int          collisions [4];
  int          swaps_ring;
  int          swaps_cache;
  int          refill_popped;
  int          double_writes;
  int          deepest;
  int          bypass_one_only;

  function automatic logic [63:0] new_desc();
    next_id++;
    return {2'b01, 3'd3, 59'(next_id) ^ {$urandom, 27'd0}};
  endfunction

  function automatic void fail(string what);
    errors++;
    if (errors <= 20)
      $display("ERROR cycle %0d: %s", cycle, what);
  endfunction

  // sources for the next cycle, applied at the falling edge
  task automatic drive();
    int load;
    int burst;
    int spare;

    // transfers of the last edge
    if (push_done)
      push_valid = 1'b0;
    if (release_done)
      release_valid = 1'b0;
    if (arrival_done)
      allowance = allowance - 5'd1;
    push_done = 1'b0;
    release_done = 1'b0;
    arrival_done = 1'b0;
    if (drop_allowance)
      allowance = '0;
    drop_allowance = 1'b0;

    load = int'(count) + reservation_model + int'(allowance) + int'(push_valid);

    reserve_inc = 1'b0;
    unreserve0 = 1'b0;
    unreserve1 = 1'b0;
    if (!fill_only && ($urandom_range(99) < reserve_rate) && (load < LIMIT)) begin
      reserve_inc = 1'b1;
      load++;
    end
    spare = reservation_model - int'(release_valid);
    if (!fill_only && (spare > 0) && ($urandom_range(99) < 3)) begin
      unreserve0 = 1'b1;
      spare--;
    end
    if (!fill_only && (spare > 0) && ($urandom_range(99) < 3)) begin
      unreserve1 = 1'b1;
      spare--;
    end

    if (!push_valid && ($urandom_range(99) < push_rate)) begin
      if ((load < LIMIT) || (pool_bypass && (load == LIMIT))) begin
        push_valid = 1'b1;
        push_desc = new_desc();
        load++;
      end
    end

    if (!release_valid && (spare > 0) && ($urandom_range(99) < release_rate)) begin
      release_valid = 1'b1;
      release_desc = new_desc();
    end

    arrival_valid = 1'b0;
    if ((allowance != 0) && ($urandom_range(99) < arrival_rate)) begin
      arrival_valid = 1'b1;
      arrival_desc = new_desc();
    end

    if ((allowance == 0) && ($urandom_range(999) < burst_rate)) begin
      burst = $urandom_range(DEPTH, 1);
      if (load + burst <= LIMIT)
        allowance = 5'(burst);
    end else if ((allowance != 0) && !arrival_valid && ($urandom_range(99) < 2)) begin
      allowance = '0;
    end

    grant = $urandom_range(99) < grant_rate;
    disp_ready = $urandom_range(99) < ready_rate;
  endtask

  // the model takes this cycle's decisions just before the rising edge
  task automatic observe();
    bit          pop;
    bit          direct;
    bit          push_taken;
    logic [63:0] pushed;
    logic [63:0] entry;
    int          size;

    pop = dut.pop;
    direct = dut.push_direct;
    size = deque_model.size();

    if ((^{push_ready, release_ready, steal_served, steal_empty, disp_valid, ev_dispatched, count,
           reservation, pool_load, pool_bypass, pool_bypass_two, empty, dut.pop, dut.push_direct}) === 1'bx)
      fail("unknown control output");
    if (int'(count) != size)
      fail($sformatf("count %0d, model %0d", count, size));
    if (int'(reservation) != reservation_model)
      fail($sformatf("reservation %0d, model %0d", reservation, reservation_model));
    if (int'(pool_load) != int'(count) + int'(reservation) + int'(allowance))
      fail("pool_load is not count + reservation + allowance");
    if (empty != ((size == 0) && (dispatch_model.size() == 0)))
      fail("empty flag");
    if (pool_bypass != ((size == 0) && !dut.pop_return && (dispatch_model.size() < 4)))
      fail("pool_bypass flag");
    if (pool_bypass_two != ((size == 0) && !dut.pop_return && (dispatch_model.size() < 3)))
      fail($sformatf("pool_bypass_two flag %0d with count %0d, %0d dispatch entries, pop_return %0d",
                     pool_bypass_two, size, dispatch_model.size(), dut.pop_return));
    if (pool_bypass && !pool_bypass_two)
      bypass_one_only++;
    if (!disp_valid && (disp_data !== '0))
      fail("disp_data not zero while disp_valid is low");
    if (ev_dispatched != (disp_valid && disp_ready))
      fail("ev_dispatched");

    // dispatch port
    if (disp_valid && disp_ready) begin
      dispatches++;
      if (dispatch_model.size() == 0) begin
        fail("dispatch with nothing popped");
      end else begin
        entry = dispatch_model.pop_front();
        if (disp_data !== entry)
          fail($sformatf("dispatched %h, expected %h", disp_data, entry));
      end
    end

    // owner pop of the newest entry
    if (pop) begin
      pops++;
      if (size == 0)
        fail("pop from an empty deque");
      else
        dispatch_model.push_back(deque_model.pop_back());
    end

    // steal of the oldest entry
    if (steal_served && steal_empty)
      fail("steal both served and empty");
    if (!grant && (steal_served || steal_empty))
      fail("steal answer without a grant");
    if (steal_empty && !((size == 0) || ((size == 1) && pop)))
      fail($sformatf("steal empty at count %0d", size));
    if (grant && ((size == 0) || ((size == 1) && pop)) && !steal_empty)
      fail("steal not empty under the last-entry rule");
    if (steal_served) begin
      steals++;
      if (deque_model.size() == 0) begin
        fail("steal served from an empty deque");
      end else begin
        entry = deque_model.pop_front();
        if (steal_desc !== entry)
          fail($sformatf("stole %h, expected %h", steal_desc, entry));
      end
    end
    if (grant && !steal_served && !steal_empty) begin
      grant_wait++;
      if (grant_wait > longest_wait)
        longest_wait = grant_wait;
    end else if (grant) begin
      grant_wait = 0;
    end

    // collisions of interest
    if (dut.refill_return && grant && pop && (size >= 1) && (size <= 3))
      collisions[size]++;
    if (dut.swap_ring)
      swaps_ring++;
    if (dut.swap_cache)
      swaps_cache++;
    if (dut.refill_return && dut.pop_cache)
      refill_popped++;
    if (dut.pop_return && dut.queue_second_valid)
      double_writes++;
    if (size > deepest)
      deepest = size;

    // push sources in priority order
    if (release_ready != (!arrival_valid && !dut.refill_first))
      fail("release_ready");
    push_taken = 1'b0;
    pushed = '0;
    if (arrival_valid) begin
      push_taken = 1'b1;
      pushed = arrival_desc;
    end else if (release_valid && release_ready) begin
      push_taken = 1'b1;
      pushed = release_desc;
      reservation_model--;
      release_done = 1'b1;
    end else if (push_valid && push_ready) begin
      push_taken = 1'b1;
      pushed = push_desc;
      push_done = 1'b1;
    end
    if (push_ready && (arrival_valid || release_valid))
      fail("push_ready while a higher source is valid");

    if (push_taken) begin
      pushes++;
      if (direct) begin
        if ((size != 0) || pop)
          fail("direct push with a deque entry");
        dispatch_model.push_back(pushed);
      end else begin
        deque_model.push_back(pushed);
      end
    end else if (direct) begin
      fail("direct push without a push");
    end

    if (dispatch_model.size() > 5)
      fail("more than the queue and one read in flight");

    reservation_model += int'(reserve_inc) - int'(unreserve0) - int'(unreserve1);
    arrival_done = arrival_valid;
  endtask

  task automatic run(int cycles);
    repeat (cycles) begin
      @(negedge clk);
      drive();
      #1;
      observe();
      cycle++;
      if (cycle > RANDOM_CYCLES + 20000) begin
        fail("testbench stalled");
        $display("FAIL tb_pool DEPTH=%0d: %0d errors", DEPTH, errors);
        $finish;
      end
    end
  endtask

  task automatic quiet();
    push_rate = 0;
    release_rate = 0;
    arrival_rate = 0;
    grant_rate = 0;
    reserve_rate = 0;
    burst_rate = 0;
  endtask

  int start_dispatches;
  int start_pushes;
  int start_steals;
  int start_cycle;
  int first;
  int held;

  initial begin
    errors = 0;
    cycle = 0;
    next_id = 0;
    reservation_model = 0;
    pushes = 0;
    pops = 0;
    steals = 0;
    dispatches = 0;
    grant_wait = 0;
    longest_wait = 0;
    foreach (collisions[i])
      collisions[i] = 0;
    swaps_ring = 0;
    swaps_cache = 0;
    refill_popped = 0;
    double_writes = 0;
    deepest = 0;
    bypass_one_only = 0;
    fill_only = 1'b0;
    push_done = 1'b0;
    release_done = 1'b0;
    arrival_done = 1'b0;
    drop_allowance = 1'b0;
    quiet();
    ready_rate = 0;

    repeat (4) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;

    // random traffic in several mixes
    for (int phase = 0; phase < 32; phase++) begin
      case (phase % 4)
        0: begin
          // balanced
          push_rate = $urandom_range(100, 20);
          release_rate = $urandom_range(60, 0);
          arrival_rate = $urandom_range(100, 30);
          grant_rate = $urandom_range(90, 0);
          ready_rate = $urandom_range(100, 30);
          reserve_rate = $urandom_range(30, 0);
          burst_rate = $urandom_range(50, 0);
        end
        1: begin
          // deep deque behind a slow port
          push_rate = $urandom_range(100, 60);
          release_rate = $urandom_range(60, 0);
          arrival_rate = $urandom_range(100, 30);
          grant_rate = $urandom_range(30, 0);
          ready_rate = $urandom_range(40, 0);
          reserve_rate = $urandom_range(30, 0);
          burst_rate = $urandom_range(20, 0);
        end
        2: begin
          // few entries, many grants
          push_rate = $urandom_range(60, 10);
          release_rate = $urandom_range(30, 0);
          arrival_rate = $urandom_range(100, 30);
          grant_rate = $urandom_range(100, 50);
          ready_rate = $urandom_range(100, 0);
          reserve_rate = $urandom_range(10, 0);
          burst_rate = $urandom_range(20, 0);
        end
        default: begin
          // drain of a deep deque under steals
          push_rate = $urandom_range(40, 0);
          release_rate = $urandom_range(30, 0);
          arrival_rate = $urandom_range(100, 30);
          grant_rate = $urandom_range(100, 0);
          ready_rate = $urandom_range(100, 50);
          reserve_rate = $urandom_range(10, 0);
          burst_rate = $urandom_range(20, 0);
        end
      endcase
      run(RANDOM_CYCLES / 32);
    end
    $display("random: %0d pushes, %0d pops, %0d steals, %0d dispatches, longest grant wait %0d",
             pushes, pops, steals, dispatches, longest_wait);
    $display("refill returning with a grant and an owner pop at counts 1, 2, 3: %0d %0d %0d",
             collisions[1], collisions[2], collisions[3]);
    $display("ring swaps %0d, cache swaps %0d, refills taken by a pop %0d, double queue writes %0d, deepest %0d",
             swaps_ring, swaps_cache, refill_popped, double_writes, deepest);
    $display("pool_bypass high with one free dispatch entry: %0d cycles", bypass_one_only);

    // drain
    quiet();
    drop_allowance = 1'b1;
    ready_rate = 100;
    run(400);
    if ((count != 0) || !empty)
      fail("pool did not drain");

    // fill to 200 entries behind a stalled port
    fill_only = 1'b1;
    ready_rate = 0;
    push_rate = 100;
    while (count < 200)
      run(1);
    push_rate = 0;
    run(2);

    // drain without pushes: one dispatch in every cycle from the first
    held = deque_model.size() + dispatch_model.size();
    ready_rate = 100;
    first = -1;
    start_dispatches = dispatches;
    start_cycle = cycle;
    while (!empty) begin
      run(1);
      if ((first < 0) && (dispatches > start_dispatches))
        first = cycle - 1;
    end
    $display("drain of %0d entries: %0d dispatches in %0d cycles from the first",
             held, dispatches - start_dispatches, cycle - 1 - first);
    if (dispatches - start_dispatches != held)
      fail("drain lost entries");
    if ((dispatches - start_dispatches) != (cycle - 1 - first))
      fail("bubble while draining");

    // pushes in every cycle on a deep deque
    ready_rate = 0;
    push_rate = 100;
    while (count < 100)
      run(1);
    ready_rate = 100;
    run(10);
    start_dispatches = dispatches;
    start_pushes = pushes;
    run(500);
    $display("500 cycles with a push offered in every cycle: %0d dispatches, %0d pushes",
             dispatches - start_dispatches, pushes - start_pushes);
    if ((dispatches - start_dispatches) != 500)
      fail("dispatch missed a cycle under pushes");

    // a burst from a victim that is pushed and popped in every cycle
    grant_rate = 100;
    start_steals = steals;
    start_dispatches = dispatches;
    run(DEPTH);
    $display("burst of %0d grants: %0d served, %0d dispatches",
             DEPTH, steals - start_steals, dispatches - start_dispatches);
    if ((steals - start_steals) != DEPTH)
      fail("burst did not get an entry in every cycle");
    grant_rate = 0;
    run(40);

    // drain
    quiet();
    fill_only = 1'b0;
    run(400);
    if ((count != 0) || !empty)
      fail("pool did not drain at the end");

    $display("pops %0d, pushes %0d, steals %0d, dispatches %0d", pops, pushes, steals, dispatches);
    if (errors == 0)
      $display("PASS tb_pool DEPTH=%0d", DEPTH);
    else
      $display("FAIL tb_pool DEPTH=%0d: %0d errors", DEPTH, errors);
    $finish;
  end

endmodule
