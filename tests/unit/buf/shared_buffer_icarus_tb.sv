// Four-state smoke test of the shared buffer in Icarus
module shared_buffer_icarus_tb;
  import olt_pkg::*;

  localparam logic [127:0] PATTERN = 128'h0123_4567_89AB_CDEF_FEDC_BA98_7654_3210;

  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b1;
  logic         wr_en = 1'b0;
  buf_addr_t    wr_addr = '0;
  logic [127:0] wr_data = '0;
  logic [1:0]   inject = '0;
  logic         rd_en = 1'b0;
  buf_addr_t    rd_addr = '0;
  logic [1:0]   rd_tag = '0;
  logic         rd_valid;
  logic [1:0]   rd_tag_out;
  logic [127:0] rd_data;
  logic         rd_corrected;
  logic         rd_uncorrectable;
  int           errors = 0;

  always #5 core_clk = ~core_clk;

  shared_buffer dut (.*);

  // No unknown on the answer strobe from power-up on
  always @(posedge core_clk)
    if (rd_valid === 1'bx) begin
      errors++;
      $display("ERROR: rd_valid unknown at %0t", $time);
    end

  task automatic expect_answer(input logic [127:0] data, input logic corrected, input logic [1:0] tag);
    while (rd_valid !== 1'b1) @(negedge core_clk);
    if (rd_data !== data || rd_corrected !== corrected || rd_uncorrectable !== 1'b0 || rd_tag_out !== tag) begin
      errors++;
      $display("ERROR: read %h corrected %b uncorrectable %b tag %0d", rd_data, rd_corrected,
               rd_uncorrectable, rd_tag_out);
    end
    @(negedge core_clk);
  endtask

  initial begin
    repeat (3) @(negedge core_clk);

    // Clean word, then a word with one flip per half
    wr_en   = 1'b1;
    wr_addr = 14'h1234;
    wr_data = PATTERN;
    @(negedge core_clk);
    wr_addr = 14'h0005;
    wr_data = ~PATTERN;
    inject  = 2'b01;
    @(negedge core_clk);
    wr_en   = 1'b0;
    inject  = 2'b00;
    rd_en   = 1'b1;
    rd_addr = 14'h1234;
    rd_tag  = 2'd1;
    @(negedge core_clk);
    rd_addr = 14'h0005;
    rd_tag  = 2'd2;
    @(negedge core_clk);
    rd_en = 1'b0;

    expect_answer(PATTERN, 1'b0, 2'd1);
    expect_answer(~PATTERN, 1'b1, 2'd2);

    $display("shared_buffer_icarus_tb: %0d errors", errors);
    if (errors == 0) $display("shared_buffer_icarus_tb PASSED");
    $finish;
  end

endmodule
