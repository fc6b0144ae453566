// Pin and clock-resource stub of marettimo_top for the pinout acceptance run
module pinout_stub (
  input  logic       ref_clk,
  input  logic       reset_n,
  input  logic       mac_a_clk,
  input  logic [7:0] mac_a_data,
  input  logic       mac_b_clk,
  input  logic [7:0] mac_b_data,
  output logic       sw0_clk,
  output logic [7:0] sw0_data,
  output logic       sw1_clk,
  output logic [7:0] sw1_data,
  input  logic [1:0] sw_pause,
  input  logic       spi_sclk,
  input  logic       spi_cs_n,
  input  logic       spi_mosi,
  output logic       spi_miso,
  output logic       irq_n,
  output logic [3:0] status
);

  (* keep *) logic tx_pll_clk, core_clk, adm_clk, tx_eclk, tx_clk, rx_a_clk, rx_b_clk;
  logic pll_t_lock, pll_a_lock;

  clock_gen clocks (.ref_clk, .tx_pll_clk, .core_clk, .adm_clk, .pll_t_lock, .pll_a_lock);

  // start-up controls
  logic [3:0] start_count;
  logic       eclk_stop, div_reset;

  always_ff @(posedge core_clk or negedge reset_n)
    if (!reset_n) start_count <= '0;
    else if (start_count != 4'hF) start_count <= start_count + 1'b1;

  assign eclk_stop = start_count < 4'd4;
  assign div_reset = start_count < 4'd8;

  // receive
  logic [7:0][3:0] rx_a_bits, rx_b_bits;
  logic            rx_a_activity, rx_b_activity;

  // DELAYF controls from receive-clock flops, so that every pair packs its
  // delay with dynamic LOADN, MOVE and DIRECTION as in the design
  logic [7:0] a_loadn, a_move, a_direction, b_loadn, b_move, b_direction;

  always_ff @(posedge rx_a_clk) begin
    a_loadn     <= ~{rx_a_bits[7][0], rx_a_bits[6][0], rx_a_bits[5][0], rx_a_bits[4][0],
                     rx_a_bits[3][0], rx_a_bits[2][0], rx_a_bits[1][0], rx_a_bits[0][0]};
    a_move      <= {rx_a_bits[7][1], rx_a_bits[6][1], rx_a_bits[5][1], rx_a_bits[4][1],
                    rx_a_bits[3][1], rx_a_bits[2][1], rx_a_bits[1][1], rx_a_bits[0][1]};
    a_direction <= {rx_a_bits[7][2], rx_a_bits[6][2], rx_a_bits[5][2], rx_a_bits[4][2],
                    rx_a_bits[3][2], rx_a_bits[2][2], rx_a_bits[1][2], rx_a_bits[0][2]};
  end

  always_ff @(posedge rx_b_clk) begin
    b_loadn     <= ~{rx_b_bits[7][0], rx_b_bits[6][0], rx_b_bits[5][0], rx_b_bits[4][0],
                     rx_b_bits[3][0], rx_b_bits[2][0], rx_b_bits[1][0], rx_b_bits[0][0]};
    b_move      <= {rx_b_bits[7][1], rx_b_bits[6][1], rx_b_bits[5][1], rx_b_bits[4][1],
                    rx_b_bits[3][1], rx_b_bits[2][1], rx_b_bits[1][1], rx_b_bits[0][1]};
    b_direction <= {rx_b_bits[7][2], rx_b_bits[6][2], rx_b_bits[5][2], rx_b_bits[4][2],
                    rx_b_bits[3][2], rx_b_bits[2][2], rx_b_bits[1][2], rx_b_bits[0][2]};
  end

  rx_gearbox #(.BRIDGED(1'b0)) rx_a (
    .pad_clk(mac_a_clk), .pad_data(mac_a_data), .eclk_stop, .div_reset,
    .delay_loadn(a_loadn), .delay_move(a_move), .delay_direction(a_direction),
    .rx_clk(rx_a_clk), .lane_bits(rx_a_bits), .activity(rx_a_activity)
  );

  rx_gearbox #(.BRIDGED(1'b1)) rx_b (
    .pad_clk(mac_b_clk), .pad_data(mac_b_data), .eclk_stop, .div_reset,
    .delay_loadn(b_loadn), .delay_move(b_move), .delay_direction(b_direction),
    .rx_clk(rx_b_clk), .lane_bits(rx_b_bits), .activity(rx_b_activity)
  );

  logic rx_a_parity, rx_b_parity;

  always_ff @(posedge rx_a_clk) rx_a_parity <= ^rx_a_bits;
  always_ff @(posedge rx_b_clk) rx_b_parity <= ^rx_b_bits;

  // transmit
  logic [31:0]      tx_count;
  logic [1:0][31:0] tx_word;

  always_ff @(posedge tx_clk) tx_count <= tx_count + {31'd0, sw_pause[0]};

  assign tx_word = {~tx_count, tx_count};

  tx_gearbox tx (
    .pll_clk(tx_pll_clk), .eclk_stop, .div_reset, .eclk(tx_eclk), .tx_clk, .tx_word,
    .sw0_clk, .sw0_data, .sw1_clk, .sw1_data
  );

  // control pins
  logic [2:0] spi_shift;

  always_ff @(posedge core_clk) spi_shift <= {spi_shift[1:0], spi_mosi ^ spi_sclk ^ spi_cs_n};

  always_ff @(posedge adm_clk) irq_n <= ~(sw_pause[1] ^ spi_shift[2]);

  assign spi_miso = spi_shift[2];
  assign status   = {rx_b_parity ^ rx_b_activity, rx_a_parity ^ rx_a_activity, pll_a_lock, pll_t_lock};

endmodule
