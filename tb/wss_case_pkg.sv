package wss_case_pkg;
  import wss_ref_pkg::*;
  import wss_bench_pkg::*;

  class wss_case_bench extends wss_bench;
    wss_round_robin round_robin;

    // port history, kept only while tracing is on; entry i is the cycle that ends at edge history_start + i
    bit tracing = 0;
    longint history_start = 0;
    bit ready_history [2][$];
    bit sub_stall_history [$];
    bit [7:0] miss_history [$];
    longint link_stalls [2] = '{default: 0};

    // port traffic that builds a start state when the simulator gives none
    bit scrambling = 0;
    bit scramble_new = 0;
    bit [2:0] ready_sampled = '0;
    int scramble_ready [POOLS];
    longint scramble_beats = 0;
    longint scramble_completions = 0;
    wss_random scramble_rng;
    wss_stimulus scramble_stim;

    function new(virtual wss_tb_if vif);
      super.new(vif);
      round_robin = new();
    endfunction

    function void put_tracing(bit value);
      tracing = value;
    endfunction

    function void put_scrambling(bit value);
      scrambling = value;
    endfunction

    function void put_scramble_new(bit value);
      scramble_new = value;
    endfunction

    function void clear_axi_results();
      write_results.delete();
      read_results.delete();
    endfunction

    function void clear_traces();
      ready_history[0].delete();
      ready_history[1].delete();
      sub_stall_history.delete();
      miss_history.delete();
      link_stalls = '{default: 0};
      history_start = vif.cycle + 1;
    endfunction

    // ports just before the sampling point of the bench, once per cycle
    task automatic port_monitor();
      forever begin
        @(edge_done);
        #(period_ns * 0.85);
        ready_sampled = {vif.cpl1_ready, vif.cpl0_ready, vif.sub_ready};
        if (tracing) begin
          ready_history[0].push_back(vif.cpl0_ready);
          ready_history[1].push_back(vif.cpl1_ready);
          sub_stall_history.push_back(drv_sub_valid && !vif.sub_ready);
          miss_history.push_back(drv_disp_ready & ~vif.disp_valid);
          if (drv_cpl_valid[0] && !vif.cpl0_ready)
            link_stalls[0]++;
          if (drv_cpl_valid[1] && !vif.cpl1_ready)
            link_stalls[1]++;
        end
      end
    endtask

    task automatic step_to(input longint edge_number);
      while (vif.cycle < edge_number)
        step();
    endtask

    // a register write that starts a quarter period after the returned clk_cfg edge
    task automatic write_from_edge(input bit [11:0] address, input bit [31:0] data, output longint start);
      axi_request_t request;
      while (!vif.cycle[0])
        step();
      start = vif.cycle;
      request.address = address;
      request.data = data;
      request.strobe = 4'hF;
      request.response_wait = 0;
      request.data_delay = 0;
      write_requests.push_back(request);
    endtask

    task automatic write_done(input bit [11:0] address, input bit [31:0] data);
      axi_result_t result;
      bit command;
      bit [1:0] expected;
      take_write(result);
      if (result.aborted)
        bench_fail($sformatf("write to %h abandoned", address));
      expected = csr.write(address, data, 4'hF, command);
      if (result.resp != expected)
        bench_fail($sformatf("write of %h to %h answered %b, expected %b", data, address, result.resp, expected));
      note_write(address, command, result);
    endtask

    task automatic steal_settings(input bit [7:0] enable, input int threshold, input int burst);
      reg_write(REG_STEAL_ENABLE, 32'(enable));
      reg_write(REG_STEAL_THRESHOLD, 32'(threshold));
      reg_write(REG_STEAL_BURST, 32'(burst));
    endtask

    // Owner pop and steal on the last entry: pool 0 holds two entries behind a full dispatch queue, pool 1
    // steals them one at a time, and disp_ready[0] is raised for one cycle at a swept offset. The owner's pop
    // moves one cycle per offset, so the last offset at which payload 6 stays with the owner, followed by one
    // at which it is stolen, is the offset at which the pop met the grant.
    task automatic case_last_entry();
      bit [63:0] list [$];
      int owner [$];
      int steals [$];
      int met;
      steal_settings(8'h00, 0, 1);
      for (int offset = 0; offset <= 16; offset++) begin
        int port1_start;
        int on_thief;
        longint start;
        set_ready(8'hFF, 100);
        set_ready(8'h01, 0);
        settle(10);
        clear_counters_quiet();
        port1_start = port_log[1].size();
        fill_pool(0, 6, list);
        settle(10);
        check_pool_status(0, 2, 0, "last entry, two behind the queue");
        write_from_edge(REG_STEAL_ENABLE, 32'h02, start);
        step_to(start + offset);
        set_ready(8'h01, 100);
        step();
        set_ready(8'h01, 0);
        write_done(REG_STEAL_ENABLE, 32'h02);
        step(40);
        reg_write(REG_STEAL_ENABLE, 32'h00);
        set_ready(8'h01, 100);
        wait_all_dispatched(200, "last entry");
        settle(10);

        on_thief = 0;
        foreach (list[i]) begin
          if (model.jobs[list[i]].port != 0 && model.jobs[list[i]].port != 1)
            bench_fail($sformatf("last entry: payload %0d came out on port %0d", i + 1, model.jobs[list[i]].port));
          if (model.jobs[list[i]].port == 1)
            on_thief++;
        end
        if (on_thief == 0 || port_log[1][port1_start] != list[4])
          bench_fail($sformatf("last entry, offset %0d: payload 5 was not the first stolen", offset));
        if ((model.jobs[list[5]].port == 0) != (on_thief == 1))
          bench_fail($sformatf("last entry, offset %0d: payload 6 on port %0d with %0d stolen", offset,
                               model.jobs[list[5]].port, on_thief));
        owner.push_back(model.jobs[list[5]].port == 0);
        steals.push_back(on_thief);
        check_counter(JOBS_DISPATCHED, 6, "last entry");
        check_counter(STEALS, on_thief, "last entry");
        check_pool_status(0, 0, 0, "last entry drained");
        $display("last entry, disp_ready[0] %0d cycles after the enable write: %0d stolen, payload 6 on port %0d", offset,
                 on_thief, model.jobs[list[5]].port);
      end
      met = -1;
      for (int i = 0; i + 1 < owner.size(); i++)
        if (owner[i] && !owner[i + 1])
          met = i;
      if (met < 0)
        bench_fail("last entry: no offset moved payload 6 from the owner to the thief, so the pop never met the grant");
      $display("last entry: the owner pop met the grant on the last entry at offset %0d", met);
      reg_write(REG_STEAL_THRESHOLD, 32'(STEAL_THRESHOLD_RESET));
      reg_write(REG_STEAL_BURST, 32'(STEAL_BURST_RESET));
    endtask

    // Grant on a pool just out of its own burst: pool 1 steals pool 0's head while it is submitted to in every
    // cycle, and pool 2 turns idle at a swept offset with pool 1's port open. Pool 2's burst from pool 1 is
    // pool 0's entries 4 to 11 in order, one a cycle; in those grant cycles the refill holds pool 1's pushes
    // (the submission link waits) and its pops (port 1 runs dry with entries in its deque).
    task automatic case_refill();
      int offsets [$];
      int reached;
      offsets = '{4, 8, 10, 12, 13, 14, 15, 16, 17, 18, 20, 24, 28, 32, 40};
      reached = 0;
      foreach (offsets[i]) begin
        bit [63:0] list [$];
        bit [63:0] own;
        longint start;
        longint first_edge;
        int port2_start;
        int stalls;
        int misses;
        int pool1_jobs;
        bit from_pool1;
        steal_settings(8'h00, 2, HEAD_CACHE_DEPTH);
        set_ready(8'hFF, 100);
        set_ready(8'h07, 0);
        fill_pool(0, DISPATCH_ENTRIES + 10, list);
        submit_job(2, own);
        settle(20);
        check_pool_status(0, 10, 0, "refill case start");
        port2_start = port_log[2].size();
        clear_traces();
        put_tracing(1);
        write_from_edge(REG_STEAL_ENABLE, 32'h06, start);

        // pushes reach pool 1 only once its request has started
        step_to(start + 8);
        for (int k = 0; k < 90; k++)
          sub_queue.push_back({64'd0, stim.new_job(1)});
        step_to(start + offsets[i]);
        set_ready(8'h06, 100);
        write_done(REG_STEAL_ENABLE, 32'h06);
        wait_links_idle(400, "refill case");
        step(20);
        put_tracing(0);
        reg_write(REG_STEAL_ENABLE, 32'h00);
        drain("refill case");

        // a burst of D on consecutive edges that holds one of pool 1's own jobs can only come from pool 1
        from_pool1 = port_log[2].size() >= port2_start + 1 + HEAD_CACHE_DEPTH && port_log[2][port2_start] == own;
        pool1_jobs = 0;
        for (int k = 0; k < HEAD_CACHE_DEPTH && from_pool1; k++) begin
          from_pool1 = k == 0 || port_edge[2][port2_start + 1 + k] == port_edge[2][port2_start + k] + 1;
          if (pool_of(port_log[2][port2_start + 1 + k]) == 1)
            pool1_jobs++;
        end
        from_pool1 = from_pool1 && pool1_jobs != 0;
        stalls = 0;
        misses = 0;
        if (from_pool1) begin
          first_edge = model.jobs[port_log[2][port2_start + 1]].first_seen;
          for (longint e = first_edge - 6; e <= port_edge[2][port2_start + HEAD_CACHE_DEPTH] - 3; e++)
            if (e - history_start >= 0 && e - history_start < sub_stall_history.size()) begin
              stalls += sub_stall_history[e - history_start];
              misses += miss_history[e - history_start][1];
            end
          if (stalls != 0 && misses != 0)
            reached++;
        end
        $display("refill case, pool 2 idle %0d cycles after the enable write: burst from pool 1 %0d, submission waits %0d, port 1 empty %0d",
                 offsets[i], from_pool1, stalls, misses);
      end
      if (reached == 0)
        bench_fail("refill case: no offset gave pool 2 a burst from pool 1 with pool 1's pushes and pops held for the refill");
      $display("refill case: %0d offsets with pool 1's pushes and pops held for the refill during pool 2's burst", reached);
      steal_settings(STEAL_ENABLE_RESET, STEAL_THRESHOLD_RESET, STEAL_BURST_RESET);
    endtask

    // The last ring pop's word lands in the dispatch queue in the cycle of the first cache pop; one more job
    // is submitted at a swept offset from the drop of disp_ready[3]'s hold.
    task automatic case_ring_pop();
      reg_write(REG_STEAL_ENABLE, 32'h00);
      for (int offset = -1; offset <= 8; offset++) begin
        bit [63:0] list [$];
        bit [63:0] expected [$];
        bit [63:0] extra;
        bit [63:0] seen [$];
        longint raised;
        int start;
        int position;
        int jobs;
        set_ready(8'hFF, 100);
        set_ready(8'h08, 0);
        settle(10);
        clear_counters_quiet();
        for (int i = 0; i < HEAD_CACHE_DEPTH + 6; i++) begin
          submit_job(3, extra);
          list.push_back(extra);
        end
        settle(20);
        check_pool_status(3, HEAD_CACHE_DEPTH + 2, 0, "ring case start");
        start = port_log[3].size();
        raised = vif.cycle;
        set_ready(8'h08, 100);
        if (offset >= 0) begin
          step_to(raised + 1 + offset);
          submit_job(3, extra);
        end
        wait_all_dispatched(200, "ring case");
        step(10);

        // the queue's four, then the deque newest first, with the extra job anywhere after the four
        for (int i = start; i < port_log[3].size(); i++)
          seen.push_back(port_log[3][i]);
        position = offset < 0 ? -1 : position_of(seen, extra);
        if (offset >= 0 && position < DISPATCH_ENTRIES)
          bench_fail($sformatf("ring case, offset %0d: the extra job came out at place %0d", offset, position));
        for (int i = start + 1; i < port_log[3].size(); i++)
          if (port_edge[3][i] != port_edge[3][i - 1] + 1)
            bench_fail($sformatf("ring case, offset %0d: port 3 missed a cycle at its entry %0d with disp_ready high",
                                 offset, i - start));
        if (position >= 0)
          seen.delete(position);
        expected.delete();
        for (int i = 0; i < DISPATCH_ENTRIES; i++)
          expected.push_back(list[i]);
        for (int i = list.size() - 1; i >= DISPATCH_ENTRIES; i--)
          expected.push_back(list[i]);
        if (seen != expected)
          bench_fail($sformatf("ring case, offset %0d: port 3 order differs from queue then newest first", offset));
        jobs = HEAD_CACHE_DEPTH + 6 + (offset >= 0 ? 1 : 0);
        check_counter(JOBS_DISPATCHED, jobs, "ring case");
        $display("ring case, extra job offered %0d cycles after disp_ready[3] rose: extra job at place %0d, every entry on consecutive edges",
                 offset, position);
      end
      reg_write(REG_STEAL_ENABLE, 32'(STEAL_ENABLE_RESET));
    endtask

    function automatic int position_of(bit [63:0] list [$], bit [63:0] job);
      foreach (list[i])
        if (list[i] == job)
          return i;
      return -1;
    endfunction

    // Two set-ups for word 4 in consecutive cycles, so that the second reads the word at the edge at which the
    // first writes it. After a fence, completions on the two links in consecutive cycles and one to an unarmed
    // word four cycles later.
    task automatic case_back_to_back();
      bit [63:0] successor;
      bit [63:0] refused;
      bit [63:0] job;
      longint zero;
      longint first_beat;
      longint last_completion;
      reg_write(REG_STEAL_ENABLE, 32'h00);
      set_ready(8'hFF, 100);
      settle(10);
      clear_counters_quiet();
      successor = released_descriptor(2, 53'h11);
      refused = released_descriptor(2, 53'h22);
      zero = vif.cycle;
      first_beat = sub_beats;
      sub_queue.push_back(setup_beat(4, 2, 2, 53'h11));
      sub_queue.push_back(setup_beat(4, 1, 2, 53'h22));
      step_to(zero + 1);
      if (sub_beats != first_beat + 1)
        bench_fail("back to back: the first set-up was not taken in cycle 0");
      step();
      if (sub_beats != first_beat + 2)
        bench_fail("back to back: the second set-up was not taken in cycle 1");
      fence(3);
      settle(4);
      check_pool_status(2, 0, 1, "back to back, after the set-ups");

      step();
      send_completion(0, 4, 1);
      step();
      send_completion(1, 4, 1);
      step_to(vif.cycle + 3);
      send_completion(0, 6, 1);
      wait_dispatched(successor, 100, "back to back");
      settle(20);
      last_completion = cpl_last_edge[1];
      if (model.jobs.exists(refused))
        bench_fail("back to back: the refused set-up armed its successor");
      if (model.jobs[successor].port != 2 || model.jobs[successor].first_seen - last_completion > 6)
        bench_fail($sformatf("back to back: the successor came out on port %0d, %0d cycles after the second completion",
                             model.jobs[successor].port, model.jobs[successor].first_seen - last_completion));
      check_counter(SETUPS, 1, "back to back");
      check_counter(ERR_SETUP, 1, "back to back");
      check_counter(COMPLETIONS, 2, "back to back");
      check_counter(RELEASES, 1, "back to back");
      check_counter(ERR_COMPLETION, 1, "back to back");
      check_counters("back to back");
      check_pool_status(2, 0, 0, "back to back");
      $display("back to back: set-ups on consecutive edges, the second refused; successor %0d cycles after the second completion",
               model.jobs[successor].first_seen - last_completion);
    endtask

    // Both links at full rate from pool 0's first stolen entry, every completion releasing into pool 0 while its
    // stolen arrivals hold its push slot.
    task automatic case_release_full();
      bit [63:0] list [$];
      bit [63:0] successor [$];
      int waited;
      int start;
      steal_settings(8'h01, 0, HEAD_CACHE_DEPTH);
      set_ready(8'hFF, 100);
      clear_counters_quiet();
      for (int w = 0; w < 64; w++) begin
        successor.push_back(released_descriptor(0, 53'(w)));
        sub_queue.push_back(setup_beat(w, 1, 0, 53'(w)));
      end
      fence(3);
      settle(10);
      check_pool_status(0, 0, 64, "release queue case, words armed");
      clear_traces();
      put_tracing(1);
      set_ready(8'h20, 0);
      start = port_log[0].size();
      fill_pool(5, 3 * HEAD_CACHE_DEPTH, list);
      waited = 0;
      while (vif.disp_valid[0] == 1'b0) begin
        step();
        waited++;
        if (waited > 100)
          bench_fail("release queue case: pool 0 took nothing from pool 5");
      end
      for (int w = 0; w < 64; w += 2) begin
        send_completion(0, w, 1);
        send_completion(1, w + 1, 1);
      end
      wait_links_idle(600, "release queue case");
      set_ready(8'h20, 100);
      wait_all_dispatched(600, "release queue case");
      settle(10);
      put_tracing(0);
      foreach (successor[i])
        if (model.jobs[successor[i]].state != JOB_DISPATCHED || model.jobs[successor[i]].port != 0)
          bench_fail($sformatf("release queue case: successor of word %0d not dispatched on port 0", i));
      if (pool_of(port_log[0][start]) != 5)
        bench_fail("release queue case: pool 0's first entry was not stolen from pool 5");
      check_counter(RELEASES, 64, "release queue case");
      check_counter(COMPLETIONS, 64, "release queue case");
      check_counter(ERR_COMPLETION, 0, "release queue case");
      check_pool_status(0, 0, 0, "release queue case");
      $display("release queue case: links held %0d and %0d cycles", link_stalls[0], link_stalls[1]);
      if (link_stalls[0] == 0 || link_stalls[1] == 0)
        bench_fail("release queue case: a completion link never waited on the release queue");

      // the same with pool 0 as a victim that seven thieves keep granted, so that its refills hold the
      // releases for longer than the queue lasts
      successor.delete();
      steal_settings(8'h00, 16, HEAD_CACHE_DEPTH);
      set_ready(8'hFF, 100);
      set_ready(8'h01, 0);
      for (int w = 0; w < 64; w++) begin
        successor.push_back(released_descriptor(0, 53'(256 + w)));
        sub_queue.push_back(setup_beat(w, 1, 0, 53'(256 + w)));
      end
      fill_pool(0, 150, list);
      fence(3);
      settle(10);
      clear_traces();
      put_tracing(1);
      reg_write(REG_STEAL_ENABLE, 32'hFE);
      step(4);
      for (int w = 0; w < 64; w += 2) begin
        send_completion(0, w, 1);
        send_completion(1, w + 1, 1);
      end
      wait_links_idle(800, "release queue case, busy victim");
      put_tracing(0);
      reg_write(REG_STEAL_ENABLE, 32'h00);
      drain("release queue case, busy victim");
      foreach (successor[i])
        if (model.jobs[successor[i]].state != JOB_DISPATCHED)
          bench_fail($sformatf("release queue case, busy victim: successor of word %0d not dispatched", i));
      check_counter(RELEASES, 128, "release queue case, busy victim");
      check_pool_status(0, 0, 0, "release queue case, busy victim");
      $display("release queue case, busy victim: links held %0d and %0d cycles", link_stalls[0], link_stalls[1]);
      if (link_stalls[0] == 0 || link_stalls[1] == 0)
        bench_fail("release queue case, busy victim: a completion link never waited on the release queue");
      reg_write(REG_STEAL_ENABLE, 32'(STEAL_ENABLE_RESET));
      reg_write(REG_STEAL_THRESHOLD, 32'(STEAL_THRESHOLD_RESET));
    endtask

    // one completion on each link in one cycle, then nothing: ready must come back after the drain
    task automatic case_ready_rises();
      bit [63:0] first;
      bit [63:0] second;
      longint transfer;
      longint drained;
      set_ready(8'hFF, 100);
      clear_counters_quiet();
      arm_word(10, 1, 1, first);
      arm_word(11, 1, 1, second);
      fence(0);
      settle(10);
      clear_traces();
      put_tracing(1);
      step(2);
      send_completion(0, 10, 1);
      send_completion(1, 11, 1);
      wait_links_idle(40, "ready case");
      wait_dispatched(first, 40, "ready case");
      wait_dispatched(second, 40, "ready case");
      step(40);
      put_tracing(0);
      transfer = cpl_last_edge[0];
      if (cpl_last_edge[1] != transfer)
        bench_fail("ready case: the two completions did not transfer in one cycle");
      if (!ready_history[0][transfer - history_start - 1] || !ready_history[1][transfer - history_start - 1])
        bench_fail("ready case: a link was not ready in the cycle before the completions");

      // both successors on the port means the release queue is empty again
      drained = model.jobs[first].first_seen > model.jobs[second].first_seen ? model.jobs[first].first_seen :
                model.jobs[second].first_seen;
      for (longint e = drained + 8; e < drained + 28; e++)
        if (!ready_history[0][e - history_start] || !ready_history[1][e - history_start])
          bench_fail($sformatf("ready case: a link not ready at edge %0d, %0d cycles after the releases left", e, e - drained));
      if (model.jobs[first].port != 1 || model.jobs[second].port != 1)
        bench_fail("ready case: a successor came out on another port");
      check_counter(RELEASES, 2, "ready case");
      $display("ready case: completions at edge %0d, both successors on port 1 by edge %0d, ready held from then on",
               transfer, drained);
    endtask

    // the limit past the bound only ends the wait, so that a late job is reported with its latency
    task automatic expect_out(input bit [63:0] job, input int port, input int bound, input string what,
                              input string name);
      longint transfer;
      int waited;
      waited = 0;
      while (!model.jobs.exists(job)) begin
        step();
        waited++;
        if (waited > 200)
          bench_fail($sformatf("%s: %s not transferred within 200 cycles", what, name));
      end
      transfer = model.jobs[job].accepted;
      while (model.jobs[job].state != JOB_DISPATCHED && vif.cycle < transfer + bound + 100)
        step();
      if (model.jobs[job].state != JOB_DISPATCHED)
        bench_fail($sformatf("%s: %s not on port %0d by edge %0d, %0d cycles after its transfer at edge %0d (bound %0d)",
                             what, name, port, vif.cycle, vif.cycle - transfer, transfer, bound));
      if (model.jobs[job].first_seen - transfer > bound || model.jobs[job].port != port)
        bench_fail($sformatf("%s: %s on port %0d %0d cycles after its transfer at edge %0d, expected port %0d within %0d",
                             what, name, model.jobs[job].port, model.jobs[job].first_seen - transfer, transfer, port,
                             bound));
    endtask

    // Pool 2's room is taken by armed words, so that a job gets in only by the empty-pool rule: first a job
    // alone, then a beat with two, then a job for pool 3 in the beat behind them.
    task automatic two_job_beat(input int armed);
      bit [63:0] single;
      bit [63:0] pair [2];
      bit [63:0] behind;
      bit [63:0] successor;
      string what;
      what = $sformatf("two-job beat, %0d words armed", armed);
      set_ready(8'hFF, 100);
      clear_counters_quiet();
      for (int w = 0; w < armed; w++)
        arm_word(w, 1, 2, successor);
      settle(10);
      check_pool_status(2, 0, armed, what);

      submit_job(2, single);
      expect_out(single, 2, 5, what, "the job alone");

      pair[0] = stim.new_job(2);
      pair[1] = stim.new_job(2);
      behind = stim.new_job(3);
      sub_queue.push_back({pair[1], pair[0]});
      sub_queue.push_back({64'd0, behind});
      expect_out(pair[0], 2, 6, what, "lane 0 of the pair");
      expect_out(pair[1], 2, 6, what, "lane 1 of the pair");
      if (model.jobs[pair[1]].dispatched <= model.jobs[pair[0]].dispatched)
        bench_fail($sformatf("%s: lane 1 left port 2 at edge %0d, lane 0 at edge %0d", what,
                             model.jobs[pair[1]].dispatched, model.jobs[pair[0]].dispatched));
      expect_out(behind, 3, 6, what, "the pool 3 job behind the pair");
      step(2);
      if (!ready_sampled[0])
        bench_fail($sformatf("%s: sub_ready low with the input buffer empty", what));
      $display("%s: job alone out in %0d cycles, the pair in %0d and %0d, the pool 3 job in %0d", what,
               model.jobs[single].first_seen - model.jobs[single].accepted,
               model.jobs[pair[0]].first_seen - model.jobs[pair[0]].accepted,
               model.jobs[pair[1]].first_seen - model.jobs[pair[1]].accepted,
               model.jobs[behind].first_seen - model.jobs[behind].accepted);

      drain(what);
      check_pool_status(2, 0, 0, what);
      check_counter(SETUPS, armed, what);
      check_counter(RELEASES, armed, what);
      check_counters(what);
    endtask

    task automatic case_two_job_beat();
      reg_write(REG_STEAL_ENABLE, 32'h00);
      two_job_beat(WORDS - 2);
      two_job_beat(WORDS - 1);
      two_job_beat(WORDS);
      reg_write(REG_STEAL_ENABLE, 32'(STEAL_ENABLE_RESET));
    endtask

    // One completion for a bank that takes a set-up in every cycle. Word 200 + bank is armed and ordered
    // first, and the stream arms 64 other words of the same bank for pool 1.
    task automatic setup_stream(input int bank, input int link);
      bit [63:0] released;
      bit [63:0] successor [$];
      bit [63:0] job;
      longint beats;
      longint first_setup;
      longint transfer;
      int waited;
      int target;
      int other;
      string what;
      target = 5;
      other = 1;
      what = $sformatf("set-up stream on bank %0d, completion on link %0d", bank, link);
      set_ready(8'hFF, 100);
      clear_counters_quiet();
      arm_word(200 + bank, 1, target, released);
      fence(0);
      step(20);

      beats = sub_beats;
      for (int i = 0; i < 64; i++) begin
        arm_word(2 * i + bank, 1, other, job);
        successor.push_back(job);
      end
      waited = 0;
      while (sub_beats == beats) begin
        step();
        waited++;
        if (waited > 200)
          bench_fail($sformatf("%s: the first set-up was not taken within 200 cycles", what));
      end
      first_setup = vif.cycle;
      step_to(first_setup + 11);
      send_completion(link, 200 + bank, 1);
      expect_out(released, target, 6, what, "the successor");
      wait_links_idle(200, what);
      transfer = model.jobs[released].accepted;
      if (transfer >= setup_last_edge)
        bench_fail($sformatf("%s: the completion was taken at edge %0d, not before the last set-up at edge %0d", what,
                             transfer, setup_last_edge));
      $display("%s: completion taken %0d cycles after the first set-up, successor out %0d cycles later", what,
               transfer - first_setup, model.jobs[released].first_seen - transfer);

      fence(0);
      for (int i = 0; i < 64; i++)
        send_completion(link, 2 * i + bank, 1);
      foreach (successor[i])
        expect_out(successor[i], other, 6, what, $sformatf("the successor of word %0d", 2 * i + bank));
      settle(10);
      check_counter(SETUPS, 65, what);
      check_counter(RELEASES, 65, what);
      check_counters(what);
      check_empty(what);
    endtask

    task automatic case_setup_stream();
      reg_write(REG_STEAL_ENABLE, 32'h00);
      for (int bank = 0; bank < 2; bank++)
        for (int link = 0; link < 2; link++)
          setup_stream(bank, link);
      reg_write(REG_STEAL_ENABLE, 32'(STEAL_ENABLE_RESET));
    endtask

    // the four-state check's traffic: twenty successors for pool 2 and three for each other pool, one
    // completion a cycle on link 0
    task automatic case_release_every_pool();
      bit [63:0] successor [WORDS];
      int target [WORDS];
      int order [$];
      int slot;
      string what;
      what = "releases into every pool";
      reg_write(REG_STEAL_ENABLE, 32'h00);
      set_ready(8'hFF, 100);
      clear_counters_quiet();
      for (int w = 10; w < 30; w++)
        target[w] = 2;
      for (int w = 30; w < 51; w++) begin
        slot = (w - 30) % (POOLS - 1);
        target[w] = slot < 2 ? slot : slot + 1;
      end
      for (int w = 10; w < 51; w++)
        arm_word(w, 1, target[w], successor[w]);
      fence(0);
      settle(10);

      for (int w = 30; w < 51; w++)
        order.push_back(w);
      for (int w = 10; w < 30; w++)
        order.push_back(w);
      foreach (order[i])
        send_completion(0, order[i], 1);
      foreach (order[i])
        expect_out(successor[order[i]], target[order[i]], 6, what, $sformatf("the successor of word %0d", order[i]));
      settle(10);
      check_counter(RELEASES, order.size(), what);
      check_counters(what);
      check_empty(what);
      $display("%s: %0d successors, each on its port within 6 cycles of its completion", what, order.size());
      reg_write(REG_STEAL_ENABLE, 32'(STEAL_ENABLE_RESET));
    endtask

    // first head entries of each victim against the round robin of the specification
    task automatic rotation_case(input int victim, input bit [7:0] thieves, input string what);
      bit [63:0] list [$];
      int checked;
      int expected;
      int taken;
      int pos;
      int last_taker;
      reg_write(REG_STEAL_ENABLE, 32'h00);
      set_ready(8'hFF, 0);
      fill_pool(victim, DISPATCH_ENTRIES + 3 * HEAD_CACHE_DEPTH + 20, list);
      settle(10);
      set_ready(thieves, 100);
      reg_write(REG_STEAL_ENABLE, 32'(thieves));
      step(3 * HEAD_CACHE_DEPTH + 30);
      reg_write(REG_STEAL_ENABLE, 32'h00);
      drain(what);

      // while every thief still requests, the grants follow the round robin exactly
      checked = $countones(thieves) < 3 ? $countones(thieves) * HEAD_CACHE_DEPTH : 3 * HEAD_CACHE_DEPTH;
      for (int i = DISPATCH_ENTRIES; i < DISPATCH_ENTRIES + checked; i++) begin
        expected = round_robin.next(victim, thieves);
        taken = model.jobs[list[i]].port;
        if (taken != expected)
          bench_fail($sformatf("%s: head entry %0d of pool %0d went to port %0d, expected %0d", what,
                               i - DISPATCH_ENTRIES, victim, taken, expected));
        round_robin.granted(victim, taken);
      end

      // later grants, whatever the requesters were, move the round robin on
      last_taker = -1;
      for (int i = DISPATCH_ENTRIES + checked; i < list.size(); i++)
        if (model.jobs[list[i]].port != victim)
          last_taker = model.jobs[list[i]].port;
      if (last_taker >= 0)
        round_robin.granted(victim, last_taker);
      pos = 0;
      foreach (list[i])
        if (model.jobs[list[i]].port != victim)
          pos++;
      $display("%s: pool %0d, thieves %b, %0d entries stolen, last by port %0d", what, victim, thieves, pos,
               round_robin.last[victim]);
    endtask

    // one thief on a quiet victim: bursts end two entries past the threshold, at the burst length or empty
    task automatic threshold_case(input int thief, input int victim, input int count, input int threshold, input int burst);
      bit [63:0] list [$];
      int counts [POOLS];
      int lengths [$];
      longint latencies [$];
      int victims [$];
      longint first_edges [$];
      int expected_victims [$];
      int least [$];
      int most [$];
      int start;
      int taken;
      int quiet;
      steal_settings(8'h00, threshold, burst);
      set_ready(8'hFF, 0);
      fill_pool(victim, DISPATCH_ENTRIES + count, list);
      settle(10);
      start = port_log[thief].size();
      set_ready(8'(1 << thief), 100);
      reg_write(REG_STEAL_ENABLE, 32'(1 << thief));
      quiet = 0;
      taken = int'(stolen_to[thief]);
      while (quiet < 60) begin
        step();
        quiet = int'(stolen_to[thief]) == taken ? quiet + 1 : 0;
        taken = int'(stolen_to[thief]);
      end
      reg_write(REG_STEAL_ENABLE, 32'h00);
      find_bursts(thief, start, lengths, latencies, victims, first_edges);
      counts = '{default: 0};
      counts[victim] = count;
      steal_plan(counts, threshold, burst, expected_victims, least, most);
      if (lengths.size() != least.size())
        bench_fail($sformatf("burst end, count %0d, threshold %0d, burst %0d: bursts %s, expected %s", count, threshold, burst,
                             join_ints(lengths), join_ints(least)));
      taken = 0;
      foreach (least[i]) begin
        if (lengths[i] != least[i])
          bench_fail($sformatf("burst end, count %0d, threshold %0d, burst %0d: bursts %s, expected %s", count, threshold,
                               burst, join_ints(lengths), join_ints(least)));
        taken += least[i];
      end
      check_pool_status(victim, count - taken, 0, "burst end");
      $display("burst end, count %0d, threshold %0d, burst %0d: bursts %s", count, threshold, burst, join_ints(lengths));
      set_ready(8'hFF, 100);
      drain("burst end");
    endtask

    task automatic test_steal_order();
      bit [7:0] thieves;
      clear_counters_quiet();
      steal_settings(8'h00, STEAL_THRESHOLD_RESET, HEAD_CACHE_DEPTH);

      // every arbiter from reset, then again from where it stopped
      for (int victim = 0; victim < POOLS; victim++) begin
        thieves = 8'(1 << ((victim + 2) % POOLS)) | 8'(1 << ((victim + 5) % POOLS)) | 8'(1 << ((victim + 7) % POOLS));
        rotation_case(victim, thieves, "round robin from reset");
      end
      for (int victim = 0; victim < POOLS; victim++) begin
        thieves = 8'(1 << ((victim + 1) % POOLS)) | 8'(1 << ((victim + 5) % POOLS)) | 8'(1 << ((victim + 6) % POOLS));
        rotation_case(victim, thieves, "round robin kept");
      end
      rotation_case(3, 8'b1111_0111, "round robin kept");
      rotation_case(3, 8'b0010_0001, "round robin kept");

      threshold_case(2, 6, 20, 16, HEAD_CACHE_DEPTH);
      threshold_case(2, 6, 17, 16, HEAD_CACHE_DEPTH);
      threshold_case(4, 1, 21, 16, HEAD_CACHE_DEPTH);
      threshold_case(4, 1, 23, 16, HEAD_CACHE_DEPTH);
      threshold_case(4, 1, 24, 16, HEAD_CACHE_DEPTH);
      threshold_case(0, 7, 18, 16, 2);
      threshold_case(7, 0, 10, 9, HEAD_CACHE_DEPTH);
      threshold_case(5, 3, 3, 0, HEAD_CACHE_DEPTH);
      threshold_case(5, 3, 13, 0, HEAD_CACHE_DEPTH);
      threshold_case(1, 2, 24, 4, 5);
      steal_settings(STEAL_ENABLE_RESET, STEAL_THRESHOLD_RESET, STEAL_BURST_RESET);
      drain("steal order end");
      check_counters("steal order end", 0);
    endtask

    // reset tests

    // post-reset state: registers, idle ports, no request left, every counter word clear, full room
    task automatic check_reset_state(input string what);
      bit [63:0] list [$];
      bit [63:0] successor;
      longint stolen [POOLS];
      if (vif.disp_valid != '0 || vif.disp_data != '0)
        bench_fail($sformatf("%s: dispatch ports not idle after the reset", what));
      if (!vif.sub_ready || !vif.cpl0_ready || !vif.cpl1_ready)
        bench_fail($sformatf("%s: a clk_core port not ready after the reset", what));
      if (vif.axi_bvalid || vif.axi_rvalid)
        bench_fail($sformatf("%s: an AXI response is pending after the reset", what));
      expect_read(REG_ID, ID_VALUE, what);
      expect_read(REG_STEAL_ENABLE, 32'(STEAL_ENABLE_RESET), what);
      expect_read(REG_STEAL_THRESHOLD, 32'(STEAL_THRESHOLD_RESET), what);
      expect_read(REG_STEAL_BURST, 32'(STEAL_BURST_RESET), what);
      expect_read(REG_COMMAND, 32'h0, what);
      expect_read(REG_STATUS, 32'h1, what);
      check_empty(what);
      check_counters(what);

      // no request survives: a pool at 12 entries below the threshold is left alone by seven idle thieves
      set_ready(8'hFF, 100);
      set_ready(8'h04, 0);
      stolen = stolen_to;
      fill_pool(2, DISPATCH_ENTRIES + 12, list);
      settle(60);
      for (int p = 0; p < POOLS; p++)
        if (stolen_to[p] != stolen[p])
          bench_fail($sformatf("%s: pool %0d stole from a pool below the threshold", what, p));
      check_pool_status(2, 12, 0, what);
      set_ready(8'h04, 100);
      wait_all_dispatched(200, what);

      // every counter word clear: completions to all of them are errors, set-ups on all of them are taken
      for (int w = 0; w < WORDS; w++)
        send_completion(w % 2, w, 1);
      settle(20);
      check_counters({what, ", completions to unarmed words"});
      for (int w = 0; w < WORDS; w++)
        arm_word(w, 1 + w % 3, w % POOLS, successor);
      fence(0);
      settle(20);
      check_counters({what, ", set-ups on every word"});
      for (int w = 0; w < WORDS; w++)
        send_completion(w % 2, w, 1 + w % 3);
      wait_all_dispatched(2000, what);
      settle(20);
      check_counters({what, ", every word released"});

      room_probe({what, ", room of every pool"});
      deque_depth();
      reg_write(REG_STEAL_ENABLE, 32'(STEAL_ENABLE_RESET));
    endtask

    // traffic that needs no register: jobs straight to empty pools and released successors
    task automatic unregistered_traffic();
      bit [63:0] job;
      bit [63:0] successor;
      set_ready(8'hFF, 100);
      for (int i = 0; i < 16; i++) begin
        submit_job(i % POOLS, job);
        sub_queue.push_back(128'd0);
      end
      wait_all_dispatched(200, "traffic before the cfg reset");
      for (int w = 0; w < 12; w++)
        arm_word(40 + w, 1, w % POOLS, successor);
      fence(3);
      for (int w = 0; w < 12; w++)
        send_completion(w % 2, 40 + w, 1);
      wait_all_dispatched(200, "traffic before the cfg reset");
      settle(20);
    endtask

    task automatic cfg_alone_checks();
      bit [31:0] value;
      expect_read(REG_ID, ID_VALUE, "cfg out of reset first");
      expect_read(REG_STEAL_ENABLE, 32'(STEAL_ENABLE_RESET), "cfg out of reset first");
      expect_read(REG_STEAL_THRESHOLD, 32'(STEAL_THRESHOLD_RESET), "cfg out of reset first");
      expect_read(REG_STEAL_BURST, 32'(STEAL_BURST_RESET), "cfg out of reset first");
      expect_read(REG_ERR_CONFIG, 32'h0, "cfg out of reset first");
      reg_read(12'h018, value);
      expect_read(REG_ERR_CONFIG, 32'h1, "cfg out of reset first");
    endtask

    virtual function automatic void drive_inputs();
      if (scrambling)
        scramble_inputs();
      else
        super.drive_inputs();
    endfunction

    // Random beats, completions and pops that the model does not follow. A beat or completion stays on its link
    // until the ready sampled before the edge takes it, and none is offered once scramble_new is clear.
    function automatic void scramble_inputs();
      bit [1:0] taken;
      taken = {drv_cpl_valid[1] && ready_sampled[2], drv_cpl_valid[0] && ready_sampled[1]};
      if (drv_sub_valid && ready_sampled[0])
        scramble_beats++;
      if (!drv_sub_valid || ready_sampled[0]) begin
        drv_sub_valid = scramble_new && scramble_rng.chance(60);
        drv_sub_data = drv_sub_valid ? scramble_beat() : '0;
      end
      for (int link = 0; link < 2; link++) begin
        if (taken[link])
          scramble_completions++;
        if (!drv_cpl_valid[link] || taken[link]) begin
          drv_cpl_valid[link] = scramble_new && scramble_rng.chance(30);
          drv_cpl_data[link] = drv_cpl_valid[link] ?
              completion_data(scramble_rng.range(0, WORDS - 1), scramble_rng.range(0, 4)) : '0;
        end
      end
      for (int c = 0; c < POOLS; c++)
        drv_disp_ready[c] = scramble_rng.chance(scramble_ready[c]);
    endfunction

    function automatic bit [127:0] scramble_beat();
      int errors;
      case (scramble_rng.range(0, 9))
        0, 1: return setup_beat(scramble_rng.range(0, WORDS - 1), scramble_rng.range(1, 4),
                                scramble_rng.range(0, POOLS - 1), scramble_stim.new_successor());
        2: return scramble_stim.error_beat(errors);
        default: return scramble_stim.job_beat(scramble_rng.range(-1, POOLS - 1), scramble_rng.range(-1, POOLS - 1));
      endcase
    endfunction

    function automatic axi_request_t scramble_request(bit write);
      axi_request_t request;
      bit [11:0] writable [$];
      writable = '{REG_STEAL_ENABLE, REG_STEAL_THRESHOLD, REG_STEAL_BURST, REG_COMMAND, REG_ERR_CONFIG};
      request.address = write && scramble_rng.chance(80) ? writable[scramble_rng.range(0, writable.size() - 1)] :
                        12'(4 * scramble_rng.range(0, 40));
      request.data = 32'(scramble_rng.next());
      request.strobe = write ? (scramble_rng.chance(80) ? 4'hF : 4'(scramble_rng.next())) : 4'h0;
      request.response_wait = scramble_rng.range(0, 2);
      request.data_delay = write ? scramble_rng.range(0, 2) : 0;
      return request;
    endfunction

    // Both resets high and random traffic on every port, for a start state away from the reset state. The
    // block's outputs are not judged, and every AXI transfer has ended when this returns.
    task automatic scramble_start();
      int cycles;
      int writes;
      int reads;
      int waited;
      scramble_rng = new(seed * 11 + 5);
      scramble_stim = new(model, seed * 13 + 9);
      foreach (scramble_ready[c])
        scramble_ready[c] = 30 * scramble_rng.range(0, 3);
      cycles = scramble_rng.range(300, 500);
      $display("scrambled start: %0d cycles of random traffic", cycles);
      put_drv_rst_core_n(1'b1);
      put_drv_rst_cfg_n(1'b1);
      put_scramble_new(1);
      put_scrambling(1);
      writes = 0;
      reads = 0;
      for (int i = 0; i < cycles; i++) begin
        step();
        if (write_requests.size() == 0 && scramble_rng.chance(8)) begin
          write_requests.push_back(scramble_request(1));
          writes++;
        end
        if (read_requests.size() == 0 && scramble_rng.chance(8)) begin
          read_requests.push_back(scramble_request(0));
          reads++;
        end
      end

      // let every held beat, completion and AXI transfer finish
      put_scramble_new(0);
      waited = 0;
      while ((drv_sub_valid || drv_cpl_valid != '0 || write_results.size() != writes || read_results.size() != reads) &&
             waited < 400) begin
        step();
        waited++;
      end
      if (write_results.size() != writes || read_results.size() != reads)
        bench_fail($sformatf("scrambled start: %0d of %0d writes and %0d of %0d reads answered", write_results.size(),
                             writes, read_results.size(), reads));
      put_scrambling(0);
      clear_axi_results();
      $display("scrambled start: %0d beats, %0d completions, %0d writes and %0d reads taken by edge %0d, disp_valid %b",
               scramble_beats, scramble_completions, writes, reads, vif.cycle, vif.disp_valid);
    endtask

    // Each reset at its minimum length from a state other than the reset state. A positive offset brings rst_cfg_n
    // down that many cycles after rst_core_n, a negative one the other way round. With a phase given, the first
    // reset waits up to one edge so that it falls in that clk_core cycle of clk_cfg.
    task automatic start_resets(input longint offset, input string phase = "");
      longint gap;
      longint core_fall;
      longint core_rise;
      longint cfg_fall;
      longint cfg_rise;
      gap = offset < 0 ? -offset : offset;
      if (phase != "" && cycle_of_cfg(vif.cycle) != phase)
        step();

      if (offset == 0) begin
        reset_now(1, 1, reset_low_cycles(1, 1), 0, core_fall, core_rise);
        cfg_fall = core_fall;
        cfg_rise = core_rise;
      end
      else if (gap < 150)
        fork
          if (offset > 0)
            reset_now(1, 0, RESET_CORE_LOW_CYCLES, 0, core_fall, core_rise);
          else
            reset_now(0, 1, RESET_CFG_LOW_CYCLES, 0, cfg_fall, cfg_rise);
          begin
            step(int'(gap));
            if (offset > 0)
              reset_now(0, 1, RESET_CFG_LOW_CYCLES, 0, cfg_fall, cfg_rise);
            else
              reset_now(1, 0, RESET_CORE_LOW_CYCLES, 0, core_fall, core_rise);
          end
        join
      else if (offset > 0) begin
        reset_now(1, 0, RESET_CORE_LOW_CYCLES, 0, core_fall, core_rise);
        wait_core_ready(core_rise, "core out of reset first");
        unregistered_traffic();
        if (vif.cycle > core_fall + gap - 4)
          bench_fail("random start: traffic before the cfg reset ran too long");
        step_to(core_fall + gap);
        reset_now(0, 1, RESET_CFG_LOW_CYCLES, 0, cfg_fall, cfg_rise);
      end
      else begin
        reset_now(0, 1, RESET_CFG_LOW_CYCLES, 0, cfg_fall, cfg_rise);
        wait_cfg_ready();
        cfg_alone_checks();
        if (vif.cycle > cfg_fall + gap - 4)
          bench_fail("random start: reads before the core reset ran too long");
        step_to(cfg_fall + gap);
        reset_now(1, 0, RESET_CORE_LOW_CYCLES, 0, core_fall, core_rise);
      end
      wait_cfg_ready();
      wait_core_ready(core_rise, "random start");
      $display("resets: rst_core_n low from edge %0d to %0d (falling in the %s clk_core cycle of clk_cfg), rst_cfg_n from %0d to %0d (%s)",
               core_fall + 1, core_rise, cycle_of_cfg(core_fall), cfg_fall + 1, cfg_rise, cycle_of_cfg(cfg_fall));
      if (phase != "" && (cycle_of_cfg(core_fall) != phase || cycle_of_cfg(cfg_fall) != phase))
        bench_fail($sformatf("resets: meant to fall in the %s clk_core cycle of clk_cfg, but rst_core_n fell in the %s and rst_cfg_n in the %s",
                             phase, cycle_of_cfg(core_fall), cycle_of_cfg(cfg_fall)));
    endtask

    // clk_cfg rises at odd edges
    function automatic string cycle_of_cfg(longint edge_number);
      if (edge_number[0])
        return "first";
      return "second";
    endfunction

    function automatic longint start_offset();
      longint offset;
      offset = 300;
      void'($value$plusargs("start_offset=%d", offset));
      return offset;
    endfunction

    // The simulator's random flop state where it gives one, else the state that scramble_start leaves. Verilator
    // starts every word of an SRAM array equal, so a random flop start also needs +sram_random for the macros.
    task automatic random_start();
      longint offset;
      string phase;
      offset = start_offset();
      phase = "";
      void'($value$plusargs("reset_phase=%s", phase));
      if (offset > 0)
        put_drv_rst_cfg_n(1'b1);
      if (offset < 0)
        put_drv_rst_core_n(1'b1);
      put_core_hold_checks(0);
      put_cfg_hold_checks(0);
      put_cfg_output_checks(0);
      wait (vif.start_sampled);
      $display("start state: %0d of %0d output flop bits set", vif.start_ones, vif.start_bits);
      if (vif.start_ones == 0) begin
        $display("start state: the simulator gave no random initial state, so it is built from the ports");
        scramble_start();
      end
      else if (!$test$plusargs("sram_random"))
        bench_fail("random start: the flops start random but the SRAM words start equal, as +sram_random is missing");
      put_agent_on(1);
      start_resets(offset, phase);
    endtask

    // The same from a state built by random port traffic after the block has been in use. The model does not
    // follow that traffic, so every dispatch port stays closed until the core reset has acted. Both resets fall
    // together in the first clk_core cycle of clk_cfg.
    task automatic scrambled_start();
      put_agent_on(0);
      set_ready(8'hFF, 0);
      put_ready_watch_from(NEVER);
      put_core_hold_checks(0);
      put_cfg_hold_checks(0);
      put_cfg_output_checks(0);
      scramble_start();
      put_agent_on(1);
      start_resets(0, "first");
    endtask

    // pool 5 and pool 6 idle with their ports open beside a full pool 0; pool 5 steals only when enabled
    task automatic enable_check(input bit pool5, input string what);
      bit [63:0] list [$];
      longint earlier [POOLS];
      earlier = stolen_to;
      set_ready(8'hFF, 0);
      set_ready(8'h60, 100);
      fill_pool(0, DISPATCH_ENTRIES + 60, list);
      step(90);
      if (pool5 && stolen_to[5] == earlier[5])
        bench_fail($sformatf("%s: pool 5 stole nothing with stealing enabled", what));
      if (!pool5 && stolen_to[5] != earlier[5])
        bench_fail($sformatf("%s: pool 5 stole with its STEAL_ENABLE bit clear", what));
      if (stolen_to[6] == earlier[6])
        bench_fail($sformatf("%s: pool 6 stole nothing", what));
      drain(what);
    endtask

    // a reset at one clk_core edge of a register transfer: kind 0 writes STEAL_ENABLE (a level into clk_core),
    // kind 1 reads JOBS_DISPATCHED (a copy out of clk_core); offset counts from the edge after which valid rises
    task automatic sweep_point(input int kind, input int offset, input bit core, input bit cfg, output longint span,
                               output longint reset_edge);
      axi_request_t request;
      axi_result_t result;
      bit [63:0] job;
      longint base;
      longint start;
      longint fall;
      longint rise;
      longint value;
      bit command;
      bit [1:0] expected;
      bit [7:0] enable;
      string what;
      string transfer;
      string resets;
      transfer = kind == 0 ? "STEAL_ENABLE write" : "counter read";
      resets = core && cfg ? "core and cfg" : core ? "core" : cfg ? "cfg" : "no";
      what = $sformatf("%s with %s reset at offset %0d", transfer, resets, offset);

      // known state: stealing on for all, a dispatch count to read back
      steal_settings(STEAL_ENABLE_RESET, STEAL_THRESHOLD_RESET, STEAL_BURST_RESET);
      set_ready(8'hFF, 100);
      for (int p = 0; p < POOLS; p++)
        submit_job(p, job);
      wait_all_dispatched(200, what);
      settle(12);
      value = model.counter[JOBS_DISPATCHED];

      while (!vif.cycle[0])
        step();
      base = vif.cycle;
      start = base + 2;
      request.address = kind == 0 ? REG_STEAL_ENABLE : counter_address(JOBS_DISPATCHED);
      request.data = 32'hDF;
      request.strobe = kind == 0 ? 4'hF : 4'h0;
      request.response_wait = 0;
      request.data_delay = 0;
      fall = NEVER;
      rise = NEVER;
      fork
        begin
          step_to(start);
          if (kind == 0) begin
            write_requests.push_back(request);
            take_write(result);
          end
          else begin
            read_requests.push_back(request);
            take_read(result);
          end
        end
        if (core || cfg) begin
          step_to(start + offset);
          reset_now(core, cfg, reset_low_cycles(core, cfg), 0, fall, rise);
        end
      join
      span = result.response_edge - start;
      reset_edge = fall;
      if (cfg)
        wait_cfg_ready();
      if (core)
        wait_core_ready(rise, what);

      // outcome of the transfer
      if (!cfg && result.aborted)
        bench_fail($sformatf("%s: the transfer was abandoned without a cfg reset", what));
      if (!result.aborted && result.resp != RESP_OKAY)
        bench_fail($sformatf("%s: answered %b", what, result.resp));
      if (kind == 0) begin
        enable = 8'hFF;
        if (!cfg) begin
          expected = csr.write(REG_STEAL_ENABLE, 32'hDF, 4'hF, command);
          model.steal_enable(8'hDF, result.response_edge);
          enable = 8'hDF;
        end
        expect_read(REG_STEAL_ENABLE, 32'(enable), what);
        enable_check(enable[5], what);
      end
      else if (!result.aborted) begin
        if (cfg && result.response_edge > fall + 6)
          bench_fail($sformatf("%s: the read was answered at edge %0d across the cfg reset at %0d", what,
                               result.response_edge, fall));
        if (!(longint'(result.data) == value && (!core || result.request_edge <= fall + 2)) &&
            !(result.data == 32'h0 && core && result.response_edge >= fall + 5))
          bench_fail($sformatf("%s: read %0d (request edge %0d, response edge %0d, reset at %0d), expected %0d or, after the core reset, 0",
                               what, result.data, result.request_edge, result.response_edge, fall, value));
      end

      if (result.aborted)
        $display("%s: abandoned", what);
      else
        $display("%s: request edge %0d, response edge %0d, reset at %0d, data %h", what, result.request_edge - start,
                 result.response_edge - start, fall == NEVER ? -1 : fall - start, result.data);

      // the reset state and then traffic against the model
      if (cfg) begin
        expect_read(REG_STEAL_THRESHOLD, 32'(STEAL_THRESHOLD_RESET), what);
        expect_read(REG_STEAL_BURST, 32'(STEAL_BURST_RESET), what);
        expect_read(REG_ERR_CONFIG, 32'h0, what);
      end
      if (core) begin
        expect_read(REG_STATUS, 32'h1, what);
        check_empty(what);
        check_counters(what);
      end
      random_configuration();
      set_ready(8'hFF, 70);
      random_traffic(150);
      drain(what);
      check_empty(what);
      check_counters(what, 0);
    endtask

    // A transfer spans both clk_core cycles of several clk_cfg cycles, so the reset must fall at least once in
    // each of the two between valid and the response.
    task automatic reset_sweep(input bit core, input bit cfg);
      longint measured;
      longint span;
      longint reset_edge;
      int phase_points [2];
      string transfer;
      string resets;
      resets = core && cfg ? "core and cfg" : core ? "core" : "cfg";
      for (int kind = 0; kind < 2; kind++) begin
        sweep_point(kind, 0, 0, 0, measured, reset_edge);
        transfer = kind == 0 ? "STEAL_ENABLE write" : "counter read";
        $display("%s: response %0d cycles after valid", transfer, measured);
        phase_points = '{default: 0};
        for (int offset = -1; offset <= measured; offset++) begin
          sweep_point(kind, offset, core, cfg, span, reset_edge);
          if (offset >= 0)
            phase_points[reset_edge[0]]++;
        end
        $display("%s with %s reset: %0d points in the first clk_core cycle of clk_cfg, %0d in the second", transfer,
                 resets, phase_points[1], phase_points[0]);
        if (phase_points[0] == 0 || phase_points[1] == 0)
          bench_fail($sformatf("%s with %s reset: the reset fell in only one of the two clk_core cycles of clk_cfg",
                               transfer, resets));
      end
    endtask

    function bit part(string name);
      string only;
      if (!$value$plusargs("only=%s", only))
        return 1;
      return only == name;
    endfunction

    // from a random start: the reset state, the same after port traffic, the open points, the model's
    // counterexamples, resets across transfers
    task automatic test_cases();
      if (part("reset_state"))
        check_reset_state("random start");
      if (part("scrambled_start") && vif.start_ones != 0) begin
        scrambled_start();
        check_reset_state("scrambled start");
      end
      if (part("steal_order"))
        test_steal_order();
      if (part("deque_last_entry"))
        case_last_entry();
      if (part("deque_grant_waits_for_refill"))
        case_refill();
      if (part("deque_ring_to_cache_pop"))
        case_ring_pop();
      if (part("dep_back_to_back"))
        case_back_to_back();
      if (part("dep_release_queue_full"))
        case_release_full();
      if (part("dep_ready_rises"))
        case_ready_rises();
      if (part("dep_two_job_beat"))
        case_two_job_beat();
      if (part("dep_setup_stream"))
        case_setup_stream();
      if (part("dep_release_every_pool"))
        case_release_every_pool();
      if (part("reset_sweep")) begin
        reset_sweep(1, 0);
        reset_sweep(0, 1);
        reset_sweep(1, 1);
      end
      random_configuration();
      set_ready(8'hFF, 70);
      random_traffic(1000);
      drain("cases end", 40000);
      check_empty("cases end");
      check_counters("cases end", 0);
    endtask

    virtual task automatic start();
      fork
        port_monitor();
      join_none
      if (test_name == "cases")
        random_start();
      else if ($test$plusargs("start_offset=")) begin
        random_start();
        check_reset_state("random start");
      end
      else
        super.start();
    endtask

    virtual task automatic run_more();
      if (test_name == "cases") begin
        put_watchdog_limit(200000);
        test_cases();
      end
      else
        bench_fail($sformatf("unknown test %s", test_name));
    endtask
  endclass

endpackage
