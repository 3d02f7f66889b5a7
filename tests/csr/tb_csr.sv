module tb_csr;
  import wss_pkg::*;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // clk_cfg rises on every second rising edge of clk_core
  logic clk_core = 1'b1;
  logic clk_cfg = 1'b1;
  always #1 clk_core = ~clk_core;
  always #2 clk_cfg = ~clk_cfg;

  logic rst_core_n = 1'b0;
  logic rst_cfg_n = 1'b0;
  logic rst_core;
  logic rst_cfg;
  logic rst_core_at_cfg;
  logic rst_cfg_at_core;

  wss_reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_n     (rst_core_n),
    .test_mode (1'b0),
    .rst       (rst_core)
  );

  wss_reset_sync u_cfg_reset (
    .clk       (clk_cfg),
    .rst_n     (rst_cfg_n),
    .test_mode (1'b0),
    .rst       (rst_cfg)
  );

  always_ff @(posedge clk_cfg) rst_core_at_cfg <= rst_core;
  always_ff @(posedge clk_core) rst_cfg_at_core <= rst_cfg;

  logic                  axi_awvalid = 1'b0;
  logic                  axi_awready;
  logic [11:0]           axi_awaddr = '0;
  logic                  axi_wvalid = 1'b0;
  logic                  axi_wready;
  logic [31:0]           axi_wdata = '0;
  logic [3:0]            axi_wstrb = '0;
  logic                  axi_bvalid;
  logic                  axi_bready = 1'b0;
  logic [1:0]            axi_bresp;
  logic                  axi_arvalid = 1'b0;
  logic                  axi_arready;
  logic [11:0]           axi_araddr = '0;
  logic                  axi_rvalid;
  logic                  axi_rready = 1'b0;
  logic [31:0]           axi_rdata;
  logic [1:0]            axi_rresp;

  logic                  clear_done = 1'b0;
  logic [POOLS-1:0][8:0] count = '0;
  logic [POOLS-1:0][8:0] reservation = '0;
  logic [1:0]            ev_jobs_submitted = '0;
  logic [1:0]            ev_err_submit = '0;
  logic [1:0]            ev_setups = '0;
  logic [1:0]            ev_completions = '0;
  logic [1:0]            ev_releases = '0;
  logic [1:0]            ev_err_setup = '0;
  logic [2:0]            ev_err_completion = '0;
  logic [POOLS-1:0]      ev_dispatched = '0;
  logic [3:0]            ev_steals = '0;
  logic [POOLS-1:0]      steal_enable;
  logic [8:0]            steal_threshold;
  logic [4:0]            steal_burst;

  wss_csr dut (
    .clk_core          (clk_core),
    .clk_cfg           (clk_cfg),
    .rst_core          (rst_core),
    .rst_cfg           (rst_cfg),
    .rst_core_at_cfg   (rst_core_at_cfg),
    .rst_cfg_at_core   (rst_cfg_at_core),
    .scan_en           (1'b0),
    .axi_awvalid       (axi_awvalid),
    .axi_awready       (axi_awready),
    .axi_awaddr        (axi_awaddr),
    .axi_wvalid        (axi_wvalid),
    .axi_wready        (axi_wready),
    .axi_wdata         (axi_wdata),
    .axi_wstrb         (axi_wstrb),
    .axi_bvalid        (axi_bvalid),
    .axi_bready        (axi_bready),
    .axi_bresp         (axi_bresp),
    .axi_arvalid       (axi_arvalid),
    .axi_arready       (axi_arready),
    .axi_araddr        (axi_araddr),
    .axi_rvalid        (axi_rvalid),
    .axi_rready        (axi_rready),
    .axi_rdata         (axi_rdata),
    .axi_rresp         (axi_rresp),
    .clear_done        (clear_done),
    .count             (count),
    .reservation       (reservation),
    .ev_jobs_submitted (ev_jobs_submitted),
    .ev_err_submit     (ev_err_submit),
    .ev_setups         (ev_setups),
    .ev_completions    (ev_completions),
    .ev_releases       (ev_releases),
    .ev_err_setup      (ev_err_setup),
    .ev_err_completion (ev_err_completion),
    .ev_dispatched     (ev_dispatched),
    .ev_steals         (ev_steals),
    .steal_enable      (steal_enable),
    .steal_threshold   (steal_threshold),
    .steal_burst       (steal_burst)
  );

  int errors = 0;
  int checks = 0;

  // reference counts in register order from JOBS_SUBMITTED
  longint expected [9];
  bit events_on = 0;

  function automatic int popcount8(logic [7:0] bits);
    int total = 0;
    for (int i = 0; i < 8; i++) total += int'(bits[i]);
    return total;
  endfunction

  // events change after each clk_core edge and are counted by the reference at the next
  always @(posedge clk_core) begin
    if (!rst_core) begin
      expected[0] += longint'(ev_jobs_submitted);
      expected[1] += longint'(ev_setups);
      expected[2] += longint'(popcount8(ev_dispatched));
      expected[3] += longint'(ev_steals);
      expected[4] += longint'(ev_completions);
      expected[5] += longint'(ev_releases);
      expected[6] += longint'(ev_err_submit);
      expected[7] += longint'(ev_err_setup);
      expected[8] += longint'(ev_err_completion);
    end
  end

  always @(negedge clk_core) begin
    if (events_on) begin
      ev_jobs_submitted = 2'($urandom_range(2));
      ev_setups = 2'($urandom_range(2));
      ev_dispatched = 8'($urandom);
      ev_steals = 4'($urandom_range(8));
      ev_completions = 2'($urandom_range(2));
      ev_releases = 2'($urandom_range(2));
      ev_err_submit = 2'($urandom_range(2));
      ev_err_setup = 2'($urandom_range(2));
      ev_err_completion = 3'($urandom_range(4));
    end else begin
      ev_jobs_submitted = '0;
      ev_setups = '0;
      ev_dispatched = '0;
      ev_steals = '0;
      ev_completions = '0;
      ev_releases = '0;
      ev_err_submit = '0;
      ev_err_setup = '0;
      ev_err_completion = '0;
    end
  end

  task automatic check(string what, logic [31:0] seen, logic [31:0] wanted);
    checks++;
    if (seen !== wanted) begin
      $display("%t %s: read %h, expected %h", $time, what, seen, wanted);
      errors++;
    end
  endtask

  task automatic write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe, output logic [1:0] response);
    @(negedge clk_cfg);
    axi_awvalid = 1'b1;
    axi_awaddr = address;
    axi_wvalid = 1'b1;
    axi_wdata = data;
    axi_wstrb = strobe;
    axi_bready = 1'b1;
    while (!(axi_awready && axi_wready)) @(negedge clk_cfg);
    @(negedge clk_cfg);
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    while (!axi_bvalid) @(negedge clk_cfg);
    response = axi_bresp;
    @(negedge clk_cfg);
    axi_bready = 1'b0;
  endtask

  task automatic read(logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    @(negedge clk_cfg);
    axi_arvalid = 1'b1;
    axi_araddr = address;
    axi_rready = 1'b1;
    while (!axi_arready) @(negedge clk_cfg);
    @(negedge clk_cfg);
    axi_arvalid = 1'b0;
    while (!axi_rvalid) @(negedge clk_cfg);
    data = axi_rdata;
    response = axi_rresp;
    @(negedge clk_cfg);
    axi_rready = 1'b0;
  endtask

  task automatic expect_write(string what, logic [11:0] address, logic [31:0] data, logic [3:0] strobe, logic [1:0] wanted);
    logic [1:0] response;
    write(address, data, strobe, response);
    check({what, " response"}, 32'(response), 32'(wanted));
  endtask

  task automatic expect_read(string what, logic [11:0] address, logic [31:0] wanted, logic [1:0] wanted_response);
    logic [31:0] data;
    logic [1:0] response;
    read(address, data, response);
    check(what, data, wanted);
    check({what, " response"}, 32'(response), 32'(wanted_response));
  endtask

  // quiet the events, then compare every counter with the reference
  task automatic check_counters(string what);
    events_on = 0;
    repeat (4) @(negedge clk_core);
    for (int i = 0; i < 9; i++) begin
      expect_read($sformatf("%s counter %0d", what, i), 12'h040 + 12'(4 * i), 32'(expected[i]), OKAY);
    end
  endtask

  task automatic clear_reference();
    for (int i = 0; i < 9; i++) expected[i] = 0;
  endtask

  initial begin
    clear_reference();
    repeat (10) @(negedge clk_core);
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
    repeat (6) @(negedge clk_core);

    // reset values, clk_core still clearing
    expect_read("ID", 12'h000, 32'h5753_0001 + 32'(HEAD_CACHE_DEPTH) * 32'h100, OKAY);
    expect_read("STEAL_ENABLE", 12'h004, 32'h0000_00ff, OKAY);
    expect_read("STEAL_THRESHOLD", 12'h008, 32'd16, OKAY);
    expect_read("STEAL_BURST", 12'h00c, 32'(HEAD_CACHE_DEPTH), OKAY);
    expect_read("STATUS before clear", 12'h014, 32'd0, OKAY);

    // a write waits for the counter-word clear
    fork
      expect_write("held write", 12'h008, 32'd40, 4'hf, OKAY);
      begin
        repeat (20) begin
          @(negedge clk_cfg);
          if (axi_awready) begin
            $display("awready high before the clear finished");
            errors++;
          end
        end
        clear_done = 1'b1;
      end
    join
    expect_read("STATUS", 12'h014, 32'd1, OKAY);
    expect_read("STEAL_THRESHOLD written", 12'h008, 32'd40, OKAY);
    repeat (2) @(negedge clk_core);
    check("threshold level in clk_core", 32'(steal_threshold), 32'd40);

    // configuration writes and their checks
    expect_write("threshold 256", 12'h008, 32'd256, 4'hf, OKAY);
    expect_write("threshold 257", 12'h008, 32'd257, 4'hf, SLVERR);
    expect_write("threshold reserved bit", 12'h008, 32'h0000_0400, 4'hf, SLVERR);
    expect_write("threshold low byte over 256", 12'h008, 32'h0000_0001, 4'h1, SLVERR);
    expect_write("threshold 16", 12'h008, 32'd16, 4'hf, OKAY);
    expect_write("threshold reserved bit without strobe", 12'h008, 32'h0100_0005, 4'h1, OKAY);
    expect_read("threshold low byte", 12'h008, 32'd5, OKAY);
    expect_write("threshold high byte only", 12'h008, 32'h0000_0000, 4'h2, OKAY);
    expect_read("threshold after byte write", 12'h008, 32'd5, OKAY);
    expect_write("threshold merged too large", 12'h008, 32'h0000_0100, 4'h2, SLVERR);
    expect_write("burst 0", 12'h00c, 32'd0, 4'hf, SLVERR);
    expect_write("burst above depth", 12'h00c, 32'(HEAD_CACHE_DEPTH + 1), 4'hf, SLVERR);
    expect_write("burst 3", 12'h00c, 32'd3, 4'hf, OKAY);
    expect_write("no strobe", 12'h00c, 32'd0, 4'h0, OKAY);
    expect_read("burst kept", 12'h00c, 32'd3, OKAY);
    expect_write("enable", 12'h004, 32'h0000_005a, 4'hf, OKAY);
    expect_write("enable reserved", 12'h004, 32'h0000_015a, 4'hf, SLVERR);
    expect_write("read-only ID", 12'h000, 32'd0, 4'hf, SLVERR);
    expect_write("read-only counter", 12'h040, 32'd0, 4'hf, SLVERR);
    expect_write("unaligned", 12'h005, 32'd0, 4'hf, SLVERR);
    expect_write("hole", 12'h018, 32'd0, 4'hf, SLVERR);
    expect_write("command reserved", 12'h010, 32'h0000_0002, 4'hf, SLVERR);
    expect_read("hole read", 12'h01c, 32'd0, SLVERR);
    expect_read("beyond the map", 12'h068, 32'd0, SLVERR);
    expect_read("far beyond the map", 12'h840, 32'd0, SLVERR);
    expect_read("unaligned read", 12'h042, 32'd0, SLVERR);
    expect_read("COMMAND", 12'h010, 32'd0, OKAY);
    expect_read("ERR_CONFIG", 12'h064, 32'd16, OKAY);
    repeat (2) @(negedge clk_core);
    check("enable level in clk_core", 32'(steal_enable), 32'h5a);
    check("burst level in clk_core", 32'(steal_burst), 32'd3);

    // pool status
    for (int p = 0; p < POOLS; p++) begin
      count[p] = 9'(17 * p + 3);
      reservation[p] = 9'(256 - 5 * p);
    end
    for (int p = 0; p < POOLS; p++) begin
      expect_read($sformatf("POOL_STATUS[%0d]", p), 12'h020 + 12'(4 * p), {7'b0, reservation[p], 7'b0, count[p]}, OKAY);
    end

    // event counters at full rate
    events_on = 1;
    repeat (500) @(negedge clk_core);
    check_counters("after traffic");

    // the clear acts, and events after it are counted
    expect_write("clear", 12'h010, 32'd1, 4'hf, OKAY);
    repeat (4) @(negedge clk_core);
    clear_reference();
    check_counters("after clear");
    expect_read("ERR_CONFIG cleared", 12'h064, 32'd0, OKAY);
    events_on = 1;
    repeat (300) @(negedge clk_core);
    check_counters("counting again");

    // cfg reset alone after an odd number of commands: no command, configuration back to reset values
    events_on = 1;
    repeat (100) @(negedge clk_core);
    @(negedge clk_cfg);
    rst_cfg_n = 1'b0;
    repeat (4) @(negedge clk_cfg);
    rst_cfg_n = 1'b1;
    repeat (50) @(negedge clk_core);
    check_counters("after cfg reset");
    expect_read("threshold after cfg reset", 12'h008, 32'd16, OKAY);
    expect_read("ERR_CONFIG after cfg reset", 12'h064, 32'd0, OKAY);

    // core reset alone: counters cleared, no command afterwards, writes held until the clear
    events_on = 1;
    repeat (100) @(negedge clk_core);
    @(negedge clk_core);
    rst_core_n = 1'b0;
    clear_done = 1'b0;
    events_on = 0;
    repeat (8) @(negedge clk_core);
    rst_core_n = 1'b1;
    clear_reference();
    expect_read("counter in core reset", 12'h044, 32'd0, OKAY);
    repeat (20) @(negedge clk_core);
    clear_done = 1'b1;
    repeat (4) @(negedge clk_core);
    events_on = 1;
    repeat (200) @(negedge clk_core);
    check_counters("after core reset");

    // second clear, from the other command parity
    expect_write("second clear", 12'h010, 32'd1, 4'hf, OKAY);
    repeat (4) @(negedge clk_core);
    clear_reference();
    check_counters("after second clear");

    // a read with traffic returns a value between the reference before the read and after it
    begin
      logic [31:0] data;
      logic [1:0] response;
      longint low;
      longint high;
      events_on = 1;
      repeat (50) @(negedge clk_core);
      for (int n = 0; n < 20; n++) begin
        low = expected[2];
        read(12'h048, data, response);
        high = expected[2];
        checks++;
        if (longint'(data) < low || longint'(data) > high) begin
          $display("dispatched read %0d outside %0d to %0d", data, low, high);
          errors++;
        end
      end
    end

    if (errors == 0) begin
      $display("CSR PASS %0d checks", checks);
      $finish;
    end else begin
      $display("CSR FAIL %0d of %0d checks", errors, checks);
      $fatal(1);
    end
  end

  initial begin
    #200000;
    $display("CSR FAIL watchdog");
    $fatal(1);
  end

endmodule
