module wss_csr_axi
  import wss_pkg::POOLS;
  import wss_pkg::HEAD_CACHE_DEPTH;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             rst_core_at_cfg,
  input  logic             core_up,

  input  logic             axi_awvalid,
  output logic             axi_awready,
  input  logic [11:0]      axi_awaddr,
  input  logic             axi_wvalid,
  output logic             axi_wready,
  input  logic [31:0]      axi_wdata,
  input  logic [3:0]       axi_wstrb,
  output logic             axi_bvalid,
  input  logic             axi_bready,
  output logic [1:0]       axi_bresp,
  input  logic             axi_arvalid,
  output logic             axi_arready,
  input  logic [11:0]      axi_araddr,
  output logic             axi_rvalid,
  input  logic             axi_rready,
  output logic [31:0]      axi_rdata,
  output logic [1:0]       axi_rresp,

  input  logic [31:0]      read_word,
  output logic             read_wait,
  output logic [4:0]       read_address,
  output logic [POOLS-1:0] steal_enable,
  output logic [8:0]       steal_threshold,
  output logic [4:0]       steal_burst,
  output logic             command_toggle
);

  localparam logic [1:0]  OKAY = 2'b00;
  localparam logic [1:0]  SLVERR = 2'b10;
  localparam logic [31:0] ID_VALUE = {16'h5753, 8'(HEAD_CACHE_DEPTH), 8'h01};

  // word addresses, bits 6:2 of the byte address
  localparam logic [4:0] ADDR_ID = 5'h00;
  localparam logic [4:0] ADDR_STEAL_ENABLE = 5'h01;
  localparam logic [4:0] ADDR_STEAL_THRESHOLD = 5'h02;
  localparam logic [4:0] ADDR_STEAL_BURST = 5'h03;
  localparam logic [4:0] ADDR_COMMAND = 5'h04;
  localparam logic [4:0] ADDR_STATUS = 5'h05;
  localparam logic [4:0] ADDR_POOL_STATUS = 5'h08;
  localparam logic [4:0] ADDR_ERR_CONFIG = 5'h19;

  logic        awready_held;
  logic        arready_held;
  logic        core_ready;
  logic        read_error;
  logic [31:0] err_config;

  logic        idle;
  logic        write_waiting;
  logic        write_transfer;
  logic        read_transfer;

  // one transaction at a time, a waiting write ahead of a read
  assign idle           = ~awready_held & ~arready_held & ~axi_bvalid & ~read_wait & ~axi_rvalid;
  assign write_waiting  = axi_awvalid & axi_wvalid & core_up;
  assign write_transfer = awready_held & axi_awvalid & axi_wvalid;
  assign read_transfer  = arready_held & axi_arvalid;

  assign axi_awready = awready_held & ~rst;
  assign axi_wready  = awready_held & ~rst;
  assign axi_arready = arready_held & ~rst;

  // write checks
  logic [4:0]  write_word;
  logic        write_aligned;
  logic        write_known;
  logic        write_allowed;
  logic [31:0] strobe_mask;
  logic [31:0] defined_mask;
  logic [8:0]  current;
  logic [8:0]  merged;
  logic        reserved_hit;
  logic        value_bad;
  logic        write_error;
  logic        clear_command;

  assign write_word    = axi_awaddr[6:2];
  assign write_aligned = axi_awaddr[1:0] == 2'b00;
  assign write_known   = axi_awaddr[11:7] == 5'b0 && (write_word <= ADDR_STATUS || (write_word >= ADDR_POOL_STATUS && write_word <= ADDR_ERR_CONFIG));
  assign write_allowed = write_word >= ADDR_STEAL_ENABLE && write_word <= ADDR_COMMAND;

  assign strobe_mask = {{8{axi_wstrb[3]}}, {8{axi_wstrb[2]}}, {8{axi_wstrb[1]}}, {8{axi_wstrb[0]}}};

  always_comb begin
    defined_mask = '0;
    current      = '0;
    case (write_word)
      ADDR_STEAL_ENABLE: begin
        defined_mask = 32'h0000_00ff;
        current      = {1'b0, steal_enable};
      end
      ADDR_STEAL_THRESHOLD: begin
        defined_mask = 32'h0000_01ff;
        current      = steal_threshold;
      end
      ADDR_STEAL_BURST: begin
        defined_mask = 32'h0000_001f;
        current      = {4'b0, steal_burst};
      end
      ADDR_COMMAND: begin
        defined_mask = 32'h0000_0001;
      end
      default: begin
        defined_mask = '0;
      end
    endcase
  end

  assign merged       = (current & ~strobe_mask[8:0]) | (axi_wdata[8:0] & strobe_mask[8:0]);
  assign reserved_hit = |(axi_wdata & strobe_mask & ~defined_mask);

  always_comb begin
    case (write_word)
      ADDR_STEAL_THRESHOLD: value_bad = merged[8:0] > 9'd256;
      ADDR_STEAL_BURST: value_bad = merged[4:0] == 5'd0 || merged[4:0] > 5'(HEAD_CACHE_DEPTH);
      default: value_bad = 1'b0;
    endcase
  end

  assign write_error   = ~write_aligned | ~write_known | ~write_allowed | reserved_hit | value_bad;
  assign clear_command = write_transfer & ~write_error & (write_word == ADDR_COMMAND) & merged[0];

  // read checks on the address taken at the read transfer
  logic [31:0] read_value;
  logic        read_aligned;
  logic        read_known;

  assign read_aligned = axi_araddr[1:0] == 2'b00;
  assign read_known   = axi_araddr[11:7] == 5'b0 && (axi_araddr[6:2] <= ADDR_STATUS || (axi_araddr[6:2] >= ADDR_POOL_STATUS && axi_araddr[6:2] <= ADDR_ERR_CONFIG));

  always_comb begin
    case (read_address)
      ADDR_ID: read_value = ID_VALUE;
      ADDR_STEAL_ENABLE: read_value = {24'b0, steal_enable};
      ADDR_STEAL_THRESHOLD: read_value = {23'b0, steal_threshold};
      ADDR_STEAL_BURST: read_value = {27'b0, steal_burst};
      ADDR_COMMAND: read_value = 32'b0;
      ADDR_STATUS: read_value = {31'b0, core_ready};
      ADDR_ERR_CONFIG: read_value = err_config;
      default: read_value = rst_core_at_cfg ? 32'b0 : read_word;
    endcase
  end

  // handshake
  always_ff @(posedge clk) begin
    if (rst) begin
      awready_held <= 1'b0;
      arready_held <= 1'b0;
      axi_bvalid   <= 1'b0;
      axi_bresp    <= OKAY;
      read_wait    <= 1'b0;
      read_address <= '0;
      read_error   <= 1'b0;
      axi_rvalid   <= 1'b0;
      axi_rdata    <= '0;
      axi_rresp    <= OKAY;
    end else begin
      awready_held <= idle & write_waiting;
      arready_held <= idle & axi_arvalid & ~write_waiting;

      if (write_transfer) begin
        axi_bvalid <= 1'b1;
        axi_bresp  <= write_error ? SLVERR : OKAY;
      end else if (axi_bready) begin
        axi_bvalid <= 1'b0;
        axi_bresp  <= OKAY;
      end

      if (read_transfer) begin
        read_wait    <= 1'b1;
        read_address <= axi_araddr[6:2];
        read_error   <= ~read_aligned | ~read_known;
      end else begin
        read_wait <= 1'b0;
      end

      // the core copy was taken at the clk_core edge after the read transfer
      if (read_wait) begin
        axi_rvalid <= 1'b1;
        axi_rdata  <= read_error ? 32'b0 : read_value;
        axi_rresp  <= read_error ? SLVERR : OKAY;
      end else if (axi_rready) begin
        axi_rvalid <= 1'b0;
        axi_rdata  <= '0;
        axi_rresp  <= OKAY;
      end
    end
  end

  // configuration
  always_ff @(posedge clk) begin
    if (rst) begin
      steal_enable    <= '1;
      steal_threshold <= 9'd16;
      steal_burst     <= 5'(HEAD_CACHE_DEPTH);
      command_toggle  <= 1'b0;
    end else if (write_transfer && !write_error) begin
      case (write_word)
        ADDR_STEAL_ENABLE: steal_enable <= merged[7:0];
        ADDR_STEAL_THRESHOLD: steal_threshold <= merged[8:0];
        ADDR_STEAL_BURST: steal_burst <= merged[4:0];
        default: command_toggle <= command_toggle ^ clear_command;
      endcase
    end
  end

  // status and error count
  always_ff @(posedge clk) begin
    if (rst) begin
      core_ready <= 1'b0;
      err_config <= '0;
    end else begin
      core_ready <= core_up;
      if (clear_command)
        err_config <= '0;
      else if ((write_transfer && write_error) || (read_wait && read_error))
        err_config <= err_config + 32'd1;
    end
  end

endmodule
