// SPI register bus. The SPI pins are sampled in core_clk, and a frame turns
// into one access per data word: global registers are answered here, and every
// other address goes out on the register port of its unit, with a time-out.
// A T-CONT table write goes to admission and egress together and completes
// when both have answered. Only the board reset reaches this module.
module spi_regbus #(
  parameter int          TIMEOUT = 64,
  parameter logic [31:0] VERSION = 32'h0001_0600
) (
  input  logic             core_clk,
  input  logic             sys_rst_n,

  input  logic             spi_sclk,
  input  logic             spi_cs_n,
  input  logic             spi_mosi,
  output logic             spi_miso,

  output logic [3:0]       cfg_req,
  output logic             cfg_we,
  output logic [15:0]      cfg_addr,
  output logic [31:0]      cfg_wdata,
  input  logic [3:0]       cfg_ack,
  input  logic [3:0][31:0] cfg_rdata,

  output logic [4:0]       reset_level,
  output logic             reset_pulse,
  output logic [4:0]       reset_pulse_mask,
  output logic [15:0]      reset_pulse_cycles,
  output logic [15:0]      align_dwell,
  output logic [31:0]      age_tick,
  output logic [6:0]       age_limit,
  output logic [1:0]       ecc_inject,

  input  logic             pll_t_lock,
  input  logic             pll_a_lock,
  input  logic             init_done,
  input  logic [7:0]       port_sync,
  input  logic [1:0]       mac_clock,
  input  logic [1:0]       link_trained,
  input  logic [1:0]       pause,
  input  logic [11:0]      free_cells,
  input  logic [7:0]       irq_source,
  output logic             irq_n,

  // receive delay training
  input  logic [1:0]       rx_up,
  output logic [15:0][7:0] rx_tap,
  output logic [1:0][7:0]  sweep_mask,
  output logic [1:0][15:0] sweep_dwell,
  output logic [1:0]       sweep_toggle,
  input  logic [1:0]       result_toggle,
  input  logic [1:0][7:0]  result_bits,
  output logic [1:0]       result_ack_toggle,
  input  logic [1:0]       sweep_end_toggle
);

  import regbus_pkg::*;

  // Pin synchronizers
  logic sclk_s, cs_n_s, mosi_s, sclk_q;

  sync_bit                     sclk_sync (.clk(core_clk), .rst_n(sys_rst_n), .d(spi_sclk), .q(sclk_s));
  sync_bit #(.RESET_VALUE(1'b1)) cs_sync (.clk(core_clk), .rst_n(sys_rst_n), .d(spi_cs_n), .q(cs_n_s));
  sync_bit                     mosi_sync (.clk(core_clk), .rst_n(sys_rst_n), .d(spi_mosi), .q(mosi_s));

  always_ff @(posedge core_clk or negedge sys_rst_n)
    if (!sys_rst_n) sclk_q <= 1'b0;
    else            sclk_q <= sclk_s;

  wire sclk_rise = !cs_n_s && sclk_s && !sclk_q;
  wire sclk_fall = !cs_n_s && !sclk_s && sclk_q;

  // Frame decoder
  typedef enum logic [2:0] {F_CMD, F_ADDR, F_DATA, F_TURN, F_OUT, F_IGNORE} frame_state_t;

  frame_state_t frame_state;
  logic [5:0]   bit_count;
  logic [30:0]  shift_in;
  logic         frame_read, out_loaded;
  logic [15:0]  frame_addr;
  logic [39:0]  shift_out;

  logic         request, request_we;
  logic [15:0]  request_addr;
  logic [31:0]  request_wdata;

  logic         access_done;
  logic [7:0]   access_status;
  logic [31:0]  access_rdata;

  wire [31:0] word_in = {shift_in, mosi_s};

  always_ff @(posedge core_clk or negedge sys_rst_n)
    if (!sys_rst_n) begin
      frame_state <= F_CMD;
      bit_count   <= '0;
      frame_read  <= 1'b0;
      out_loaded  <= 1'b0;
      shift_out   <= '0;
      request     <= 1'b0;
    end else begin
      request <= 1'b0;

      if (cs_n_s) begin
        frame_state <= F_CMD;
        bit_count   <= '0;
        out_loaded  <= 1'b0;
        shift_out   <= '0;
      end else if (sclk_rise) begin
        bit_count <= bit_count + 1'b1;
        case (frame_state)
          F_CMD:
            if (bit_count == 6'd7) begin
              bit_count  <= '0;
              frame_read <= word_in[7:0] == CMD_READ;
              if (word_in[7:0] == CMD_READ || word_in[7:0] == CMD_WRITE) frame_state <= F_ADDR;
              else                                                     frame_state <= F_IGNORE;
            end
          F_ADDR:
            if (bit_count == 6'd15) begin
              bit_count  <= '0;
              frame_addr <= word_in[15:0];
              if (frame_read) begin
                request      <= 1'b1;
                request_we   <= 1'b0;
                request_addr <= word_in[15:0];
                frame_state  <= F_TURN;
              end else begin
                frame_state <= F_DATA;
              end
            end
          F_DATA:
            if (bit_count == 6'd31) begin
              bit_count     <= '0;
              request       <= 1'b1;
              request_we    <= 1'b1;
              request_addr  <= frame_addr;
              request_wdata <= word_in;
              frame_addr    <= frame_addr + 1'b1;
            end
          F_TURN:
            if (bit_count == 6'd7) begin
              bit_count   <= '0;
              frame_state <= F_OUT;
            end
          F_OUT:
            if (bit_count == 6'd39) frame_state <= F_IGNORE;
          default: ;
        endcase
      end else if (sclk_fall && frame_state == F_OUT) begin
        // The status byte and data are taken at the falling edge that ends the
        // turnaround. An access still running then reads as timed out.
        if (!out_loaded) begin
          out_loaded <= 1'b1;
          shift_out  <= access_done ? {access_status, access_rdata} : {STATUS_TIMEOUT, 32'd0};
        end else begin
          shift_out <= {shift_out[38:0], 1'b0};
        end
      end

      if (sclk_rise) shift_in <= word_in[30:0];
    end

  assign spi_miso = shift_out[39];

  // Status inputs from other clock domains
  logic       pll_t_s, pll_a_s;
  logic [7:0] port_sync_s;
  logic [1:0] trained_s, pause_s;

  sync_bit pll_t_sync (.clk(core_clk), .rst_n(sys_rst_n), .d(pll_t_lock), .q(pll_t_s));
  sync_bit pll_a_sync (.clk(core_clk), .rst_n(sys_rst_n), .d(pll_a_lock), .q(pll_a_s));

  for (genvar p = 0; p < 8; p++) begin : port_status
    sync_bit port_sync_bit (.clk(core_clk), .rst_n(sys_rst_n), .d(port_sync[p]), .q(port_sync_s[p]));
  end

  for (genvar l = 0; l < 2; l++) begin : link_status
    sync_bit trained_sync (.clk(core_clk), .rst_n(sys_rst_n), .d(link_trained[l]), .q(trained_s[l]));
    sync_bit pause_sync   (.clk(core_clk), .rst_n(sys_rst_n), .d(pause[l]),        .q(pause_s[l]));
  end

  wire [31:0] status_word = {15'd0, pause_s, trained_s, mac_clock, port_sync_s, init_done, pll_a_s, pll_t_s};

  // Loss of PLL lock. The board reset of this module includes both locks, so
  // the loss is kept in flops that no reset reaches and that start at zero in
  // the configuration image. The lock level is brought in like a reset,
  // falling at once and rising two cycles after the locks, and passes one
  // more flop before it is used. The first lock after configuration only arms
  // the flag.
  logic locked_s;

  reset_sync #(.STAGES(2)) lock_sync (.clk(core_clk), .arst_n(pll_t_lock && pll_a_lock), .rst_n(locked_s));

  /* verilator lint_off PROCASSINIT */
  (* async_reg = "true" *) logic locked_q = 1'b0;
  logic lock_armed = 1'b0, lock_lost = 1'b0;
  /* verilator lint_on PROCASSINIT */
  logic clear_lock_lost;

  // Access engine
  typedef enum logic [1:0] {A_IDLE, A_LOCAL, A_READ, A_WAIT} access_state_t;

  access_state_t access_state;
  logic [3:0]    waiting, stale, targets;
  logic [6:0]    timer;
  logic          access_we;
  logic [15:0]   access_addr;
  logic [31:0]   access_wdata;
  logic          local_access;
  logic          fail_event;
  logic [15:0]   irq_status, irq_mask, irq_bits;
  logic [3:0]    error_flags;
  logic [15:0]   error_addr;
  logic [31:0]   local_rdata;
  logic          local_write;

  // Only one of the units answers a read, so the read data are ORed.
  logic [31:0] unit_rdata;
  always_comb begin
    unit_rdata = '0;
    for (int u = 0; u < 4; u++)
      if (cfg_ack[u] && waiting[u]) unit_rdata |= cfg_rdata[u];
  end

  wire units_ready = init_done && !reset_level[4];

  always_ff @(posedge core_clk or negedge sys_rst_n)
    if (!sys_rst_n) begin
      access_state <= A_IDLE;
      access_done  <= 1'b0;
      cfg_req      <= '0;
      waiting      <= '0;
      stale        <= '0;
      fail_event   <= 1'b0;
      local_write  <= 1'b0;
    end else begin
      cfg_req     <= '0;
      fail_event  <= 1'b0;
      local_write <= 1'b0;

      // a late answer after a time-out, or a reset, ends the wait for it
      stale <= stale & ~(cfg_ack & ~waiting);
      if (!units_ready) stale <= '0;

      case (access_state)
        A_IDLE:
          if (request) begin
            access_done  <= 1'b0;
            access_we    <= request_we;
            access_addr  <= request_addr;
            access_wdata <= request_wdata;
            targets      <= decode(request_addr, request_we);
            access_state <= A_LOCAL;
          end
        A_LOCAL:
          if (local_access) begin
            access_state <= A_READ;
          end else if (targets == 0) begin
            access_done   <= 1'b1;
            access_status <= STATUS_VALID;
            access_rdata  <= '0;
            access_state  <= A_IDLE;
          end else if (!units_ready) begin
            access_done   <= 1'b1;
            access_status <= STATUS_REFUSED;
            access_rdata  <= '0;
            fail_event    <= 1'b1;
            access_state  <= A_IDLE;
          end else if (|(targets & stale)) begin
            access_done   <= 1'b1;
            access_status <= STATUS_TIMEOUT;
            access_rdata  <= '0;
            fail_event    <= 1'b1;
            access_state  <= A_IDLE;
          end else begin
            cfg_req      <= targets;
            cfg_we       <= access_we;
            cfg_addr     <= access_addr;
            cfg_wdata    <= access_wdata;
            waiting      <= targets;
            timer        <= 7'(TIMEOUT);
            access_rdata <= '0;
            access_state <= A_WAIT;
          end
        A_READ: begin
          access_done   <= 1'b1;
          access_status <= STATUS_VALID;
          access_rdata  <= local_rdata;
          local_write   <= access_we;
          access_state  <= A_IDLE;
        end
        A_WAIT: begin
          waiting      <= waiting & ~cfg_ack;
          access_rdata <= access_rdata | unit_rdata;
          timer        <= timer - 1'b1;
          if ((waiting & ~cfg_ack) == 0) begin
            access_done   <= 1'b1;
            access_status <= STATUS_VALID;
            access_state  <= A_IDLE;
          end else if (timer == 0) begin
            access_done   <= 1'b1;
            access_status <= STATUS_TIMEOUT;
            access_rdata  <= '0;
            fail_event    <= 1'b1;
            stale         <= stale | (waiting & ~cfg_ack);
            waiting       <= '0;
            access_state  <= A_IDLE;
          end
        end
        default: access_state <= A_IDLE;
      endcase
    end

  // Delay training registers and eye maps. A map word is read in the cycle
  // the request is taken, so its data are ready when the access is answered.
  logic [31:0] training_rdata, map_rdata;
  logic [1:0]  sweep_ended;

  rx_training training (
    .core_clk,
    .sys_rst_n,
    .write      (local_write && access_addr[15:8] == 8'h00),
    .write_addr (access_addr[7:0]),
    .write_data (access_wdata),
    .read_addr  (access_addr[7:0]),
    .read_data  (training_rdata),
    .map_read   (access_state == A_IDLE && request),
    .map_addr   (request_addr[7:0]),
    .map_data   (map_rdata),
    .rx_up,
    .rx_tap,
    .sweep_mask,
    .sweep_dwell,
    .sweep_toggle,
    .result_toggle,
    .result_bits,
    .result_ack_toggle,
    .sweep_end_toggle,
    .sweep_ended
  );

  // Global registers
  assign local_access = (access_addr[15:8] == 8'h00 && access_addr[7:0] != ADDR_RESERVE &&
                         access_addr[7:0] != ADDR_EXPRESS_HEADROOM) ||
                        access_addr[15:8] == 8'h02;

  // The local read is registered in three parts before the answer, because
  // one mux of the global registers, the training registers and the map word
  // behind the address decode was the worst core_clk path of the full chip.
  logic [31:0] global_rdata, global_q, training_q, map_q;
  logic        global_hit, global_hit_q, map_hit_q;

  always_comb begin
    global_hit = 1'b1;
    case (access_addr[7:0])
      ADDR_ID:            global_rdata = REG_ID;
      ADDR_VERSION:       global_rdata = VERSION;
      ADDR_RESET_CTRL:    global_rdata = {27'd0, reset_level};
      ADDR_RESET_PULSE:   global_rdata = {reset_pulse_cycles, 11'd0, reset_pulse_mask};
      ADDR_STATUS:        global_rdata = status_word;
      ADDR_IRQ_STATUS:    global_rdata = {16'd0, irq_bits};
      ADDR_IRQ_MASK:      global_rdata = {16'd0, irq_mask};
      ADDR_ACCESS_STATUS: global_rdata = {error_addr, 12'd0, error_flags};
      ADDR_ALIGN_DWELL:   global_rdata = {16'd0, align_dwell};
      ADDR_AGE_TICK:      global_rdata = age_tick;
      ADDR_AGE_LIMIT:     global_rdata = {25'd0, age_limit};
      ADDR_FREE_CELLS:    global_rdata = {20'd0, free_cells};
      default: begin
        global_rdata = '0;
        global_hit   = 1'b0;
      end
    endcase
  end

  always_ff @(posedge core_clk) begin
    global_q     <= global_rdata;
    global_hit_q <= global_hit;
    training_q   <= training_rdata;
    map_q        <= map_rdata;
    map_hit_q    <= access_addr[15:8] == 8'h02;
  end

  assign local_rdata = map_hit_q ? map_q : global_hit_q ? global_q : training_q;

  // Interrupt sources, falling and rising edges of the status
  logic [1:0] mac_clock_q, trained_q;
  logic [7:0] port_sync_q;
  logic       init_done_q;

  wire [15:0] irq_events = {irq_source[7:4], irq_source[3:2] | sweep_ended, irq_source[1:0],
                            init_done && !init_done_q,
                            1'b0,
                            trained_q & ~trained_s,
                            |(port_sync_q & ~port_sync_s),
                            mac_clock_q & ~mac_clock,
                            fail_event};

  wire write_irq_status = local_write && access_addr[7:0] == ADDR_IRQ_STATUS;
  wire write_access     = local_write && access_addr[7:0] == ADDR_ACCESS_STATUS;

  assign clear_lock_lost = write_irq_status && access_wdata[6];
  assign irq_bits        = {irq_status[15:7], lock_lost, irq_status[5:0]};

  // Written as if statements, so that the unknown lock level of the first
  // cycles in a four-state simulation leaves both flags at zero. A loss in
  // the cycle of its clear stays set, like every other bit.
  always_ff @(posedge core_clk) begin
    locked_q <= locked_s;
    if (locked_q) lock_armed <= 1'b1;
    if (lock_armed && !locked_q) lock_lost <= 1'b1;
    else if (clear_lock_lost)    lock_lost <= 1'b0;
  end

  always_ff @(posedge core_clk or negedge sys_rst_n)
    if (!sys_rst_n) begin
      reset_level        <= '0;
      reset_pulse        <= 1'b0;
      reset_pulse_mask   <= '0;
      reset_pulse_cycles <= '0;
      align_dwell        <= 16'd16384;
      age_tick           <= 32'd100_000;
      age_limit          <= 7'd20;
      ecc_inject         <= '0;
      irq_mask           <= '0;
      irq_status         <= '0;
      irq_n              <= 1'b1;
      mac_clock_q        <= '0;
      trained_q          <= '0;
      port_sync_q        <= '0;
      init_done_q        <= 1'b0;
      error_flags        <= '0;
      error_addr         <= '0;
    end else begin
      reset_pulse <= 1'b0;
      ecc_inject  <= '0;
      mac_clock_q <= mac_clock;
      trained_q   <= trained_s;
      port_sync_q <= port_sync_s;
      init_done_q <= init_done;

      if (local_write && access_addr[15:8] == 8'h00)
        case (access_addr[7:0])
          ADDR_RESET_CTRL: reset_level <= access_wdata[4:0];
          ADDR_RESET_PULSE: begin
            reset_pulse        <= 1'b1;
            reset_pulse_mask   <= access_wdata[4:0];
            reset_pulse_cycles <= access_wdata[31:16];
          end
          ADDR_IRQ_MASK:    irq_mask    <= access_wdata[15:0];
          ADDR_ALIGN_DWELL: align_dwell <= access_wdata[15:0];
          ADDR_AGE_TICK:    age_tick    <= access_wdata;
          ADDR_AGE_LIMIT:   age_limit   <= (access_wdata[6:0] == 0) ? 7'd1 : access_wdata[6:0];
          ADDR_ECC_INJECT:  ecc_inject  <= access_wdata[1:0];
          default: ;
        endcase

      // An event in the cycle of a write-one-to-clear stays set.
      irq_status <= (irq_status & ~(write_irq_status ? access_wdata[15:0] : 16'd0)) | irq_events;
      irq_n      <= !(|(irq_bits & irq_mask));

      error_flags <= (error_flags & ~(write_access ? access_wdata[3:0] : 4'd0)) |
                     (fail_event ? {!access_we && access_status == STATUS_TIMEOUT,
                                    !access_we && access_status == STATUS_REFUSED,
                                    access_we && access_status == STATUS_TIMEOUT,
                                    access_we && access_status == STATUS_REFUSED} : 4'd0);
      if (fail_event) error_addr <= access_addr;
    end

endmodule
