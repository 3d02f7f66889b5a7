module wss_csr_core
  import wss_pkg::POOLS;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  rst_cfg_at_core,
  input  logic                  scan_en,

  input  logic [POOLS-1:0]      steal_enable_cfg,
  input  logic [8:0]            steal_threshold_cfg,
  input  logic [4:0]            steal_burst_cfg,
  input  logic                  command_toggle,
  input  logic                  read_wait,
  input  logic [4:0]            read_address,
  output logic [31:0]           read_word,

  input  logic [POOLS-1:0][8:0] count,
  input  logic [POOLS-1:0][8:0] reservation,
  input  logic [1:0]            ev_jobs_submitted,
  input  logic [1:0]            ev_err_submit,
  input  logic [1:0]            ev_setups,
  input  logic [1:0]            ev_completions,
  input  logic [1:0]            ev_releases,
  input  logic [1:0]            ev_err_setup,
  input  logic [2:0]            ev_err_completion,
  input  logic [POOLS-1:0]      ev_dispatched,
  input  logic [3:0]            ev_steals,

  output logic [POOLS-1:0]      steal_enable,
  output logic [8:0]            steal_threshold,
  output logic [4:0]            steal_burst
);

  // configuration levels, one flop of clk_core
  always_ff @(posedge clk) begin
    steal_enable    <= steal_enable_cfg;
    steal_threshold <= steal_threshold_cfg;
    steal_burst     <= steal_burst_cfg;
  end

  // command toggle, copied without acting while either reset is active
  logic command_sample;
  logic command_seen;
  logic clear;

  always_ff @(posedge clk) begin
    command_sample <= command_toggle;
    command_seen   <= command_sample;
  end

  assign clear = (command_sample ^ command_seen) & ~rst & ~rst_cfg_at_core;

  // events, registered before they are added
  logic [1:0]       jobs_submitted;
  logic [1:0]       err_submit;
  logic [1:0]       setups;
  logic [1:0]       completions;
  logic [1:0]       releases;
  logic [1:0]       err_setup;
  logic [2:0]       err_completion;
  logic [POOLS-1:0] dispatched;
  logic [3:0]       steals;
  logic [3:0]       dispatched_total;

  always_ff @(posedge clk) begin
    if (rst) begin
      jobs_submitted <= '0;
      err_submit     <= '0;
      setups         <= '0;
      completions    <= '0;
      releases       <= '0;
      err_setup      <= '0;
      err_completion <= '0;
      dispatched     <= '0;
      steals         <= '0;
    end else begin
      jobs_submitted <= ev_jobs_submitted;
      err_submit     <= ev_err_submit;
      setups         <= ev_setups;
      completions    <= ev_completions;
      releases       <= ev_releases;
      err_setup      <= ev_err_setup;
      err_completion <= ev_err_completion;
      dispatched     <= ev_dispatched;
      steals         <= ev_steals;
    end
  end

  always_comb begin
    dispatched_total = '0;
    for (int p = 0; p < POOLS; p++) begin
      dispatched_total = dispatched_total + {3'b0, dispatched[p]};
    end
  end

  // counters in register order from JOBS_SUBMITTED
  logic [31:0] counter [9];

  wss_csr_counter #(
    .WIDTH (2)
  ) u_jobs_submitted (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .clear     (clear),
    .increment (jobs_submitted),
    .value     (counter[0])
  );

  wss_csr_counter #(
    .WIDTH (2)
  ) u_setups (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .clear     (clear),
    .increment (setups),
    .value     (counter[1])
  );

  wss_csr_counter #(
    .WIDTH (4)
  ) u_jobs_dispatched (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .clear     (clear),
    .increment (dispatched_total),
    .value     (counter[2])
  );

  wss_csr_counter #(
    .WIDTH (4)
  ) u_steals (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .clear     (clear),
    .increment (steals),
    .value     (counter[3])
  );

  wss_csr_counter #(
    .WIDTH (2)
  ) u_completions (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .clear     (clear),
    .increment (completions),
    .value     (counter[4])
  );

  wss_csr_counter #(
    .WIDTH (2)
  ) u_releases (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .clear     (clear),
    .increment (releases),
    .value     (counter[5])
  );

  wss_csr_counter #(
    .WIDTH (2)
  ) u_err_submit (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .clear     (clear),
    .increment (err_submit),
    .value     (counter[6])
  );

  wss_csr_counter #(
    .WIDTH (2)
  ) u_err_setup (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .clear     (clear),
    .increment (err_setup),
    .value     (counter[7])
  );

  wss_csr_counter #(
    .WIDTH (3)
  ) u_err_completion (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .clear     (clear),
    .increment (err_completion),
    .value     (counter[8])
  );

  // copy for clk_cfg, loaded at the first edge of a read and then held until clk_cfg has taken it
  logic [31:0] pool_status [POOLS];
  logic [31:0] selected;
  logic        frozen;

  for (genvar p = 0; p < POOLS; p++) begin : g_status
    assign pool_status[p] = {7'b0, reservation[p], 7'b0, count[p]};
  end

  always_comb begin
    selected = '0;
    if (read_address[4:3] == 2'b01) begin
      selected = pool_status[read_address[2:0]];
    end else if (read_address >= 5'h10 && read_address <= 5'h18) begin
      selected = counter[4'(read_address - 5'h10)];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      frozen    <= 1'b0;
      read_word <= '0;
    end else begin
      frozen <= read_wait;
      if (read_wait && !frozen) begin
        read_word <= selected;
      end
    end
  end

endmodule
