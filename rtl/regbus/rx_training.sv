// Receive delay training registers of the register bus.
// RX_TAP and the sweep request fields go to the receive devices as
// quasi-static values. A sweep start flips a toggle, every tap result comes
// back on a toggle that we answer once its bits are written to the map, and
// the end of the sweep flips a last toggle. A device that goes down ends its
// sweep as aborted, and our side of its handshakes returns to zero with it.
module rx_training (
  input  logic              core_clk,
  input  logic              sys_rst_n,

  // access engine: a write of a global register, and reads
  input  logic              write,
  input  logic [7:0]        write_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]       write_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [7:0]        read_addr,
  output logic [31:0]       read_data,        // global registers, combinational
  input  logic              map_read,
  input  logic [7:0]        map_addr,         // {device, tap}
  output logic [31:0]       map_data,         // one cycle after map_read

  // receive devices
  input  logic [1:0]        rx_up,            // monitor level, the device is out of reset
  output logic [15:0][7:0]  rx_tap,
  output logic [1:0][7:0]   sweep_mask,
  output logic [1:0][15:0]  sweep_dwell,
  output logic [1:0]        sweep_toggle,
  input  logic [1:0]        result_toggle,
  input  logic [1:0][7:0]   result_bits,
  output logic [1:0]        result_ack_toggle,
  input  logic [1:0]        sweep_end_toggle,
  output logic [1:0]        sweep_ended
);

  localparam logic [7:0] ADDR_RX_TAP    = 8'h20;
  localparam logic [7:0] ADDR_SWEEP_A   = 8'h30;
  localparam logic [7:0] ADDR_SWEEP_B   = 8'h31;
  localparam logic [7:0] ADDR_SWEEP_ST  = 8'h32;

  // Tap registers keep their values across every reset, like the tables, and
  // start at zero in the configuration image.
  /* verilator lint_off PROCASSINIT */
  logic [15:0][7:0] taps = '0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge core_clk)
    if (write && write_addr[7:4] == ADDR_RX_TAP[7:4]) taps[write_addr[3:0]] <= write_data[7:0];

  assign rx_tap = taps;

  // handshake inputs
  logic [1:0] result_sync, result_last, end_sync, end_last;
  (* async_reg = "true" *) logic [1:0][7:0] result_meta;

  for (genvar d = 0; d < 2; d++) begin : g_sync
    sync_bit result_meta_bit (.clk(core_clk), .rst_n(sys_rst_n), .d(result_toggle[d]), .q(result_sync[d]));
    sync_bit end_meta_bit    (.clk(core_clk), .rst_n(sys_rst_n), .d(sweep_end_toggle[d]), .q(end_sync[d]));
  end

  // The result bits are held in the device until we answer, so they are
  // stable when their toggle has passed its two flops.
  always_ff @(posedge core_clk)
    result_meta <= result_bits;

  // sweep control per device
  logic [1:0]      running, done, aborted;
  logic [1:0][6:0] tap_count;
  logic [1:0]      result_seen, serve;

  assign result_seen = result_sync ^ result_last;

  // one map write per cycle, MAC A first
  assign serve[0] = result_seen[0] && running[0] && rx_up[0];
  assign serve[1] = result_seen[1] && running[1] && rx_up[1] && !serve[0];

  wire [1:0] sweep_write = {write && write_addr == ADDR_SWEEP_B, write && write_addr == ADDR_SWEEP_A};

  always_ff @(posedge core_clk or negedge sys_rst_n)
    if (!sys_rst_n) begin
      running           <= '0;
      done              <= '0;
      aborted           <= '0;
      tap_count         <= '0;
      sweep_mask        <= '0;
      sweep_dwell       <= '0;
      sweep_toggle      <= '0;
      result_ack_toggle <= '0;
      result_last       <= '0;
      end_last          <= '0;
      sweep_ended       <= '0;
    end else begin
      sweep_ended <= '0;

      for (int d = 0; d < 2; d++) begin
        // a result is taken once served, and dropped while no sweep can use it
        if (serve[d] || !running[d] || !rx_up[d]) result_last[d] <= result_sync[d];
        if (serve[d]) begin
          result_ack_toggle[d] <= !result_ack_toggle[d];
          tap_count[d]         <= tap_count[d] + 7'd1;
        end

        end_last[d] <= end_sync[d];
        if (running[d] && rx_up[d] && end_sync[d] != end_last[d]) begin
          running[d]     <= 1'b0;
          done[d]        <= 1'b1;
          sweep_ended[d] <= 1'b1;
        end

        // The device went down, so its handshakes restart from zero.
        if (!rx_up[d]) begin
          sweep_toggle[d]      <= 1'b0;
          result_ack_toggle[d] <= 1'b0;
          if (running[d]) begin
            running[d]     <= 1'b0;
            aborted[d]     <= 1'b1;
            sweep_ended[d] <= 1'b1;
          end
        end

        // Every write is ignored while the device's sweep runs.
        if (sweep_write[d] && !running[d]) begin
          sweep_mask[d]  <= write_data[7:0];
          sweep_dwell[d] <= write_data[31:16];
          if (write_data[7:0] != 8'd0) begin
            done[d]      <= 1'b0;
            tap_count[d] <= '0;
            if (rx_up[d]) begin
              running[d]      <= 1'b1;
              aborted[d]      <= 1'b0;
              sweep_toggle[d] <= !sweep_toggle[d];
            end else begin
              aborted[d]     <= 1'b1;
              sweep_ended[d] <= 1'b1;
            end
          end
        end
      end
    end

  // Eye maps, 128 taps by 8 pairs of each device in one block RAM
  logic       map_we;
  logic [7:0] map_waddr, map_word, map_rword;
  logic       map_device;

  always_ff @(posedge core_clk or negedge sys_rst_n)
    if (!sys_rst_n) map_we <= 1'b0;
    else            map_we <= |serve;

  always_ff @(posedge core_clk) begin
    map_waddr  <= serve[0] ? {1'b0, tap_count[0]} : {1'b1, tap_count[1]};
    map_word   <= serve[0] ? result_meta[0] : result_meta[1];
    map_device <= map_addr[7];
  end

  ram_sdp #(.WIDTH(8), .DEPTH(256), .STYLE("block")) map (
    .clk  (core_clk),
    .we   (map_we),
    .waddr(map_waddr),
    .wdata(map_word),
    .re   (map_read),
    .raddr(map_addr),
    .rdata(map_rword)
  );

  // a map reads zero until its sweep is done
  assign map_data = {24'd0, done[map_device] ? map_rword : 8'd0};

  always_comb
    case (read_addr)
      ADDR_SWEEP_A:  read_data = {sweep_dwell[0], 8'd0, sweep_mask[0]};
      ADDR_SWEEP_B:  read_data = {sweep_dwell[1], 8'd0, sweep_mask[1]};
      ADDR_SWEEP_ST: read_data = {25'd0, aborted[1], done[1], running[1], 1'b0, aborted[0], done[0], running[0]};
      default:       read_data = (read_addr[7:4] == ADDR_RX_TAP[7:4]) ? {24'd0, taps[read_addr[3:0]]} : 32'd0;
    endcase

endmodule
