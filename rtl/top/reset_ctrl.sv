// Reset controller: register requests, both receive monitors, transmit start-up
// and the core reset sequence. A core reset first takes both receive devices down
// through their own sequence and empties the egress FIFOs by the tx flush
// handshake, then resets core and admission together and waits until core, cell
// manager and admission report their initialization sweeps done.
module reset_ctrl #(
  parameter int LOSS_CYCLES   = 64,
  parameter int STEP_CYCLES   = 8,
  parameter int RUN_EDGES     = 16,
  parameter int FLUSH_TIMEOUT = 65536,
  parameter int HOLD_CYCLES   = 16
) (
  input  logic            core_clk,
  input  logic            sys_rst_n,          // reset pin and PLL lock, released in core_clk
  input  logic            tx_clk,
  input  logic            adm_clk,

  // register requests: RESET_CTRL levels and RESET_PULSE writes, bit order rx_a, rx_b, tx0, tx1, core
  input  logic [4:0]      reset_level,
  input  logic            pulse_write,
  input  logic [4:0]      pulse_mask,
  input  logic [15:0]     pulse_length,

  // receive devices
  input  logic [1:0]      rx_activity,
  input  logic [1:0]      dev_flush_ack,
  output logic [1:0]      dev_flush_req,
  output logic [1:0]      rx_rst_n,
  output logic [1:0]      fifo_wr_rst_n,
  output logic [1:0]      fifo_rd_rst_n,
  output logic [1:0]      rx_eclk_stop,
  output logic [1:0]      rx_div_reset,
  output logic [1:0]      rx_clock_ok,
  output logic [1:0]      rx_quiet,

  // transmit
  output logic            tx_eclk_stop,
  output logic            tx_div_reset,
  output logic [1:0]      tx_rst_n,           // tx_clk
  output logic [1:0]      tx_flush_req,
  input  logic [1:0]      tx_flush_ack,

  // datapath
  output logic            core_rst_n,
  output logic            adm_rst_n,          // adm_clk
  input  logic [2:0]      init_done,          // core, cell manager, admission (core_clk levels)
  output logic            datapath_start
);

  // Pulse stretcher. A write restarts the pulse, and a length of zero still gives
  // one cycle.
  logic [15:0] pulse_count;
  logic [4:0]  pulse_domains;
  logic [4:0]  request;

  always_ff @(posedge core_clk or negedge sys_rst_n)
    if (!sys_rst_n) begin
      pulse_count   <= '0;
      pulse_domains <= '0;
    end else if (pulse_write) begin
      pulse_count   <= (pulse_length == 16'd0) ? 16'd1 : pulse_length;
      pulse_domains <= pulse_mask;
    end else if (pulse_count != 16'd0) begin
      pulse_count <= pulse_count - 1'b1;
    end

  // The register bus sits at the top of the die and the two monitors by their
  // banks at the left edge, so the request leaves a flop here and each monitor
  // registers it again before its sequencer sees it.
  always_ff @(posedge core_clk or negedge sys_rst_n)
    if (!sys_rst_n) request <= '0;
    else            request <= reset_level | (pulse_count != 16'd0 ? pulse_domains : 5'b0);

  // core sequence
  typedef enum logic [2:0] {C_RUN, C_DEVICES, C_TX_FLUSH, C_RESET, C_INIT} core_state_t;

  core_state_t core_state;
  logic        core_hold, devices_down;
  logic [1:0]  device_down;
  localparam int WAIT_W = $clog2(FLUSH_TIMEOUT + 1);

  logic [WAIT_W-1:0] core_wait;
  logic              core_timeout;

  assign core_hold    = core_state != C_RUN;
  assign devices_down = &device_down;
  assign core_timeout = core_wait == WAIT_W'(FLUSH_TIMEOUT);

  always_ff @(posedge core_clk or negedge sys_rst_n)
    if (!sys_rst_n) begin
      core_state <= C_RESET;
      core_wait  <= '0;
    end else begin
      core_wait <= core_timeout ? core_wait : core_wait + 1'b1;
      case (core_state)
        C_RUN:
          if (request[4]) begin
            core_state <= C_DEVICES;
            core_wait  <= '0;
          end
        C_DEVICES:
          if (devices_down) begin
            core_state <= C_TX_FLUSH;
            core_wait  <= '0;
          end
        C_TX_FLUSH:
          if (&tx_flush_ack || core_timeout) begin
            core_state <= C_RESET;
            core_wait  <= '0;
          end
        C_RESET:
          if (core_wait >= WAIT_W'(HOLD_CYCLES) && !request[4]) core_state <= C_INIT;
        C_INIT:
          if (&init_done) core_state <= C_RUN;
        default:
          core_state <= C_RESET;
      endcase
    end

  logic core_reset_q;

  always_ff @(posedge core_clk or negedge sys_rst_n)
    if (!sys_rst_n) begin
      core_reset_q   <= 1'b1;
      tx_flush_req   <= 2'b00;
      datapath_start <= 1'b0;
    end else begin
      core_reset_q   <= core_state == C_RESET;
      tx_flush_req   <= {2{core_state == C_TX_FLUSH}};
      datapath_start <= core_state == C_RUN;
    end

  assign core_rst_n = !core_reset_q;

  reset_sync adm_reset (.clk(adm_clk), .arst_n(core_rst_n), .rst_n(adm_rst_n));

  // receive devices
  for (genvar d = 0; d < 2; d++) begin : g_device
    rx_monitor #(
      .LOSS_CYCLES  (LOSS_CYCLES),
      .STEP_CYCLES  (STEP_CYCLES),
      .RUN_EDGES    (RUN_EDGES),
      .FLUSH_TIMEOUT(FLUSH_TIMEOUT)
    ) monitor (
      .core_clk,
      .rst_n        (sys_rst_n),
      .activity     (rx_activity[d]),
      .request      (request[d]),
      .core_hold,
      .dev_flush_ack(dev_flush_ack[d]),
      .dev_flush_req(dev_flush_req[d]),
      .rx_rst_n     (rx_rst_n[d]),
      .fifo_wr_rst_n(fifo_wr_rst_n[d]),
      .fifo_rd_rst_n(fifo_rd_rst_n[d]),
      .eclk_stop    (rx_eclk_stop[d]),
      .div_reset    (rx_div_reset[d]),
      .clock_ok     (rx_clock_ok[d]),
      .quiet        (rx_quiet[d]),
      .down         (device_down[d])
    );
  end

  // Transmit start-up: stop the bridged edge clock of banks 2 and 3, reset the
  // divider and the gearboxes, release them, then restart the edge clock.
  logic [2:0] tx_phase;
  localparam int STEP_W = $clog2(STEP_CYCLES + 1);

  logic [STEP_W-1:0] tx_step;
  logic       tx_running;

  always_ff @(posedge core_clk or negedge sys_rst_n)
    if (!sys_rst_n) begin
      tx_phase <= '0;
      tx_step  <= '0;
    end else if (!tx_running) begin
      if (tx_step == STEP_W'(STEP_CYCLES)) begin
        tx_phase <= tx_phase + 1'b1;
        tx_step  <= '0;
      end else begin
        tx_step <= tx_step + 1'b1;
      end
    end

  assign tx_running = tx_phase == 3'd4;

  always_ff @(posedge core_clk or negedge sys_rst_n)
    if (!sys_rst_n) begin
      tx_eclk_stop <= 1'b1;
      tx_div_reset <= 1'b0;
    end else begin
      tx_eclk_stop <= tx_phase < 3'd3;
      tx_div_reset <= tx_phase == 3'd1;
    end

  // Per-link transmit reset, released in tx_clk once the clock runs
  logic [1:0] tx_hold;

  always_ff @(posedge core_clk or negedge sys_rst_n)
    if (!sys_rst_n) tx_hold <= 2'b11;
    else            tx_hold <= {2{!tx_running}} | request[3:2];

  for (genvar l = 0; l < 2; l++) begin : g_link
    reset_sync link_reset (.clk(tx_clk), .arst_n(!tx_hold[l]), .rst_n(tx_rst_n[l]));
  end

endmodule
