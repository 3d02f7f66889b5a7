module wss_steal
  import wss_pkg::POOLS;
(
  input  logic                  clk,
  input  logic                  rst,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                  scan_en,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [POOLS-1:0]      steal_enable,
  input  logic [8:0]            steal_threshold,
  input  logic [4:0]            steal_burst,
  input  logic [POOLS-1:0][8:0] count,
  input  logic [POOLS-1:0][8:0] reservation,
  input  logic [POOLS-1:0]      empty,
  output logic [POOLS-1:0]      grant,
  output logic [POOLS-1:0][2:0] grant_thief,
  input  logic [POOLS-1:0]      steal_served,
  input  logic [POOLS-1:0]      steal_empty,
  input  logic [POOLS-1:0]      arrival_valid,
  output logic [POOLS-1:0][4:0] allowance,
  output logic [3:0]            ev_steals
);

  logic [8:0]       count_of [POOLS];
  logic [POOLS-1:0] above;
  logic [POOLS-1:0] at_least [POOLS];
  logic [POOLS-1:0] ahead [POOLS];
  logic [POOLS-1:0] candidate;
  logic [POOLS-1:0] win [POOLS];
  logic [POOLS-1:0] busy;
  logic [POOLS-1:0] requesting;
  logic [2:0]       victim [POOLS];
  logic [POOLS-1:0] last;
  logic [POOLS-1:0] request [POOLS];
  logic [POOLS-1:0] grant_onehot [POOLS];
  logic [POOLS-1:0] served_to;
  logic [POOLS-1:0] emptied_to;

  for (genvar p = 0; p < POOLS; p++) begin : g_count
    assign count_of[p] = count[p];
  end

  // snapshot of the counts, kept as the comparisons the victim choice needs.
  // Each row has its own register, so that synthesis does not take the array
  // for a memory and rename its flops by merged words.
  always_ff @(posedge clk) begin
    for (int v = 0; v < POOLS; v++) begin
      above[v] <= count_of[v] > steal_threshold;
    end
  end

  for (genvar v = 0; v < POOLS; v++) begin : g_snapshot
    logic [POOLS-1:0] row;

    always_ff @(posedge clk) begin
      for (int u = 0; u < POOLS; u++) begin
        if (v < u)
          row[u] <= count_of[v] >= count_of[u];
        else
          row[u] <= 1'b0;
      end
    end

    assign at_least[v] = row;
  end

  // ahead[v][u]: v is preferred to u, ties to the lower number
  always_comb begin
    for (int v = 0; v < POOLS; v++) begin
      for (int u = 0; u < POOLS; u++) begin
        if (v < u)
          ahead[v][u] = at_least[v][u];
        else if (v > u)
          ahead[v][u] = ~at_least[u][v];
        else
          ahead[v][u] = 1'b0;
      end
    end
  end

  // a pool running a burst as thief is never a victim
  assign candidate = above & ~busy;

  // victim for each thief: the largest candidate other than itself
  always_comb begin
    for (int t = 0; t < POOLS; t++) begin
      for (int v = 0; v < POOLS; v++) begin
        win[t][v] = candidate[v] & (v != t);
        for (int u = 0; u < POOLS; u++) begin
          if (u != v && u != t) begin
            win[t][v] = win[t][v] & (~candidate[u] | ahead[v][u]);
          end
        end
      end
    end
  end

  // answers of the victims, routed to the thief that holds the grant
  always_comb begin
    served_to  = '0;
    emptied_to = '0;
    for (int t = 0; t < POOLS; t++) begin
      for (int v = 0; v < POOLS; v++) begin
        served_to[t]  = served_to[t] | (grant_onehot[v][t] & steal_served[v]);
        emptied_to[t] = emptied_to[t] | (grant_onehot[v][t] & steal_empty[v]);
      end
    end
  end

  for (genvar t = 0; t < POOLS; t++) begin : g_thief
    wss_steal_thief u_thief (
      .clk         (clk),
      .rst         (rst),
      .enable      (steal_enable[t]),
      .empty       (empty[t]),
      .reservation (reservation[t]),
      .steal_burst (steal_burst),
      .win         (win[t]),
      .candidate   (candidate),
      .served      (served_to[t]),
      .emptied     (emptied_to[t]),
      .arrival     (arrival_valid[t]),
      .busy        (busy[t]),
      .requesting  (requesting[t]),
      .victim      (victim[t]),
      .last        (last[t]),
      .allowance   (allowance[t])
    );
  end

  // requests as seen by each victim
  for (genvar v = 0; v < POOLS; v++) begin : g_victim
    for (genvar t = 0; t < POOLS; t++) begin : g_request
      assign request[v][t] = requesting[t] & (victim[t] == 3'(v)) & candidate[v];
    end

    wss_steal_arbiter u_arbiter (
      .clk          (clk),
      .rst          (rst),
      .request      (request[v]),
      .last         (last),
      .served       (steal_served[v]),
      .emptied      (steal_empty[v]),
      .grant        (grant[v]),
      .grant_thief  (grant_thief[v]),
      .grant_onehot (grant_onehot[v])
    );
  end

  // steal count, taken after a flop because served arrives late in the cycle
  logic [POOLS-1:0] served_seen;

  always_ff @(posedge clk) begin
    if (rst)
      served_seen <= '0;
    else
      served_seen <= steal_served;
  end

  always_comb begin
    ev_steals = '0;
    for (int v = 0; v < POOLS; v++) begin
      ev_steals = ev_steals + {3'b0, served_seen[v]};
    end
  end

endmodule
