module dep_tb;

  import wss_pkg::*;

  logic                   clk = 1'b0;
  logic                   rst = 1'b1;
  logic                   scan_en = 1'b0;
  logic                   cpl0_valid = 1'b0;
  logic [47:0]            cpl0_data = '0;
  logic                   cpl0_ready;
  logic                   cpl1_valid = 1'b0;
  logic [47:0]            cpl1_data = '0;
  logic                   cpl1_ready;
  logic                   setup_valid = 1'b0;
  logic [7:0]             setup_word = '0;
  logic [7:0]             setup_count = '0;
  logic [55:0]            setup_successor = '0;
  logic                   setup_ready;
  logic [POOLS-1:0]       release_valid;
  logic [POOLS-1:0][63:0] release_desc;
  logic [POOLS-1:0]       release_ready = '1;
  logic [POOLS-1:0]       unreserve0;
  logic [POOLS-1:0]       unreserve1;
  logic                   clear_done;
  logic [1:0]             ev_setups;
  logic [1:0]             ev_completions;
  logic [1:0]             ev_releases;
  logic [1:0]             ev_err_setup;
  logic [2:0]             ev_err_completion;

  wss_dep dut (.*);

  always #5 clk = ~clk;

  int cycle = 0;
  int errors = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > 100000) begin
      $display("FAIL dep_tb: timeout");
      $finish;
    end
  end

  task automatic fail(input string message);
    if (errors < 20)
      $display("FAIL cycle %0d: %s", cycle, message);
    errors++;
  endtask

  // reference: 256 counter words, applied in the order the banks start them
  logic [7:0]  model_count [256];
  logic [55:0] model_successor [256];

  typedef struct packed {
    logic [7:0] word;
    logic [7:0] decrement;
    int unsigned stamp;
  } completion_t;

  typedef struct packed {
    logic [7:0]  word;
    logic [7:0]  count;
    logic [55:0] successor;
  } setup_t;

  completion_t link_queue [2][$];
  setup_t      setup_queue [$];
  logic [52:0] expected_release [POOLS][$];
  int          release_stamp [POOLS][$];

  int expect_setups = 0;
  int expect_completions = 0;
  int expect_releases = 0;
  int expect_err_setup = 0;
  int expect_err_completion = 0;
  int expect_unreserve [POOLS];
  int seen_setups = 0;
  int seen_completions = 0;
  int seen_releases = 0;
  int seen_err_setup = 0;
  int seen_err_completion = 0;
  int seen_unreserve [POOLS];
  int worst_latency = 0;
  int cpl_transfers = 0;
  int ready_low_cycles = 0;

  // set-ups against the completions held by the links
  logic [1:0] recent_banks = '0;
  int         setup_wins [2] = '{0, 0};
  int         setups_held = 0;
  int         ready_errors = 0;

  task automatic check_setup();
    logic held;
    int   held_link;
    int   held_word;
    held = 1'b0;
    held_link = 0;
    held_word = 0;
    for (int l = 0; l < 2; l++) begin
      foreach (link_queue[l][i]) begin
        if (!held && link_queue[l][i].word[0] == setup_word[0]) begin
          held = 1'b1;
          held_link = l;
          held_word = int'(link_queue[l][i].word);
        end
      end
    end

    // Every transfer, a format error too, may hold its bank in the cycle after
    // the edge, so ready is left free in that cycle.
    if (setup_valid && !rst && clear_done) begin
      if (held || recent_banks[setup_word[0]])
        setups_held++;
      if (setup_ready && held) begin
        ready_errors++;
        if (ready_errors <= 5)
          fail($sformatf("set-up for word %0d taken while link %0d holds a completion for word %0d",
                         setup_word, held_link, held_word));
      end else if (!setup_ready && !held && !recent_banks[setup_word[0]]) begin
        ready_errors++;
        if (ready_errors <= 5)
          fail($sformatf("setup_ready low for word %0d with no completion held for its bank", setup_word));
      end
    end

    for (int l = 0; l < 2; l++) begin
      if (dut.head_valid[l] && dut.start_setup[dut.head_word[l][0]]) begin
        setup_wins[l]++;
        if (setup_wins[l] == 1)
          fail($sformatf("link %0d completion for word %0d lost its bank to a set-up", l, dut.head_word[l]));
      end
      if (!dut.head_valid[l] || (l == 0 ? dut.link0_grant != 0 : dut.link1_grant != 0))
        setup_wins[l] = 0;
    end
  endtask

  // transfers on the inputs, taken at the next edge, then the bank starts
  logic take0 = 1'b0;
  logic take1 = 1'b0;
  logic take_setup = 1'b0;

  always @(negedge clk) begin
    check_setup();
    take0 = cpl0_valid && cpl0_ready;
    take1 = cpl1_valid && cpl1_ready;
    take_setup = setup_valid && setup_ready;
    if (cpl0_valid && cpl0_ready)
      record_completion(0, cpl0_data);
    if (cpl1_valid && cpl1_ready)
      record_completion(1, cpl1_data);
    if (setup_valid && setup_ready)
      setup_queue.push_back('{setup_word, setup_count, setup_successor});
    if (!rst && clear_done && (!cpl0_ready || !cpl1_ready))
      ready_low_cycles++;
    recent_banks = '0;
    if (take0)
      recent_banks[cpl0_data[40]] = 1'b1;
    if (take1)
      recent_banks[cpl1_data[40]] = 1'b1;
    for (int b = 0; b < 2; b++) begin
      if (!rst && dut.start_valid[b])
        start_operation(b);
    end
  end

  task automatic record_completion(input int link, input logic [47:0] data);
    cpl_transfers++;
    if (data[31:0] != 0 || data[39:32] == 0)
      expect_err_completion++;
    else
      link_queue[link].push_back('{data[47:40], data[39:32], cycle});
  endtask

  // bank starts, checked against each source and applied to the reference
  task automatic start_operation(input int b);
    logic [7:0] word;
    if (dut.start_setup[b]) begin
      setup_t s;
      if (setup_queue.size() == 0) begin
        fail("set-up started with none transferred");
        return;
      end
      s = setup_queue.pop_front();
      word = {dut.start_address[b], 1'(b)};
      if (word != s.word || dut.start_operand[b] != s.count)
        fail($sformatf("set-up out of order: word %0d count %0d", word, dut.start_operand[b]));
      if (model_count[s.word] != 0) begin
        expect_err_setup++;
        expect_unreserve[s.successor[55:53]]++;
      end else begin
        expect_setups++;
        model_count[s.word] = s.count;
        model_successor[s.word] = s.successor;
      end
    end else begin
      int link;
      completion_t c;
      link = dut.link0_grant[b] ? 0 : 1;
      if (!(dut.link0_grant[b] || dut.link1_grant[b])) begin
        fail("completion started without a grant");
        return;
      end
      if (link_queue[link].size() == 0) begin
        fail($sformatf("link %0d completion started with none transferred", link));
        return;
      end
      c = link_queue[link].pop_front();
      word = {dut.start_address[b], 1'(b)};
      if (word != c.word || dut.start_operand[b] != c.decrement)
        fail($sformatf("link %0d out of order: word %0d, expected %0d", link, word, c.word));
      if (model_count[c.word] == 0 || c.decrement > model_count[c.word]) begin
        expect_err_completion++;
      end else begin
        expect_completions++;
        model_count[c.word] = model_count[c.word] - c.decrement;
        if (model_count[c.word] == 0) begin
          logic [2:0] pool;
          pool = model_successor[c.word][55:53];
          expect_releases++;
          expected_release[pool].push_back(model_successor[c.word][52:0]);
          release_stamp[pool].push_back(c.stamp);
        end
      end
    end
  endtask

  // releases, in order for each pool except that two of one cycle may swap
  always @(negedge clk) begin
    for (int p = 0; p < POOLS; p++) begin
      if (!rst && release_valid[p] && release_ready[p])
        take_release(p, release_desc[p]);
    end
  end

  task automatic take_release(input int p, input logic [63:0] desc);
    int found;
    found = -1;
    if (desc[63:53] != {KIND_JOB, 3'(p), 6'd0})
      fail($sformatf("pool %0d release descriptor %h", p, desc));
    for (int i = 0; i < expected_release[p].size() && i < 2; i++) begin
      if (found < 0 && expected_release[p][i] == desc[52:0])
        found = i;
    end
    if (found < 0) begin
      fail($sformatf("pool %0d unexpected release %h", p, desc));
      return;
    end
    if (cycle - release_stamp[p][found] > worst_latency)
      worst_latency = cycle - release_stamp[p][found];
    expected_release[p].delete(found);
    release_stamp[p].delete(found);
  endtask

  always @(negedge clk) begin
    if (!rst) begin
      seen_setups += int'(ev_setups);
      seen_completions += int'(ev_completions);
      seen_releases += int'(ev_releases);
      seen_err_setup += int'(ev_err_setup);
      seen_err_completion += int'(ev_err_completion);
      for (int p = 0; p < POOLS; p++)
        seen_unreserve[p] += int'(unreserve0[p]) + int'(unreserve1[p]);
    end
  end

  // stimulus
  logic driving = 1'b0;
  logic stopping = 1'b0;
  logic hold_all = 1'b0;
  int          word_span = 256;
  int          valid_percent = 60;
  int          setup_percent = 20;
  int          bad_percent = 3;
  int          busy_percent = 0;
  logic [7:0]  plan_count [256];

  int          bank_split = 0;

  function automatic logic [7:0] pick_word(input int link);
    logic [7:0] word;
    word = 8'($urandom_range(word_span - 1, 0));
    if (bank_split != 0 && link < 2)
      word[0] = 1'(link);
    return word;
  endfunction

  function automatic logic [47:0] make_completion(input int link);
    logic [7:0] word;
    logic [7:0] decrement;
    logic [47:0] data;
    word = pick_word(link);
    if (plan_count[word] != 0 && $urandom_range(99, 0) < 90) begin
      decrement = ($urandom_range(1, 0) == 1) ? plan_count[word] : 8'($urandom_range(int'(plan_count[word]), 1));
      plan_count[word] = plan_count[word] - decrement;
    end else begin
      decrement = 8'($urandom_range(255, 1));
    end
    data = {word, decrement, 32'd0};
    if ($urandom_range(99, 0) < bad_percent) begin
      if ($urandom_range(1, 0) == 1)
        data[39:32] = 8'd0;
      else
        data[$urandom_range(31, 0)] = 1'b1;
    end
    return data;
  endfunction

  // Inputs change 1 ps after the edge because the simulator would otherwise
  // let flops on gated clocks see them at that edge.
  always @(posedge clk) begin
    #1;
    if (rst || !clear_done) begin
      cpl0_valid <= 1'b0;
      cpl1_valid <= 1'b0;
      setup_valid <= 1'b0;
    end else if (driving) begin
      if (!cpl0_valid || take0) begin
        cpl0_valid <= $urandom_range(99, 0) < valid_percent;
        cpl0_data <= make_completion(0);
      end
      if (!cpl1_valid || take1) begin
        cpl1_valid <= $urandom_range(99, 0) < valid_percent;
        cpl1_data <= make_completion(1);
      end
      if (!setup_valid || take_setup) begin
        logic [7:0] word;
        logic [7:0] count;
        word = pick_word(2);
        count = 8'($urandom_range(4, 1));
        setup_valid <= $urandom_range(99, 0) < setup_percent;
        setup_word <= word;
        setup_count <= count;
        setup_successor <= {3'($urandom_range(7, 0)), 53'({$urandom, $urandom})};
        if (plan_count[word] == 0)
          plan_count[word] = count;
      end
    end else if (stopping) begin
      if (take0)
        cpl0_valid <= 1'b0;
      if (take1)
        cpl1_valid <= 1'b0;
      if (take_setup)
        setup_valid <= 1'b0;
    end
  end


  always @(posedge clk) begin
    #1;
    for (int p = 0; p < POOLS; p++)
      release_ready[p] <= !hold_all && ($urandom_range(99, 0) >= busy_percent || p >= 4);
  end

  task automatic wait_cycles(input int n);
    repeat (n) @(posedge clk);
    #1;
  endtask

  task automatic next_cycle();
    @(posedge clk);
    #1;
  endtask

  task automatic drain();
    driving = 1'b0;
    stopping = 1'b1;
    hold_all = 1'b0;
    busy_percent = 0;
    wait_cycles(60);
    stopping = 1'b0;
  endtask

  // one completion on a chosen link, held until taken
  task automatic send(input int link, input int word, input int decrement);
    next_cycle();
    if (link == 0) begin
      cpl0_valid <= 1'b1;
      cpl0_data <= {8'(word), 8'(decrement), 32'd0};
    end else begin
      cpl1_valid <= 1'b1;
      cpl1_data <= {8'(word), 8'(decrement), 32'd0};
    end
  endtask

  task automatic arm(input int word, input int count, input int pool, input logic [52:0] payload);
    next_cycle();
    setup_valid <= 1'b1;
    setup_word <= 8'(word);
    setup_count <= 8'(count);
    setup_successor <= {3'(pool), payload};
    next_cycle();
    setup_valid <= 1'b0;
  endtask

  task automatic check_totals(input string phase);
    if (seen_setups != expect_setups)
      fail($sformatf("%s: set-ups %0d, expected %0d", phase, seen_setups, expect_setups));
    if (seen_completions != expect_completions)
      fail($sformatf("%s: completions %0d, expected %0d", phase, seen_completions, expect_completions));
    if (seen_releases != expect_releases)
      fail($sformatf("%s: releases %0d, expected %0d", phase, seen_releases, expect_releases));
    if (seen_err_setup != expect_err_setup)
      fail($sformatf("%s: set-up errors %0d, expected %0d", phase, seen_err_setup, expect_err_setup));
    if (seen_err_completion != expect_err_completion)
      fail($sformatf("%s: completion errors %0d, expected %0d", phase, seen_err_completion, expect_err_completion));
    for (int p = 0; p < POOLS; p++) begin
      if (seen_unreserve[p] != expect_unreserve[p])
        fail($sformatf("%s: pool %0d unreserve %0d, expected %0d", phase, p, seen_unreserve[p], expect_unreserve[p]));
      if (expected_release[p].size() != 0)
        fail($sformatf("%s: pool %0d has %0d releases missing", phase, p, expected_release[p].size()));
    end
    for (int l = 0; l < 2; l++) begin
      if (link_queue[l].size() != 0)
        fail($sformatf("%s: link %0d has %0d completions never started", phase, l, link_queue[l].size()));
    end
    for (int w = 0; w < 256; w++) begin
      logic [63:0] stored;
      if (w % 2 == 0)
        stored = dut.g_bank[0].u_bank.u_bank.u_macro.mem[w / 2];
      else
        stored = dut.g_bank[1].u_bank.u_bank.u_macro.mem[w / 2];
      if (stored[63:56] != model_count[w] || (model_count[w] != 0 && stored[55:0] != model_successor[w]))
        fail($sformatf("%s: word %0d holds %h, expected count %0d", phase, w, stored, model_count[w]));
    end
    $display("%s: cycle %0d, transfers %0d, set-ups %0d, completions %0d, releases %0d, errors %0d/%0d, ready low %0d, worst latency %0d",
             phase, cycle, cpl_transfers, seen_setups, seen_completions, seen_releases, seen_err_setup,
             seen_err_completion, ready_low_cycles, worst_latency);
  endtask

  initial begin
    for (int w = 0; w < 256; w++) begin
      model_count[w] = 0;
      model_successor[w] = 0;
      plan_count[w] = 0;
    end
    for (int p = 0; p < POOLS; p++) begin
      expect_unreserve[p] = 0;
      seen_unreserve[p] = 0;
    end

    wait_cycles(4);
    rst <= 1'b0;
    next_cycle();
    if (clear_done || cpl0_ready || setup_ready)
      fail("ready before the clear");
    wait (clear_done);
    if (cycle > 140)
      fail($sformatf("clear took until cycle %0d", cycle));

    // release latency on an idle unit
    arm(10, 1, 3, 53'h1234);
    wait_cycles(4);
    send(0, 10, 1);
    next_cycle();
    cpl0_valid <= 1'b0;
    begin
      int start;
      start = cycle;
      while (!release_valid[3])
        next_cycle();
      $display("release latency: release_valid high %0d cycles after the completion transfer", cycle - start);
      if (cycle - start > 4)
        fail("release path longer than 4 cycles to release_valid");
    end
    wait_cycles(10);
    check_totals("latency");

    // two completions for one word at one edge: link 0 first
    arm(20, 3, 5, 53'h55);
    wait_cycles(4);
    cpl0_valid <= 1'b1;
    cpl0_data <= {8'd20, 8'd3, 32'd0};
    cpl1_valid <= 1'b1;
    cpl1_data <= {8'd20, 8'd1, 32'd0};
    next_cycle();
    cpl0_valid <= 1'b0;
    cpl1_valid <= 1'b0;
    wait_cycles(10);
    check_totals("same word");
    if (expect_releases != 2)
      fail("link 0 was not applied first");

    // back-to-back decrements of one word from both links
    arm(40, 255, 1, 53'h777);
    arm(41, 200, 2, 53'h778);
    wait_cycles(4);
    begin
      int sent0;
      int sent1;
      sent0 = 0;
      sent1 = 0;
      cpl0_valid <= 1'b1;
      cpl0_data <= {8'd40, 8'd1, 32'd0};
      cpl1_valid <= 1'b1;
      cpl1_data <= {8'd41, 8'd1, 32'd0};
      while (sent0 < 255 || sent1 < 200) begin
        next_cycle();
        sent0 += int'(take0);
        sent1 += int'(take1);
        cpl0_valid <= sent0 < 255;
        cpl1_valid <= sent1 < 200;
      end
    end
    next_cycle();
    cpl0_valid <= 1'b0;
    cpl1_valid <= 1'b0;
    wait_cycles(20);
    check_totals("back to back");

    // set-ups to bank 0 in every cycle while a completion for bank 0 waits
    arm(30, 1, 6, 53'h66);
    wait_cycles(4);
    begin
      int word;
      int sent;
      int started;
      int setups_after;
      word = 100;
      sent = -1;
      started = -1;
      setups_after = 0;
      setup_valid <= 1'b1;
      setup_word <= 8'(word);
      setup_count <= 8'd1;
      setup_successor <= {3'd0, 53'(word)};
      for (int t = 0; t < 40; t++) begin
        next_cycle();
        if (take_setup) begin
          word += 2;
          setup_word <= 8'(word);
          setup_successor <= {3'd0, 53'(word)};
          if (started >= 0)
            setups_after++;
        end
        if (t == 4) begin
          cpl0_valid <= 1'b1;
          cpl0_data <= {8'd30, 8'd1, 32'd0};
        end
        if (take0) begin
          cpl0_valid <= 1'b0;
          sent = cycle;
        end
        if (sent >= 0 && started < 0 && link_queue[0].size() == 0)
          started = cycle;
      end
      setup_valid <= 1'b0;
      if (started < 0)
        fail("completion for bank 0 not started in 35 cycles of set-ups to bank 0");
      else if (started - sent > 8)
        fail($sformatf("completion for bank 0 started %0d cycles after its transfer", started - sent));
      else
        $display("set-up stream: completion started %0d cycles after its transfer, %0d set-ups after it",
                 started - sent, setups_after);
      if (started >= 0 && setups_after == 0)
        fail("set-ups to bank 0 did not resume after the completion");
    end
    wait_cycles(20);
    check_totals("set-up stream");

    // both links at full rate on separate banks, no set-ups: ready stays high
    begin
      int low_before;
      bank_split = 1;
      valid_percent = 100;
      setup_percent = 0;
      bad_percent = 0;
      driving = 1'b1;
      low_before = ready_low_cycles;
      wait_cycles(1000);
      if (ready_low_cycles != low_before)
        fail($sformatf("ready low for %0d cycles at full rate", ready_low_cycles - low_before));
      drain();
      check_totals("full rate");

      // again with armed words, so that many completions release
      valid_percent = 0;
      setup_percent = 100;
      driving = 1'b1;
      wait_cycles(400);
      valid_percent = 100;
      setup_percent = 0;
      low_before = ready_low_cycles;
      wait_cycles(1000);
      $display("full rate with releases: ready low for %0d of 1000 cycles", ready_low_cycles - low_before);
      drain();
      check_totals("full rate, releasing");
      bank_split = 0;
      valid_percent = 60;
      setup_percent = 20;
      bad_percent = 3;
    end

    // random traffic on a few words, then on all
    driving = 1'b1;
    word_span = 8;
    wait_cycles(3000);
    drain();
    check_totals("random, 8 words");

    driving = 1'b1;
    word_span = 256;
    setup_percent = 60;
    valid_percent = 90;
    wait_cycles(6000);
    drain();
    check_totals("random, 256 words");

    // four pools busy most of the time
    driving = 1'b1;
    word_span = 32;
    busy_percent = 90;
    wait_cycles(4000);
    drain();
    check_totals("busy pools");

    // release queue held full
    driving = 1'b1;
    word_span = 16;
    setup_percent = 90;
    valid_percent = 100;
    hold_all = 1'b1;
    wait_cycles(2000);
    hold_all = 1'b0;
    wait_cycles(2000);
    drain();
    check_totals("queue held full");

    // reset in mid-traffic clears every word again
    driving = 1'b1;
    wait_cycles(300);
    rst <= 1'b1;
    wait_cycles(3);
    driving = 1'b0;
    rst <= 1'b0;
    begin
      int start;
      start = cycle;
      next_cycle();
      if (release_valid != 0 || cpl0_ready || cpl1_ready || setup_ready || clear_done)
        fail("state left after reset");
      while (!clear_done)
        next_cycle();
      if (cycle - start > 130)
        fail($sformatf("clear took %0d cycles", cycle - start));
      for (int w = 0; w < 128; w++) begin
        if (dut.g_bank[0].u_bank.u_bank.u_macro.mem[w] != 0 || dut.g_bank[1].u_bank.u_bank.u_macro.mem[w] != 0)
          fail($sformatf("address %0d not cleared", w));
      end
      $display("reset: clear done %0d cycles after reset ended", cycle - start);
    end

    $display("set-ups held for a completion of their bank in %0d cycles", setups_held);
    if (ready_errors > 5)
      fail($sformatf("setup_ready wrong in %0d cycles in all", ready_errors));
    if (errors == 0)
      $display("PASS dep_tb");
    else
      $display("FAIL dep_tb: %0d errors", errors);
    $finish;
  end

endmodule
