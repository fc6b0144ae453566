// Simulation model of the ECP5 dynamic input delay DELAYF.
// The line has taps 0 to 127 and starts at DEL_VALUE. LOADN low loads
// DEL_VALUE, and each falling edge of MOVE steps one tap in the direction
// that DIRECTION shows at that edge (0 more delay, 1 less). CFLAG is high
// at tap 127 with DIRECTION 0 and at tap 0 with DIRECTION 1, where a move
// is blocked. Every tap is taken as 25 ps, the figure of the DELAYG model.
`timescale 1ns/1ps
module DELAYF #(
  parameter         DEL_MODE  = "USER_DEFINED",
  parameter integer DEL_VALUE = 0
) (
  input  A,
  input  LOADN,
  input  MOVE,
  input  DIRECTION,
  output Z,
  output CFLAG
);

  localparam real TAP_NS = 0.025;

  integer tap;
  reg     delayed;

  /* verilator lint_off WIDTHEXPAND */
  initial begin
    tap     = DEL_VALUE;
    delayed = 1'b0;
    if (DEL_MODE != "USER_DEFINED")
      $display("DELAYF %m: DEL_MODE %0s is not modeled, no delay applied", DEL_MODE);
  end
  /* verilator lint_on WIDTHEXPAND */

  assign CFLAG = (tap == 127 && !DIRECTION) || (tap == 0 && DIRECTION);

  // The design counts its taps and must never ask for a blocked move, so one
  // is reported as an error and leaves the tap where it is.
  always @(negedge LOADN or negedge MOVE)
    if (!LOADN)
      tap <= DEL_VALUE;
    else if (CFLAG)
      $error("DELAYF %m: MOVE with CFLAG high at tap %0d, DIRECTION %0d", tap, DIRECTION);
    else if (DIRECTION)
      tap <= tap - 1;
    else
      tap <= tap + 1;

  // Every edge gets a thread of its own, so that edges closer together than
  // the delay all pass. A process that waited out the delay itself would
  // miss them once the line is longer than a bit. Icarus has no automatic
  // variables in a static block and Verilator does not settle on the task
  // form, so each gets the form it runs.
  /* verilator lint_off ZERODLY */
`ifdef VERILATOR
  always @(A) begin
    automatic reg      value = A;
    automatic realtime delay = TAP_NS * tap;
    fork
      #(delay) delayed = value;
    join_none
  end
`else
  task automatic land(input reg value, input realtime delay);
    #(delay) delayed = value;
  endtask

  always @(A) fork
    land(A, TAP_NS * tap);
  join_none
`endif
  /* verilator lint_on ZERODLY */

  assign Z = (DEL_MODE == "USER_DEFINED") ? delayed : A;

endmodule
