module xcheck_tb;

  import wss_pkg::*;

  logic                   clk = 1'b0;
  logic                   rst = 1'b1;
  logic                   sub_valid = 1'b0;
  logic [127:0]           sub_data = '0;
  logic                   cpl0_valid = 1'b0;
  logic [47:0]            cpl0_data = '0;
  logic                   cpl1_valid = 1'b0;
  logic [47:0]            cpl1_data = '0;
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
    .sub_valid         (sub_valid),
    .sub_data          (sub_data),
    .sub_ready         (sub_ready),
    .clear_done        (clear_done),
    .pool_load         ('0),
    .pool_bypass       ('1),
    .pool_bypass_two   ('1),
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

  function automatic logic [52:0] payload(input int p);
    return 53'h15_0000_0000_0000 | 53'(p * 'h111);
  endfunction

  int released [POOLS];

  // four-state run: no control output is unknown once reset has acted
  always @(negedge clk) begin
    if (!rst) begin
      if ($isunknown({cpl0_ready, cpl1_ready, setup_ready, sub_ready, clear_done, release_valid,
                      push_valid, reserve_inc, unreserve0, unreserve1, setup_valid, ev_setups,
                      ev_completions, ev_releases, ev_err_setup, ev_err_completion,
                      ev_jobs_submitted, ev_err_submit})) begin
        if (errors < 10)
          $display("FAIL unknown control output at %0t", $time);
        errors++;
      end
      for (int p = 0; p < POOLS; p++) begin
        if (release_valid[p] === 1'b1) begin
          released[p]++;
          if (release_desc[p] !== {KIND_JOB, 3'(p), 6'd0, payload(p)}) begin
            $display("FAIL pool %0d release %h at %0t", p, release_desc[p], $time);
            errors++;
          end
        end
      end
    end
  end

  // Inputs change one time unit after the edge, so that flops on gated clocks
  // do not see them at that edge.
  task automatic next_cycle();
    @(posedge clk);
    #1;
  endtask

  task automatic submit(input logic [127:0] beat);
    sub_valid = 1'b1;
    sub_data = beat;
    do
      @(negedge clk);
    while (!sub_ready);
    next_cycle();
    sub_valid = 1'b0;
  endtask

  task automatic complete(input int link, input logic [7:0] word);
    if (link == 0) begin
      cpl0_valid = 1'b1;
      cpl0_data = {word, 8'd1, 32'd0};
      do
        @(negedge clk);
      while (!cpl0_ready);
      next_cycle();
      cpl0_valid = 1'b0;
    end else begin
      cpl1_valid = 1'b1;
      cpl1_data = {word, 8'd1, 32'd0};
      do
        @(negedge clk);
      while (!cpl1_ready);
      next_cycle();
      cpl1_valid = 1'b0;
    end
  endtask

  initial begin
    for (int p = 0; p < POOLS; p++)
      released[p] = 0;
    repeat (3) @(posedge clk);
    #1 rst = 1'b0;
    repeat (140)
      next_cycle();
    if (!clear_done || !cpl0_ready || !cpl1_ready || !sub_ready) begin
      $display("FAIL not ready after the clear");
      errors++;
    end

    // one successor for every pool, words on both banks, completions on both links
    for (int p = 0; p < POOLS; p++)
      submit({KIND_JOB, 3'(p), 6'd0, payload(p), KIND_SETUP, 8'(p + 16), 8'd1, 46'd0});
    repeat (10)
      next_cycle();
    for (int p = 0; p < POOLS; p++)
      complete(p % 2, 8'(p + 16));
    repeat (30)
      next_cycle();

    for (int p = 0; p < POOLS; p++) begin
      if (released[p] != 1) begin
        $display("FAIL pool %0d: %0d releases, expected 1", p, released[p]);
        errors++;
      end
    end
    if (errors == 0)
      $display("PASS xcheck_tb");
    $finish;
  end

endmodule
