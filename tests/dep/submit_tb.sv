module submit_tb;

  import wss_pkg::*;

  logic                   clk = 1'b0;
  logic                   rst = 1'b1;
  logic                   scan_en = 1'b0;
  logic                   sub_valid = 1'b0;
  logic [127:0]           sub_data = '0;
  logic                   sub_ready;
  logic                   clear_done = 1'b0;
  logic [POOLS-1:0][8:0]  pool_load = '0;
  logic [POOLS-1:0]       pool_bypass = '0;
  logic [POOLS-1:0]       pool_bypass_two = '0;
  logic [POOLS-1:0]       push_valid;
  logic [POOLS-1:0][63:0] push_desc;
  logic [POOLS-1:0]       push_ready = '0;
  logic [POOLS-1:0]       reserve_inc;
  logic                   setup_valid;
  logic [7:0]             setup_word;
  logic [7:0]             setup_count;
  logic [55:0]            setup_successor;
  logic                   setup_ready = 1'b1;
  logic [1:0]             ev_jobs_submitted;
  logic [1:0]             ev_err_submit;

  wss_submit dut (.*);

  always #5 clk = ~clk;

  int cycle = 0;
  int errors = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > 200000) begin
      $display("FAIL submit_tb: timeout");
      $finish;
    end
  end

  task automatic fail(input string message);
    if (errors < 20)
      $display("FAIL cycle %0d: %s", cycle, message);
    errors++;
  endtask

  // pool models: deque count, reservation, dispatch queue
  int deque_count [POOLS];
  int reservation [POOLS];
  int dispatch_count [POOLS];
  int push_percent = 80;
  int dispatch_percent = 30;
  int release_percent = 5;
  int max_load = 0;
  int bypass_pushes = 0;
  logic [POOLS-1:0] push_hold = '0;

  // expectations from the beats taken at the port
  logic [63:0] expected_push [POOLS][$];
  logic [71:0] expected_setup [$];
  int expect_jobs = 0;
  int expect_errors = 0;
  int expect_reserve [POOLS];
  int seen_jobs = 0;
  int seen_errors = 0;
  int seen_reserve [POOLS];
  int beats = 0;

  function automatic logic bad_setup(input logic [127:0] beat);
    return beat[53:46] == 0 || beat[45:0] != 0 || beat[127:126] != 2'b01 || beat[122:117] != 0;
  endfunction

  function automatic void decode(input logic [127:0] beat);
    logic [63:0] lane [2];
    lane[0] = beat[63:0];
    lane[1] = beat[127:64];
    beats++;
    if (lane[0][63:62] == 2'b10) begin
      if (bad_setup(beat)) begin
        expect_errors++;
      end else begin
        expected_setup.push_back({lane[0][61:54], lane[0][53:46], lane[1][61:59], lane[1][52:0]});
        expect_reserve[lane[1][61:59]]++;
      end
      return;
    end
    for (int l = 0; l < 2; l++) begin
      case (lane[l][63:62])
        2'b00: if (lane[l][61:0] != 0) expect_errors++;
        2'b01: begin
          expected_push[lane[l][61:59]].push_back(lane[l]);
          expect_jobs++;
        end
        default: expect_errors++;
      endcase
    end
  endfunction

  // input buffer and push queues as the unit should hold them
  logic [127:0] buffer_model [$];
  int           queued_model [POOLS];
  int           pair_bypasses = 0;
  logic         head_reported = 1'b0;

  function automatic logic room(input int p, input int jobs);
    if (jobs == 2)
      return queued_model[p] == 0 && (int'(pool_load[p]) < 255 || pool_bypass_two[p]);
    return queued_model[p] < 2 && (int'(pool_load[p]) + queued_model[p] < 256 || (pool_bypass[p] && queued_model[p] == 0));
  endfunction

  function automatic logic beat_leaves(input logic [127:0] beat);
    logic [63:0] lane0;
    logic [63:0] lane1;
    logic        job0;
    logic        job1;
    lane0 = beat[63:0];
    lane1 = beat[127:64];
    if (lane0[63:62] == 2'b10)
      return bad_setup(beat) || (setup_ready && int'(pool_load[lane1[61:59]]) + queued_model[lane1[61:59]] < 256);
    job0 = lane0[63:62] == 2'b01;
    job1 = lane1[63:62] == 2'b01;
    if (job0 && job1 && lane0[61:59] == lane1[61:59])
      return room(int'(lane0[61:59]), 2);
    return (!job0 || room(int'(lane0[61:59]), 1)) && (!job1 || room(int'(lane1[61:59]), 1));
  endfunction

  task automatic check_leave();
    logic [63:0] lane [2];
    logic        expected;
    if (buffer_model.size() == 0) begin
      if (dut.leave)
        fail("a beat left an empty buffer");
      return;
    end
    lane[0] = buffer_model[0][63:0];
    lane[1] = buffer_model[0][127:64];
    expected = beat_leaves(buffer_model[0]);
    if (dut.leave != expected && !head_reported) begin
      int    p;
      string state;
      p = int'(lane[1][61:59]);
      state = $sformatf("pool %0d load %0d, bypass %b, bypass_two %b, queued %0d",
                        p, pool_load[p], pool_bypass[p], pool_bypass_two[p], queued_model[p]);
      if (expected)
        fail($sformatf("beat %h held in the buffer (%s)", buffer_model[0], state));
      else
        fail($sformatf("beat %h left the buffer without room (%s)", buffer_model[0], state));
      head_reported = 1'b1;
    end
    if (!dut.leave)
      return;
    if (lane[0][63:62] == 2'b01 && lane[1][63:62] == 2'b01 && lane[0][61:59] == lane[1][61:59]
        && pool_load[lane[0][61:59]] >= 255)
      pair_bypasses++;
    for (int l = 0; l < 2; l++) begin
      if (lane[l][63:62] == 2'b01 && lane[0][63:62] != 2'b10)
        queued_model[lane[l][61:59]]++;
    end
    void'(buffer_model.pop_front());
    head_reported = 1'b0;
  endtask

  logic take_beat = 1'b0;
  logic [POOLS-1:0] take_push = '0;
  logic [POOLS-1:0] take_reserve = '0;

  always @(negedge clk) begin
    take_beat = sub_valid && sub_ready;
    if (take_beat)
      decode(sub_data);
    take_push = push_valid & push_ready;
    take_reserve = reserve_inc;
    check_leave();
    for (int p = 0; p < POOLS; p++)
      queued_model[p] -= int'(take_push[p]);
    if (take_beat)
      buffer_model.push_back(sub_data);
    for (int p = 0; p < POOLS; p++) begin
      if (take_push[p]) begin
        if (expected_push[p].size() == 0)
          fail($sformatf("pool %0d push %h not expected", p, push_desc[p]));
        else if (expected_push[p][0] != push_desc[p])
          fail($sformatf("pool %0d push %h, expected %h", p, push_desc[p], expected_push[p][0]));
        else
          void'(expected_push[p].pop_front());
      end
      if (reserve_inc[p] && !(setup_valid && setup_successor[55:53] == 3'(p)))
        fail("reserve_inc without its set-up");
    end
    if (setup_valid && setup_ready) begin
      if (expected_setup.size() == 0)
        fail("set-up not expected");
      else if (expected_setup[0] != {setup_word, setup_count, setup_successor})
        fail($sformatf("set-up %h %h %h out of order", setup_word, setup_count, setup_successor));
      else
        void'(expected_setup.pop_front());
    end
    if (!rst) begin
      seen_jobs += int'(ev_jobs_submitted);
      seen_errors += int'(ev_err_submit);
      for (int p = 0; p < POOLS; p++)
        seen_reserve[p] += int'(reserve_inc[p]);
    end
  end

  // pools act at the edge and show their registered load after it
  always @(posedge clk) begin
    #1;
    for (int p = 0; p < POOLS; p++) begin
      if (take_reserve[p])
        reservation[p]++;
      if (take_push[p]) begin
        if (deque_count[p] == 0 && dispatch_count[p] < 4) begin
          dispatch_count[p]++;
          bypass_pushes++;
        end else begin
          deque_count[p]++;
        end
      end else if (reservation[p] > 0 && $urandom_range(99, 0) < release_percent) begin
        reservation[p]--;
        if (deque_count[p] == 0 && dispatch_count[p] < 4)
          dispatch_count[p]++;
        else
          deque_count[p]++;
      end
      if (dispatch_count[p] > 0 && $urandom_range(99, 0) < dispatch_percent)
        dispatch_count[p]--;
      if (dispatch_count[p] < 4 && deque_count[p] > 0) begin
        deque_count[p]--;
        dispatch_count[p]++;
      end
      if (deque_count[p] + reservation[p] > 256)
        fail($sformatf("pool %0d over its room: count %0d reservation %0d", p, deque_count[p], reservation[p]));
      if (deque_count[p] + reservation[p] > max_load)
        max_load = deque_count[p] + reservation[p];
      pool_load[p] <= 9'(deque_count[p] + reservation[p]);
      pool_bypass[p] <= deque_count[p] == 0 && dispatch_count[p] < 4;
      pool_bypass_two[p] <= deque_count[p] == 0 && dispatch_count[p] < 3;
      push_ready[p] <= !push_hold[p] && $urandom_range(99, 0) < push_percent;
    end
  end

  // stimulus
  logic driving = 1'b0;
  int   pool_span = 8;
  int   setup_percent = 10;
  int   bad_percent = 5;
  int   valid_percent = 80;

  function automatic logic [63:0] random_lane(input int index);
    logic [63:0] lane;
    int choice;
    lane = {$urandom, $urandom};
    choice = $urandom_range(99, 0);
    if (choice < bad_percent) begin
      case ($urandom_range(2, 0))
        0: lane[63:62] = 2'b11;
        1: lane[63:62] = 2'b10;
        default: lane[63:62] = 2'b00;
      endcase
    end else if (choice < bad_percent + 10) begin
      lane = '0;
    end else begin
      lane[63:62] = 2'b01;
      lane[61:59] = 3'($urandom_range(pool_span - 1, 0));
    end
    if (index == 0 && lane[63:62] == 2'b10)
      lane[63:62] = 2'b11;
    return lane;
  endfunction

  function automatic logic [127:0] random_beat();
    logic [63:0] lane0;
    logic [63:0] lane1;
    if ($urandom_range(99, 0) < setup_percent) begin
      lane0 = {2'b10, 8'($urandom), 8'($urandom_range(255, 1)), 46'd0};
      lane1 = {2'b01, 3'($urandom_range(pool_span - 1, 0)), 6'd0, 53'({$urandom, $urandom})};
      if ($urandom_range(99, 0) < bad_percent) begin
        case ($urandom_range(3, 0))
          0: lane0[53:46] = 8'd0;
          1: lane0[$urandom_range(45, 0)] = 1'b1;
          2: lane1[63:62] = 2'($urandom_range(3, 2));
          default: lane1[$urandom_range(58, 53)] = 1'b1;
        endcase
      end
      return {lane1, lane0};
    end
    return {random_lane(1), random_lane(0)};
  endfunction

  always @(posedge clk) begin
    #1;
    if (driving) begin
      if (!sub_valid || take_beat) begin
        sub_valid <= $urandom_range(99, 0) < valid_percent;
        sub_data <= random_beat();
      end
    end else if (take_beat) begin
      sub_valid <= 1'b0;
    end
  end

  task automatic wait_cycles(input int n);
    repeat (n) @(posedge clk);
    #2;
  endtask

  task automatic send(input logic [127:0] beat);
    sub_valid <= 1'b1;
    sub_data <= beat;
    do
      wait_cycles(1);
    while (!take_beat);
    sub_valid <= 1'b0;
  endtask

  task automatic check_totals(input string phase);
    if (seen_jobs != expect_jobs)
      fail($sformatf("%s: jobs %0d, expected %0d", phase, seen_jobs, expect_jobs));
    if (seen_errors != expect_errors)
      fail($sformatf("%s: errors %0d, expected %0d", phase, seen_errors, expect_errors));
    if (expected_setup.size() != 0)
      fail($sformatf("%s: %0d set-ups missing", phase, expected_setup.size()));
    for (int p = 0; p < POOLS; p++) begin
      if (expected_push[p].size() != 0)
        fail($sformatf("%s: pool %0d has %0d pushes missing", phase, p, expected_push[p].size()));
      if (seen_reserve[p] != expect_reserve[p])
        fail($sformatf("%s: pool %0d reserve_inc %0d, expected %0d", phase, p, seen_reserve[p], expect_reserve[p]));
    end
    $display("%s: cycle %0d, beats %0d, jobs %0d, errors %0d, bypass pushes %0d, pairs past the room %0d, highest load %0d",
             phase, cycle, beats, seen_jobs, seen_errors, bypass_pushes, pair_bypasses, max_load);
  endtask

  initial begin
    for (int p = 0; p < POOLS; p++) begin
      deque_count[p] = 0;
      reservation[p] = 0;
      dispatch_count[p] = 0;
      expect_reserve[p] = 0;
      seen_reserve[p] = 0;
      queued_model[p] = 0;
    end

    wait_cycles(4);
    rst = 1'b0;
    wait_cycles(3);
    if (sub_ready)
      fail("ready first_beat clear_done");
    clear_done = 1'b1;
    wait_cycles(2);
    if (!sub_ready)
      fail("not ready after clear_done");

    // full rate into idle pools
    driving = 1'b1;
    valid_percent = 100;
    dispatch_percent = 100;
    push_percent = 100;
    setup_percent = 0;
    bad_percent = 0;
    begin
      int first_beat;
      first_beat = beats;
      wait_cycles(500);
      $display("full rate: %0d beats in 500 cycles", beats - first_beat);
      if (beats - first_beat < 400)
        fail("submission below one beat a cycle into idle pools");
    end
    driving = 1'b0;
    wait_cycles(50);
    check_totals("full rate");

    // random beats, pools filling toward their limit
    driving = 1'b1;
    valid_percent = 80;
    setup_percent = 15;
    bad_percent = 5;
    dispatch_percent = 3;
    push_percent = 70;
    release_percent = 1;
    wait_cycles(8000);
    driving = 1'b0;
    dispatch_percent = 100;
    release_percent = 50;
    wait_cycles(600);
    check_totals("random");

    // every pool armed to its limit
    setup_percent = 0;
    release_percent = 0;
    dispatch_percent = 0;
    push_percent = 100;
    for (int p = 0; p < POOLS; p++)
      reservation[p] = 256;
    wait_cycles(8);

    send({2'b01, 3'd3, 59'h1, 2'b00, 62'd0});
    wait_cycles(4);
    if (dispatch_count[3] != 1)
      fail("lone job did not bypass into the dispatch queue");

    // two jobs for one pool with two free dispatch entries, at load 256 and 255
    send({2'b01, 3'd2, 59'hC, 2'b01, 3'd2, 59'hB});
    wait_cycles(8);
    if (expected_push[2].size() != 0 || dispatch_count[2] != 2 || deque_count[2] != 0)
      fail("two jobs at load 256 did not bypass into the dispatch queue");
    reservation[2] = 0;

    reservation[0] = 255;
    dispatch_count[0] = 2;
    wait_cycles(4);
    send({2'b01, 3'd0, 59'hE, 2'b01, 3'd0, 59'hD});
    wait_cycles(8);
    if (expected_push[0].size() != 0 || dispatch_count[0] != 4 || deque_count[0] != 0)
      fail("two jobs at load 255 did not bypass into the dispatch queue");
    reservation[0] = 0;

    // one free dispatch entry: the pair waits, and the beat behind it too
    reservation[5] = 255;
    dispatch_count[5] = 3;
    wait_cycles(4);
    send({2'b01, 3'd5, 59'h3, 2'b01, 3'd5, 59'h2});
    wait_cycles(20);
    if (expected_push[5].size() != 2 || push_valid[5])
      fail("two jobs for one free dispatch entry left the buffer");
    send({2'b01, 3'd6, 59'h4, 2'b00, 62'd0});
    wait_cycles(20);
    if (expected_push[6].size() != 1)
      fail("a beat overtook the waiting beat");
    reservation[5] = 254;
    wait_cycles(20);
    if (expected_push[5].size() != 0 || expected_push[6].size() != 0)
      fail("two jobs within the room were held");

    // a push still queued for the pool holds the pair back
    push_hold[1] = 1'b1;
    wait_cycles(2);
    send({2'b01, 3'd1, 59'hF, 2'b00, 62'd0});
    send({2'b01, 3'd1, 59'h11, 2'b01, 3'd1, 59'h10});
    wait_cycles(10);
    if (buffer_model.size() != 1)
      fail("two jobs left the buffer behind a queued push");
    push_hold[1] = 1'b0;
    wait_cycles(10);
    if (expected_push[1].size() != 0 || dispatch_count[1] != 3 || deque_count[1] != 0)
      fail("two jobs behind a queued push did not bypass into the dispatch queue");
    reservation[1] = 0;
    wait_cycles(10);

    // room rule at the limit, with no bypass
    dispatch_count[4] = 4;
    deque_count[4] = 1;
    reservation[4] = 254;
    dispatch_count[7] = 4;
    deque_count[7] = 1;
    reservation[7] = 253;
    wait_cycles(4);
    send({2'b00, 62'd0, 2'b01, 3'd4, 59'h7});
    send({2'b01, 3'd7, 59'h9, 2'b01, 3'd7, 59'h8});
    wait_cycles(6);
    if (expected_push[4].size() != 0 || expected_push[7].size() != 0)
      fail("jobs within the room were held");
    send({2'b00, 62'd0, 2'b01, 3'd4, 59'hA});
    wait_cycles(10);
    if (expected_push[4].size() != 1)
      fail("job beyond the room left the buffer");
    reservation[4] = 0;
    reservation[7] = 0;
    wait_cycles(6);
    reservation[5] = 0;
    dispatch_percent = 100;
    for (int p = 0; p < POOLS; p++)
      reservation[p] = 0;
    wait_cycles(50);
    check_totals("armed pools");

    // random jobs for two pools armed to 255 and 256
    for (int p = 0; p < POOLS; p++)
      reservation[p] = 255 + p % 2;
    pool_span = 2;
    valid_percent = 100;
    bad_percent = 0;
    dispatch_percent = 40;
    driving = 1'b1;
    wait_cycles(2000);
    driving = 1'b0;
    wait_cycles(20);
    for (int p = 0; p < POOLS; p++)
      reservation[p] = 0;
    dispatch_percent = 100;
    pool_span = 8;
    wait_cycles(50);
    check_totals("armed, random");

    // set-up held off by the dependency unit
    setup_ready = 1'b0;
    send({2'b01, 3'd2, 6'd0, 53'h99, 2'b10, 8'd7, 8'd3, 46'd0});
    send({2'b01, 3'd1, 59'h5, 2'b01, 3'd1, 59'h6});
    wait_cycles(10);
    if (expected_setup.size() != 1 || expected_push[1].size() != 2)
      fail("beats moved while the set-up was refused");
    setup_ready = 1'b1;
    wait_cycles(20);
    check_totals("set-up held");

    if (errors == 0)
      $display("PASS submit_tb");
    else
      $display("FAIL submit_tb: %0d errors", errors);
    $finish;
  end

endmodule
