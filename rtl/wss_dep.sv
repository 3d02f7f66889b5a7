module wss_dep
  import wss_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,
  input  logic                   cpl0_valid,
  input  logic [47:0]            cpl0_data,
  output logic                   cpl0_ready,
  input  logic                   cpl1_valid,
  input  logic [47:0]            cpl1_data,
  output logic                   cpl1_ready,
  input  logic                   setup_valid,
  input  logic [7:0]             setup_word,
  input  logic [7:0]             setup_count,
  input  logic [55:0]            setup_successor,
  output logic                   setup_ready,
  output logic [POOLS-1:0]       release_valid,
  output logic [POOLS-1:0][63:0] release_desc,
  input  logic [POOLS-1:0]       release_ready,
  output logic [POOLS-1:0]       unreserve0,
  output logic [POOLS-1:0]       unreserve1,
  output logic                   clear_done,
  output logic [1:0]             ev_setups,
  output logic [1:0]             ev_completions,
  output logic [1:0]             ev_releases,
  output logic [1:0]             ev_err_setup,
  output logic [2:0]             ev_err_completion
);

  localparam int RELEASE_SLOTS = 12;
  localparam int FREE_WIDTH = $clog2(RELEASE_SLOTS + 1);

  // word clear after reset
  logic       clear_done_q;
  logic [6:0] clear_address;
  logic       clearing;

  always_ff @(posedge clk) begin
    if (rst) begin
      clear_done_q  <= 1'b0;
      clear_address <= 7'd0;
    end else if (!clear_done_q) begin
      clear_done_q  <= clear_address == 7'(COUNTER_WORDS / 2 - 1);
      clear_address <= clear_address + 7'd1;
    end
  end

  assign clearing   = ~clear_done_q & ~rst;
  assign clear_done = clear_done_q;

  // completion links
  logic        release_room;
  logic [1:0]  link_pop;
  logic [1:0]  head_valid;
  logic [7:0]  head_word [2];
  logic [7:0]  head_decrement [2];
  logic [2:0]  pending [2];
  logic [1:0]  bank_held [2];
  logic [1:0]  format_error;

  wss_dep_link u_link0 (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .clear_done     (clear_done_q),
    .release_room   (release_room),
    .cpl_valid      (cpl0_valid),
    .cpl_data       (cpl0_data),
    .cpl_ready      (cpl0_ready),
    .pop            (link_pop[0]),
    .head_valid     (head_valid[0]),
    .head_word      (head_word[0]),
    .head_decrement (head_decrement[0]),
    .pending        (pending[0]),
    .bank_held      (bank_held[0]),
    .format_error   (format_error[0])
  );

  wss_dep_link u_link1 (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .clear_done     (clear_done_q),
    .release_room   (release_room),
    .cpl_valid      (cpl1_valid),
    .cpl_data       (cpl1_data),
    .cpl_ready      (cpl1_ready),
    .pop            (link_pop[1]),
    .head_valid     (head_valid[1]),
    .head_word      (head_word[1]),
    .head_decrement (head_decrement[1]),
    .pending        (pending[1]),
    .bank_held      (bank_held[1]),
    .format_error   (format_error[1])
  );

  // set-up register, emptied in the next cycle because a set-up wins its bank
  logic        setup_held;
  logic [7:0]  setup_held_word;
  logic [7:0]  setup_held_count;
  logic [55:0] setup_held_successor;
  logic [55:0] setup_stage_successor;
  logic        setup_take;
  logic        setup_clk;
  logic        setup_stage_clk;

  // A set-up is not taken while either link holds a completion for its bank,
  // in the port flops or the queue. The held set-up then starts before any
  // completion can reach the bank, so a completion never waits for a set-up.
  logic setup_bank_busy;

  assign setup_bank_busy = setup_word[0] ? (bank_held[0][1] | bank_held[1][1]) : (bank_held[0][0] | bank_held[1][0]);
  assign setup_ready     = clear_done_q & ~rst & ~setup_bank_busy;
  assign setup_take  = setup_valid & setup_ready;

  always_ff @(posedge clk) begin
    if (rst)
      setup_held <= 1'b0;
    else
      setup_held <= setup_take;
  end

  wss_clock_gate u_setup_gate (
    .clk       (clk),
    .enable    (setup_take),
    .scan_en   (scan_en),
    .gated_clk (setup_clk)
  );

  always_ff @(posedge setup_clk) begin
    setup_held_word      <= setup_word;
    setup_held_count     <= setup_count;
    setup_held_successor <= setup_successor;
  end

  wss_clock_gate u_setup_stage_gate (
    .clk       (clk),
    .enable    (setup_held),
    .scan_en   (scan_en),
    .gated_clk (setup_stage_clk)
  );

  always_ff @(posedge setup_stage_clk) begin
    setup_stage_successor <= setup_held_successor;
  end

  // bank arbitration: set-up, then link 0, then link 1. A link 1 completion
  // that lost its bank to link 0 goes first in the next cycle, so that a busy
  // link 0 cannot hold link 1 off.
  logic [1:0] setup_request;
  logic [1:0] link0_request;
  logic [1:0] link1_request;
  logic [1:0] link0_grant;
  logic [1:0] link1_grant;
  logic [1:0] link1_turn;
  logic [1:0] start_valid;
  logic [1:0] start_setup;
  logic [6:0] start_address [2];
  logic [7:0] start_operand [2];

  for (genvar b = 0; b < 2; b++) begin : g_arbiter
    assign setup_request[b] = setup_held & (setup_held_word[0] == 1'(b));
    assign link0_request[b] = head_valid[0] & (head_word[0][0] == 1'(b));
    assign link1_request[b] = head_valid[1] & (head_word[1][0] == 1'(b));
    assign link0_grant[b]   = ~setup_request[b] & link0_request[b] & ~(link1_request[b] & link1_turn[b]);
    assign link1_grant[b]   = ~setup_request[b] & link1_request[b] & ~link0_grant[b];
    assign start_valid[b]   = setup_request[b] | link0_request[b] | link1_request[b];
    assign start_setup[b]   = setup_request[b];

    always_comb begin
      if (setup_request[b]) begin
        start_address[b] = setup_held_word[7:1];
        start_operand[b] = setup_held_count;
      end else if (link0_grant[b]) begin
        start_address[b] = head_word[0][7:1];
        start_operand[b] = head_decrement[0];
      end else begin
        start_address[b] = head_word[1][7:1];
        start_operand[b] = head_decrement[1];
      end
    end

    always_ff @(posedge clk) begin
      if (rst)
        link1_turn[b] <= 1'b0;
      else
        link1_turn[b] <= link1_request[b] & ~link1_grant[b] & (link0_grant[b] | link1_turn[b]);
    end
  end

  assign link_pop[0] = |link0_grant;
  assign link_pop[1] = |link1_grant;

  // bank pipelines
  logic [1:0]       completion_active;
  logic [1:0]       completion_applied;
  logic [1:0]       completion_error;
  logic [1:0]       release_now;
  logic [1:0]       setup_armed;
  logic [1:0]       setup_refused;
  logic [1:0][55:0] successor;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    wss_dep_bank u_bank (
      .clk                (clk),
      .rst                (rst),
      .scan_en            (scan_en),
      .clearing           (clearing),
      .clear_address      (clear_address),
      .start_valid        (start_valid[b]),
      .start_setup        (start_setup[b]),
      .start_address      (start_address[b]),
      .start_operand      (start_operand[b]),
      .setup_successor    (setup_stage_successor),
      .completion_active  (completion_active[b]),
      .completion_applied (completion_applied[b]),
      .completion_error   (completion_error[b]),
      .release_now        (release_now[b]),
      .setup_armed        (setup_armed[b]),
      .setup_refused      (setup_refused[b]),
      .successor          (successor[b])
    );
  end

  // release queue
  logic [FREE_WIDTH-1:0] free_slots;

  wss_dep_release #(
    .SLOTS (RELEASE_SLOTS)
  ) u_release (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .bank_active    (completion_active),
    .bank_release   (release_now),
    .bank_successor (successor),
    .free_slots     (free_slots),
    .release_valid  (release_valid),
    .release_desc   (release_desc),
    .release_ready  (release_ready)
  );

  // Completion ready. Every completion not yet released may still release:
  // those in the bank stages, in the skids and port flops, and those that can
  // be transferred at the next two edges (the one allowed by the ready now
  // high and the one this flop allows). All must fit in the free slots.
  logic [4:0] release_need;

  assign release_need = 5'(pending[0]) + 5'(pending[1])
                      + 5'(completion_active[0]) + 5'(completion_active[1])
                      + 5'(cpl0_ready) + 5'(cpl1_ready) + 5'd2;
  assign release_room = release_need <= 5'(free_slots);

  // refused set-ups return their reservation
  logic [2:0] setup_pool;

  assign setup_pool = setup_stage_successor[55:53];

  always_ff @(posedge clk) begin
    if (rst) begin
      unreserve0 <= '0;
      unreserve1 <= '0;
    end else begin
      unreserve0 <= setup_refused[0] ? POOLS'(1) << setup_pool : '0;
      unreserve1 <= setup_refused[1] ? POOLS'(1) << setup_pool : '0;
    end
  end

  // events
  always_ff @(posedge clk) begin
    if (rst) begin
      ev_setups         <= '0;
      ev_completions    <= '0;
      ev_releases       <= '0;
      ev_err_setup      <= '0;
      ev_err_completion <= '0;
    end else begin
      ev_setups         <= 2'(setup_armed[0]) + 2'(setup_armed[1]);
      ev_completions    <= 2'(completion_applied[0]) + 2'(completion_applied[1]);
      ev_releases       <= 2'(release_now[0]) + 2'(release_now[1]);
      ev_err_setup      <= 2'(setup_refused[0]) + 2'(setup_refused[1]);
      ev_err_completion <= 3'(format_error[0]) + 3'(format_error[1])
                         + 3'(completion_error[0]) + 3'(completion_error[1]);
    end
  end

endmodule
