module wss_csr
  import wss_pkg::POOLS;
(
  input  logic                  clk_core,
  input  logic                  clk_cfg,
  input  logic                  rst_core,
  input  logic                  rst_cfg,
  input  logic                  rst_core_at_cfg,
  input  logic                  rst_cfg_at_core,
  input  logic                  scan_en,

  input  logic                  axi_awvalid,
  output logic                  axi_awready,
  input  logic [11:0]           axi_awaddr,
  input  logic                  axi_wvalid,
  output logic                  axi_wready,
  input  logic [31:0]           axi_wdata,
  input  logic [3:0]            axi_wstrb,
  output logic                  axi_bvalid,
  input  logic                  axi_bready,
  output logic [1:0]            axi_bresp,
  input  logic                  axi_arvalid,
  output logic                  axi_arready,
  input  logic [11:0]           axi_araddr,
  output logic                  axi_rvalid,
  input  logic                  axi_rready,
  output logic [31:0]           axi_rdata,
  output logic [1:0]            axi_rresp,

  input  logic                  clear_done,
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

  logic             core_up;
  logic [31:0]      read_word;
  logic             read_wait;
  logic [4:0]       read_address;
  logic [POOLS-1:0] steal_enable_cfg;
  logic [8:0]       steal_threshold_cfg;
  logic [4:0]       steal_burst_cfg;
  logic             command_toggle;

  // taken straight into clk_cfg flops, so that writes are held off within one clk_cfg cycle
  assign core_up = ~rst_core & clear_done;

  wss_csr_axi u_axi (
    .clk             (clk_cfg),
    .rst             (rst_cfg),
    .rst_core_at_cfg (rst_core_at_cfg),
    .core_up         (core_up),
    .axi_awvalid     (axi_awvalid),
    .axi_awready     (axi_awready),
    .axi_awaddr      (axi_awaddr),
    .axi_wvalid      (axi_wvalid),
    .axi_wready      (axi_wready),
    .axi_wdata       (axi_wdata),
    .axi_wstrb       (axi_wstrb),
    .axi_bvalid      (axi_bvalid),
    .axi_bready      (axi_bready),
    .axi_bresp       (axi_bresp),
    .axi_arvalid     (axi_arvalid),
    .axi_arready     (axi_arready),
    .axi_araddr      (axi_araddr),
    .axi_rvalid      (axi_rvalid),
    .axi_rready      (axi_rready),
    .axi_rdata       (axi_rdata),
    .axi_rresp       (axi_rresp),
    .read_word       (read_word),
    .read_wait       (read_wait),
    .read_address    (read_address),
    .steal_enable    (steal_enable_cfg),
    .steal_threshold (steal_threshold_cfg),
    .steal_burst     (steal_burst_cfg),
    .command_toggle  (command_toggle)
  );

  wss_csr_core u_core (
    .clk                 (clk_core),
    .rst                 (rst_core),
    .rst_cfg_at_core     (rst_cfg_at_core),
    .scan_en             (scan_en),
    .steal_enable_cfg    (steal_enable_cfg),
    .steal_threshold_cfg (steal_threshold_cfg),
    .steal_burst_cfg     (steal_burst_cfg),
    .command_toggle      (command_toggle),
    .read_wait           (read_wait),
    .read_address        (read_address),
    .read_word           (read_word),
    .count               (count),
    .reservation         (reservation),
    .ev_jobs_submitted   (ev_jobs_submitted),
    .ev_err_submit       (ev_err_submit),
    .ev_setups           (ev_setups),
    .ev_completions      (ev_completions),
    .ev_releases         (ev_releases),
    .ev_err_setup        (ev_err_setup),
    .ev_err_completion   (ev_err_completion),
    .ev_dispatched       (ev_dispatched),
    .ev_steals           (ev_steals),
    .steal_enable        (steal_enable),
    .steal_threshold     (steal_threshold),
    .steal_burst         (steal_burst)
  );

endmodule
