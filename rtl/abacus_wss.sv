module abacus_wss
  import wss_pkg::POOLS;
(
  input  logic         clk_core,
  input  logic         clk_cfg,
  input  logic         rst_core_n,
  input  logic         rst_cfg_n,

  input  logic         sub_valid,
  output logic         sub_ready,
  input  logic [127:0] sub_data,

  input  logic         cpl0_valid,
  output logic         cpl0_ready,
  input  logic [47:0]  cpl0_data,
  input  logic         cpl1_valid,
  output logic         cpl1_ready,
  input  logic [47:0]  cpl1_data,

  output logic [7:0]   disp_valid,
  input  logic [7:0]   disp_ready,
  output logic [511:0] disp_data,

  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [11:0]  axi_awaddr,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [11:0]  axi_araddr,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,

  input  logic         scan_en,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  // resets
  logic rst_core;
  logic rst_cfg;
  logic rst_core_at_cfg;
  logic rst_cfg_at_core;

  wss_reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_n     (rst_core_n),
    .test_mode (test_mode),
    .rst       (rst_core)
  );

  wss_reset_sync u_cfg_reset (
    .clk       (clk_cfg),
    .rst_n     (rst_cfg_n),
    .test_mode (test_mode),
    .rst       (rst_cfg)
  );

  // each domain sees the other's reset through one flop of its own clock
  always_ff @(posedge clk_cfg) begin
    rst_core_at_cfg <= rst_core;
  end

  always_ff @(posedge clk_core) begin
    rst_cfg_at_core <= rst_cfg;
  end

  // submission and dependency
  logic                   clear_done;
  logic [POOLS-1:0][8:0]  pool_load;
  logic [POOLS-1:0]       pool_bypass;
  logic [POOLS-1:0]       pool_bypass_two;
  logic [POOLS-1:0]       push_valid;
  logic [POOLS-1:0][63:0] push_desc;
  logic [POOLS-1:0]       push_ready;
  logic [POOLS-1:0]       reserve_inc;
  logic                   setup_valid;
  logic [7:0]             setup_word;
  logic [7:0]             setup_count;
  logic [55:0]            setup_successor;
  logic                   setup_ready;
  logic [POOLS-1:0]       release_valid;
  logic [POOLS-1:0][63:0] release_desc;
  logic [POOLS-1:0]       release_ready;
  logic [POOLS-1:0]       unreserve0;
  logic [POOLS-1:0]       unreserve1;

  // pools and stealing
  logic [POOLS-1:0][4:0]  allowance;
  logic [POOLS-1:0][8:0]  count;
  logic [POOLS-1:0][8:0]  reservation;
  logic [POOLS-1:0]       empty;
  logic [POOLS-1:0]       grant;
  logic [POOLS-1:0][2:0]  grant_thief;
  logic [POOLS-1:0]       steal_served;
  logic [POOLS-1:0]       steal_empty;
  logic [POOLS-1:0][63:0] steal_desc;
  logic [POOLS-1:0]       arrival_valid;
  logic [POOLS-1:0][63:0] arrival_desc;

  // configuration levels
  logic [POOLS-1:0]       steal_enable;
  logic [8:0]             steal_threshold;
  logic [4:0]             steal_burst;

  // events
  logic [1:0]             ev_jobs_submitted;
  logic [1:0]             ev_err_submit;
  logic [1:0]             ev_setups;
  logic [1:0]             ev_completions;
  logic [1:0]             ev_releases;
  logic [1:0]             ev_err_setup;
  logic [2:0]             ev_err_completion;
  logic [POOLS-1:0]       ev_dispatched;
  logic [3:0]             ev_steals;

  wss_submit u_submit (
    .clk               (clk_core),
    .rst               (rst_core),
    .scan_en           (scan_en),
    .sub_valid         (sub_valid),
    .sub_data          (sub_data),
    .sub_ready         (sub_ready),
    .clear_done        (clear_done),
    .pool_load         (pool_load),
    .pool_bypass       (pool_bypass),
    .pool_bypass_two   (pool_bypass_two),
    .push_valid        (push_valid),
    .push_desc         (push_desc),
    .push_ready        (push_ready),
    .reserve_inc       (reserve_inc),
    .setup_valid       (setup_valid),
    .setup_word        (setup_word),
    .setup_count       (setup_count),
    .setup_successor   (setup_successor),
    .setup_ready       (setup_ready),
    .ev_jobs_submitted (ev_jobs_submitted),
    .ev_err_submit     (ev_err_submit)
  );

  wss_dep u_dep (
    .clk               (clk_core),
    .rst               (rst_core),
    .scan_en           (scan_en),
    .cpl0_valid        (cpl0_valid),
    .cpl0_data         (cpl0_data),
    .cpl0_ready        (cpl0_ready),
    .cpl1_valid        (cpl1_valid),
    .cpl1_data         (cpl1_data),
    .cpl1_ready        (cpl1_ready),
    .setup_valid       (setup_valid),
    .setup_word        (setup_word),
    .setup_count       (setup_count),
    .setup_successor   (setup_successor),
    .setup_ready       (setup_ready),
    .release_valid     (release_valid),
    .release_desc      (release_desc),
    .release_ready     (release_ready),
    .unreserve0        (unreserve0),
    .unreserve1        (unreserve1),
    .clear_done        (clear_done),
    .ev_setups         (ev_setups),
    .ev_completions    (ev_completions),
    .ev_releases       (ev_releases),
    .ev_err_setup      (ev_err_setup),
    .ev_err_completion (ev_err_completion)
  );

  for (genvar p = 0; p < POOLS; p++) begin : g_pool
    wss_pool #(
      .POOL (p)
    ) u_pool (
      .clk           (clk_core),
      .rst           (rst_core),
      .scan_en       (scan_en),
      .push_valid    (push_valid[p]),
      .push_desc     (push_desc[p]),
      .push_ready    (push_ready[p]),
      .release_valid (release_valid[p]),
      .release_desc  (release_desc[p]),
      .release_ready (release_ready[p]),
      .arrival_valid (arrival_valid[p]),
      .arrival_desc  (arrival_desc[p]),
      .reserve_inc   (reserve_inc[p]),
      .unreserve0    (unreserve0[p]),
      .unreserve1    (unreserve1[p]),
      .allowance     (allowance[p]),
      .pool_load     (pool_load[p]),
      .pool_bypass   (pool_bypass[p]),
      .pool_bypass_two (pool_bypass_two[p]),
      .count         (count[p]),
      .reservation   (reservation[p]),
      .empty         (empty[p]),
      .grant         (grant[p]),
      .steal_served  (steal_served[p]),
      .steal_empty   (steal_empty[p]),
      .steal_desc    (steal_desc[p]),
      .disp_valid    (disp_valid[p]),
      .disp_data     (disp_data[64*p +: 64]),
      .disp_ready    (disp_ready[p]),
      .ev_dispatched (ev_dispatched[p])
    );
  end

  wss_steal u_steal (
    .clk             (clk_core),
    .rst             (rst_core),
    .scan_en         (scan_en),
    .steal_enable    (steal_enable),
    .steal_threshold (steal_threshold),
    .steal_burst     (steal_burst),
    .count           (count),
    .reservation     (reservation),
    .empty           (empty),
    .grant           (grant),
    .grant_thief     (grant_thief),
    .steal_served    (steal_served),
    .steal_empty     (steal_empty),
    .arrival_valid   (arrival_valid),
    .allowance       (allowance),
    .ev_steals       (ev_steals)
  );

  wss_xbar u_xbar (
    .clk           (clk_core),
    .rst           (rst_core),
    .scan_en       (scan_en),
    .load          (steal_served),
    .thief         (grant_thief),
    .desc          (steal_desc),
    .arrival_valid (arrival_valid),
    .arrival_desc  (arrival_desc)
  );

  wss_csr u_csr (
    .clk_core          (clk_core),
    .clk_cfg           (clk_cfg),
    .rst_core          (rst_core),
    .rst_cfg           (rst_cfg),
    .rst_core_at_cfg   (rst_core_at_cfg),
    .rst_cfg_at_core   (rst_cfg_at_core),
    .scan_en           (scan_en),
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

  // chains are stitched in the flow
  assign scan_out = '0;

endmodule
