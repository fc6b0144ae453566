// Peak fill of the FIFOs that the top-level monitors leave out
`timescale 1ps / 1ps

// The egress FIFOs have no full flag, because every writer reserves its room,
// so only their registered level is kept.
module signoff_egress_fifo_monitor #(
  parameter int AW = 9
) (
  input logic        wr_clk,
  input logic        wr_rst_n,
  input logic [AW:0] wr_level
);

  int peak = 0;

  always @(posedge wr_clk)
    if (wr_rst_n && int'(wr_level) > peak) peak = int'(wr_level);

  final if (peak > 0) $display("fifo peak %0d of %0d: %m", peak, 1 << AW);

endmodule

module signoff_small_fifo_monitor #(
  parameter int AW    = 4,
  parameter int DEPTH = 16
) (
  input logic        clk,
  input logic        rst_n,
  input logic        push,
  input logic        pop,
  input logic        full,
  input logic        empty,
  input logic [AW:0] level
);

  import "DPI-C" function void tb_note_error(input string text);

  int peak = 0;

  always @(posedge clk)
    if (rst_n) begin
      if (int'(level) > peak) peak = int'(level);
      if (push && full && !pop) tb_note_error($sformatf("FIFO overflow in %m"));
      if (pop && empty) tb_note_error($sformatf("FIFO underflow in %m"));
    end

  final if (peak > 0) $display("fifo peak %0d of %0d: %m", peak, DEPTH);

endmodule

bind egress_fifo signoff_egress_fifo_monitor #(.AW(AW)) fifo_monitor (.wr_clk, .wr_rst_n, .wr_level);

bind core_small_fifo signoff_small_fifo_monitor #(.AW(AW), .DEPTH(DEPTH)) fifo_monitor (
  .clk, .rst_n, .push, .pop, .full, .empty, .level
);
