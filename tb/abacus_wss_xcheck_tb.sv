`timescale 1ns/1ps

module abacus_wss_xcheck_tb;

  real period_ns;
  integer cycle;
  integer checks;
  reg judging;
  reg watching;
  integer release_errors;
  integer slot;
  integer word;
  integer pool;
  integer index;
  integer taken_edge;
  integer waited;
  integer on_time;
  reg [63:0] successor [0:63];
  integer release_pool [0:63];
  integer release_edge [0:63];
  integer seen_edge [0:63];
  reg reported [0:63];

  reg clk_core;
  reg clk_cfg;
  reg rst_core_n;
  reg rst_cfg_n;
  reg sub_valid;
  wire sub_ready;
  reg [127:0] sub_data;
  reg cpl0_valid;
  wire cpl0_ready;
  reg [47:0] cpl0_data;
  reg cpl1_valid;
  wire cpl1_ready;
  reg [47:0] cpl1_data;
  wire [7:0] disp_valid;
  reg [7:0] disp_ready;
  wire [511:0] disp_data;
  reg axi_awvalid;
  wire axi_awready;
  reg [11:0] axi_awaddr;
  reg axi_wvalid;
  wire axi_wready;
  reg [31:0] axi_wdata;
  reg [3:0] axi_wstrb;
  wire axi_bvalid;
  reg axi_bready;
  wire [1:0] axi_bresp;
  reg axi_arvalid;
  wire axi_arready;
  reg [11:0] axi_araddr;
  wire axi_rvalid;
  reg axi_rready;
  wire [31:0] axi_rdata;
  wire [1:0] axi_rresp;
  reg scan_en;
  reg test_mode;
  reg [15:0] scan_in;
  wire [15:0] scan_out;

  abacus_wss dut (
    .clk_core    (clk_core),
    .clk_cfg     (clk_cfg),
    .rst_core_n  (rst_core_n),
    .rst_cfg_n   (rst_cfg_n),
    .sub_valid   (sub_valid),
    .sub_ready   (sub_ready),
    .sub_data    (sub_data),
    .cpl0_valid  (cpl0_valid),
    .cpl0_ready  (cpl0_ready),
    .cpl0_data   (cpl0_data),
    .cpl1_valid  (cpl1_valid),
    .cpl1_ready  (cpl1_ready),
    .cpl1_data   (cpl1_data),
    .disp_valid  (disp_valid),
    .disp_ready  (disp_ready),
    .disp_data   (disp_data),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awaddr  (axi_awaddr),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_bresp   (axi_bresp),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_araddr  (axi_araddr),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  initial begin
    period_ns = 1.176;
    if ($value$plusargs("period_ns=%f", period_ns))
      ;
    cycle = 0;
    clk_core = 1'b0;
    clk_cfg = 1'b0;
    #(period_ns / 2.0);
    forever begin
      cycle = cycle + 1;
      clk_core = 1'b1;
      clk_cfg = cycle[0];
      #(period_ns / 2.0);
      clk_core = 1'b0;
      #(period_ns / 2.0);
    end
  end

  task fail(input [8*80-1:0] what);
    begin
      $display("XCHECK FAIL %0s at clk_core edge %0d", what, cycle);
      $fatal(1, "unknown control output");
    end
  endtask

  // control outputs taken a tenth of a period before each edge
  always @(posedge clk_core) begin
    #(period_ns * 0.9);
    if (judging) begin
      checks = checks + 1;
      if ((^{sub_ready, cpl0_ready, cpl1_ready}) === 1'bx)
        fail("sub_ready or cpl_ready unknown");
      if ((^disp_valid) === 1'bx)
        fail("disp_valid unknown");
      if ((^{axi_awready, axi_wready, axi_arready}) === 1'bx)
        fail("axi ready unknown");
      if ((^{axi_bvalid, axi_bresp, axi_rvalid, axi_rresp}) === 1'bx)
        fail("axi response unknown");
    end
  end

  // released successors, each on its port within 6 cycles of its completion
  always @(posedge clk_core) begin
    #(period_ns * 0.9);
    if (watching)
      for (slot = 0; slot < 64; slot = slot + 1)
        if (release_edge[slot] >= 0 && seen_edge[slot] < 0) begin
          if (disp_valid[release_pool[slot]] === 1'b1 && disp_data[64 * release_pool[slot] +: 64] === successor[slot])
            seen_edge[slot] = cycle + 1;
          if (!reported[slot] && (seen_edge[slot] < 0 ? cycle + 1 : seen_edge[slot]) - release_edge[slot] > 6) begin
            reported[slot] = 1'b1;
            release_errors = release_errors + 1;
            $display("XCHECK FAIL successor of word %0d not on disp port %0d within 6 cycles of its completion at clk_core edge %0d",
                     slot, release_pool[slot], release_edge[slot]);
          end
        end
  end

  task core_step;
    begin
      @(posedge clk_core);
      #(period_ns * 0.25);
    end
  endtask

  task submit(input [127:0] beat);
    begin
      sub_valid = 1'b1;
      sub_data = beat;
      #(period_ns * 0.65);
      while (sub_ready !== 1'b1) begin
        core_step;
        #(period_ns * 0.65);
      end
      core_step;
      sub_valid = 1'b0;
      sub_data = 128'd0;
    end
  endtask

  task complete(input [47:0] word);
    begin
      cpl0_valid = 1'b1;
      cpl0_data = word;
      #(period_ns * 0.65);
      while (cpl0_ready !== 1'b1) begin
        core_step;
        #(period_ns * 0.65);
      end
      core_step;
      cpl0_valid = 1'b0;
      cpl0_data = 48'd0;
    end
  endtask

  // a completion on link 0 that is given up after limit cycles; edge_number is then -1
  task complete_within(input [47:0] data, input integer limit, output integer edge_number);
    integer held;
    begin
      edge_number = -1;
      held = 0;
      cpl0_valid = 1'b1;
      cpl0_data = data;
      #(period_ns * 0.65);
      while (cpl0_ready !== 1'b1 && held < limit) begin
        core_step;
        held = held + 1;
        #(period_ns * 0.65);
      end
      if (cpl0_ready === 1'b1) begin
        core_step;
        edge_number = cycle;
        cpl0_valid = 1'b0;
        cpl0_data = 48'd0;
      end
    end
  endtask

  task cfg_step;
    begin
      @(posedge clk_cfg);
      #(period_ns * 0.25);
    end
  endtask

  task axi_write(input [11:0] address, input [31:0] data);
    begin
      cfg_step;
      axi_awvalid = 1'b1;
      axi_awaddr = address;
      axi_wvalid = 1'b1;
      axi_wdata = data;
      axi_wstrb = 4'hF;
      #(period_ns * 1.65);
      while (axi_awready !== 1'b1) begin
        cfg_step;
        #(period_ns * 1.65);
      end
      cfg_step;
      axi_awvalid = 1'b0;
      axi_wvalid = 1'b0;
      axi_bready = 1'b1;
      #(period_ns * 1.65);
      while (axi_bvalid !== 1'b1) begin
        cfg_step;
        #(period_ns * 1.65);
      end
      cfg_step;
      axi_bready = 1'b0;
    end
  endtask

  task axi_read(input [11:0] address);
    begin
      cfg_step;
      axi_arvalid = 1'b1;
      axi_araddr = address;
      #(period_ns * 1.65);
      while (axi_arready !== 1'b1) begin
        cfg_step;
        #(period_ns * 1.65);
      end
      cfg_step;
      axi_arvalid = 1'b0;
      axi_rready = 1'b1;
      #(period_ns * 1.65);
      while (axi_rvalid !== 1'b1) begin
        cfg_step;
        #(period_ns * 1.65);
      end
      if ((^axi_rdata) === 1'bx)
        fail("axi_rdata unknown");
      cfg_step;
      axi_rready = 1'b0;
    end
  endtask

  initial begin
    judging = 1'b0;
    watching = 1'b0;
    release_errors = 0;
    checks = 0;
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    sub_valid = 1'b0;
    sub_data = 128'd0;
    cpl0_valid = 1'b0;
    cpl0_data = 48'd0;
    cpl1_valid = 1'b0;
    cpl1_data = 48'd0;
    disp_ready = 8'h00;
    axi_awvalid = 1'b0;
    axi_awaddr = 12'd0;
    axi_wvalid = 1'b0;
    axi_wdata = 32'd0;
    axi_wstrb = 4'd0;
    axi_bready = 1'b0;
    axi_arvalid = 1'b0;
    axi_araddr = 12'd0;
    axi_rready = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 16'd0;

    // both synchronizers and the crossing flops have acted by the fourteenth edge
    repeat (14) core_step;
    judging = 1'b1;
    repeat (2) core_step;
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
    repeat (150) core_step;

    // jobs, a set-up and its release, errors, registers
    disp_ready = 8'hFF;
    submit({2'b01, 3'd1, 59'h11, 2'b01, 3'd0, 59'h10});
    submit({2'b01, 3'd5, 6'd0, 53'h77, 2'b10, 8'd9, 8'd2, 46'd0});
    submit({2'b01, 3'd7, 59'h13, 2'b11, 62'd0});
    repeat (20) core_step;
    complete({8'd9, 8'd1, 32'd0});
    complete({8'd9, 8'd1, 32'd0});
    complete({8'd9, 8'd1, 32'd1});
    axi_write(12'h008, 32'd20);
    axi_read(12'h000);
    axi_read(12'h040);
    axi_write(12'h018, 32'd1);
    disp_ready = 8'h0F;
    repeat (4) submit({2'b01, 3'd6, 59'h20, 2'b01, 3'd2, 59'h21});
    repeat (40) core_step;

    // each reset in mid-traffic
    rst_cfg_n = 1'b0;
    repeat (8) core_step;
    rst_cfg_n = 1'b1;
    axi_read(12'h008);
    rst_core_n = 1'b0;
    repeat (8) core_step;
    rst_core_n = 1'b1;
    disp_ready = 8'hFF;
    submit({2'b01, 3'd4, 59'h30, 2'b01, 3'd3, 59'h31});
    axi_read(12'h014);
    repeat (40) core_step;

    // releases into every pool, twenty of them for pool 2
    axi_write(12'h004, 32'd0);
    disp_ready = 8'hFF;
    for (word = 0; word < 64; word = word + 1) begin
      release_edge[word] = -1;
      seen_edge[word] = -1;
      reported[word] = 1'b0;
    end
    watching = 1'b1;
    for (word = 10; word < 51; word = word + 1) begin
      pool = word < 30 ? 2 : (word - 30) % 7;
      if (word >= 30 && pool >= 2)
        pool = pool + 1;
      release_pool[word] = pool;
      successor[word] = {2'b01, pool[2:0], 6'd0, 45'h5A5, word[7:0]};
      submit({successor[word], 2'b10, word[7:0], 8'd1, 46'd0});
    end

    // the set-ups are ordered once a job from a later beat has left its port
    submit({64'd0, 2'b01, 3'd0, 59'h51});
    waited = 0;
    while (!(disp_valid[0] === 1'b1 && disp_data[63:0] === {2'b01, 3'd0, 59'h51}) && waited < 20) begin
      core_step;
      waited = waited + 1;
    end
    core_step;
    if (waited == 20) begin
      release_errors = release_errors + 1;
      $display("XCHECK FAIL job after the set-ups not on disp port 0 within 20 cycles");
    end

    // the other pools first, then pool 2
    index = 0;
    taken_edge = 0;
    while (index < 41 && taken_edge >= 0) begin
      word = index < 21 ? 30 + index : index - 11;
      complete_within({word[7:0], 8'd1, 32'd0}, 40, taken_edge);
      if (taken_edge < 0) begin
        release_errors = release_errors + 1;
        $display("XCHECK FAIL completion for word %0d not taken within 40 cycles, after %0d completions", word, index);
      end
      else
        release_edge[word] = taken_edge;
      index = index + 1;
    end
    repeat (10) core_step;
    watching = 1'b0;
    on_time = 0;
    for (word = 10; word < 51; word = word + 1)
      if (seen_edge[word] >= 0 && seen_edge[word] - release_edge[word] <= 6)
        on_time = on_time + 1;
    $display("xcheck: %0d of 41 successors on their ports within 6 cycles of their completions", on_time);

    $display("xcheck: %0d samples of the control outputs, none unknown", checks);
    if (release_errors == 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL %0d release checks", release_errors);
    $finish;
  end

endmodule
