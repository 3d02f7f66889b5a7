module wss_steal_arbiter
  import wss_pkg::POOLS;
(
  input  logic             clk,
  input  logic             rst,
  input  logic [POOLS-1:0] request,
  input  logic [POOLS-1:0] last,
  input  logic             served,
  input  logic             emptied,
  output logic             grant,
  output logic [2:0]       grant_thief,
  output logic [POOLS-1:0] grant_onehot
);

  logic [2:0]         pointer;
  logic [POOLS-1:0]   others;
  logic [POOLS-1:0]   rotated;
  logic [2:0]         offset;
  logic               found;
  logic [2:0]         choice;
  logic               holder_requesting;
  logic               holder_last;
  logic               repeat_grant;
  logic               holder_continues;
  logic               next_grant;
  logic [2:0]         next_thief;

  // round robin among the other requesters, starting after the thief last granted
  assign others  = request & ~grant_onehot;

  always_comb begin
    for (int i = 0; i < POOLS; i++) begin
      rotated[i] = others[3'(i) + pointer];
    end
  end

  assign found   = |rotated;

  always_comb begin
    offset = '0;
    for (int i = POOLS - 1; i >= 0; i--) begin
      if (rotated[i]) begin
        offset = 3'(i);
      end
    end
  end

  assign choice = offset + pointer;

  // served and emptied come late from the victim, so they only steer the final select
  assign holder_requesting = |(request & grant_onehot);
  assign holder_last       = |(last & grant_onehot);
  assign repeat_grant      = holder_requesting & ~served & ~emptied;
  assign holder_continues  = holder_requesting & served & ~holder_last;
  assign next_grant        = repeat_grant | found | holder_continues;
  assign next_thief        = (repeat_grant | ~found) ? grant_thief : choice;

  always_ff @(posedge clk) begin
    if (rst) begin
      grant        <= 1'b0;
      grant_thief  <= '0;
      grant_onehot <= '0;
      pointer      <= '0;
    end else begin
      grant        <= next_grant;
      grant_thief  <= next_thief;
      grant_onehot <= next_grant ? POOLS'(1) << next_thief : '0;
      if (next_grant) begin
        pointer <= next_thief + 3'd1;
      end
    end
  end

endmodule
