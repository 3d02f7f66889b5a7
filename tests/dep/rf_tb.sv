module rf_tb;

  logic        clk = 0;
  logic        write_enable = 0;
  logic [6:0]  write_address = 0;
  logic [63:0] write_data = 0;
  logic        read_enable = 0;
  logic [6:0]  read_address = 0;
  logic [63:0] read_data;
  int          errors = 0;

  wss_rf_128x64 dut (.*);

  always #5 clk = ~clk;

  task automatic step(input logic we, input int wa, input logic [63:0] wd, input logic re, input int ra);
    write_enable  = we;
    write_address = wa[6:0];
    write_data    = wd;
    read_enable   = re;
    read_address  = ra[6:0];
    @(posedge clk);
    #1;
  endtask

  task automatic expect_data(input logic [63:0] value, input string what);
    if (read_data !== value) begin
      $display("FAIL %s: read %h, expected %h", what, read_data, value);
      errors++;
    end
  endtask

  initial begin
    step(1, 5, 64'h1111_2222_3333_4444, 0, 0);
    step(1, 6, 64'h5555_6666_7777_8888, 1, 5);
    expect_data(64'h1111_2222_3333_4444, "plain read");

    // read and write of one address at one edge
    step(1, 5, 64'hAAAA_BBBB_CCCC_DDDD, 1, 5);
    expect_data(64'h1111_2222_3333_4444, "read during write");
    step(0, 0, 0, 1, 5);
    expect_data(64'hAAAA_BBBB_CCCC_DDDD, "read after write");

    step(0, 0, 0, 0, 5);
    if (!$isunknown(read_data)) begin
      $display("FAIL no read: data %h is not unknown", read_data);
      errors++;
    end

    step(0, 0, 0, 1, 6);
    expect_data(64'h5555_6666_7777_8888, "second address");

    if (errors == 0)
      $display("PASS rf_tb");
    $finish;
  end

endmodule
