module abacus_wss_tb;
  import wss_ref_pkg::*;
  import wss_bench_pkg::*;
  import wss_case_pkg::*;

  real period_ns = 1.176;
  wss_tb_if bus ();
  wss_bench bench;
  wss_case_bench cases;

  abacus_wss dut (
    .clk_core    (bus.clk_core),
    .clk_cfg     (bus.clk_cfg),
    .rst_core_n  (bus.rst_core_n),
    .rst_cfg_n   (bus.rst_cfg_n),
    .sub_valid   (bus.sub_valid),
    .sub_ready   (bus.sub_ready),
    .sub_data    (bus.sub_data),
    .cpl0_valid  (bus.cpl0_valid),
    .cpl0_ready  (bus.cpl0_ready),
    .cpl0_data   (bus.cpl0_data),
    .cpl1_valid  (bus.cpl1_valid),
    .cpl1_ready  (bus.cpl1_ready),
    .cpl1_data   (bus.cpl1_data),
    .disp_valid  (bus.disp_valid),
    .disp_ready  (bus.disp_ready),
    .disp_data   (bus.disp_data),
    .axi_awvalid (bus.axi_awvalid),
    .axi_awready (bus.axi_awready),
    .axi_awaddr  (bus.axi_awaddr),
    .axi_wvalid  (bus.axi_wvalid),
    .axi_wready  (bus.axi_wready),
    .axi_wdata   (bus.axi_wdata),
    .axi_wstrb   (bus.axi_wstrb),
    .axi_bvalid  (bus.axi_bvalid),
    .axi_bready  (bus.axi_bready),
    .axi_bresp   (bus.axi_bresp),
    .axi_arvalid (bus.axi_arvalid),
    .axi_arready (bus.axi_arready),
    .axi_araddr  (bus.axi_araddr),
    .axi_rvalid  (bus.axi_rvalid),
    .axi_rready  (bus.axi_rready),
    .axi_rdata   (bus.axi_rdata),
    .axi_rresp   (bus.axi_rresp),
    .scan_en     (bus.scan_en),
    .test_mode   (bus.test_mode),
    .scan_in     (bus.scan_in),
    .scan_out    (bus.scan_out)
  );

  // output flops before the first edge, to show that a run starts from a state other than all zeros
  initial begin : start_state
    #(period_ns * 0.1);
    bus.start_bits = $bits({bus.disp_valid, bus.disp_data, bus.axi_bvalid, bus.axi_bresp, bus.axi_rvalid, bus.axi_rresp,
                            bus.axi_rdata});
    bus.start_ones = $countones({bus.disp_valid, bus.disp_data, bus.axi_bvalid, bus.axi_bresp, bus.axi_rvalid, bus.axi_rresp,
                                 bus.axi_rdata});
    bus.start_sampled = 1;
  end

  // From a random start the block's own assertions see random state until the core reset has acted, so they
  // are held off until rst_core_n has been low at four clk_core edges.
  initial begin : assertion_hold
    string name;
    int low_edges;
    if ($value$plusargs("test=%s", name) && (name == "cases" || $test$plusargs("start_offset="))) begin
      $assertoff;
      low_edges = 0;
      while (low_edges < 4) begin
        @(posedge bus.clk_core);
        low_edges = bus.rst_core_n ? 0 : low_edges + 1;
      end
      #(period_ns * 0.5);
      $asserton;
    end
  end

  // clk_cfg rises with every odd clk_core edge
  initial begin : clocks
    void'($value$plusargs("period_ns=%f", period_ns));
    #(period_ns / 2.0);
    forever begin
      bus.cycle = bus.cycle + 1;
      bus.clk_core = 1'b1;
      bus.clk_cfg = bus.cycle[0];
      #(period_ns / 2.0);
      bus.clk_core = 1'b0;
      #(period_ns / 2.0);
    end
  end

  // the bench object decides the inputs; they change a quarter period after the edge,
  // and outputs are taken a tenth of a period before the next one
  initial begin : core_agent
    wait (bench != null);

    // The reset levels that the bench chose for time zero are applied here, before the first edge. The bench
    // writes no input through its virtual interface, because Verilator 5.046 then re-runs the logic behind the
    // reset pins on every interface write, including its own writes of the ready outputs, and the NBA region of
    // a --coverage-line build never converges.
    #(period_ns * 0.05);
    bus.rst_core_n = bench.drv_rst_core_n;
    bus.rst_cfg_n = bench.drv_rst_cfg_n;

    forever begin
      @(posedge bus.clk_core);
      if (bench.agent_on)
        bench.process_edge(bus.cycle);
      -> bench.edge_done;
      #(period_ns * 0.25);
      bench.drive_inputs();
      bus.rst_core_n = bench.drv_rst_core_n;
      bus.rst_cfg_n = bench.drv_rst_cfg_n;
      bus.sub_valid = bench.drv_sub_valid;
      bus.sub_data = bench.drv_sub_data;
      bus.cpl0_valid = bench.drv_cpl_valid[0];
      bus.cpl0_data = bench.drv_cpl_data[0];
      bus.cpl1_valid = bench.drv_cpl_valid[1];
      bus.cpl1_data = bench.drv_cpl_data[1];
      bus.disp_ready = bench.drv_disp_ready;
      #(period_ns * 0.65);
      bench.sample_outputs();
    end
  end

  // AXI master
  task automatic cfg_drive_point();
    @(posedge bus.clk_cfg);
    #(period_ns * 0.25);
  endtask

  task automatic cfg_sample_point();
    #(period_ns * 1.65);
  endtask

  // one transaction, from a drive point to a drive point
  task automatic axi_write_cycle(input axi_request_t request, output axi_result_t result);
    int waited;
    bit [11:0] address;
    bit [31:0] data;
    bit [3:0] strobe;
    address = request.address;
    data = request.data;
    strobe = request.strobe;
    result.resp = '0;
    result.data = '0;
    result.request_edge = -1;
    result.response_edge = -1;
    result.aborted = 0;
    bus.axi_awvalid = 1'b1;
    bus.axi_awaddr = address;
    waited = 0;
    forever begin
      if (waited >= request.data_delay) begin
        bus.axi_wvalid = 1'b1;
        bus.axi_wdata = data;
        bus.axi_wstrb = strobe;
      end
      cfg_sample_point();
      if (bus.axi_awready && bus.axi_wready) begin
        if (!bus.axi_wvalid)
          bench_fail("a write address was taken without its data");
        break;
      end
      if (!bus.rst_cfg_n) begin
        result.aborted = 1;
        break;
      end
      cfg_drive_point();
      waited++;
    end
    @(posedge bus.clk_cfg);
    if (!result.aborted)
      result.request_edge = bus.cycle;
    #(period_ns * 0.25);
    bus.axi_awvalid = 1'b0;
    bus.axi_awaddr = '0;
    bus.axi_wvalid = 1'b0;
    bus.axi_wdata = '0;
    bus.axi_wstrb = '0;
    if (result.aborted)
      return;
    repeat (request.response_wait) cfg_drive_point();
    bus.axi_bready = 1'b1;
    forever begin
      cfg_sample_point();
      if (bus.axi_bvalid) begin
        result.resp = bus.axi_bresp;
        break;
      end
      if (!bus.rst_cfg_n) begin
        result.aborted = 1;
        break;
      end
      cfg_drive_point();
    end
    @(posedge bus.clk_cfg);
    if (!result.aborted)
      result.response_edge = bus.cycle;
    #(period_ns * 0.25);
    bus.axi_bready = 1'b0;
  endtask

  task automatic axi_read_cycle(input axi_request_t request, output axi_result_t result);
    result.resp = '0;
    result.data = '0;
    result.request_edge = -1;
    result.response_edge = -1;
    result.aborted = 0;
    bus.axi_arvalid = 1'b1;
    bus.axi_araddr = request.address;
    forever begin
      cfg_sample_point();
      if (bus.axi_arready)
        break;
      if (!bus.rst_cfg_n) begin
        result.aborted = 1;
        break;
      end
      cfg_drive_point();
    end
    @(posedge bus.clk_cfg);
    if (!result.aborted)
      result.request_edge = bus.cycle;
    #(period_ns * 0.25);
    bus.axi_arvalid = 1'b0;
    bus.axi_araddr = '0;
    if (result.aborted)
      return;
    repeat (request.response_wait) cfg_drive_point();
    bus.axi_rready = 1'b1;
    forever begin
      cfg_sample_point();
      if (bus.axi_rvalid) begin
        result.resp = bus.axi_rresp;
        result.data = bus.axi_rdata;
        break;
      end
      if (!bus.rst_cfg_n) begin
        result.aborted = 1;
        break;
      end
      cfg_drive_point();
    end
    @(posedge bus.clk_cfg);
    if (!result.aborted)
      result.response_edge = bus.cycle;
    #(period_ns * 0.25);
    bus.axi_rready = 1'b0;
  endtask

  // AXI agents, one transaction at a time on each side
  initial begin : axi_write_agent
    axi_request_t request;
    axi_result_t result;
    wait (bench != null);
    forever begin
      cfg_drive_point();
      if (bench.write_requests.size() != 0) begin
        request = bench.write_requests.pop_front();
        axi_write_cycle(request, result);
        bench.write_results.push_back(result);
      end
    end
  end

  initial begin : axi_read_agent
    axi_request_t request;
    axi_result_t result;
    wait (bench != null);
    forever begin
      cfg_drive_point();
      if (bench.read_requests.size() != 0) begin
        request = bench.read_requests.pop_front();
        axi_read_cycle(request, result);
        bench.read_results.push_back(result);
      end
    end
  end


  initial begin : run
    cases = new(bus);
    bench = cases;
    bench.run();
  end

endmodule
