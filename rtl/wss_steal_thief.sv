module wss_steal_thief
  import wss_pkg::POOLS;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             enable,
  input  logic             empty,
  input  logic [8:0]       reservation,
  input  logic [4:0]       steal_burst,
  input  logic [POOLS-1:0] win,
  input  logic [POOLS-1:0] candidate,
  input  logic             served,
  input  logic             emptied,
  input  logic             arrival,
  output logic             busy,
  output logic             requesting,
  output logic [2:0]       victim,
  output logic             last,
  output logic [4:0]       allowance
);

  logic [9:0] room;
  logic [4:0] length;
  logic       found;
  logic [2:0] win_index;
  logic       start;
  logic       stop;
  logic [4:0] remaining;
  logic [1:0] pending;
  logic [1:0] pending_next;
  logic [4:0] held_total;

  // burst length, keeping two places for a beat taken at the start edge
  assign room = 10'd254 - {1'b0, reservation};

  always_comb begin
    if (reservation >= 9'd254)
      length = '0;
    else if ({5'b0, steal_burst} <= room)
      length = steal_burst;
    else
      length = room[4:0];
  end

  // victim from the snapshot, registered with the request
  assign found = |win;

  always_comb begin
    win_index = '0;
    for (int v = 0; v < POOLS; v++) begin
      if (win[v]) begin
        win_index = 3'(v);
      end
    end
  end

  assign busy  = requesting | (pending != 2'd0);
  assign start = enable & empty & ~busy & found & (length != 5'd0);

  // end of request
  assign last = remaining == 5'd1;
  assign stop = ~candidate[victim] | emptied | (served & last);

  // entries served and not yet arrived
  assign pending_next = pending + {1'b0, served} - {1'b0, arrival};

  // served moves one place from remaining to pending, so the sum only falls by arrivals
  assign held_total = remaining + {3'b0, pending} - {4'b0, arrival};

  always_ff @(posedge clk) begin
    if (rst) begin
      requesting <= 1'b0;
      victim     <= '0;
      remaining  <= '0;
      pending    <= '0;
      allowance  <= '0;
    end else begin
      pending <= pending_next;
      if (start) begin
        requesting <= 1'b1;
        victim     <= win_index;
        remaining  <= length;
        allowance  <= length;
      end else if (requesting && !stop) begin
        remaining <= remaining - {4'b0, served};
        allowance <= held_total;
      end else begin
        requesting <= 1'b0;
        remaining  <= '0;
        allowance  <= {3'b0, pending_next};
      end
    end
  end

endmodule
