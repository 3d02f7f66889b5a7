module tb_xbar;
  import wss_pkg::*;

  localparam int LOADS = 40;

  logic                   clk = 1'b0;
  logic                   rst = 1'b1;
  logic [POOLS-1:0]       load = '0;
  logic [POOLS-1:0][2:0]  thief = '0;
  logic [POOLS-1:0][63:0] desc = '0;
  logic [POOLS-1:0]       arrival_valid;
  logic [POOLS-1:0][63:0] arrival_desc;

  wss_xbar dut (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (1'b0),
    .load          (load),
    .thief         (thief),
    .desc          (desc),
    .arrival_valid (arrival_valid),
    .arrival_desc  (arrival_desc)
  );

  always #1 clk = ~clk;

  // expected destination contents, indexed by the cycle in which they were driven
  logic [POOLS-1:0]       expect_valid [0:LOADS+3];
  logic [POOLS-1:0][63:0] expect_desc  [0:LOADS+3];
  int errors = 0;
  int checked = 0;

  function automatic logic [POOLS-1:0][2:0] permutation(int index);
    logic [POOLS-1:0][2:0] order;
    int swap;
    logic [2:0] held;
    for (int v = 0; v < POOLS; v++) begin
      case (index)
        0: order[v] = 3'(v);
        1: order[v] = 3'(v + 1);
        2: order[v] = 3'(v + 5);
        3: order[v] = 3'(POOLS - 1 - v);
        default: order[v] = 3'(v);
      endcase
    end
    if (index == 4) begin
      order = {3'd4, 3'd1, 3'd5, 3'd2, 3'd7, 3'd0, 3'd6, 3'd3};
    end
    if (index >= 5) begin
      for (int v = POOLS - 1; v > 0; v--) begin
        swap = int'($urandom_range(v, 0));
        held = order[v];
        order[v] = order[swap];
        order[swap] = held;
      end
    end
    return order;
  endfunction

  task automatic check(int step);
    for (int t = 0; t < POOLS; t++) begin
      if (arrival_valid[t] !== expect_valid[step][t]) begin
        $display("step %0d thief %0d: valid %b, expected %b", step, t, arrival_valid[t], expect_valid[step][t]);
        errors++;
      end else if (expect_valid[step][t] && arrival_desc[t] !== expect_desc[step][t]) begin
        $display("step %0d thief %0d: desc %h, expected %h", step, t, arrival_desc[t], expect_desc[step][t]);
        errors++;
      end
    end
    checked++;
  endtask

  initial begin
    logic [POOLS-1:0][2:0] order;
    void'($urandom(7));
    for (int step = 0; step < LOADS + 4; step++) begin
      expect_valid[step] = '0;
      expect_desc[step] = '0;
    end

    repeat (3) @(negedge clk);
    rst = 1'b0;

    // permutations 0 to 4 are identity, rotations by 1 and 5, reversal and a fixed shuffle;
    // every fifth step is left empty to see the destinations fall
    for (int step = 0; step < LOADS + 2; step++) begin
      if (step < LOADS && step % 5 != 4) begin
        order = permutation(step);
        load = '1;
        for (int v = 0; v < POOLS; v++) begin
          thief[v] = order[v];
          desc[v] = {$urandom, $urandom};
          expect_valid[step][order[v]] = 1'b1;
          expect_desc[step][order[v]] = desc[v];
        end
      end else begin
        load = '0;
        thief = '0;
        desc = '0;
      end
      if (step >= 2) begin
        check(step - 2);
      end
      @(negedge clk);
    end

    if (errors == 0 && checked == LOADS) begin
      $display("XBAR PASS %0d steps, %0d permutations of eight transfers", checked, LOADS - LOADS / 5);
      $finish;
    end else begin
      $display("XBAR FAIL %0d errors in %0d steps", errors, checked);
      $fatal(1);
    end
  end

  initial begin
    #10000;
    $display("XBAR FAIL watchdog");
    $fatal(1);
  end

endmodule
