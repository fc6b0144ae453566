// Receive edge clock, divider and 1:4 input gearboxes of one MAC device
module rx_gearbox #(
  parameter bit BRIDGED = 1'b0
) (
  input  logic            pad_clk,
  input  logic [7:0]      pad_data,
  input  logic [7:0]      delay_loadn,
  input  logic [7:0]      delay_move,
  input  logic [7:0]      delay_direction,
  input  logic            eclk_stop,
  input  logic            div_reset,
  output logic            rx_clk,
  output logic [7:0][3:0] lane_bits,
  output logic            activity
);

  logic eclk_in, eclk;

  // The nextpnr packer gives the first edge clock of each left bank index 0, and
  // both left CLKDIVF inputs are shared between banks 6 and 7 by index. The second
  // device therefore enters through the left ECLKBRIDGECS, which moves it to
  // ECLK1 and CLKDIV1 on dedicated edge-clock wires.
  if (BRIDGED) begin : g_bridge
    /* verilator lint_off PINCONNECTEMPTY */
    ECLKBRIDGECS bridge (.CLK0(pad_clk), .CLK1(), .SEL(1'b0), .ECSOUT(eclk_in));
    /* verilator lint_on PINCONNECTEMPTY */
  end else begin : g_direct
    assign eclk_in = pad_clk;
  end

  ECLKSYNCB eclk_sync (.ECLKI(eclk_in), .STOP(eclk_stop), .ECLKO(eclk));

  CLKDIVF #(.DIV("2.0")) divider (.CLKI(eclk), .RST(div_reset), .ALIGNWD(1'b0), .CDIVX(rx_clk));

  // Every data pair passes a DELAYF that starts at the tap matching its clock
  // path: 11 taps on an edge clock from its own PCLK pin and 29 taps through
  // the bridge. These are the taps of the vendor's ECLK_CENTERED and
  // ECLKBRIDGE_CENTERED modes, so a clock centered in the data eye at the pins
  // samples the middle of every bit on both devices. The tap engine of the
  // device moves a pair only once software trains it.
  localparam int DATA_DELAY_TAPS = BRIDGED ? 29 : 11;

  logic [7:0] data_delayed;

  // the engine counts its taps, so CFLAG is not read
  for (genvar i = 0; i < 8; i++) begin : g_delay
    /* verilator lint_off PINCONNECTEMPTY */
    DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(DATA_DELAY_TAPS)) shift (
      .A        (pad_data[i]),
      .LOADN    (delay_loadn[i]),
      .MOVE     (delay_move[i]),
      .DIRECTION(delay_direction[i]),
      .Z        (data_delayed[i]),
      .CFLAG    ()
    );
    /* verilator lint_on PINCONNECTEMPTY */
  end

  // Q0 is the first bit received in each divided cycle
  for (genvar i = 0; i < 8; i++) begin : g_pair
    IDDRX2F gear (
      .D      (data_delayed[i]),
      .SCLK   (rx_clk),
      .ECLK   (eclk),
      .RST    (div_reset),
      .ALIGNWD(1'b0),
      .Q0     (lane_bits[i][3]),
      .Q1     (lane_bits[i][2]),
      .Q2     (lane_bits[i][1]),
      .Q3     (lane_bits[i][0])
    );
  end

  // Activity toggle for the clock monitor. No reset reaches it, so it runs again
  // as soon as the clock returns. It changes every second cycle, a period of
  // four receive cycles, to stay well below half the core clock rate, and
  // starts from zero in the configuration
  // image and in four-state simulation.
  logic [1:0] prescale;

  initial prescale = 2'd0;

  always_ff @(posedge rx_clk)
    prescale <= prescale + 1'b1;

  assign activity = prescale[1];

endmodule
