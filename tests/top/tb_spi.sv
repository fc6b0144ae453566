// SPI master for the register bus, mode 0, MSB first
`timescale 1ps / 1ps

module tb_spi (
  output logic sclk,
  output logic cs_n,
  output logic mosi,
  input  logic miso
);

  localparam logic [7:0] CMD_WRITE = 8'h02;
  localparam logic [7:0] CMD_READ = 8'h03;
  localparam logic [7:0] STATUS_VALID = 8'h01;

  // The design samples the pins in core_clk and answers a read 3 to 4 core
  // cycles after the falling edge, so reads run at half the write rate.
  longint write_half_ps = 25_000;
  longint read_half_ps = 50_000;

  initial begin
    sclk = 1'b0;
    cs_n = 1'b1;
    mosi = 1'b0;
  end

  // time of the last rising SCLK edge, at which a write word becomes an access
  longint last_rise_ps = -1;

  // MOSI changes with the falling edge, both sides sample on the rising one
  task automatic shift_bit(input logic out_bit, input longint half_ps, output logic in_bit);
    mosi = out_bit;
    #(half_ps);
    sclk = 1'b1;
    last_rise_ps = $time;
    in_bit = miso;
    #(half_ps);
    sclk = 1'b0;
  endtask

  task automatic shift_bits(input logic [31:0] value, input int count, input longint half_ps,
                            output logic [31:0] answer);
    logic b;
    answer = '0;
    for (int i = count - 1; i >= 0; i--) begin
      shift_bit(value[i], half_ps, b);
      answer[i] = b;
    end
  endtask

  task automatic select(input longint half_ps);
    cs_n = 1'b0;
    #(2 * half_ps);
  endtask

  task automatic deselect(input longint half_ps);
    #(2 * half_ps);
    cs_n = 1'b1;
    #(4 * half_ps);
  endtask

  // One frame, the address counts up by one per data word.
  task automatic write_burst(input logic [15:0] address, input logic [31:0] data [], output bit ok);
    logic [31:0] unused;
    select(write_half_ps);
    shift_bits(32'(CMD_WRITE), 8, write_half_ps, unused);
    shift_bits(32'(address), 16, write_half_ps, unused);
    foreach (data[i]) shift_bits(data[i], 32, write_half_ps, unused);
    deselect(write_half_ps);
    ok = 1'b1;
  endtask

  task automatic write(input logic [15:0] address, input logic [31:0] data, output bit ok);
    logic [31:0] words [] = '{data};
    write_burst(address, words, ok);
  endtask

  // A write whose last rising edge waits for fire_at_ps, which the caller may
  // set while the other bits are shifted. The word becomes an access at that edge.
  longint fire_at_ps = -1;

  task automatic write_at(input logic [15:0] address, input logic [31:0] data, output bit ok);
    logic [31:0] unused;
    logic        b;
    select(write_half_ps);
    shift_bits(32'(CMD_WRITE), 8, write_half_ps, unused);
    shift_bits(32'(address), 16, write_half_ps, unused);
    shift_bits(data >> 1, 31, write_half_ps, unused);
    wait (fire_at_ps >= 0);
    if (fire_at_ps - write_half_ps > $time) #(fire_at_ps - write_half_ps - $time);
    shift_bit(data[0], write_half_ps, b);
    deselect(write_half_ps);
    ok = 1'b1;
  endtask

  task automatic read(input logic [15:0] address, output logic [31:0] data, output bit ok);
    logic [31:0] unused, status;
    select(read_half_ps);
    shift_bits(32'(CMD_READ), 8, read_half_ps, unused);
    shift_bits(32'(address), 16, read_half_ps, unused);
    shift_bits(32'h0, 8, read_half_ps, unused);
    shift_bits(32'h0, 8, read_half_ps, status);
    shift_bits(32'h0, 32, read_half_ps, data);
    deselect(read_half_ps);
    ok = status[7:0] == STATUS_VALID;
  endtask

endmodule
