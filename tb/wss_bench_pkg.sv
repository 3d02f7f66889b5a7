package wss_bench_pkg;
  import wss_ref_pkg::*;

  localparam longint NEVER = 64'h3FFF_FFFF_FFFF_FFFF;
  localparam int REFUSED_WORD = 248;

  typedef enum int {
    FEED_OFF,
    FEED_RANDOM,
    FEED_PAIRS,
    FEED_STREAM
  } feed_e;

  typedef struct {
    bit [1:0] resp;
    bit [31:0] data;
    longint request_edge;
    longint response_edge;
    bit aborted;
  } axi_result_t;

  typedef struct {
    bit [11:0] address;
    bit [31:0] data;
    bit [3:0] strobe;
    int response_wait;
    int data_delay;
  } axi_request_t;

  class wss_bench;
    virtual wss_tb_if vif;
    real period_ns = 1.176;
    string test_name = "random";
    int seed = 1;
    longint watchdog_limit = 400000;

    wss_model model;
    wss_csr_model csr;
    wss_stimulus stim;
    wss_random bench_rng;

    // core-side agent state
    axi_request_t write_requests [$];
    axi_request_t read_requests [$];
    axi_result_t write_results [$];
    axi_result_t read_results [$];
    bit agent_on = 0;
    bit [127:0] sub_queue [$];
    bit [47:0] cpl_queue [2][$];
    int sub_idle_percent = 0;
    int cpl_idle_percent = 0;
    int ready_percent [POOLS] = '{default: 0};
    bit sub_busy = 0;
    bit [1:0] cpl_busy = '0;
    bit sub_fire = 0;
    bit [1:0] cpl_fire = '0;
    bit [7:0] disp_fire = '0;
    bit [7:0] disp_seen = '0;
    bit [63:0] disp_seen_data [POOLS] = '{default: '0};
    bit sub_ready_seen = 0;
    longint sub_beats = 0;
    longint cpl_last_edge [2] = '{default: -1};
    longint sub_jobs [POOLS] = '{default: 0};
    longint dispatches [POOLS] = '{default: 0};
    longint stolen_from [POOLS] = '{default: 0};
    longint stolen_to [POOLS] = '{default: 0};
    longint released_to [POOLS] = '{default: 0};
    bit [63:0] port_log [POOLS][$];
    longint port_edge [POOLS][$];
    longint release_watch_word = -1;
    longint release_watch_edge = -1;
    bit ready_follows_beat = 0;
    longint pop_offers [POOLS] = '{default: 0};
    longint pop_misses [POOLS] = '{default: 0};
    longint sub_stalls = 0;
    longint cpl_stalls = 0;

    // windows in which the ports must be closed by a reset
    bit core_hold_checks = 1;
    bit cfg_hold_checks = 1;
    longint core_quiet_from = NEVER;
    longint core_quiet_until = NEVER;
    longint cfg_quiet_from = NEVER;
    longint cfg_quiet_until = NEVER;
    longint core_busy_from = NEVER;
    bit core_busy = 0;
    longint core_ready_edge = -1;
    bit cfg_output_checks = 1;

    // completion ready once the dependency unit is idle
    longint ready_watch_from = NEVER;
    longint setup_last_edge = -1;
    longint released_unseen = 0;
    longint ready_checks = 0;

    // feeder
    feed_e feed_mode = FEED_OFF;
    bit [7:0] feed_pools = 8'hFF;
    int feed_next_pool = 0;
    int feed_cpl_percent = 50;
    bit feed_ready_phases = 0;
    int feed_depth = 2;
    bit toggle_parity = 0;
    bit [63:0] first_job = '0;

    // input values, applied by the testbench module a quarter period after each clk_core edge
    event edge_done;
    bit drv_sub_valid = 0;
    bit [127:0] drv_sub_data = '0;
    bit [1:0] drv_cpl_valid = '0;
    bit [47:0] drv_cpl_data [2] = '{default: '0};
    bit [7:0] drv_disp_ready = '0;
    bit drv_rst_core_n = 0;
    bit drv_rst_cfg_n = 0;
    int clears_acted = 0;
    int clears_kept = 0;
    int clear_phase_points [2] = '{default: 0};
    longint clear_lo = 0;
    longint clear_hi = 0;

    // shared settings are written through calls: Verilator 5.046 drops a member write that is followed only by
    // a loop of timed method calls and another write
    function void put_drv_rst_core_n(bit value);
      drv_rst_core_n = value;
    endfunction

    function void put_drv_rst_cfg_n(bit value);
      drv_rst_cfg_n = value;
    endfunction

    function void put_feed_mode(feed_e value);
      feed_mode = value;
    endfunction

    function void put_feed_pools(bit [7:0] value);
      feed_pools = value;
    endfunction

    function void put_feed_depth(int value);
      feed_depth = value;
    endfunction

    function void put_feed_ready_phases(bit value);
      feed_ready_phases = value;
    endfunction

    function void put_feed_cpl_percent(int value);
      feed_cpl_percent = value;
    endfunction

    function void put_sub_idle_percent(int value);
      sub_idle_percent = value;
    endfunction

    function void put_cpl_idle_percent(int value);
      cpl_idle_percent = value;
    endfunction

    function void put_agent_on(bit value);
      agent_on = value;
    endfunction

    function void put_core_hold_checks(bit value);
      core_hold_checks = value;
    endfunction

    function void put_cfg_hold_checks(bit value);
      cfg_hold_checks = value;
    endfunction

    function void put_core_quiet_from(longint value);
      core_quiet_from = value;
    endfunction

    function void put_core_quiet_until(longint value);
      core_quiet_until = value;
    endfunction

    function void put_cfg_quiet_from(longint value);
      cfg_quiet_from = value;
    endfunction

    function void put_cfg_quiet_until(longint value);
      cfg_quiet_until = value;
    endfunction

    function void put_core_busy_from(longint value);
      core_busy_from = value;
    endfunction

    function void put_core_busy(bit value);
      core_busy = value;
    endfunction

    function void put_release_watch_word(longint value);
      release_watch_word = value;
    endfunction

    function void put_ready_follows_beat(bit value);
      ready_follows_beat = value;
    endfunction

    function void put_watchdog_limit(longint value);
      watchdog_limit = value;
    endfunction

    function void put_cfg_output_checks(bit value);
      cfg_output_checks = value;
    endfunction

    function void put_ready_watch_from(longint value);
      ready_watch_from = value;
    endfunction

    task automatic step(int count = 1);
      repeat (count) @(edge_done);
    endtask

    // transfers sampled before this edge
    function automatic void process_edge(longint now);
      beat_effect_t effect;
      wss_job job;
      bit [47:0] data;
      if (sub_fire) begin
        effect = decode_beat(drv_sub_data);
        model.submit(drv_sub_data, now);
        if (effect.setup)
          setup_last_edge = now;
        for (int i = 0; i < effect.jobs; i++)
          sub_jobs[pool_of(effect.job[i])]++;
        sub_beats++;
        sub_busy = 0;
      end
      for (int link = 0; link < 2; link++)
        if (cpl_fire[link]) begin
          data = drv_cpl_data[link];
          if (model.complete(link, data, now)) begin
            released_to[pool_of(model.word[int'(data[47:40])].successor)]++;
            if (model.jobs[model.word[int'(data[47:40])].successor].state == JOB_PENDING)
              released_unseen++;
            if (release_watch_word == longint'(data[47:40]))
              release_watch_edge = now;
          end
          cpl_last_edge[link] = now;
          cpl_busy[link] = 0;
        end
      for (int c = 0; c < POOLS; c++)
        if (disp_fire[c]) begin
          job = model.dispatch(c, disp_seen_data[c], now);
          port_log[c].push_back(disp_seen_data[c]);
          port_edge[c].push_back(now);
          dispatches[c]++;
          if (c != job.pool) begin
            stolen_from[job.pool]++;
            stolen_to[c]++;
          end
        end
    endfunction

    virtual function automatic void drive_inputs();
      bit [47:0] data;
      if (!sub_busy) begin
        drv_sub_valid = 1'b0;
        drv_sub_data = '0;
        if (sub_queue.size() != 0 && !bench_rng.chance(sub_idle_percent)) begin
          drv_sub_data = sub_queue.pop_front();
          drv_sub_valid = 1'b1;
          sub_busy = 1;
        end
      end
      for (int link = 0; link < 2; link++)
        if (!cpl_busy[link]) begin
          data = '0;
          if (cpl_queue[link].size() != 0 && !bench_rng.chance(cpl_idle_percent)) begin
            data = cpl_queue[link].pop_front();
            cpl_busy[link] = 1;
          end
          drv_cpl_valid[link] = cpl_busy[link];
          drv_cpl_data[link] = data;
        end
      for (int c = 0; c < POOLS; c++)
        drv_disp_ready[c] = bench_rng.chance(ready_percent[c]);

      // a pool named in the offered beat gets its push, every other pool a pop
      if (ready_follows_beat) begin
        drv_disp_ready = '1;
        if (drv_sub_valid)
          for (int lane = 0; lane < 2; lane++)
            if (drv_sub_data[64*lane+62 +: 2] == 2'b01)
              drv_disp_ready[drv_sub_data[64*lane+59 +: 3]] = 1'b0;
      end
    endfunction

    function automatic void sample_outputs();
      bit [63:0] slice;
      longint next_edge;
      next_edge = vif.cycle + 1;
      if (agent_on && next_edge >= core_quiet_from && next_edge <= core_quiet_until) begin
        if (vif.sub_ready || vif.cpl0_ready || vif.cpl1_ready)
          bench_fail($sformatf("a clk_core port is ready at edge %0d while the core is in reset or clearing", next_edge));
        if (vif.disp_valid != '0)
          bench_fail($sformatf("disp_valid %b at edge %0d while the core is in reset", vif.disp_valid, next_edge));
      end
      for (int c = 0; c < POOLS; c++) begin
        slice = vif.disp_data[64*c +: 64];
        if (agent_on && core_hold_checks) begin
          if (!vif.disp_valid[c] && slice != '0)
            bench_fail($sformatf("disp_data of port %0d is %h while disp_valid is low (edge %0d)", c, slice, next_edge));
          if (disp_seen[c] && !disp_fire[c] && (!vif.disp_valid[c] || slice != disp_seen_data[c]))
            bench_fail($sformatf("port %0d dropped or changed %h before its transfer (edge %0d)", c, disp_seen_data[c], next_edge));
        end
        disp_seen[c] = vif.disp_valid[c];
        disp_seen_data[c] = slice;
        if (agent_on && vif.disp_valid[c] && model.jobs.exists(slice) && model.jobs[slice].first_seen < 0) begin
          model.jobs[slice].first_seen = next_edge;
          if (model.jobs[slice].released && model.jobs[slice].state == JOB_PENDING)
            released_unseen--;
        end
        disp_fire[c] = agent_on && vif.disp_valid[c] && drv_disp_ready[c];
      end
      sub_ready_seen = vif.sub_ready;
      if (agent_on) begin
        for (int c = 0; c < POOLS; c++)
          if (drv_disp_ready[c]) begin
            pop_offers[c]++;
            if (!vif.disp_valid[c])
              pop_misses[c]++;
          end
        if (drv_sub_valid && !vif.sub_ready)
          sub_stalls++;
        if ((drv_cpl_valid[0] && !vif.cpl0_ready) || (drv_cpl_valid[1] && !vif.cpl1_ready))
          cpl_stalls++;
      end
      if (core_busy && next_edge > core_quiet_until && vif.sub_ready) begin
        core_busy = 0;
        core_ready_edge = next_edge;
      end
      if (agent_on)
        check_ready_idle(next_edge);
      sub_fire = agent_on && drv_sub_valid && vif.sub_ready;
      cpl_fire[0] = agent_on && drv_cpl_valid[0] && vif.cpl0_ready;
      cpl_fire[1] = agent_on && drv_cpl_valid[1] && vif.cpl1_ready;
    endfunction


    // With no completion or set-up for READY_IDLE_CYCLES and every released successor seen on a port, the
    // dependency unit holds nothing, so both completion links must be ready.
    function automatic void check_ready_idle(longint next_edge);
      longint quiet_from;
      quiet_from = cpl_last_edge[0] > cpl_last_edge[1] ? cpl_last_edge[0] : cpl_last_edge[1];
      quiet_from = setup_last_edge > quiet_from ? setup_last_edge : quiet_from;
      if (next_edge < ready_watch_from || core_busy || released_unseen != 0 ||
          next_edge - quiet_from <= READY_IDLE_CYCLES)
        return;
      ready_checks++;
      if (!vif.cpl0_ready || !vif.cpl1_ready)
        bench_fail($sformatf("cpl0_ready %b and cpl1_ready %b at edge %0d with the dependency unit idle since edge %0d",
                             vif.cpl0_ready, vif.cpl1_ready, next_edge, quiet_from));
    endfunction

    // clk_cfg outputs
    task automatic cfg_monitor();
      bit bvalid_seen;
      bit rvalid_seen;
      bit [1:0] bresp_seen;
      bit [33:0] read_seen;
      bit b_taken;
      bit r_taken;
      longint next_edge;
      bvalid_seen = 0;
      rvalid_seen = 0;
      bresp_seen = '0;
      read_seen = '0;
      forever begin
        @(posedge vif.clk_cfg);
        b_taken = bvalid_seen && vif.axi_bready;
        r_taken = rvalid_seen && vif.axi_rready;
        #(period_ns * 1.9);
        next_edge = vif.cycle + 1;
        if (agent_on && cfg_output_checks) begin
          if (!vif.axi_bvalid && vif.axi_bresp != '0)
            bench_fail($sformatf("axi_bresp %b while axi_bvalid is low (edge %0d)", vif.axi_bresp, next_edge));
          if (!vif.axi_rvalid && (vif.axi_rdata != '0 || vif.axi_rresp != '0))
            bench_fail($sformatf("axi_rdata %h or axi_rresp %b while axi_rvalid is low (edge %0d)", vif.axi_rdata, vif.axi_rresp, next_edge));
        end
        if (agent_on) begin
          // awready and wready are taken to be equal in every cycle, not only when a write is taken
          if (vif.axi_awready != vif.axi_wready)
            bench_fail($sformatf("axi_awready %b and axi_wready %b differ (edge %0d)", vif.axi_awready, vif.axi_wready, next_edge));
          if (cfg_hold_checks) begin
            if (bvalid_seen && !b_taken && (!vif.axi_bvalid || vif.axi_bresp != bresp_seen))
              bench_fail($sformatf("write response dropped or changed before its transfer (edge %0d)", next_edge));
            if (rvalid_seen && !r_taken && (!vif.axi_rvalid || {vif.axi_rresp, vif.axi_rdata} != read_seen))
              bench_fail($sformatf("read response dropped or changed before its transfer (edge %0d)", next_edge));
          end
          if (next_edge >= cfg_quiet_from && next_edge <= cfg_quiet_until &&
              (vif.axi_awready || vif.axi_wready || vif.axi_arready || vif.axi_bvalid || vif.axi_rvalid))
            bench_fail($sformatf("AXI ready or response at edge %0d while clk_cfg is in reset", next_edge));
          if (core_busy && next_edge >= core_busy_from && !vif.sub_ready && vif.axi_awready)
            bench_fail($sformatf("axi_awready at edge %0d while clk_core is in reset or clearing its words", next_edge));
        end
        bvalid_seen = vif.axi_bvalid;
        rvalid_seen = vif.axi_rvalid;
        bresp_seen = vif.axi_bresp;
        read_seen = {vif.axi_rresp, vif.axi_rdata};
      end
    endtask

    task automatic watchdog();
      forever begin
        @(edge_done);
        if (vif.cycle > watchdog_limit)
          bench_fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, vif.cycle));
      end
    endtask

    task automatic axi_write_raw(input bit [11:0] address, input bit [31:0] data, input bit [3:0] strobe,
                                 input int response_wait, input int data_delay, output axi_result_t result);
      axi_request_t request;
      request.address = address;
      request.data = data;
      request.strobe = strobe;
      request.response_wait = response_wait;
      request.data_delay = data_delay;
      write_requests.push_back(request);
      take_write(result);
    endtask

    task automatic axi_read_raw(input bit [11:0] address, input int response_wait, output axi_result_t result);
      axi_request_t request;
      request.address = address;
      request.data = '0;
      request.strobe = '0;
      request.response_wait = response_wait;
      request.data_delay = 0;
      read_requests.push_back(request);
      take_read(result);
    endtask

    task automatic take_read(output axi_result_t result);
      while (read_results.size() == 0)
        @(posedge vif.clk_cfg);
      result = read_results.pop_front();
    endtask

    task automatic take_write(output axi_result_t result);
      while (write_results.size() == 0)
        @(posedge vif.clk_cfg);
      result = write_results.pop_front();
    endtask

    function automatic void note_write(bit [11:0] address, bit command, axi_result_t result);
      if (address == REG_STEAL_ENABLE)
        model.steal_enable(csr.steal_enable, result.response_edge);
      if (command) begin
        toggle_parity = !toggle_parity;
        clear_lo = result.request_edge;
        clear_hi = result.response_edge + 4;
      end
    endfunction

    task automatic reg_write(input bit [11:0] address, input bit [31:0] data, input bit [3:0] strobe = 4'hF);
      axi_result_t result;
      bit command;
      bit [1:0] expected;
      axi_write_raw(address, data, strobe, 0, 0, result);
      if (result.aborted)
        bench_fail($sformatf("write to %h abandoned", address));
      expected = csr.write(address, data, strobe, command);
      if (result.resp != expected)
        bench_fail($sformatf("write of %h (strobe %b) to %h answered %b, expected %b", data, strobe, address, result.resp, expected));
      note_write(address, command, result);
    endtask

    task automatic reg_read(input bit [11:0] address, output bit [31:0] value);
      axi_result_t result;
      bit [31:0] expected;
      bit core;
      bit [1:0] expected_resp;
      axi_read_raw(address, 0, result);
      if (result.aborted)
        bench_fail($sformatf("read of %h abandoned", address));
      expected_resp = csr.read(address, expected, core);
      if (result.resp != expected_resp)
        bench_fail($sformatf("read of %h answered %b, expected %b", address, result.resp, expected_resp));
      if (expected_resp == RESP_OKAY && !core && result.data != expected)
        bench_fail($sformatf("read of %h returned %h, expected %h", address, result.data, expected));
      value = result.data;
    endtask

    task automatic expect_read(input bit [11:0] address, input bit [31:0] expected, input string what);
      bit [31:0] value;
      reg_read(address, value);
      if (value != expected)
        bench_fail($sformatf("%s: register %h reads %h, expected %h", what, address, value, expected));
    endtask

    task automatic clear_counters_quiet();
      reg_write(REG_COMMAND, 32'h1);
      step(12);
      model.clear_counters();
    endtask

    task automatic check_counter(input counter_e which, input longint expected, input string what);
      bit [31:0] value;
      reg_read(counter_address(which), value);
      if (value != 32'(expected))
        bench_fail($sformatf("%s: %s reads %0d, expected %0d", what, which.name(), value, expected));
    endtask

    // every clk_core counter against the model, after the traffic has settled
    task automatic check_counters(input string what, input bit steals_exact = 1);
      bit [31:0] value;
      for (int i = 0; i < CORE_COUNTERS; i++) begin
        counter_e which;
        which = counter_e'(i);
        reg_read(counter_address(which), value);
        if (which == STEALS && !steals_exact) begin
          if (longint'(value) < model.counter[STEALS])
            bench_fail($sformatf("%s: STEALS reads %0d, but %0d entries came out on a thief's port", what, value, model.counter[STEALS]));
        end
        else if (which == STEALS) begin
          if (longint'(value) != model.stolen_seen)
            bench_fail($sformatf("%s: STEALS reads %0d, expected %0d", what, value, model.stolen_seen));
        end
        else if (longint'(value) != model.counter[i])
          bench_fail($sformatf("%s: %s reads %0d, expected %0d", what, which.name(), value, model.counter[i]));
      end
      expect_read(REG_ERR_CONFIG, 32'(csr.err_config), {what, ": ERR_CONFIG"});
    endtask

    task automatic check_pool_status(input int p, input int count, input int reservation, input string what);
      bit [31:0] value;
      reg_read(REG_POOL_STATUS + 12'(4 * p), value);
      if (value != {7'd0, 9'(reservation), 7'd0, 9'(count)})
        bench_fail($sformatf("%s: POOL_STATUS[%0d] reads count %0d reservation %0d, expected %0d and %0d",
                             what, p, value[8:0], value[24:16], count, reservation));
    endtask

    task automatic read_pool_status(input int p, output int count, output int reservation);
      bit [31:0] value;
      reg_read(REG_POOL_STATUS + 12'(4 * p), value);
      count = int'(value[8:0]);
      reservation = int'(value[24:16]);
    endtask

    // traffic helpers
    function automatic bit links_idle();
      return sub_queue.size() == 0 && !sub_busy && cpl_queue[0].size() == 0 && !cpl_busy[0] &&
             cpl_queue[1].size() == 0 && !cpl_busy[1];
    endfunction

    task automatic wait_links_idle(input int limit, input string what);
      int waited = 0;
      while (!links_idle()) begin
        step();
        waited++;
        if (waited > limit)
          bench_fail($sformatf("%s: links still busy after %0d cycles", what, limit));
      end
    endtask

    task automatic settle(input int cycles = 40);
      wait_links_idle(20000, "settle");
      step(cycles);
    endtask

    function automatic void set_ready(bit [7:0] ports, int percent);
      for (int c = 0; c < POOLS; c++)
        if (ports[c])
          ready_percent[c] = percent;
    endfunction

    // jobs for one pool, two to a beat, and the list holds them in push order
    function automatic void fill_pool(input int p, input int jobs, output bit [63:0] list [$]);
      bit [63:0] lane0;
      bit [63:0] lane1;
      list.delete();
      for (int i = 0; i < jobs; i += 2) begin
        lane0 = stim.new_job(p);
        list.push_back(lane0);
        lane1 = '0;
        if (i + 1 < jobs) begin
          lane1 = stim.new_job(p);
          list.push_back(lane1);
        end
        sub_queue.push_back({lane1, lane0});
      end
    endfunction

    task automatic submit_job(input int p, output bit [63:0] job);
      job = stim.new_job(p);
      sub_queue.push_back({64'd0, job});
    endtask

    task automatic wait_dispatched(input bit [63:0] job, input int limit, input string what);
      int waited = 0;
      while (!(model.jobs.exists(job) && model.jobs[job].state == JOB_DISPATCHED)) begin
        step();
        waited++;
        if (waited > limit)
          bench_fail($sformatf("%s: %h not dispatched within %0d cycles", what, job, limit));
      end
    endtask

    task automatic wait_all_dispatched(input int limit, input string what);
      int waited = 0;
      while (model.pending != 0 || !links_idle()) begin
        step();
        waited++;
        if (waited > limit)
          bench_fail($sformatf("%s: %0d jobs not dispatched after %0d cycles:%s", what, model.pending, limit,
                               model.pending_list(6)));
      end
    endtask

    // a job from a later beat has come out, so later completions see every earlier set-up
    task automatic fence(input int p);
      bit [63:0] job;
      int saved;
      saved = ready_percent[p];
      set_ready(8'(1 << (p)), 100);
      submit_job(p, job);
      wait_dispatched(job, 3000, "fence");
      set_ready(8'(1 << (p)), saved);
    endtask

    task automatic arm_word(input int w, input int count, input int p, output bit [63:0] successor);
      bit [52:0] payload;
      payload = stim.new_successor();
      successor = released_descriptor(p, payload);
      sub_queue.push_back(setup_beat(w, count, p, payload));
    endtask

    task automatic send_completion(input int link, input int w, input int decrement);
      bit [47:0] data;
      data = completion_data(w, decrement);
      stim.note_queued(data);
      cpl_queue[link].push_back(data);
    endtask

    // every armed word released, every job out
    task automatic drain(input string what, input int limit = 20000);
      int link = 0;
      put_feed_mode(FEED_OFF);
      wait_links_idle(limit, what);
      set_ready(8'hFF, 100);
      if (model.armed_words() != 0) begin
        fence(0);
        for (int w = 0; w < WORDS; w++)
          if (model.word[w].count != 0) begin
            send_completion(link, w, model.word[w].count);
            link = 1 - link;
          end
      end
      wait_all_dispatched(limit, what);
      step(30);
      if (vif.disp_valid != '0 || model.pending != 0)
        bench_fail($sformatf("%s: dispatch ports still busy after the drain", what));
    endtask

    task automatic check_empty(input string what);
      for (int p = 0; p < POOLS; p++)
        check_pool_status(p, 0, 0, what);
    endtask

    // compare one port's transfers from index start with a list
    function automatic void expect_sequence(int port, int start, bit [63:0] expected [$], string what);
      if (port_log[port].size() - start != expected.size())
        bench_fail($sformatf("%s: port %0d gave %0d entries, expected %0d", what, port, port_log[port].size() - start,
                             expected.size()));
      foreach (expected[i])
        if (port_log[port][start + i] != expected[i])
          bench_fail($sformatf("%s: entry %0d on port %0d is %h, expected %h", what, i, port, port_log[port][start + i],
                               expected[i]));
    endfunction

    // position of a descriptor in a list, -1 when absent
    function automatic int position(bit [63:0] list [$], bit [63:0] job);
      foreach (list[i])
        if (list[i] == job)
          return i;
      return -1;
    endfunction

    // the owner takes the queue's four, then the tail downwards, and a thief takes the head upwards
    function automatic int check_split(bit [63:0] list [$], int owner, int owner_start, int thief, int thief_start, string what);
      int owner_pos [$];
      int thief_pos [$];
      int pos;
      for (int i = owner_start; i < port_log[owner].size(); i++) begin
        pos = position(list, port_log[owner][i]);
        if (pos >= 0)
          owner_pos.push_back(pos);
      end
      if (thief >= 0)
        for (int i = thief_start; i < port_log[thief].size(); i++) begin
          pos = position(list, port_log[thief][i]);
          if (pos >= 0)
            thief_pos.push_back(pos);
        end
      if (owner_pos.size() + thief_pos.size() != list.size())
        bench_fail($sformatf("%s: %0d of %0d entries came out", what, owner_pos.size() + thief_pos.size(), list.size()));
      for (int i = 0; i < thief_pos.size(); i++)
        if (thief_pos[i] != DISPATCH_ENTRIES + i)
          bench_fail($sformatf("%s: stolen entry %0d is list entry %0d, expected %0d", what, i, thief_pos[i], DISPATCH_ENTRIES + i));
      for (int i = 0; i < owner_pos.size(); i++) begin
        if (i < DISPATCH_ENTRIES && i < list.size()) begin
          if (owner_pos[i] != i)
            bench_fail($sformatf("%s: owner entry %0d is list entry %0d, expected %0d", what, i, owner_pos[i], i));
        end
        else if (owner_pos[i] != list.size() - 1 - (i - DISPATCH_ENTRIES))
          bench_fail($sformatf("%s: owner entry %0d is list entry %0d, expected %0d", what, i, owner_pos[i],
                               list.size() - 1 - (i - DISPATCH_ENTRIES)));
      end
      return thief_pos.size();
    endfunction

    // bursts on a thief's port: entries of other pools on consecutive edges
    function automatic void find_bursts(int thief, int start, output int lengths [$], output longint latencies [$],
                                        output int victims [$], output longint first_edges [$]);
      longint previous_edge;
      bit [63:0] job;
      int last_victim;
      lengths.delete();
      latencies.delete();
      victims.delete();
      first_edges.delete();
      previous_edge = -1;
      last_victim = -1;
      for (int i = start; i < port_log[thief].size(); i++) begin
        job = port_log[thief][i];
        if (pool_of(job) == thief || model.jobs[job].released) begin
          previous_edge = port_edge[thief][i];
          last_victim = -1;
          continue;
        end
        if (lengths.size() != 0 && last_victim == pool_of(job) && port_edge[thief][i] <= previous_edge + 1)
          lengths[$]++;
        else begin
          lengths.push_back(1);
          victims.push_back(pool_of(job));
          first_edges.push_back(model.jobs[job].first_seen);
          latencies.push_back(previous_edge < 0 ? -1 : model.jobs[job].first_seen - previous_edge);
        end
        previous_edge = port_edge[thief][i];
        last_victim = pool_of(job);
      end
    endfunction

    function automatic string join_ints(int values [$]);
      string text = "";
      foreach (values[i])
        text = i == 0 ? $sformatf("%0d", values[i]) : {text, " ", $sformatf("%0d", values[i])};
      return text;
    endfunction

    // feeder of background traffic
    task automatic feeder();
      bit [47:0] data;
      forever begin
        @(edge_done);
        case (feed_mode)
          FEED_RANDOM: begin
            while (sub_queue.size() < feed_depth)
              sub_queue.push_back(stim.random_beat(vif.cycle));
            for (int link = 0; link < 2; link++)
              if (cpl_queue[link].size() == 0 && bench_rng.chance(feed_cpl_percent) && stim.random_completion(data))
                cpl_queue[link].push_back(data);
            if (feed_ready_phases && bench_rng.chance(2)) begin
              int c;
              c = bench_rng.range(0, POOLS - 1);
              case (bench_rng.range(0, 4))
                0: ready_percent[c] = 0;
                1: ready_percent[c] = 30;
                2: ready_percent[c] = 70;
                default: ready_percent[c] = 100;
              endcase
            end
          end
          FEED_PAIRS, FEED_STREAM: begin
            while (sub_queue.size() < feed_depth) begin
              int first;
              int second;
              do begin
                first = feed_next_pool;
                feed_next_pool = (feed_next_pool + 1) % POOLS;
              end while (!feed_pools[first]);
              do begin
                second = feed_next_pool;
                feed_next_pool = (feed_next_pool + 1) % POOLS;
              end while (!feed_pools[second]);
              sub_queue.push_back(stim.job_beat(first, second));
            end
          end
          default: ;
        endcase
      end
    endtask

    // resets at the given length in clk_core cycles, from a drive point
    // with first_access set, every clk_core port is offered a transfer in the first cycle after the reset
    task automatic apply_reset(input bit core, input bit cfg, input int low_cycles, input bit first_access,
                               output longint fall, output longint rise);
      step();
      reset_now(core, cfg, low_cycles, first_access, fall, rise);
    endtask

    // the same from the current edge: the reset inputs fall a quarter period after it
    task automatic reset_now(input bit core, input bit cfg, input int low_cycles, input bit first_access,
                             output longint fall, output longint rise);
      fall = vif.cycle;
      if (core) begin
        put_drv_rst_core_n(1'b0);
        model.core_reset(fall);
        put_core_hold_checks(0);
        put_core_quiet_from(fall + 4);
        put_core_quiet_until(NEVER);
        put_core_busy_from(fall + 8);
        put_core_busy(1);
        put_ready_watch_from(NEVER);
        released_unseen = 0;
      end
      if (cfg) begin
        put_drv_rst_cfg_n(1'b0);
        csr.reset();
        toggle_parity = 0;
        model.steal_enable(STEAL_ENABLE_RESET, fall);
        put_cfg_hold_checks(0);
        put_cfg_quiet_from(fall + 8);
        put_cfg_quiet_until(NEVER);
      end
      #(period_ns * 0.25);
      step(low_cycles);
      rise = vif.cycle;
      if (first_access) begin
        first_job = stim.new_job(3);
        sub_queue.push_back({64'd0, first_job});
        cpl_queue[0].push_back(completion_data(200, 1));
        cpl_queue[1].push_back(completion_data(201, 1));
        set_ready(8'hFF, 100);
        write_requests.push_back('{REG_STEAL_THRESHOLD, 32'd24, 4'hF, 0, 0});
        read_requests.push_back('{core ? REG_STATUS : REG_ID, 32'd0, 4'h0, 0, 0});
      end
      if (core)
        put_drv_rst_core_n(1'b1);
      if (cfg)
        put_drv_rst_cfg_n(1'b1);
      #(period_ns * 0.25);
      if (core)
        put_core_quiet_until(rise + 128);
      if (cfg)
        put_cfg_quiet_until(rise);
    endtask

    task automatic wait_core_ready(input longint rise, input string what);
      while (core_busy) begin
        step();
        if (vif.cycle > rise + 137)
          bench_fail($sformatf("%s: clk_core ports not ready 136 cycles after rst_core_n rose", what));
      end
      step(2);
      put_core_hold_checks(1);
      put_core_quiet_from(NEVER);
      put_core_quiet_until(NEVER);
      put_core_busy_from(NEVER);
      put_ready_watch_from(core_ready_edge + READY_IDLE_CYCLES);
    endtask

    task automatic wait_cfg_ready();
      step(8);
      put_cfg_output_checks(1);
      put_cfg_hold_checks(1);
      put_cfg_quiet_from(NEVER);
      put_cfg_quiet_until(NEVER);
    endtask

    task automatic bench_start();
      longint released;
      put_drv_rst_core_n(1'b0);
      put_drv_rst_cfg_n(1'b0);
      step(16);
      released = vif.cycle;
      put_drv_rst_core_n(1'b1);
      put_drv_rst_cfg_n(1'b1);
      #(period_ns * 0.25);
      put_agent_on(1);
      put_core_quiet_from(released);
      put_core_quiet_until(released + 128);
      put_core_busy_from(released);
      put_core_busy(1);
      wait_core_ready(released, "start");
      expect_read(REG_ID, ID_VALUE, "start");
      expect_read(REG_STATUS, 32'h1, "start");
    endtask

    // longest latency from a thief's last entry to its first stolen one
    task automatic measure_steal(input int thief, input int victim, input int victim_jobs, output longint latency);
      bit [63:0] own;
      bit [63:0] list [$];
      int start;
      longint last_edge;
      int waited;
      reg_write(REG_STEAL_ENABLE, 32'h0);
      set_ready(8'hFF, 0);
      fill_pool(victim, victim_jobs, list);
      submit_job(thief, own);
      settle(20);
      reg_write(REG_STEAL_ENABLE, 32'(1 << thief));
      step(8);
      start = port_log[thief].size();
      set_ready(8'(1 << (thief)), 100);
      wait_dispatched(own, 100, "steal latency");
      last_edge = model.jobs[own].dispatched;
      waited = 0;
      while (port_log[thief].size() == start + 1 || (port_log[thief].size() > start + 1 &&
             pool_of(port_log[thief][start + 1]) != victim)) begin
        step();
        waited++;
        if (waited > 200)
          bench_fail($sformatf("thief %0d took nothing from pool %0d", thief, victim));
      end
      latency = model.jobs[port_log[thief][start + 1]].first_seen - last_edge;
      reg_write(REG_STEAL_ENABLE, 32'h0);
      drain("steal latency");
    endtask

    // completion transfer to the successor's first appearance on an empty pool
    task automatic measure_release(input int link, input int w, input int p, output longint latency);
      bit [63:0] successor;
      set_ready(8'hFF, 100);
      arm_word(w, 1, p, successor);
      fence(p);
      settle(10);
      put_release_watch_word(w);
      send_completion(link, w, 1);
      wait_dispatched(successor, 200, "release latency");
      latency = model.jobs[successor].first_seen - release_watch_edge;
      put_release_watch_word(-1);
    endtask

    task automatic test_workload();
      longint start_sub [POOLS];
      longint start_disp [POOLS];
      longint start_from [POOLS];
      longint start_to [POOLS];
      longint start_rel [POOLS];
      longint start_offers [POOLS];
      longint start_misses [POOLS];
      longint start_stalls;
      longint offers;
      longint misses;
      longint ops;
      longint least;
      longint window;
      longint latency;
      longint steal_worst;
      longint release_worst;
      int count;
      int reservation;
      int prefill;

      // prefill two entries short of the limit, so that the first pushes of the window are taken
      prefill = DEQUE_ENTRIES - 2;
      set_ready(8'hFF, 0);
      for (int round = 0; round < prefill + DISPATCH_ENTRIES; round++)
        for (int pair = 0; pair < POOLS / 2; pair++)
          sub_queue.push_back(stim.job_beat(2 * pair, 2 * pair + 1));
      settle(40);
      for (int p = 0; p < POOLS; p++)
        check_pool_status(p, prefill, 0, "workload prefill");

      // measured window, two pools pushed and six popped in each cycle
      // Every pool loses half an entry a cycle, so the window must stay below twice the prefill.
      window = 500;
      put_feed_pools(8'hFF);
      put_feed_depth(4);
      put_feed_mode(FEED_PAIRS);
      step(2);
      for (int p = 0; p < POOLS; p++) begin
        start_sub[p] = sub_jobs[p];
        start_disp[p] = dispatches[p];
        start_from[p] = stolen_from[p];
        start_to[p] = stolen_to[p];
        start_rel[p] = released_to[p];
        start_offers[p] = pop_offers[p];
        start_misses[p] = pop_misses[p];
      end
      start_stalls = sub_stalls;
      put_ready_follows_beat(1);
      step(int'(window));
      put_ready_follows_beat(0);
      put_feed_mode(FEED_OFF);
      set_ready(8'hFF, 0);

      least = NEVER;
      for (int p = 0; p < POOLS; p++) begin
        offers = pop_offers[p] - start_offers[p];
        misses = pop_misses[p] - start_misses[p];
        ops = (sub_jobs[p] - start_sub[p]) + (released_to[p] - start_rel[p]) + (dispatches[p] - start_disp[p]) +
              (stolen_from[p] - start_from[p]) + (stolen_to[p] - start_to[p]);
        $display("workload pool %0d: %0d pushes, %0d pops offered, %0d dispatches, %0d stolen from it, %0d stolen by it",
                 p, sub_jobs[p] - start_sub[p], offers, dispatches[p] - start_disp[p], stolen_from[p] - start_from[p],
                 stolen_to[p] - start_to[p]);
        if (misses != 0)
          bench_fail($sformatf("workload: pool %0d had no job on its port in %0d of the %0d cycles with disp_ready high",
                               p, misses, offers));
        if (offers + (sub_jobs[p] - start_sub[p]) < window)
          bench_fail($sformatf("workload: pool %0d was offered %0d operations in a window of %0d cycles", p,
                               offers + (sub_jobs[p] - start_sub[p]), window));
        if (ops < least)
          least = ops;
      end
      if (sub_stalls != start_stalls)
        bench_fail($sformatf("workload: the submission link waited in %0d cycles of the window", sub_stalls - start_stalls));
      $display("FIGURE pool_ops_per_kcycle %0d", least * 1000 / window);

      // the deques were never emptied, so every offered pop found a job
      wait_links_idle(100, "workload window end");
      for (int p = 0; p < POOLS; p++) begin
        read_pool_status(p, count, reservation);
        if (count == 0)
          bench_fail($sformatf("workload: pool %0d deque empty at the end of the window", p));
      end
      $display("workload: window of %0d cycles, every pool offered a push or a pop in each, no deque emptied", window);
      drain("workload drain");
      check_empty("workload drain");
      check_counters("workload drain", 0);

      // latencies without contention
      steal_worst = 0;
      measure_steal(1, 0, 40, latency);
      steal_worst = latency > steal_worst ? latency : steal_worst;
      measure_steal(0, 7, 40, latency);
      steal_worst = latency > steal_worst ? latency : steal_worst;
      measure_steal(6, 3, 30, latency);
      steal_worst = latency > steal_worst ? latency : steal_worst;
      measure_steal(4, 5, 60, latency);
      steal_worst = latency > steal_worst ? latency : steal_worst;
      reg_write(REG_STEAL_ENABLE, 32'hFF);
      release_worst = 0;
      for (int i = 0; i < 8; i++) begin
        measure_release(i % 2, 16 * i + i % 2 * 3, i, latency);
        release_worst = latency > release_worst ? latency : release_worst;
      end
      $display("FIGURE steal_latency_cycles %0d", steal_worst);
      $display("FIGURE release_latency_cycles %0d", release_worst);
      if (steal_worst > 6)
        bench_fail($sformatf("steal latency %0d cycles, bound 6", steal_worst));
      if (release_worst > 6)
        bench_fail($sformatf("release latency %0d cycles, bound 6", release_worst));
      drain("workload end");
      check_counters("workload end", 0);
    endtask

    // pools deeper than the cache, one dispatch a cycle in owner order
    task automatic deque_depth();
      bit [63:0] lists [POOLS][$];
      bit [63:0] expected [$];
      int start [POOLS];
      int jobs;
      jobs = DISPATCH_ENTRIES + 40;
      reg_write(REG_STEAL_ENABLE, 32'h0);
      set_ready(8'hFF, 0);
      for (int p = 0; p < POOLS; p++) begin
        fill_pool(p, jobs, lists[p]);
        start[p] = port_log[p].size();
      end
      settle(30);
      for (int p = 0; p < POOLS; p++)
        check_pool_status(p, jobs - DISPATCH_ENTRIES, 0, "deep pools");
      set_ready(8'hFF, 100);
      wait_all_dispatched(500, "deep pools");
      for (int p = 0; p < POOLS; p++) begin
        expected.delete();
        for (int i = 0; i < DISPATCH_ENTRIES; i++)
          expected.push_back(lists[p][i]);
        for (int i = jobs - 1; i >= DISPATCH_ENTRIES; i--)
          expected.push_back(lists[p][i]);
        expect_sequence(p, start[p], expected, "deep pool order");
        for (int i = 1; i < jobs - HEAD_CACHE_DEPTH; i++)
          if (port_edge[p][start[p] + i] != port_edge[p][start[p] + i - 1] + 1)
            bench_fail($sformatf("pool %0d missed a dispatch cycle after its entry %0d while deeper than the cache", p, i));
      end
      $display("deep pools: every port dispatched %0d jobs on consecutive edges", jobs - HEAD_CACHE_DEPTH);
    endtask

    // a full deque, the input buffer blocked behind it
    task automatic deque_full();
      bit [63:0] list [$];
      bit [63:0] expected [$];
      bit [63:0] extra;
      bit [63:0] behind;
      bit [63:0] third;
      int start;
      longint beats;
      int full;
      full = DEQUE_ENTRIES + DISPATCH_ENTRIES;
      set_ready(8'hFF, 0);
      set_ready(8'(1 << (5)), 100);
      set_ready(8'(1 << (6)), 100);
      start = port_log[3].size();
      fill_pool(3, full, list);
      settle(30);
      check_pool_status(3, DEQUE_ENTRIES, 0, "full deque");
      beats = sub_beats;
      submit_job(3, extra);
      submit_job(5, behind);
      submit_job(6, third);
      step(60);
      if (sub_beats != beats + 2)
        bench_fail($sformatf("full deque: %0d beats taken behind the blocked one, expected 2", sub_beats - beats));
      if (model.jobs[behind].state == JOB_DISPATCHED)
        bench_fail("full deque: a beat behind the blocked beat went ahead of it");
      if (sub_ready_seen)
        bench_fail("full deque: sub_ready stays high with the input buffer full");
      set_ready(8'(1 << (3)), 100);
      while (port_log[3].size() == start)
        step();
      set_ready(8'(1 << (3)), 0);
      step(40);
      if (port_log[3].size() != start + 1)
        bench_fail("full deque: more than one job left the full pool");
      if (model.jobs[behind].state != JOB_DISPATCHED || model.jobs[third].state != JOB_DISPATCHED)
        bench_fail("full deque: the beats behind stayed blocked after room was made");
      check_pool_status(3, DEQUE_ENTRIES, 0, "full deque after one dispatch");
      set_ready(8'(1 << (3)), 100);
      wait_all_dispatched(600, "full deque");
      expected.delete();
      for (int i = 0; i < DISPATCH_ENTRIES; i++)
        expected.push_back(list[i]);
      expected.push_back(list[full - 1]);
      expected.push_back(extra);
      for (int i = full - 2; i >= DISPATCH_ENTRIES; i--)
        expected.push_back(list[i]);
      expect_sequence(3, start, expected, "full deque order");
      check_empty("full deque drained");
      $display("full deque: 256 entries held, input buffer blocked and released in order");
    endtask

    // a job into an empty pool goes straight to its port
    task automatic deque_empty();
      bit [63:0] job;
      longint latency;
      set_ready(8'hFF, 100);
      step(10);
      if (vif.disp_valid != '0)
        bench_fail("empty pools offer a job");
      submit_job(2, job);
      wait_dispatched(job, 50, "empty pool");
      latency = model.jobs[job].first_seen - model.jobs[job].accepted;
      $display("empty pool: submission to disp_valid in %0d cycles", latency);
    endtask

    // one thief and the owner on a victim of a few entries; the owner's port opens offset cycles after the thief's,
    // and with refusals set-ups for the victim are refused while they meet
    task automatic meeting_case(input int victim, input int thief, input int count, input int offset, input bit refusals,
                                output int stolen);
      bit [63:0] list [$];
      bit [63:0] own;
      int owner_start;
      int thief_start;
      set_ready(8'hFF, 0);
      submit_job(thief, own);
      fill_pool(victim, DISPATCH_ENTRIES + count, list);
      settle(12);
      reg_write(REG_STEAL_ENABLE, 32'(1 << thief));

      // refused set-ups one, two or three cycles apart, so that returns of the reservation fall in cycles
      // without a new set-up
      if (refusals)
        for (int i = 0; i < 12; i++) begin
          sub_queue.push_back(setup_beat(REFUSED_WORD + i % 4, 1, victim, stim.new_successor()));
          for (int gap = 0; gap < i % 3; gap++)
            sub_queue.push_back(128'd0);
        end

      step(6);
      owner_start = port_log[victim].size();
      thief_start = port_log[thief].size() + 1;
      if (offset < 0) begin
        set_ready(8'(1 << (victim)), 100);
        step(-offset);
        set_ready(8'(1 << (thief)), 100);
      end
      else begin
        set_ready(8'(1 << (thief)), 100);
        step(offset);
        set_ready(8'(1 << (victim)), 100);
      end
      wait_all_dispatched(400, "steal meets owner");
      stolen = check_split(list, victim, owner_start, thief, thief_start,
                           $sformatf("count %0d, owner %0d cycles after thief", count, offset));
      reg_write(REG_STEAL_ENABLE, 32'h0);
    endtask

    // thief from the head, owner from the tail, at small counts and with refills in flight
    task automatic deque_meeting();
      int counts [$];
      int stolen;
      int cases;
      longint stolen_total;
      counts = '{1, 2, 3, 4, HEAD_CACHE_DEPTH - 1, HEAD_CACHE_DEPTH, HEAD_CACHE_DEPTH + 1, HEAD_CACHE_DEPTH + 2,
                 HEAD_CACHE_DEPTH + 3, HEAD_CACHE_DEPTH + 6};
      reg_write(REG_STEAL_ENABLE, 32'h0);
      reg_write(REG_STEAL_THRESHOLD, 32'd0);
      reg_write(REG_STEAL_BURST, 32'(HEAD_CACHE_DEPTH));
      settle(10);
      clear_counters_quiet();
      cases = 0;
      stolen_total = 0;
      foreach (counts[k])
        for (int offset = -3; offset <= 6; offset++) begin
          int victim;
          victim = (k + offset + 3) % POOLS;
          meeting_case(victim, (victim + 1 + (offset + 3) % (POOLS - 1)) % POOLS, counts[k], offset, 0, stolen);
          stolen_total += stolen;
          cases++;
        end
      settle(20);
      check_counter(STEALS, stolen_total, "steal meets owner");
      $display("steal meets owner: %0d cases, %0d entries stolen, owner LIFO and thief FIFO held", cases, stolen_total);
      reg_write(REG_STEAL_THRESHOLD, 32'(STEAL_THRESHOLD_RESET));
    endtask

    // every pool filled to its limit holds exactly 256 entries less its reservation, and a further job for it waits
    task automatic room_probe(input string what);
      bit [63:0] extra;
      int limit [POOLS];
      int order [$];
      string held;
      int count;
      int reservation;
      int start;
      int waited;
      reg_write(REG_STEAL_ENABLE, 32'h0);
      wait_all_dispatched(400, what);
      set_ready(8'hFF, 0);
      for (int p = 0; p < POOLS; p++)
        limit[p] = DEQUE_ENTRIES - model.pool[p].reservation;

      // pools taken in turn, so that all eight fill at once
      for (int i = 0; i < DEQUE_ENTRIES + DISPATCH_ENTRIES; i++)
        for (int p = 0; p < POOLS; p++)
          if (i < limit[p] + DISPATCH_ENTRIES)
            order.push_back(p);
      for (int i = 0; i < order.size(); i += 2)
        sub_queue.push_back(stim.job_beat(order[i], i + 1 < order.size() ? order[i + 1] : -1));
      waited = 0;
      while (!links_idle()) begin
        step();
        waited++;
        if (waited > order.size()) begin
          held = "";
          for (int p = 0; p < POOLS; p++) begin
            read_pool_status(p, count, reservation);
            held = {held, $sformatf(" %0d+%0d", count, reservation)};
          end
          bench_fail($sformatf("%s: the submission link stalled with pools at count+reservation%s", what, held));
        end
      end
      step(10);
      for (int p = 0; p < POOLS; p++)
        check_pool_status(p, limit[p], DEQUE_ENTRIES - limit[p], what);

      // one more job for each pool in turn, let in by one dispatch
      for (int p = 0; p < POOLS; p++) begin
        submit_job(p, extra);
        step(16);
        check_pool_status(p, limit[p], DEQUE_ENTRIES - limit[p], {what, ", one job past the limit"});
        start = port_log[p].size();
        set_ready(8'(1 << p), 100);
        while (port_log[p].size() == start)
          step();
        set_ready(8'(1 << p), 0);
        wait_links_idle(40, what);
      end
      set_ready(8'hFF, 100);
      wait_all_dispatched(4 * DEQUE_ENTRIES, what);
    endtask

    // steals that meet owner pops, alone or beside returned reservations, leave the room of every pool as it was
    task automatic deque_meeting_room();
      bit [63:0] successor;
      int offsets [$];
      int stolen;
      offsets = '{-2, -1, 0, 1, 2, 3};
      reg_write(REG_STEAL_ENABLE, 32'h0);
      reg_write(REG_STEAL_THRESHOLD, 32'd0);
      reg_write(REG_STEAL_BURST, 32'(HEAD_CACHE_DEPTH));
      set_ready(8'hFF, 100);
      for (int w = 0; w < 4; w++)
        arm_word(REFUSED_WORD + w, 1, w, successor);
      settle(10);
      foreach (offsets[i])
        for (int refusals = 0; refusals < 2; refusals++) begin
          for (int victim = 0; victim < POOLS; victim++)
            meeting_case(victim, (victim + 3) % POOLS, refusals ? HEAD_CACHE_DEPTH : 2, offsets[i], refusals, stolen);
          room_probe($sformatf("room after meetings at offset %0d, %0d set-ups refused", offsets[i], refusals ? 12 : 0));
        end
      reg_write(REG_STEAL_THRESHOLD, 32'(STEAL_THRESHOLD_RESET));
      drain("room after meetings");
      check_empty("room after meetings");
    endtask

    // bursts from a victim that is pushed or popped in every cycle
    task automatic deque_busy_victim(input bit popped);
      bit [63:0] list [$];
      bit [63:0] own;
      int lengths [$];
      longint latencies [$];
      int victims [$];
      longint first_edges [$];
      int start;
      int judged;
      longint worst;
      int victim;
      int thief;
      victim = 1;
      thief = 4;
      reg_write(REG_STEAL_ENABLE, 32'h0);
      reg_write(REG_STEAL_THRESHOLD, 32'd16);
      reg_write(REG_STEAL_BURST, 32'(HEAD_CACHE_DEPTH));
      set_ready(8'hFF, 0);
      fill_pool(victim, popped ? 220 : 100, list);
      submit_job(thief, own);
      settle(20);
      reg_write(REG_STEAL_ENABLE, 32'(1 << thief));
      step(4);
      start = port_log[thief].size();
      if (popped)
        set_ready(8'(1 << (victim)), 100);
      else begin
        for (int i = 0; i < 150; i++)
          sub_queue.push_back({64'd0, stim.new_job(victim)});
      end
      set_ready(8'(1 << (thief)), 100);
      if (popped)
        step(110);
      else
        wait_links_idle(400, "pushed victim");
      reg_write(REG_STEAL_ENABLE, 32'h0);
      drain("busy victim");
      find_bursts(thief, start, lengths, latencies, victims, first_edges);
      worst = 0;
      judged = 0;
      for (int i = 0; i < lengths.size(); i++) begin
        int left;
        left = 0;
        foreach (model.jobs[d])
          if (model.jobs[d].pool == victim && !model.jobs[d].released && model.jobs[d].accepted < first_edges[i] &&
              (model.jobs[d].dispatched < 0 || model.jobs[d].dispatched >= first_edges[i]))
            left++;
        if (left < 16 + HEAD_CACHE_DEPTH + DISPATCH_ENTRIES + 16)
          continue;
        judged++;
        if (lengths[i] != HEAD_CACHE_DEPTH && i != lengths.size() - 1)
          bench_fail($sformatf("%s victim: burst %0d gave %0d entries with %0d left, expected %0d",
                               popped ? "popped" : "pushed", i, lengths[i], left, HEAD_CACHE_DEPTH));
        if (latencies[i] > worst)
          worst = latencies[i];
      end
      $display("%s victim bursts: %s", popped ? "popped" : "pushed", join_ints(lengths));
      $display("%s victim: %0d bursts judged, longest steal latency %0d cycles", popped ? "popped" : "pushed", judged, worst);
      if (judged < 3)
        bench_fail("busy victim: fewer than three bursts to judge");
      if (worst > 6)
        bench_fail($sformatf("busy victim: steal latency %0d cycles, bound 6", worst));
    endtask

    task automatic test_deque();
      deque_depth();
      deque_full();
      deque_empty();
      deque_meeting();
      deque_busy_victim(0);
      deque_busy_victim(1);
      deque_meeting_room();
      drain("deque end");
      check_counters("deque end");
    endtask

    // victim choice, enable, threshold and burst
    task automatic steal_choice();
      int counts [POOLS];
      counts = '{0, 10, 30, 0, 0, 40, 40, 0};
      victim_choice(0, counts);
      counts = '{33, 25, 0, 33, 18, 40, 12, 0};
      victim_choice(7, counts);
      counts = '{17, 30, 22, 0, 29, 0, 30, 35};
      victim_choice(3, counts);
      counts = '{24, 0, 40, 24, 0, 0, 19, 24};
      victim_choice(5, counts);
      counts = '{0, 20, 20, 20, 20, 20, 20, 20};
      victim_choice(0, counts);
      // every pool wins once against each thief
      for (int thief = 0; thief < POOLS; thief++) begin
        for (int p = 0; p < POOLS; p++)
          counts[p] = p == thief ? 0 : 18 + 2 * ((p + 3 * thief) % POOLS);
        victim_choice(thief, counts);
      end
    endtask

    // one idle thief against pools of the given counts
    task automatic victim_choice(input int thief, input int counts [POOLS]);
      bit [63:0] lists [POOLS][$];
      int lengths [$];
      longint latencies [$];
      int victims [$];
      longint first_edges [$];
      int expected_victims [$];
      int least [$];
      int most [$];
      int start;
      int quiet;
      longint taken;
      int owner_start [POOLS];
      int seen [POOLS];
      int pos;
      reg_write(REG_STEAL_ENABLE, 32'h0);
      reg_write(REG_STEAL_THRESHOLD, 32'd16);
      reg_write(REG_STEAL_BURST, 32'(HEAD_CACHE_DEPTH));
      set_ready(8'hFF, 0);
      for (int p = 0; p < POOLS; p++)
        if (counts[p] != 0)
          fill_pool(p, counts[p] + DISPATCH_ENTRIES, lists[p]);
      settle(20);
      start = port_log[thief].size();
      set_ready(8'(1 << thief), 100);
      reg_write(REG_STEAL_ENABLE, 32'(1 << thief));
      quiet = 0;
      taken = stolen_to[thief];
      while (quiet < 60) begin
        step();
        quiet = stolen_to[thief] == taken ? quiet + 1 : 0;
        taken = stolen_to[thief];
      end
      reg_write(REG_STEAL_ENABLE, 32'h0);
      find_bursts(thief, start, lengths, latencies, victims, first_edges);
      $display("victim choice: bursts %s from pools %s", join_ints(lengths), join_ints(victims));
      steal_plan(counts, 16, HEAD_CACHE_DEPTH, expected_victims, least, most);
      $display("victim choice: expected pools %s", join_ints(expected_victims));
      if (victims.size() != expected_victims.size())
        bench_fail($sformatf("victim choice: %0d bursts, expected %0d", victims.size(), expected_victims.size()));
      foreach (expected_victims[i]) begin
        if (victims[i] != expected_victims[i])
          bench_fail($sformatf("victim choice: burst %0d from pool %0d, expected %0d", i, victims[i], expected_victims[i]));
        if (lengths[i] < least[i] || lengths[i] > most[i])
          bench_fail($sformatf("victim choice: burst %0d gave %0d entries, expected %0d to %0d", i, lengths[i], least[i],
                               most[i]));
      end
      // stolen entries come from each victim's head in order
      seen = '{default: 0};
      for (int i = start; i < port_log[thief].size(); i++) begin
        int p;
        p = pool_of(port_log[thief][i]);
        pos = position(lists[p], port_log[thief][i]);
        if (pos != DISPATCH_ENTRIES + seen[p])
          bench_fail($sformatf("victim choice: pool %0d gave its entry %0d, expected %0d", p, pos, DISPATCH_ENTRIES + seen[p]));
        seen[p]++;
      end
      for (int p = 0; p < POOLS; p++)
        if (counts[p] != 0)
          check_pool_status(p, counts[p] - seen[p], 0, "victim choice");
      for (int p = 0; p < POOLS; p++)
        owner_start[p] = port_log[p].size();
      set_ready(8'hFF, 100);
      wait_all_dispatched(400, "victim choice drain");
      for (int p = 0; p < POOLS; p++)
        if (counts[p] != 0)
          void'(check_split(lists[p], p, owner_start[p], thief, start, "victim choice drain"));
      check_counters("victim choice");
    endtask

    // three thieves on one victim take turns
    task automatic steal_round_robin();
      bit [63:0] list [$];
      int thieves [3];
      int taker [$];
      int share [3];
      int pos;
      reg_write(REG_STEAL_ENABLE, 32'h0);
      reg_write(REG_STEAL_THRESHOLD, 32'd16);
      reg_write(REG_STEAL_BURST, 32'(HEAD_CACHE_DEPTH));
      for (int victim = 0; victim < POOLS; victim++) begin
        thieves = '{(victim + 1) % POOLS, (victim + 3) % POOLS, (victim + 6) % POOLS};
        set_ready(8'hFF, 0);
        fill_pool(victim, DISPATCH_ENTRIES + 100, list);
        settle(10);
        set_ready(8'(1 << thieves[0] | 1 << thieves[1] | 1 << thieves[2]), 100);
        reg_write(REG_STEAL_ENABLE, 32'(1 << thieves[0] | 1 << thieves[1] | 1 << thieves[2]));
        step(50);
        reg_write(REG_STEAL_ENABLE, 32'h0);
        drain("round robin");
        taker.delete();
        for (int i = DISPATCH_ENTRIES; i < DISPATCH_ENTRIES + 3 * HEAD_CACHE_DEPTH; i++)
          taker.push_back(model.jobs[list[i]].port);
        share = '{default: 0};
        foreach (taker[i]) begin
          pos = taker[i] == thieves[0] ? 0 : taker[i] == thieves[1] ? 1 : taker[i] == thieves[2] ? 2 : -1;
          if (pos < 0)
            bench_fail($sformatf("round robin: head entry %0d of pool %0d went to port %0d", i, victim, taker[i]));
          share[pos]++;
          if (i > 0 && taker[i] == taker[i - 1])
            bench_fail($sformatf("round robin: pool %0d granted port %0d twice running with three thieves waiting",
                                 victim, taker[i]));
        end
        if (share[0] != HEAD_CACHE_DEPTH || share[1] != HEAD_CACHE_DEPTH || share[2] != HEAD_CACHE_DEPTH)
          bench_fail($sformatf("round robin: pool %0d gave %0d, %0d and %0d of its first %0d head entries", victim, share[0],
                               share[1], share[2], 3 * HEAD_CACHE_DEPTH));
      end
      $display("round robin: every victim alternated between three thieves");
    endtask

    // every other pool, or a scattered set, on one victim: each window of as many head entries as thieves
    // holds every thief once
    task automatic steal_rotation(input int victim, input bit [7:0] thieves);
      bit [63:0] list [$];
      int takers;
      int taker [$];
      int share [POOLS];
      bit [7:0] window;
      takers = $countones(thieves);
      reg_write(REG_STEAL_ENABLE, 32'h0);
      reg_write(REG_STEAL_THRESHOLD, 32'd16);
      reg_write(REG_STEAL_BURST, 32'(HEAD_CACHE_DEPTH));
      set_ready(8'hFF, 0);
      fill_pool(victim, DISPATCH_ENTRIES + takers * HEAD_CACHE_DEPTH + 30, list);
      settle(10);
      set_ready(thieves, 100);
      reg_write(REG_STEAL_ENABLE, 32'(thieves));
      step(takers * HEAD_CACHE_DEPTH + 40);
      reg_write(REG_STEAL_ENABLE, 32'h0);
      drain("rotation");
      share = '{default: 0};
      for (int i = DISPATCH_ENTRIES; i < DISPATCH_ENTRIES + takers * HEAD_CACHE_DEPTH; i++) begin
        taker.push_back(model.jobs[list[i]].port);
        if (!thieves[taker[$]])
          bench_fail($sformatf("rotation: head entry %0d of pool %0d went to port %0d", i, victim, taker[$]));
        share[taker[$]]++;
      end
      for (int i = 0; i + takers <= taker.size(); i++) begin
        window = '0;
        for (int k = 0; k < takers; k++)
          window[taker[i + k]] = 1'b1;
        if (window != thieves)
          bench_fail($sformatf("rotation: pool %0d head entries %0d to %0d went to ports %b, expected %b", victim, i,
                               i + takers - 1, window, thieves));
      end
      for (int c = 0; c < POOLS; c++)
        if (thieves[c] && share[c] != HEAD_CACHE_DEPTH)
          bench_fail($sformatf("rotation: pool %0d gave %0d of its first %0d head entries to port %0d", victim, share[c],
                               takers * HEAD_CACHE_DEPTH, c));
      $display("rotation on pool %0d, thieves %b: %s", victim, thieves, join_ints(taker));
    endtask

    // thief 3 against the largest pool in every position, with ties and pools at the threshold
    task automatic steal_choice_thief3();
      int counts [POOLS];
      for (int top = 0; top < POOLS; top++) begin
        if (top == 3)
          continue;
        for (int p = 0; p < POOLS; p++)
          counts[p] = p == 3 ? 0 : 16 + (p * 5 + top * 3) % 7;
        counts[top] = 27;
        counts[(top + 5) % POOLS == 3 ? (top + 6) % POOLS : (top + 5) % POOLS] = 26;
        victim_choice(3, counts);
      end
      counts = '{30, 16, 30, 0, 17, 30, 16, 29};
      victim_choice(3, counts);
      counts = '{16, 16, 17, 0, 16, 40, 40, 16};
      victim_choice(3, counts);
      counts = '{0, 0, 0, 0, 0, 0, 0, 19};
      victim_choice(3, counts);
      counts = '{22, 0, 0, 0, 0, 0, 0, 22};
      victim_choice(3, counts);
    endtask

    // the thief turns idle while the busy pool is still in a burst and holds more than every candidate,
    // so the busy pool must be passed over for the largest candidate, the victim
    task automatic steal_choice_past_burst(input int thief, input int busy, input int victim, input int smaller);
      bit [63:0] list [$];
      bit [63:0] own;
      bit [7:0] helpers;
      int start;
      int waited;
      helpers = ~8'((1 << thief) | (1 << busy) | (1 << victim) | (1 << smaller));
      reg_write(REG_STEAL_ENABLE, 32'h0);
      reg_write(REG_STEAL_THRESHOLD, 32'd0);
      reg_write(REG_STEAL_BURST, 32'(HEAD_CACHE_DEPTH));
      set_ready(8'hFF, 0);
      fill_pool(victim, DISPATCH_ENTRIES + 45, list);
      fill_pool(smaller, DISPATCH_ENTRIES + 3, list);
      submit_job(thief, own);
      settle(20);
      set_ready(helpers, 100);
      start = port_log[thief].size();
      reg_write(REG_STEAL_ENABLE, 32'(helpers | 8'(1 << thief) | 8'(1 << busy)));
      for (int i = 0; i < 30; i++)
        sub_queue.push_back(stim.job_beat(busy, busy));
      step(28);
      set_ready(8'(1 << thief), 100);
      waited = 0;
      while (port_log[thief].size() < start + 2) begin
        step();
        waited++;
        if (waited > 300)
          bench_fail($sformatf("past a burst: pool %0d took nothing", thief));
      end
      if (pool_of(port_log[thief][start + 1]) != victim)
        bench_fail($sformatf("past a burst: pool %0d stole first from pool %0d, expected pool %0d while pool %0d ran its burst",
                             thief, pool_of(port_log[thief][start + 1]), victim, busy));
      reg_write(REG_STEAL_ENABLE, 32'h0);
      drain("past a burst");
      reg_write(REG_STEAL_THRESHOLD, 32'd16);
    endtask

    // the helpers and the busy pool steal from the source while the busy pool is filled past the victim and the
    // source drains below it, so the thief that turns idle must take the victim
    // The counts and the wait place the thief's choice about seven cycles before the busy pool's burst ends, with
    // the busy pool about six entries above the victim and the source about four below it.
    task automatic steal_choice_beside_burst(input int thief, input int busy, input int source, input int victim);
      bit [63:0] list [$];
      bit [63:0] own;
      bit [7:0] helpers;
      int start;
      int waited;
      helpers = ~8'((1 << thief) | (1 << busy) | (1 << source) | (1 << victim));
      reg_write(REG_STEAL_ENABLE, 32'h0);
      reg_write(REG_STEAL_THRESHOLD, 32'd0);
      reg_write(REG_STEAL_BURST, 32'(HEAD_CACHE_DEPTH));
      set_ready(8'hFF, 0);
      fill_pool(source, DISPATCH_ENTRIES + 42, list);
      fill_pool(victim, DISPATCH_ENTRIES + 14, list);
      submit_job(thief, own);
      settle(20);
      set_ready(helpers, 100);
      start = port_log[thief].size();
      reg_write(REG_STEAL_ENABLE, 32'(helpers | 8'(1 << thief) | 8'(1 << busy)));
      for (int i = 0; i < 30; i++)
        sub_queue.push_back(stim.job_beat(busy, busy));
      step(31);
      set_ready(8'(1 << thief), 100);
      waited = 0;
      while (port_log[thief].size() < start + 2) begin
        step();
        waited++;
        if (waited > 300)
          bench_fail($sformatf("beside a burst: pool %0d took nothing", thief));
      end
      if (pool_of(port_log[thief][start + 1]) != victim)
        bench_fail($sformatf("beside a burst: pool %0d stole first from pool %0d, expected pool %0d while pool %0d ran its burst",
                             thief, pool_of(port_log[thief][start + 1]), victim, busy));
      reg_write(REG_STEAL_ENABLE, 32'h0);
      drain("beside a burst");
      reg_write(REG_STEAL_THRESHOLD, 32'd16);
    endtask

    task automatic steal_enable_threshold();
      bit [63:0] list [$];
      bit [63:0] job;
      int stolen_before [POOLS];
      int stolen;
      reg_write(REG_STEAL_ENABLE, 32'h0);
      reg_write(REG_STEAL_THRESHOLD, 32'd16);
      set_ready(8'hFF, 0);
      set_ready(8'b1000_1001, 100);
      for (int p = 0; p < POOLS; p++)
        stolen_before[p] = int'(stolen_to[p]);
      fill_pool(1, 30, list);
      settle(100);
      for (int p = 0; p < POOLS; p++)
        if (stolen_to[p] != stolen_before[p])
          bench_fail($sformatf("STEAL_ENABLE 0: pool %0d stole", p));
      if (model.pending != 30)
        bench_fail("STEAL_ENABLE 0: entries left pool 1");
      reg_write(REG_STEAL_ENABLE, 32'h08);
      step(80);
      stolen = int'(stolen_to[3]) - stolen_before[3];
      if (stolen_to[0] != stolen_before[0] || stolen_to[7] != stolen_before[7])
        bench_fail("STEAL_ENABLE: a disabled pool stole");
      if (stolen < 10 || stolen > 12)
        bench_fail($sformatf("STEAL_ENABLE: pool 3 stole %0d from a count of 26, expected 10 to 12", stolen));
      reg_write(REG_STEAL_ENABLE, 32'h0);
      drain("enable");

      // nothing is taken at the threshold, something just above it
      list.delete();
      reg_write(REG_STEAL_THRESHOLD, 32'd20);
      set_ready(8'hFF, 0);
      set_ready(8'(1 << (3)), 100);
      fill_pool(1, 24, list);
      settle(20);
      stolen_before[3] = int'(stolen_to[3]);
      reg_write(REG_STEAL_ENABLE, 32'h08);
      step(80);
      if (stolen_to[3] != stolen_before[3])
        bench_fail("STEAL_THRESHOLD: a victim at the threshold was stolen from");
      submit_job(1, job);
      step(80);
      stolen = int'(stolen_to[3]) - stolen_before[3];
      if (stolen < 1 || stolen > 3)
        bench_fail($sformatf("STEAL_THRESHOLD: %0d stolen from one above the threshold, expected 1 to 3", stolen));
      reg_write(REG_STEAL_ENABLE, 32'h0);
      drain("threshold");

      // 256 is never exceeded, 0 takes everything
      list.delete();
      reg_write(REG_STEAL_THRESHOLD, 32'd256);
      set_ready(8'hFF, 0);
      set_ready(8'(1 << (3)), 100);
      fill_pool(1, 200, list);
      settle(20);
      stolen_before[3] = int'(stolen_to[3]);
      reg_write(REG_STEAL_ENABLE, 32'h08);
      step(80);
      if (stolen_to[3] != stolen_before[3])
        bench_fail("STEAL_THRESHOLD 256: a pool stole");
      reg_write(REG_STEAL_ENABLE, 32'h0);
      drain("threshold 256");
      list.delete();
      reg_write(REG_STEAL_THRESHOLD, 32'd0);
      set_ready(8'hFF, 0);
      set_ready(8'(1 << (3)), 100);
      fill_pool(1, DISPATCH_ENTRIES + 3, list);
      settle(20);
      stolen_before[3] = int'(stolen_to[3]);
      reg_write(REG_STEAL_ENABLE, 32'h08);
      step(60);
      if (int'(stolen_to[3]) - stolen_before[3] != 3)
        bench_fail($sformatf("STEAL_THRESHOLD 0: %0d of 3 entries stolen", int'(stolen_to[3]) - stolen_before[3]));
      reg_write(REG_STEAL_ENABLE, 32'h0);
      drain("threshold 0");
      reg_write(REG_STEAL_THRESHOLD, 32'd16);
    endtask

    task automatic steal_burst_length(input int burst, input int reservation_words);
      bit [63:0] list [$];
      bit [63:0] own;
      bit [63:0] successor;
      int lengths [$];
      longint latencies [$];
      int victims [$];
      longint first_edges [$];
      int start;
      int limit;
      int judged;
      int count;
      int reservation;
      reg_write(REG_STEAL_ENABLE, 32'h0);
      reg_write(REG_STEAL_THRESHOLD, 32'd16);
      reg_write(REG_STEAL_BURST, 32'(burst));
      set_ready(8'hFF, 0);
      for (int w = 0; w < reservation_words; w++)
        arm_word(w, 1, 5, successor);
      fill_pool(0, 120, list);
      submit_job(5, own);
      settle(20);
      if (reservation_words != 0)
        check_pool_status(5, 0, reservation_words, "armed thief");
      limit = STEAL_ROOM - reservation_words;
      limit = limit < burst ? limit : burst;
      start = port_log[5].size();
      reg_write(REG_STEAL_ENABLE, 32'h20);
      set_ready(8'(1 << (5)), 100);
      step(60);
      read_pool_status(5, count, reservation);
      if (count + reservation > DEQUE_ENTRIES)
        bench_fail($sformatf("thief 5: count %0d and reservation %0d pass 256", count, reservation));
      reg_write(REG_STEAL_ENABLE, 32'h0);
      find_bursts(5, start, lengths, latencies, victims, first_edges);
      judged = 0;
      for (int i = 0; i < lengths.size() - 1; i++) begin
        judged++;
        if (lengths[i] != limit)
          bench_fail($sformatf("STEAL_BURST %0d with %0d armed: burst %0d gave %0d, expected %0d", burst,
                               reservation_words, i, lengths[i], limit));
      end
      if (limit == 0 && lengths.size() != 0)
        bench_fail($sformatf("thief with %0d successors armed stole", reservation_words));
      if (limit != 0 && judged < 2)
        bench_fail($sformatf("STEAL_BURST %0d: only %0d bursts", burst, lengths.size()));
      $display("STEAL_BURST %0d, %0d successors armed: bursts %s", burst, reservation_words, join_ints(lengths));
      drain("burst");
    endtask

    // a thief filled while its burst arrives, then stolen from
    task automatic steal_busy_thief();
      bit [63:0] list [$];
      bit [63:0] own [$];
      longint taken [POOLS];
      reg_write(REG_STEAL_ENABLE, 32'h0);
      reg_write(REG_STEAL_THRESHOLD, 32'd16);
      reg_write(REG_STEAL_BURST, 32'(HEAD_CACHE_DEPTH));
      set_ready(8'hFF, 0);
      set_ready(8'(1 << (6)), 100);
      fill_pool(2, 32, list);
      settle(20);
      taken = stolen_to;
      reg_write(REG_STEAL_ENABLE, 32'h10);
      fill_pool(4, 40, own);
      reg_write(REG_STEAL_ENABLE, 32'h50);
      step(200);
      reg_write(REG_STEAL_ENABLE, 32'h0);
      drain("busy thief");
      if (stolen_to[4] == taken[4])
        bench_fail("busy thief: pool 4 took nothing");
      $display("busy thief: pool 4 took %0d, pool 6 took %0d", stolen_to[4] - taken[4], stolen_to[6] - taken[6]);
      // an entry that pool 6 takes from pool 4 after pool 4 took it counts as two steals
      check_counters("busy thief", 0);
    endtask

    task automatic test_steal();
      clear_counters_quiet();
      steal_choice();
      steal_round_robin();
      steal_rotation(2, 8'b1111_1011);
      steal_rotation(2, 8'b1010_1001);
      steal_rotation(2, 8'b0101_0010);
      for (int victim = 0; victim < POOLS; victim++)
        if (victim != 2)
          steal_rotation(victim, ~8'(1 << victim));
      // two thieves alternate, at every distance between them
      for (int victim = 0; victim < POOLS; victim++)
        for (int distance = 1; distance <= POOLS / 2; distance++)
          steal_rotation(victim, 8'(1 << ((victim + 1) % POOLS)) | 8'(1 << ((victim + 1 + distance) % POOLS)));
      steal_choice_thief3();
      steal_choice_past_burst(3, 6, 1, 5);
      steal_choice_beside_burst(3, 7, 0, 6);
      steal_enable_threshold();
      steal_burst_length(1, 0);
      steal_burst_length(5, 0);
      steal_burst_length(HEAD_CACHE_DEPTH, 250);
      steal_burst_length(HEAD_CACHE_DEPTH, 253);
      steal_burst_length(HEAD_CACHE_DEPTH, 254);
      steal_busy_thief();
      reg_write(REG_STEAL_BURST, 32'(HEAD_CACHE_DEPTH));
      room_probe("room after the steal cases");
      reg_write(REG_STEAL_ENABLE, 32'hFF);
      drain("steal end");
      check_empty("steal end");
      check_counters("steal end", 0);
    endtask

    // completions that meet on one bank or word
    task automatic cpl_pair(input int word0, input int decrement0, input int word1, input int decrement1);
      wait_links_idle(200, "completion pair");
      step();
      send_completion(0, word0, decrement0);
      send_completion(1, word1, decrement1);
      wait_links_idle(200, "completion pair");
      if (cpl_last_edge[0] != cpl_last_edge[1])
        bench_fail($sformatf("completion pair on words %0d and %0d did not transfer in one cycle", word0, word1));
    endtask

    task automatic dep_basic();
      bit [63:0] successor [$];
      bit [63:0] job;
      bit [63:0] first;
      set_ready(8'hFF, 100);
      reg_write(REG_STEAL_ENABLE, 32'h0);

      // set-ups, then completions that add up
      arm_word(10, 3, 2, job);
      successor.push_back(job);
      arm_word(20, 5, 3, job);
      successor.push_back(job);
      arm_word(21, 6, 4, job);
      successor.push_back(job);
      arm_word(30, 1, 5, job);
      arm_word(32, 1, 6, job);
      arm_word(40, 2, 7, job);
      arm_word(41, 3, 0, job);
      arm_word(43, 3, 1, job);
      arm_word(45, 4, 2, job);
      arm_word(50, 2, 3, first);
      fence(0);
      send_completion(0, 10, 1);
      settle(10);
      send_completion(1, 10, 2);
      wait_dispatched(successor[0], 100, "word 10");
      for (int i = 0; i < 5; i++)
        send_completion(0, 20, 1);
      wait_dispatched(successor[1], 100, "word 20");
      for (int i = 0; i < 3; i++) begin
        send_completion(0, 21, 1);
        send_completion(1, 21, 1);
      end
      wait_dispatched(successor[2], 100, "word 21");

      // one bank, one word, one cycle
      cpl_pair(30, 1, 32, 1);
      cpl_pair(40, 2, 40, 1);
      cpl_pair(41, 1, 41, 2);
      cpl_pair(43, 2, 43, 2);
      cpl_pair(45, 4, 45, 4);
      settle(20);
      if (model.word[43].count != 1)
        bench_fail("bench: word 43 expected to hold 1");
      send_completion(0, 43, 1);

      // a set-up on an armed word is refused and its reservation returned
      arm_word(50, 1, 4, job);
      arm_word(52, 2, 5, job);
      arm_word(52, 1, 6, job);
      fence(0);
      settle(20);
      check_pool_status(3, 0, 1, "set-up on an armed word");
      check_pool_status(4, 0, 0, "set-up on an armed word");
      check_pool_status(5, 0, 1, "second set-up of a word");
      check_pool_status(6, 0, 0, "second set-up of a word");
      send_completion(1, 50, 2);
      send_completion(0, 52, 2);
      wait_dispatched(first, 100, "word 50");
      settle(20);
      for (int w = 0; w < WORDS; w++)
        if (model.word[w].count != 0)
          bench_fail($sformatf("bench: word %0d still armed", w));
      check_empty("dependency basics");
      check_counters("dependency basics");
    endtask

    // a pool full to its limit with successors armed for it
    task automatic dep_full_pool();
      bit [63:0] list [$];
      bit [63:0] successor;
      bit [63:0] extra;
      longint start;
      int armed;
      armed = 20;
      set_ready(8'hFF, 0);
      for (int w = 0; w < armed; w++)
        arm_word(100 + w, 1, 6, successor);
      fill_pool(6, DEQUE_ENTRIES - armed + DISPATCH_ENTRIES, list);
      settle(20);
      fence(1);
      check_pool_status(6, DEQUE_ENTRIES - armed, armed, "pool at its limit");
      submit_job(6, extra);
      step(20);
      if (model.jobs[extra].state == JOB_DISPATCHED)
        bench_fail("pool at its limit: a job was taken past the reserved room");
      start = vif.cycle;
      for (int w = 0; w < armed; w++)
        send_completion(w % 2, 100 + w, 1);
      wait_links_idle(40, "completions into a full pool");
      $display("completions into a full pool: %0d taken in %0d cycles", armed, vif.cycle - start);
      settle(20);
      check_pool_status(6, DEQUE_ENTRIES, 0, "pool at its limit after the releases");
      set_ready(8'(1 << (6)), 100);
      wait_all_dispatched(2000, "pool at its limit");
      check_empty("pool at its limit");
    endtask

    // every word armed for one empty pool, then jobs for it
    task automatic dep_all_words();
      bit [63:0] successor;
      bit [63:0] jobs [$];
      bit [63:0] expected [$];
      int start;
      set_ready(8'hFF, 100);
      set_ready(8'(1 << (7)), 0);
      for (int w = 0; w < WORDS; w++)
        arm_word(w, 1, 7, successor);
      settle(20);
      check_pool_status(7, 0, WORDS, "all words armed");
      start = port_log[7].size();
      for (int i = 0; i < DISPATCH_ENTRIES + 1; i++) begin
        submit_job(7, successor);
        jobs.push_back(successor);
      end
      step(40);
      if (!vif.disp_valid[7])
        bench_fail("all words armed: a job for the pool was not taken");
      check_pool_status(7, 0, WORDS, "all words armed, queue full");
      set_ready(8'(1 << (7)), 100);
      wait_all_dispatched(200, "all words armed");
      expect_sequence(7, start, jobs, "all words armed");
      fence(0);
      for (int w = 0; w < WORDS; w++)
        send_completion(w % 2, w, 1);
      wait_all_dispatched(2000, "all words released");
      check_empty("all words released");
    endtask

    // both links at full rate, every completion releasing, releases held up by a pool taking stolen entries
    task automatic dep_release_pressure();
      bit [63:0] list [$];
      bit [63:0] successor;
      int words;
      words = 160;
      reg_write(REG_STEAL_ENABLE, 32'h0);
      reg_write(REG_STEAL_THRESHOLD, 32'd16);
      set_ready(8'hFF, 100);
      set_ready(8'(1 << (0)), 0);
      for (int w = 0; w < words; w++)
        arm_word(w, 1, w < 120 ? 1 : 2 + w % 6, successor);
      fill_pool(0, 240, list);
      fence(3);
      settle(10);
      reg_write(REG_STEAL_ENABLE, 32'h02);
      step(4);
      for (int w = 0; w < words; w++)
        send_completion(w % 2, w, 1);
      wait_links_idle(2000, "release pressure");
      reg_write(REG_STEAL_ENABLE, 32'h0);
      drain("release pressure");
      if (model.released_total < words)
        bench_fail("release pressure: successors missing");
      check_empty("release pressure");
      check_counters("release pressure", 0);
    endtask

    // releases for a victim that thieves keep busy in almost every cycle back up in the release queue, while both
    // links deliver at full rate and every completion releases; with one bank the links are served in turn
    task automatic dep_release_blocked(input int p, input bit one_bank);
      bit [63:0] list [$];
      bit [63:0] successor;
      bit [7:0] thieves;
      string banks;
      longint stalls;
      int words;
      int step_size;
      words = 100;
      step_size = one_bank ? 2 : 1;
      thieves = ~8'(1 << p);
      reg_write(REG_STEAL_ENABLE, 32'h0);
      reg_write(REG_STEAL_THRESHOLD, 32'd16);
      reg_write(REG_STEAL_BURST, 32'(HEAD_CACHE_DEPTH));
      set_ready(8'hFF, 100);
      set_ready(8'(1 << p), 0);
      for (int i = 0; i < words; i++)
        arm_word(step_size * i, 1, p, successor);
      fill_pool(p, 150, list);
      fence((p + 1) % POOLS);
      settle(10);
      stalls = cpl_stalls;
      reg_write(REG_STEAL_ENABLE, 32'(thieves));
      step(4);
      for (int i = 0; i < words; i++)
        send_completion(i % 2, step_size * i, 1);
      wait_links_idle(2000, "releases behind a victim");
      reg_write(REG_STEAL_ENABLE, 32'h0);
      drain("releases behind a victim", 2000);
      banks = one_bank ? "one bank" : "both banks";
      $display("releases behind victim %0d, words in %s: completions held in %0d cycles", p, banks, cpl_stalls - stalls);
      if (cpl_stalls == stalls)
        bench_fail("releases behind a victim: the completion links never waited");
      check_empty("releases behind a victim");
      check_counters("releases behind a victim", 0);
    endtask

    // every pool filled to its limit with successors armed, then traffic that keeps it there
    task automatic dep_limit_stress();
      bit [63:0] list [$];
      bit [63:0] successor;
      int reserved [POOLS];
      int word;
      int count;
      int reservation;
      axi_result_t result;
      reg_write(REG_STEAL_ENABLE, 32'h0);
      reg_write(REG_STEAL_THRESHOLD, 32'd16);
      set_ready(8'hFF, 0);
      word = 0;
      for (int p = 0; p < POOLS; p++) begin
        reserved[p] = 3 + 5 * p;
        for (int i = 0; i < reserved[p]; i++) begin
          arm_word(word, 1 + i % 3, p, successor);
          word++;
        end
      end
      for (int p = 0; p < POOLS; p++)
        fill_pool(p, DEQUE_ENTRIES - reserved[p] + DISPATCH_ENTRIES, list);
      settle(40);
      for (int p = 0; p < POOLS; p++)
        check_pool_status(p, DEQUE_ENTRIES - reserved[p], reserved[p], "pools at their limit");
      fence(0);
      stim.setup_percent = 25;
      stim.rearm_percent = 50;
      stim.armed_limit = 200;
      stim.completion_error_percent = 5;
      set_ready(8'hFF, 20);
      reg_write(REG_STEAL_ENABLE, 32'h0F);
      put_feed_depth(2);
      put_feed_mode(FEED_RANDOM);
      for (int round = 0; round < 40; round++) begin
        step(bench_rng.range(20, 120));
        axi_read_raw(REG_POOL_STATUS + 12'(4 * (round % POOLS)), 0, result);
        count = int'(result.data[8:0]);
        reservation = int'(result.data[24:16]);
        if (count + reservation > DEQUE_ENTRIES)
          bench_fail($sformatf("pool %0d holds %0d entries with %0d reserved", round % POOLS, count, reservation));
      end
      put_feed_mode(FEED_OFF);
      reg_write(REG_STEAL_ENABLE, 32'h0);
      stim.setup_percent = 8;
      stim.rearm_percent = 15;
      stim.armed_limit = 48;
      stim.completion_error_percent = 10;
      drain("pools at their limit", 40000);
      check_empty("pools at their limit");

      // each pool still takes exactly up to its limit after the stress
      for (int p = 0; p < POOLS; p++) begin
        bit [63:0] extra;
        set_ready(8'hFF, 0);
        for (int i = 0; i < reserved[p]; i++)
          arm_word(i, 1, p, successor);
        fill_pool(p, DEQUE_ENTRIES - reserved[p] + DISPATCH_ENTRIES, list);
        fence((p + 1) % POOLS);
        check_pool_status(p, DEQUE_ENTRIES - reserved[p], reserved[p], "limit after the stress");
        submit_job(p, extra);
        step(30);
        check_pool_status(p, DEQUE_ENTRIES - reserved[p], reserved[p], "limit after the stress, one more job");
        drain("limit after the stress");
      end
    endtask

    // the room rule at count + reservation = 255 and 256, for a set-up as well as a job
    task automatic dep_limit_edge(input int p, input int armed);
      bit [63:0] list [$];
      bit [63:0] successor;
      bit [63:0] taken;
      bit [63:0] waiting;
      int full;
      int other;
      int start;
      other = (p + 1) % POOLS;
      full = DEQUE_ENTRIES - armed;
      reg_write(REG_STEAL_ENABLE, 32'h0);
      set_ready(8'hFF, 0);
      for (int w = 0; w < armed; w++)
        arm_word(2 * w + p % 2, 1, p, successor);
      fill_pool(p, full - 1 + DISPATCH_ENTRIES, list);
      fence(other);
      settle(10);
      check_pool_status(p, full - 1, armed, "one below the limit");
      submit_job(p, taken);
      settle(10);
      check_pool_status(p, full, armed, "job taken at 255");
      submit_job(p, waiting);
      arm_word(255, 1, p, successor);
      settle(20);
      check_pool_status(p, full, armed, "job waiting at 256");

      // one pop lets the job in, the set-up behind it still waits
      start = port_log[p].size();
      set_ready(8'(1 << p), 100);
      while (port_log[p].size() == start)
        step();
      set_ready(8'(1 << p), 0);
      settle(20);
      check_pool_status(p, full, armed, "job taken after one pop");

      // a release keeps the sum at 256
      send_completion(p % 2, p % 2, 1);
      settle(20);
      check_pool_status(p, full + 1, armed - 1, "release at the limit");
      set_ready(8'(1 << p), 100);
      while (port_log[p].size() < start + 2)
        step();
      set_ready(8'(1 << p), 0);
      settle(20);
      check_pool_status(p, full, armed, "set-up taken after one pop");
      drain("room at the limit");
      check_empty("room at the limit");
    endtask

    // a pool at its limit while both links release into it at full rate, set-ups are taken and refused,
    // its owner pops and a thief steals from it, and the release queue backs up with either parity of releases in flight
    task automatic dep_limit_churn(input int p);
      bit [63:0] list [$];
      bit [63:0] successor;
      bit [47:0] order [2][$];
      bit [47:0] data;
      int thief;
      int single;
      int double;
      int held;
      int fresh;
      int armed;
      int count;
      int reservation;
      int swap;
      longint stalls;
      longint refused;
      longint stolen;
      axi_result_t result;
      thief = (p + 3) % POOLS;
      single = 80;
      double = 40;
      held = 16;
      armed = single + double + held;
      reg_write(REG_STEAL_ENABLE, 32'h0);
      reg_write(REG_STEAL_THRESHOLD, 32'd16);
      reg_write(REG_STEAL_BURST, 32'(HEAD_CACHE_DEPTH));
      set_ready(8'hFF, 0);
      for (int w = 0; w < armed; w++)
        arm_word(w, w < single ? 1 : w < single + double ? 2 : 200, p, successor);
      fill_pool(p, DEQUE_ENTRIES - armed - 1 + DISPATCH_ENTRIES, list);
      fence(thief);
      settle(10);
      check_pool_status(p, DEQUE_ENTRIES - armed - 1, armed, "churn start");

      // completions on the bank of their link, shuffled, so that one or two releases are in flight
      for (int w = 0; w < single + double; w++) begin
        order[w % 2].push_back(completion_data(w, 1));
        if (w >= single)
          order[w % 2].push_back(completion_data(w, 1));
      end
      for (int link = 0; link < 2; link++)
        for (int i = order[link].size() - 1; i > 0; i--) begin
          swap = bench_rng.range(0, i);
          data = order[link][i];
          order[link][i] = order[link][swap];
          order[link][swap] = data;
        end

      // jobs, refused set-ups on the held words and new set-ups on free words
      fresh = armed;
      for (int i = 0; i < 90; i++)
        case (bench_rng.range(0, 5))
          0: sub_queue.push_back(setup_beat(single + double + bench_rng.range(0, held - 1), 1, p, stim.new_successor()));
          1: begin
            if (fresh < WORDS - 1)
              arm_word(fresh++, 1, p, successor);
          end
          2: sub_queue.push_back(stim.job_beat(p, bench_rng.range(0, 1) ? p : -1));
          default: sub_queue.push_back(stim.job_beat(p, -1));
        endcase

      stalls = cpl_stalls;
      refused = model.counter[ERR_SETUP];
      stolen = stolen_to[thief];
      set_ready(8'(1 << thief), 100);
      set_ready(8'(1 << p), 50);
      reg_write(REG_STEAL_ENABLE, 32'(1 << thief));
      for (int link = 0; link < 2; link++)
        foreach (order[link][i]) begin
          stim.note_queued(order[link][i]);
          cpl_queue[link].push_back(order[link][i]);
        end
      while (!links_idle()) begin
        axi_read_raw(REG_POOL_STATUS + 12'(4 * p), 0, result);
        count = int'(result.data[8:0]);
        reservation = int'(result.data[24:16]);
        if (count + reservation > DEQUE_ENTRIES)
          bench_fail($sformatf("churn: pool %0d holds %0d entries with %0d reserved", p, count, reservation));
        if (vif.cycle > watchdog_limit - 1000)
          bench_fail("churn: links still busy");
      end
      stalls = cpl_stalls - stalls;
      reg_write(REG_STEAL_ENABLE, 32'h0);
      drain("churn", 40000);
      $display("churn on pool %0d: %0d set-ups taken, %0d refused, %0d stolen by pool %0d, completions held in %0d cycles",
               p, fresh - armed, model.counter[ERR_SETUP] - refused, stolen_to[thief] - stolen, thief, stalls);
      if (stalls == 0)
        bench_fail("churn: the completion links never waited on the release queue");
      check_empty("churn");
      check_counters("churn", 0);
    endtask

    task automatic test_dependency();
      dep_basic();
      dep_full_pool();
      dep_all_words();
      dep_release_pressure();
      dep_release_blocked(0, 0);
      dep_release_blocked(6, 1);
      dep_limit_stress();
      for (int p = 0; p < POOLS; p++)
        dep_limit_churn(p);
      for (int p = 0; p < POOLS; p++)
        dep_limit_edge(p, 40 + 11 * p);
      check_counters("dependency end", 0);
    endtask

    // submission and completion errors, counted at two or more a cycle
    task automatic test_errors();
      bit [63:0] job;
      bit [63:0] successor;
      bit [127:0] beat;
      int errors;
      bit [47:0] data;
      longint start;
      bit [63:0] list [$];
      set_ready(8'hFF, 100);
      reg_write(REG_STEAL_ENABLE, 32'h0);
      clear_counters_quiet();

      // each submission error kind, with a good lane beside it
      sub_queue.push_back({stim.new_job(1), 2'b11, 62'd5});
      sub_queue.push_back({2'b11, 62'd7, stim.new_job(2)});
      sub_queue.push_back({2'b10, 62'h0123_4567, stim.new_job(3)});
      for (int bit_index = 0; bit_index < 62; bit_index += 7) begin
        sub_queue.push_back({stim.new_job(4), 2'b00, 62'd1 << bit_index});
        sub_queue.push_back({2'b00, 62'd1 << (61 - bit_index), stim.new_job(5)});
      end
      sub_queue.push_back({2'b00, 62'd1 << 61, 2'b00, 62'd1});
      sub_queue.push_back({2'b11, 62'h3FFF_FFFF_FFFF_FFFF, 2'b11, 62'h3FFF_FFFF_FFFF_FFFF});
      sub_queue.push_back({2'b10, 62'd0, 2'b11, 62'd0});
      sub_queue.push_back(128'd0);
      sub_queue.push_back(setup_beat(3, 0, 2, 53'd9));
      for (int bit_index = 0; bit_index < 46; bit_index += 5) begin
        beat = setup_beat(4, 1, 2, 53'd9);
        beat[bit_index] = 1'b1;
        sub_queue.push_back(beat);
      end
      for (int bit_index = 53; bit_index < 59; bit_index++) begin
        beat = setup_beat(5, 1, 2, 53'd9);
        beat[64 + bit_index] = 1'b1;
        sub_queue.push_back(beat);
      end
      for (int kind = 0; kind < 4; kind++)
        if (kind != 1) begin
          beat = setup_beat(6, 1, 2, 53'd9);
          beat[127:126] = 2'(kind);
          sub_queue.push_back(beat);
        end
      settle(20);
      check_counters("submission errors");

      // each completion error kind on both links
      arm_word(60, 3, 1, successor);
      fence(0);
      for (int link = 0; link < 2; link++) begin
        for (int bit_index = 0; bit_index < 32; bit_index += 5) begin
          data = completion_data(60, 1);
          data[bit_index] = 1'b1;
          cpl_queue[link].push_back(data);
        end
        cpl_queue[link].push_back(completion_data(60, 0));
        cpl_queue[link].push_back(completion_data(61, 1));
        cpl_queue[link].push_back(completion_data(60, 4));
        cpl_queue[link].push_back(completion_data(60, 255));
      end
      settle(20);
      check_counters("completion errors");
      send_completion(0, 60, 1);
      send_completion(1, 60, 2);
      wait_dispatched(successor, 100, "word 60");

      // events at two or more a cycle
      start = vif.cycle;
      for (int i = 0; i < 150; i++) begin
        data = completion_data(i, 1);
        data[i % 32] = 1'b1;
        cpl_queue[0].push_back(data);
        cpl_queue[1].push_back(completion_data(255 - i, 1));
      end
      for (int i = 0; i < 100; i++)
        sub_queue.push_back({2'b11, 62'(i), 2'b00, 62'(i + 1)});
      settle(20);
      $display("error storm: 300 completion and 200 submission errors in %0d cycles", vif.cycle - start);
      check_counters("error storm");
      set_ready(8'hFF, 0);
      for (int p = 0; p < POOLS; p++)
        fill_pool(p, 30, list);
      settle(20);
      set_ready(8'hFF, 100);
      wait_all_dispatched(200, "dispatch storm");
      for (int w = 0; w < 100; w++)
        arm_word(w, 1, w % POOLS, successor);
      fence(0);
      for (int w = 0; w < 100; w++)
        send_completion(w % 2, w, 1);
      wait_all_dispatched(500, "release storm");
      settle(20);
      check_counters("event storm");

      // several thieves at once
      set_ready(8'hFF, 0);
      set_ready(8'hF0, 100);
      for (int p = 0; p < 4; p++)
        fill_pool(p, 40 + 6 * p, list);
      settle(20);
      reg_write(REG_STEAL_ENABLE, 32'hF0);
      step(150);
      reg_write(REG_STEAL_ENABLE, 32'h0);
      drain("thieves at once");
      check_counters("thieves at once");

      // clear in quiet, then under a dispatch stream
      clear_counters_quiet();
      check_counters("after CLEAR_COUNTERS");
      put_feed_pools(8'hFF);
      put_feed_depth(2);
      put_feed_mode(FEED_STREAM);
      step(100);
      stream_clear(0, 0, 0);
      stream_clear(0, 0, 0);
      put_feed_mode(FEED_OFF);
      drain("clear under traffic");
    endtask

    // a CLEAR_COUNTERS command under a dispatch stream, hit by a reset offset cycles after the write starts,
    // and an offset below zero sends no command
    task automatic stream_clear(input int offset, input bit core, input bit cfg);
      axi_result_t write_result;
      axi_result_t read_result;
      longint fall;
      longint rise;
      longint lo;
      longint hi;
      longint value;
      longint low_new;
      longint high_new;
      longint low_old;
      longint high_old;
      bit accepted;
      bit must_act;
      bit command;
      bit [1:0] expected;
      fall = NEVER;
      rise = NEVER;
      write_result.request_edge = -1;
      write_result.response_edge = -1;
      write_result.aborted = 0;
      write_result.resp = '0;
      fork
        if (offset >= 0)
          axi_write_raw(REG_COMMAND, 32'h1, 4'h1, 0, 0, write_result);
        if (core || cfg) begin
          step(offset < 0 ? 2 : offset);
          apply_reset(core, cfg, reset_low_cycles(core, cfg), 0, fall, rise);
        end
      join
      if (cfg)
        wait_cfg_ready();
      if (core)
        wait_core_ready(rise, "clear crossing");
      accepted = offset >= 0 && write_result.request_edge >= 0;
      if (accepted && !write_result.aborted) begin
        expected = csr.write(REG_COMMAND, 32'h1, 4'h1, command);
        if (write_result.resp != expected)
          bench_fail("CLEAR_COUNTERS answered SLVERR");
      end
      if (accepted)
        toggle_parity = !toggle_parity;
      if (cfg)
        toggle_parity = 0;
      step(40);
      axi_read_raw(counter_address(JOBS_DISPATCHED), 0, read_result);
      if (read_result.aborted || read_result.resp != RESP_OKAY)
        bench_fail("counter read after a clear failed");
      value = longint'(read_result.data);

      // windows in which the newest clear may have acted, and a command that acts after a core reset is an error
      // even when its write was taken before the reset
      lo = write_result.request_edge;
      hi = write_result.response_edge >= 0 ? write_result.response_edge + 4 : fall + 8;
      if (accepted && fall >= lo && fall <= hi)
        clear_phase_points[fall[0]]++;
      if (core && !(accepted && write_result.request_edge > fall)) begin
        clear_lo = fall;
        clear_hi = core_ready_edge;
        accepted = 0;
      end
      must_act = accepted && (!(core || cfg) || fall > hi || (core && write_result.request_edge > fall));
      low_new = model.dispatched_until(read_result.request_edge - COUNTER_LAG) - model.dispatched_until(hi + COUNTER_LAG);
      high_new = model.dispatched_until(read_result.response_edge) - model.dispatched_until(lo - COUNTER_LAG - 1);
      low_old = model.dispatched_until(read_result.request_edge - COUNTER_LAG) -
                model.dispatched_until(clear_hi + COUNTER_LAG);
      high_old = model.dispatched_until(read_result.response_edge) - model.dispatched_until(clear_lo - COUNTER_LAG - 1);
      if (accepted && value >= low_new && value <= high_new) begin
        clear_lo = lo;
        clear_hi = hi;
        clears_acted++;
      end
      else if (!must_act && value >= low_old && value <= high_old)
        clears_kept++;
      else
        bench_fail($sformatf("clear with a reset at offset %0d (write %0d to %0d, reset %0d): JOBS_DISPATCHED %0d fits neither %0d to %0d nor %0d to %0d",
                             offset, write_result.request_edge, write_result.response_edge, fall, value, low_new,
                             high_new, low_old, high_old));
    endtask

    // registers, strobes and responses
    task automatic test_registers();
      axi_result_t write_result;
      axi_result_t read_result;
      bit [31:0] value;
      bit [11:0] addresses [$];
      bit [31:0] previous [CORE_COUNTERS];
      bit command;
      bit [1:0] expected;

      // reset values
      expect_read(REG_ID, ID_VALUE, "reset value");
      expect_read(REG_STEAL_ENABLE, 32'hFF, "reset value");
      expect_read(REG_STEAL_THRESHOLD, 32'd16, "reset value");
      expect_read(REG_STEAL_BURST, 32'(HEAD_CACHE_DEPTH), "reset value");
      expect_read(REG_COMMAND, 32'h0, "reset value");
      expect_read(REG_STATUS, 32'h1, "reset value");
      for (int p = 0; p < POOLS; p++)
        expect_read(REG_POOL_STATUS + 12'(4 * p), 32'h0, "reset value");
      for (int i = 0; i < CORE_COUNTERS; i++)
        expect_read(counter_address(counter_e'(i)), 32'h0, "reset value");
      expect_read(REG_ERR_CONFIG, 32'h0, "reset value");

      // values, strobes and reserved bits
      reg_write(REG_STEAL_ENABLE, 32'hA5);
      expect_read(REG_STEAL_ENABLE, 32'hA5, "STEAL_ENABLE");
      reg_write(REG_STEAL_ENABLE, 32'h5A, 4'h0);
      reg_write(REG_STEAL_ENABLE, 32'h100, 4'h2);
      reg_write(REG_STEAL_ENABLE, 32'h1FF, 4'h1);
      reg_write(REG_STEAL_ENABLE, 32'hFFFF_FF3C, 4'h1);
      reg_write(REG_STEAL_ENABLE, 32'h8000_0000, 4'h8);
      reg_write(REG_STEAL_ENABLE, 32'h0001_0000, 4'h4);
      expect_read(REG_STEAL_ENABLE, 32'h3C, "STEAL_ENABLE strobes");
      reg_write(REG_STEAL_THRESHOLD, 32'd256);
      reg_write(REG_STEAL_THRESHOLD, 32'd257);
      reg_write(REG_STEAL_THRESHOLD, 32'hFF, 4'h1);
      expect_read(REG_STEAL_THRESHOLD, 32'd256, "STEAL_THRESHOLD range");
      reg_write(REG_STEAL_THRESHOLD, 32'h0, 4'h2);
      expect_read(REG_STEAL_THRESHOLD, 32'd0, "STEAL_THRESHOLD byte 1");
      reg_write(REG_STEAL_THRESHOLD, 32'h200, 4'h2);
      reg_write(REG_STEAL_THRESHOLD, 32'h1_0000, 4'h4);
      reg_write(REG_STEAL_THRESHOLD, 32'h37, 4'h1);
      reg_write(REG_STEAL_THRESHOLD, 32'h137, 4'h1);
      expect_read(REG_STEAL_THRESHOLD, 32'h37, "STEAL_THRESHOLD strobes");
      reg_write(REG_STEAL_BURST, 32'd0);
      reg_write(REG_STEAL_BURST, 32'd1);
      expect_read(REG_STEAL_BURST, 32'd1, "STEAL_BURST");
      reg_write(REG_STEAL_BURST, 32'(HEAD_CACHE_DEPTH));
      reg_write(REG_STEAL_BURST, 32'(HEAD_CACHE_DEPTH + 1));
      reg_write(REG_STEAL_BURST, 32'd31);
      reg_write(REG_STEAL_BURST, 32'h25);
      reg_write(REG_STEAL_BURST, 32'd7, 4'h0);
      reg_write(REG_STEAL_BURST, 32'h700, 4'h2);
      expect_read(REG_STEAL_BURST, 32'(HEAD_CACHE_DEPTH), "STEAL_BURST range");
      reg_write(REG_COMMAND, 32'h0);
      reg_write(REG_COMMAND, 32'h2);
      reg_write(REG_COMMAND, 32'h0100_0000, 4'h8);
      expect_read(REG_COMMAND, 32'h0, "COMMAND");

      // read-only, unmapped and unaligned
      addresses = '{REG_ID, REG_STATUS, REG_POOL_STATUS, REG_POOL_STATUS + 12'h1C, REG_JOBS_SUBMITTED,
                    REG_JOBS_SUBMITTED + 12'h20, REG_ERR_CONFIG};
      foreach (addresses[i])
        reg_write(addresses[i], 32'h1);
      addresses = '{12'h018, 12'h01C, 12'h068, 12'h100, 12'h800, 12'hFFC, 12'h005, 12'h006, 12'h007, 12'h00A,
                    12'h043, 12'h011};
      foreach (addresses[i]) begin
        reg_write(addresses[i], 32'h1);
        reg_read(addresses[i], value);
      end
      expect_read(REG_ERR_CONFIG, 32'(csr.err_config), "ERR_CONFIG");
      $display("registers: %0d SLVERR answers counted", csr.err_config);

      // address and data apart, slow response takers
      axi_write_raw(REG_STEAL_THRESHOLD, 32'd99, 4'hF, 3, 4, write_result);
      expected = csr.write(REG_STEAL_THRESHOLD, 32'd99, 4'hF, command);
      if (write_result.resp != expected)
        bench_fail("write with late data answered wrongly");
      axi_read_raw(REG_STEAL_THRESHOLD, 5, read_result);
      if (read_result.data != 32'd99 || read_result.resp != RESP_OKAY)
        bench_fail($sformatf("slow read returned %h", read_result.data));

      // a write and a read of one register in one cycle
      fork
        axi_write_raw(REG_STEAL_THRESHOLD, 32'd77, 4'hF, 0, 0, write_result);
        axi_read_raw(REG_STEAL_THRESHOLD, 0, read_result);
      join
      expected = csr.write(REG_STEAL_THRESHOLD, 32'd77, 4'hF, command);
      if (read_result.data != 32'd77)
        bench_fail($sformatf("read beside a write returned %0d, expected the written 77", read_result.data));
      fork
        axi_write_raw(REG_STEAL_BURST, 32'd0, 4'hF, 0, 0, write_result);
        axi_read_raw(REG_STEAL_BURST, 0, read_result);
      join
      expected = csr.write(REG_STEAL_BURST, 32'd0, 4'hF, command);
      if (write_result.resp != RESP_SLVERR || read_result.data != 32'(HEAD_CACHE_DEPTH))
        bench_fail("refused write beside a read changed the register");
      expect_read(REG_ERR_CONFIG, 32'(csr.err_config), "ERR_CONFIG");

      // CLEAR_COUNTERS clears ERR_CONFIG too
      clear_counters_quiet();
      expect_read(REG_ERR_CONFIG, 32'h0, "ERR_CONFIG after CLEAR_COUNTERS");

      // counters and status read while traffic runs
      reg_write(REG_STEAL_THRESHOLD, 32'd8);
      reg_write(REG_STEAL_ENABLE, 32'hF0);
      previous = '{default: 0};
      set_ready(8'hFF, 70);
      put_feed_ready_phases(1);
      put_feed_mode(FEED_RANDOM);
      for (int round = 0; round < 40; round++) begin
        counter_e which;
        int p;
        which = counter_e'(round % CORE_COUNTERS);
        axi_read_raw(counter_address(which), 0, read_result);
        if (read_result.resp != RESP_OKAY)
          bench_fail("counter read under traffic answered SLVERR");
        if (read_result.data < previous[int'(which)])
          bench_fail($sformatf("%s went back from %0d to %0d", which.name(), previous[int'(which)], read_result.data));
        if (which != STEALS && longint'(read_result.data) > model.counter[int'(which)])
          bench_fail($sformatf("%s reads %0d, more than the %0d events at the ports", which.name(), read_result.data,
                               model.counter[int'(which)]));
        if (which == JOBS_DISPATCHED && longint'(read_result.data) <
            model.dispatched_until(read_result.request_edge - COUNTER_LAG) - model.dispatched_until(clear_hi + COUNTER_LAG))
          bench_fail($sformatf("JOBS_DISPATCHED reads %0d, fewer than dispatched before the read", read_result.data));
        previous[int'(which)] = read_result.data;
        p = round % POOLS;
        axi_read_raw(REG_POOL_STATUS + 12'(4 * p), 0, read_result);
        if (int'(read_result.data[8:0]) + int'(read_result.data[24:16]) > DEQUE_ENTRIES || read_result.data[15:9] != '0 ||
            read_result.data[31:25] != '0)
          bench_fail($sformatf("POOL_STATUS[%0d] reads %h under traffic", p, read_result.data));
        step(bench_rng.range(0, 40));
      end
      expect_read(REG_STATUS, 32'h1, "STATUS under traffic");
      put_feed_ready_phases(0);
      drain("registers");
      check_counters("registers", 0);
      check_empty("registers");
    endtask

    // the pool order checks of the model need pools that never steal
    task automatic random_configuration();
      bit [7:0] mask;
      int threshold [$];
      mask = bench_rng.next();
      mask[bench_rng.range(0, 3)] = 1'b0;
      mask[bench_rng.range(4, 7)] = 1'b0;
      threshold = '{0, 4, 16, 40};
      reg_write(REG_STEAL_ENABLE, 32'(mask));
      reg_write(REG_STEAL_THRESHOLD, 32'(threshold[bench_rng.range(0, 3)]));
      reg_write(REG_STEAL_BURST, 32'(bench_rng.range(1, HEAD_CACHE_DEPTH)));
    endtask

    task automatic random_traffic(input int cycles);
      axi_result_t result;
      longint stop;
      put_feed_ready_phases(1);
      put_feed_mode(FEED_RANDOM);
      stop = vif.cycle + cycles;
      while (vif.cycle < stop) begin
        step(bench_rng.range(50, 300));
        case (bench_rng.range(0, 5))
          0: reg_write(REG_STEAL_BURST, 32'(bench_rng.range(1, HEAD_CACHE_DEPTH)));
          1: reg_write(REG_STEAL_THRESHOLD, 32'(bench_rng.range(0, 3) * 8));
          2: begin
            axi_read_raw(counter_address(JOBS_DISPATCHED), 0, result);
            if (longint'(result.data) > model.counter[JOBS_DISPATCHED])
              bench_fail("JOBS_DISPATCHED passed the dispatches at the ports");
          end
          default: begin
            put_sub_idle_percent(bench_rng.range(0, 3) * 10);
            put_cpl_idle_percent(bench_rng.range(0, 3) * 10);
            put_feed_cpl_percent(bench_rng.range(10, 90));
          end
        endcase
      end
      put_feed_mode(FEED_OFF);
      put_feed_ready_phases(0);
      put_sub_idle_percent(0);
      put_cpl_idle_percent(0);
    endtask

    task automatic test_random();
      random_configuration();
      set_ready(8'hFF, 70);
      random_traffic(14000);
      drain("random drain", 40000);
      check_empty("random drain");
      check_counters("random drain", 0);
      $display("random: %0d jobs dispatched, %0d released, %0d order checks", model.dispatch_total, model.released_total,
               model.order_checks);
    endtask

    // a reset in mid-traffic, then an access on every port in the first cycle after it
    task automatic reset_mid_traffic(input bit core, input bit cfg);
      axi_result_t write_result;
      axi_result_t read_result;
      axi_result_t early_read;
      bit [63:0] job;
      longint fall;
      longint rise;
      bit [1:0] expected;
      bit command;
      random_configuration();
      set_ready(8'hFF, 70);
      random_traffic(1500);
      put_feed_mode(FEED_RANDOM);
      put_feed_ready_phases(1);
      step(bench_rng.range(1, 30));
      fork
        axi_read_raw(REG_STEAL_BURST, 2, early_read);
        begin
          step(bench_rng.range(0, 3));
          put_feed_mode(FEED_OFF);
          put_feed_ready_phases(0);
          apply_reset(core, cfg, reset_low_cycles(core, cfg), 1, fall, rise);
        end
      join
      if (cfg && !early_read.aborted && early_read.response_edge > fall + 6)
        bench_fail("a read was answered across the cfg reset");

      // the accesses offered in the first cycle after the reset ends
      job = first_job;
      fork
        take_write(write_result);
        begin
          take_read(read_result);
          if (core) begin
            if (read_result.resp != RESP_OKAY || read_result.data != 32'h0)
              bench_fail($sformatf("STATUS reads %h during the counter-word clear", read_result.data));
            axi_read_raw(counter_address(JOBS_DISPATCHED), 0, read_result);
            if (read_result.resp != RESP_OKAY || read_result.data != 32'h0)
              bench_fail($sformatf("JOBS_DISPATCHED reads %h during the counter-word clear", read_result.data));
          end
        end
        begin
          if (core)
            wait_core_ready(rise, "reset");
          if (cfg)
            wait_cfg_ready();
        end
      join
      if (write_result.aborted || write_result.resp != RESP_OKAY)
        bench_fail("first write after the reset failed");
      if (core && write_result.request_edge < core_ready_edge - 2)
        bench_fail($sformatf("write taken at edge %0d before the clear ended at %0d", write_result.request_edge,
                             core_ready_edge));
      expected = csr.write(REG_STEAL_THRESHOLD, 32'd24, 4'hF, command);
      if (!core && (read_result.data != ID_VALUE || read_result.resp != RESP_OKAY))
        bench_fail("first read after the reset failed");
      wait_dispatched(job, 300, "first job after the reset");
      wait_links_idle(300, "first completions after the reset");
      $display("reset: ports closed from edge %0d, reopened at edge %0d, first accesses served", fall + 4,
               core ? core_ready_edge : rise);
      if (cfg) begin
        expect_read(REG_STEAL_ENABLE, 32'(STEAL_ENABLE_RESET), "after the cfg reset");
        expect_read(REG_STEAL_BURST, 32'(STEAL_BURST_RESET), "after the cfg reset");
        expect_read(REG_STEAL_THRESHOLD, 32'd24, "after the cfg reset");
        expect_read(REG_ERR_CONFIG, 32'h0, "after the cfg reset");
      end
      if (core) begin
        settle(20);
        check_counters("after the core reset", 0);
      end
      random_configuration();
      set_ready(8'hFF, 70);
      random_traffic(1500);
      drain("after the reset", 40000);
      check_empty("after the reset");
      check_counters("after the reset", 0);
    endtask

    task automatic test_reset(input bit core, input bit cfg);
      reset_mid_traffic(core, cfg);
      reg_write(REG_STEAL_ENABLE, 32'hFF);
      put_feed_pools(8'hFF);
      put_feed_depth(2);
      set_ready(8'hFF, 100);
      put_feed_mode(FEED_STREAM);
      step(60);
      stream_clear(0, 0, 0);
      for (int parity = 0; parity < 2; parity++) begin
        if (toggle_parity != parity)
          stream_clear(0, 0, 0);
        stream_clear(-1, core, cfg);
        for (int offset = 0; offset < 18; offset++) begin
          if (toggle_parity != parity)
            stream_clear(0, 0, 0);
          stream_clear(offset, core, cfg);
        end
      end
      put_feed_mode(FEED_OFF);
      $display("clear crossing: %0d points, the counters show %0d clears and %0d points without one", clears_acted + clears_kept,
               clears_acted, clears_kept);
      $display("clear crossing: the reset fell %0d times in the first clk_core cycle of clk_cfg and %0d in the second",
               clear_phase_points[1], clear_phase_points[0]);
      if (clear_phase_points[0] == 0 || clear_phase_points[1] == 0)
        bench_fail("clear crossing: the reset fell in only one of the two clk_core cycles of clk_cfg");
      drain("clear crossing");
      check_empty("clear crossing");
      clear_counters_quiet();
      random_configuration();
      set_ready(8'hFF, 70);
      random_traffic(1000);
      drain("reset end", 40000);
      check_counters("reset end", 0);
    endtask

    virtual task automatic start();
      bench_start();
    endtask

    task automatic main();
      start();
      case (test_name)
        "workload": begin
          put_watchdog_limit(60000);
          test_workload();
        end
        "deque": begin
          put_watchdog_limit(60000);
          test_deque();
        end
        "steal": begin
          put_watchdog_limit(100000);
          test_steal();
        end
        "dependency": begin
          put_watchdog_limit(80000);
          test_dependency();
        end
        "errors": begin
          put_watchdog_limit(40000);
          test_errors();
        end
        "registers": begin
          put_watchdog_limit(40000);
          test_registers();
        end
        "reset_core": begin
          put_watchdog_limit(60000);
          test_reset(1, 0);
        end
        "reset_cfg": begin
          put_watchdog_limit(60000);
          test_reset(0, 1);
        end
        "reset_both": begin
          put_watchdog_limit(60000);
          test_reset(1, 1);
        end
        "random": begin
          put_watchdog_limit(80000);
          test_random();
        end
        default: run_more();
      endcase
      $display("test %s: %0d cycles, %0d jobs dispatched, completion ready checked idle in %0d cycles", test_name,
               vif.cycle, model.dispatch_total, ready_checks);
      $display("BENCH PASS");
      $finish(0);
    endtask


    virtual task automatic run_more();
      bench_fail($sformatf("unknown test %s", test_name));
    endtask

    function new(virtual wss_tb_if vif);
      this.vif = vif;
    endfunction

    task automatic run();
      void'($value$plusargs("period_ns=%f", period_ns));
      void'($value$plusargs("test=%s", test_name));
      void'($value$plusargs("seed=%d", seed));
      model = new();
      csr = new();
      stim = new(model, seed);
      bench_rng = new(seed * 7 + 3);
      fork
        cfg_monitor();
        watchdog();
        feeder();
      join_none
      main();
    endtask
  endclass

endpackage
