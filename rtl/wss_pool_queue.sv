module wss_pool_queue (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        first_valid,
  input  logic [63:0] first_data,
  input  logic        second_valid,
  input  logic [63:0] second_data,
  output logic [2:0]  fill_next,
  output logic        disp_valid,
  output logic [63:0] disp_data,
  input  logic        disp_ready
);

  localparam int ENTRIES = wss_pkg::DISPATCH_QUEUE_DEPTH;

  logic [2:0]         fill;
  logic               transfer;
  logic [2:0]         first_slot;
  logic [2:0]         second_slot;
  logic [ENTRIES-1:0] shift;
  logic [ENTRIES-1:0] take_first;
  logic [ENTRIES-1:0] take_second;
  logic [ENTRIES-1:0] slot_enable;
  logic [ENTRIES-1:0] slot_clock;
  logic [63:0]        slot_next [ENTRIES];
  logic [63:0]        slot [ENTRIES];

  assign transfer = disp_valid & disp_ready;

  // writes land behind the entries that stay, the first write ahead of the second
  assign first_slot = fill - {2'b00, transfer};
  assign second_slot = first_slot + {2'b00, first_valid};
  assign fill_next = first_slot + {2'b00, first_valid} + {2'b00, second_valid};

  always_ff @(posedge clk) begin
    if (rst) begin
      fill <= '0;
      disp_valid <= 1'b0;
    end else begin
      fill <= fill_next;
      disp_valid <= fill_next != 3'd0;
    end
  end

  for (genvar i = 0; i < ENTRIES; i++) begin : g_slot
    logic [63:0] shifted;
    logic [63:0] value;

    if (i < ENTRIES - 1) begin : g_shift
      assign shift[i] = transfer & (3'(i + 1) < fill);
      assign shifted = slot[i+1];
    end else begin : g_top
      assign shift[i] = 1'b0;
      assign shifted = '0;
    end

    assign take_first[i] = first_valid & (first_slot == 3'(i));
    assign take_second[i] = second_valid & (second_slot == 3'(i));

    assign slot_next[i] = ({64{shift[i]}} & shifted)
                        | ({64{take_first[i]}} & first_data)
                        | ({64{take_second[i]}} & second_data);

    // the output slot is written on every transfer and in reset, so that it
    // holds zero whenever disp_valid is low
    if (i == 0) begin : g_output
      assign slot_enable[i] = rst | transfer | take_first[i] | take_second[i];
      always_ff @(posedge slot_clock[i]) begin
        if (rst)
          value <= '0;
        else
          value <= slot_next[i];
      end
    end else begin : g_buffer
      assign slot_enable[i] = shift[i] | take_first[i] | take_second[i];
      always_ff @(posedge slot_clock[i]) begin
        value <= slot_next[i];
      end
    end

    assign slot[i] = value;

    wss_clock_gate u_gate (
      .clk       (clk),
      .enable    (slot_enable[i]),
      .scan_en   (scan_en),
      .gated_clk (slot_clock[i])
    );
  end

  assign disp_data = slot[0];

endmodule
