module xcheck_tb;

  import wss_pkg::*;

  logic                   clk = 1'b0;
  logic                   rst = 1'b1;
  logic                   cpl0_ready;
  logic                   cpl1_ready;
  logic                   setup_ready;
  logic                   sub_ready;
  logic                   clear_done;
  logic [POOLS-1:0]       release_valid;
  logic [POOLS-1:0][63:0] release_desc;
  logic [POOLS-1:0]       push_valid;
  logic [POOLS-1:0][63:0] push_desc;
  logic [POOLS-1:0]       reserve_inc;
  logic [POOLS-1:0]       unreserve0;
  logic [POOLS-1:0]       unreserve1;
  logic                   setup_valid;
  logic [7:0]             setup_word;
  logic [7:0]             setup_count;
  logic [55:0]            setup_successor;
  logic [1:0]             ev_setups;
  logic [1:0]             ev_completions;
  logic [1:0]             ev_releases;
  logic [1:0]             ev_err_setup;
  logic [2:0]             ev_err_completion;
  logic [1:0]             ev_jobs_submitted;
  logic [1:0]             ev_err_submit;
  int                     errors = 0;

  always #5 clk = ~clk;

  wss_dep u_dep (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (1'b0),
    .cpl0_valid        (1'b0),
    .cpl0_data         (48'd0),
    .cpl0_ready        (cpl0_ready),
    .cpl1_valid        (1'b0),
    .cpl1_data         (48'd0),
    .cpl1_ready        (cpl1_ready),
    .setup_valid       (setup_valid),
    .setup_word        (setup_word),
    .setup_count       (setup_count),
    .setup_successor   (setup_successor),
    .setup_ready       (setup_ready),
    .release_valid     (release_valid),
    .release_desc      (release_desc),
    .release_ready     ('1),
    .unreserve0        (unreserve0),
    .unreserve1        (unreserve1),
    .clear_done        (clear_done),
    .ev_setups         (ev_setups),
    .ev_completions    (ev_completions),
    .ev_releases       (ev_releases),
    .ev_err_setup      (ev_err_setup),
    .ev_err_completion (ev_err_completion)
  );

  wss_submit u_submit (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (1'b0),
    .sub_valid         (1'b0),
    .sub_data          (128'd0),
    .sub_ready         (sub_ready),
    .clear_done        (clear_done),
    .pool_load         ('0),
    .pool_bypass       ('1),
    .push_valid        (push_valid),
    .push_desc         (push_desc),
    .push_ready        ('1),
    .reserve_inc       (reserve_inc),
    .setup_valid       (setup_valid),
    .setup_word        (setup_word),
    .setup_count       (setup_count),
    .setup_successor   (setup_successor),
    .setup_ready       (setup_ready),
    .ev_jobs_submitted (ev_jobs_submitted),
    .ev_err_submit     (ev_err_submit)
  );

  // four-state run: no control output is unknown once reset has acted
  initial begin
    repeat (3) @(posedge clk);
    #1 rst = 1'b0;
    repeat (140) begin
      @(negedge clk);
      if ($isunknown({cpl0_ready, cpl1_ready, setup_ready, sub_ready, clear_done, release_valid,
                      push_valid, reserve_inc, unreserve0, unreserve1, setup_valid, ev_setups,
                      ev_completions, ev_releases, ev_err_setup, ev_err_completion,
                      ev_jobs_submitted, ev_err_submit})) begin
        $display("FAIL unknown control output at %0t", $time);
        errors++;
      end
    end
    if (!clear_done || !cpl0_ready || !cpl1_ready || !sub_ready)
      $display("FAIL not ready after the clear");
    else if (errors == 0)
      $display("PASS xcheck_tb");
    $finish;
  end

endmodule
