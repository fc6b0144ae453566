// Upstream traffic manager top level: clocking, gearboxes, resets and the units.
// The receive and transmit gearboxes sit at the pins, every unit runs in core_clk
// except the receivers (rx_a_clk, rx_b_clk), the transmitters (tx_clk) and
// admission (adm_clk), and the reset controller sequences all domain resets.
module marettimo_top
  import olt_pkg::*;
(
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

  // Clock nets keep these names through synthesis for the LPF frequency
  // constraints. The transmit edge clock is named here for that alone.
  (* keep *) logic core_clk, adm_clk, tx_clk, rx_a_clk, rx_b_clk;
  /* verilator lint_off UNUSEDSIGNAL */
  (* keep *) logic tx_eclk;
  /* verilator lint_on UNUSEDSIGNAL */
  logic tx_pll_clk, pll_t_lock, pll_a_lock;

  clock_gen clocks (.ref_clk, .tx_pll_clk, .core_clk, .adm_clk, .pll_t_lock, .pll_a_lock);

  // global reset from the pin and both PLL locks
  logic sys_rst_n;

  reset_sync sys_reset (.clk(core_clk), .arst_n(reset_n && pll_t_lock && pll_a_lock), .rst_n(sys_rst_n));

  // gearboxes
  logic [1:0]      rx_eclk_stop, rx_div_reset, rx_activity;
  logic [7:0][3:0] rx_a_bits, rx_b_bits;
  logic            tx_eclk_stop, tx_div_reset;
  logic [1:0][31:0] tx_word;
  logic [1:0][7:0] delay_loadn, delay_move, delay_direction;

  rx_gearbox #(.BRIDGED(1'b0)) rx_a_gear (
    .pad_clk  (mac_a_clk),
    .pad_data (mac_a_data),
    .delay_loadn    (delay_loadn[0]),
    .delay_move     (delay_move[0]),
    .delay_direction(delay_direction[0]),
    .eclk_stop(rx_eclk_stop[0]),
    .div_reset(rx_div_reset[0]),
    .rx_clk   (rx_a_clk),
    .lane_bits(rx_a_bits),
    .activity (rx_activity[0])
  );

  rx_gearbox #(.BRIDGED(1'b1)) rx_b_gear (
    .pad_clk  (mac_b_clk),
    .pad_data (mac_b_data),
    .delay_loadn    (delay_loadn[1]),
    .delay_move     (delay_move[1]),
    .delay_direction(delay_direction[1]),
    .eclk_stop(rx_eclk_stop[1]),
    .div_reset(rx_div_reset[1]),
    .rx_clk   (rx_b_clk),
    .lane_bits(rx_b_bits),
    .activity (rx_activity[1])
  );

  tx_gearbox tx_gear (
    .pll_clk  (tx_pll_clk),
    .eclk_stop(tx_eclk_stop),
    .div_reset(tx_div_reset),
    .eclk     (tx_eclk),
    .tx_clk,
    .tx_word,
    .sw0_clk,
    .sw0_data,
    .sw1_clk,
    .sw1_data
  );

  // resets
  logic [4:0]  reset_level, pulse_mask;
  logic        pulse_write;
  logic [15:0] pulse_length;
  logic [1:0]  dev_flush_req, dev_flush_ack, rx_rst_n, fifo_wr_rst_n, fifo_rd_rst_n, rx_clock_ok, rx_quiet;
  logic [1:0]  tx_rst_n, tx_flush_req, tx_flush_ack;
  logic        core_rst_n, adm_rst_n, datapath_start;
  logic        core_init_done, cells_init_done, adm_init_done;

  reset_ctrl resets (
    .core_clk,
    .sys_rst_n,
    .tx_clk,
    .adm_clk,
    .reset_level,
    .pulse_write,
    .pulse_mask,
    .pulse_length,
    .rx_activity,
    .dev_flush_ack,
    .dev_flush_req,
    .rx_rst_n,
    .fifo_wr_rst_n,
    .fifo_rd_rst_n,
    .rx_eclk_stop,
    .rx_div_reset,
    .rx_clock_ok,
    .rx_quiet,
    .tx_eclk_stop,
    .tx_div_reset,
    .tx_rst_n,
    .tx_flush_req,
    .tx_flush_ack,
    .core_rst_n,
    .adm_rst_n,
    .init_done     ({core_init_done, cells_init_done, adm_init_done}),
    .datapath_start
  );

  // receivers, port p = 4d + i
  logic [15:0]     align_dwell;
  logic [7:0]      port_sync;
  logic [7:0]      hdr_valid, hdr_pop, pay_valid, pay_pop;
  hdr_rec_t [7:0]  hdr_data;
  logic [6:0]      time_gray;
  pay_word_t [7:0] pay_data;

  // delay training between the register bus and each device
  logic [15:0][7:0] rx_tap;
  logic [1:0][7:0]  sweep_mask, result_bits;
  logic [1:0][15:0] sweep_dwell;
  logic [1:0]       sweep_toggle, result_toggle, result_ack_toggle, sweep_end_toggle;

  rx_device #(.DELAY_PRESET(11)) rx_a (
    .rx_clk       (rx_a_clk),
    .rx_rst_n     (rx_rst_n[0]),
    .lane_bits    (rx_a_bits),
    .fifo_wr_rst_n(fifo_wr_rst_n[0]),
    .align_dwell,
    .port_sync    (port_sync[3:0]),
    .core_clk,
    .time_gray,
    .fifo_rd_rst_n(fifo_rd_rst_n[0]),
    .hdr_valid    (hdr_valid[3:0]),
    .hdr_pop      (hdr_pop[3:0]),
    .hdr_data     (hdr_data[3:0]),
    .pay_valid    (pay_valid[3:0]),
    .pay_pop      (pay_pop[3:0]),
    .pay_data     (pay_data[3:0]),
    .rx_tap           (rx_tap[7:0]),
    .sweep_mask       (sweep_mask[0]),
    .sweep_dwell      (sweep_dwell[0]),
    .sweep_toggle     (sweep_toggle[0]),
    .result_toggle    (result_toggle[0]),
    .result_bits      (result_bits[0]),
    .result_ack_toggle(result_ack_toggle[0]),
    .sweep_end_toggle (sweep_end_toggle[0]),
    .delay_loadn      (delay_loadn[0]),
    .delay_move       (delay_move[0]),
    .delay_direction  (delay_direction[0])
  );

  rx_device #(.DELAY_PRESET(29)) rx_b (
    .rx_clk       (rx_b_clk),
    .rx_rst_n     (rx_rst_n[1]),
    .lane_bits    (rx_b_bits),
    .fifo_wr_rst_n(fifo_wr_rst_n[1]),
    .align_dwell,
    .port_sync    (port_sync[7:4]),
    .core_clk,
    .time_gray,
    .fifo_rd_rst_n(fifo_rd_rst_n[1]),
    .hdr_valid    (hdr_valid[7:4]),
    .hdr_pop      (hdr_pop[7:4]),
    .hdr_data     (hdr_data[7:4]),
    .pay_valid    (pay_valid[7:4]),
    .pay_pop      (pay_pop[7:4]),
    .pay_data     (pay_data[7:4]),
    .rx_tap           (rx_tap[15:8]),
    .sweep_mask       (sweep_mask[1]),
    .sweep_dwell      (sweep_dwell[1]),
    .sweep_toggle     (sweep_toggle[1]),
    .result_toggle    (result_toggle[1]),
    .result_bits      (result_bits[1]),
    .result_ack_toggle(result_ack_toggle[1]),
    .sweep_end_toggle (sweep_end_toggle[1]),
    .delay_loadn      (delay_loadn[1]),
    .delay_move       (delay_move[1]),
    .delay_direction  (delay_direction[1])
  );

  // register ports of core, admission, egress and statistics, in that order
  logic [3:0]       cfg_req, cfg_ack;
  logic             cfg_we;
  logic [15:0]      cfg_addr;
  logic [31:0]      cfg_wdata;
  logic [3:0][31:0] cfg_rdata;

  // classifier and write engine
  logic          evt_valid, evt_ready, dec_valid, dec_ready;
  adm_event_t    evt;
  adm_decision_t dec;
  logic          fl_valid, fl_fill, fl_pop, link_wr;
  cell_t         fl_cell, link_from, link_to;
  logic          enq_valid, enq_ready, afree_valid, afree_ready;
  tcont_t        enq_queue, afree_tcont;
  cell_t         enq_head, enq_tail, afree_head, afree_tail;
  descriptor_t   enq_desc;
  logic [7:0]    afree_count;
  logic          buf_wr_en;
  buf_addr_t     buf_wr_addr;
  logic [127:0]  buf_wr_data;
  logic          core_stat_valid, core_stat_ready;
  stat_event_t   core_stat_ev;
  logic [31:0]   age_tick;
  logic [6:0]    age_limit;


  core_pipeline core (
    .core_clk,
    .core_rst_n,
    .start        (datapath_start),
    .init_done    (core_init_done),
    .hdr_valid,
    .hdr_pop,
    .hdr_data,
    .pay_valid,
    .pay_pop,
    .pay_data,
    .dev_flush_req,
    .dev_flush_ack,
    .device_quiet (rx_quiet),
    .evt_valid,
    .evt_ready,
    .evt,
    .dec_valid,
    .dec_ready,
    .dec,
    .fl_valid,
    .fl_fill,
    .fl_cell,
    .fl_pop,
    .link_wr,
    .link_from,
    .link_to,
    .enq_valid,
    .enq_ready,
    .enq_queue,
    .enq_head,
    .enq_tail,
    .enq_desc,
    .afree_valid,
    .afree_ready,
    .afree_head,
    .afree_tail,
    .afree_count,
    .afree_tcont,
    .buf_wr_en,
    .buf_wr_addr,
    .buf_wr_data,
    .stat_valid   (core_stat_valid),
    .stat_ready   (core_stat_ready),
    .stat_ev      (core_stat_ev),
    .cfg_req      (cfg_req[0]),
    .cfg_we       (cfg_we),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_ack      (cfg_ack[0]),
    .cfg_rdata    (cfg_rdata[0]),
    .age_tick,
    .age_limit,
    .time_gray
  );

  // admission
  logic          frd_valid, frd_ready;
  freed_update_t frd;

  admission adm (
    .core_clk,
    .core_rst_n,
    .adm_clk,
    .adm_rst_n,
    .init_done(adm_init_done),
    .evt_valid,
    .evt_ready,
    .evt,
    .dec_valid,
    .dec_ready,
    .dec,
    .frd_valid,
    .frd_ready,
    .frd,
    .cfg_req  (cfg_req[1]),
    .cfg_we   (cfg_we),
    .cfg_addr (cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack  (cfg_ack[1]),
    .cfg_rdata(cfg_rdata[1])
  );

  // cell manager
  logic [11:0]              free_cells;
  logic                     act_valid;
  tcont_t                   act_queue;
  logic [1:0]               hd_req, hd_pop, hd_ack, hd_empty, nx_req, nx_ack;
  logic [1:0]               done_valid, done_ready;
  tcont_t [1:0]             hd_queue, done_queue;
  cell_t [1:0]              hd_pop_last, hd_cell, hd_last, nx_cell, nx_next, done_head, done_last;
  descriptor_t [1:0]        hd_desc;
  logic [1:0][7:0]          done_count;

  cell_manager cells (
    .core_clk,
    .core_rst_n,
    .init_done  (cells_init_done),
    .fl_valid,
    .fl_fill,
    .fl_cell,
    .fl_pop,
    .free_cells,
    .link_wr,
    .link_from,
    .link_to,
    .enq_valid,
    .enq_ready,
    .enq_queue,
    .enq_head,
    .enq_tail,
    .enq_desc,
    .afree_valid,
    .afree_ready,
    .afree_head,
    .afree_tail,
    .afree_count,
    .afree_tcont,
    .act_valid,
    .act_queue,
    .hd_req,
    .hd_pop,
    .hd_queue,
    .hd_pop_last,
    .hd_ack,
    .hd_empty,
    .hd_cell,
    .hd_desc,
    .hd_last,
    .nx_req,
    .nx_cell,
    .nx_ack,
    .nx_next,
    .done_valid,
    .done_ready,
    .done_queue,
    .done_head,
    .done_last,
    .done_count,
    .frd_valid,
    .frd_ready,
    .frd
  );

  // shared buffer
  logic [1:0]   ecc_inject, buf_rd_tag, buf_rd_tag_out;
  logic         buf_rd_en, buf_rd_valid, buf_rd_corrected, buf_rd_uncorrectable;
  buf_addr_t    buf_rd_addr;
  logic [127:0] buf_rd_data;

  shared_buffer buffer (
    .core_clk,
    .core_rst_n,
    .wr_en           (buf_wr_en),
    .wr_addr         (buf_wr_addr),
    .wr_data         (buf_wr_data),
    .inject          (ecc_inject),
    .rd_en           (buf_rd_en),
    .rd_addr         (buf_rd_addr),
    .rd_tag          (buf_rd_tag),
    .rd_valid        (buf_rd_valid),
    .rd_tag_out      (buf_rd_tag_out),
    .rd_data         (buf_rd_data),
    .rd_corrected    (buf_rd_corrected),
    .rd_uncorrectable(buf_rd_uncorrectable)
  );

  // egress and transmitters
  logic        egr_stat_valid, egr_stat_ready;
  stat_event_t egr_stat_ev;
  logic [1:0]  trained;

  egress egr (
    .core_clk,
    .core_rst_n,
    .tx_clk,
    .tx_rst_n,
    .cfg_req             (cfg_req[2]),
    .cfg_we              (cfg_we),
    .cfg_addr            (cfg_addr),
    .cfg_wdata           (cfg_wdata),
    .cfg_ack             (cfg_ack[2]),
    .cfg_rdata           (cfg_rdata[2]),
    .act_valid,
    .act_queue,
    .hd_req,
    .hd_pop,
    .hd_queue,
    .hd_pop_last,
    .hd_ack,
    .hd_empty,
    .hd_cell,
    .hd_desc,
    .hd_last,
    .nx_req,
    .nx_cell,
    .nx_ack,
    .nx_next,
    .done_valid,
    .done_ready,
    .done_queue,
    .done_head,
    .done_last,
    .done_count,
    .buf_rd_en,
    .buf_rd_addr,
    .buf_rd_tag,
    .buf_rd_valid,
    .buf_rd_tag_out,
    .buf_rd_data,
    .buf_rd_corrected,
    .buf_rd_uncorrectable,
    .tx_word,
    .pause_pin           (sw_pause),
    .tx_flush_req,
    .tx_flush_ack,
    .trained,
    .stat_valid          (egr_stat_valid),
    .stat_ready          (egr_stat_ready),
    .stat_ev             (egr_stat_ev)
  );

  // statistics

  statistics stats (
    .core_clk,
    .core_rst_n,
    .core_stat_valid,
    .core_stat_ready,
    .core_stat_ev,
    .egr_stat_valid,
    .egr_stat_ready,
    .egr_stat_ev,
    .cfg_req  (cfg_req[3]),
    .cfg_we   (cfg_we),
    .cfg_addr (cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack  (cfg_ack[3]),
    .cfg_rdata(cfg_rdata[3])
  );

  // register bus. The interrupt sources beyond the status edges are the
  // corrected and the uncorrectable buffer reads, and the sweep ends, which
  // the register bus adds itself.
  logic [7:0] irq_source;

  assign irq_source = {6'd0, buf_rd_valid && buf_rd_uncorrectable, buf_rd_valid && buf_rd_corrected};

  spi_regbus regbus (
    .core_clk,
    .sys_rst_n,
    .spi_sclk,
    .spi_cs_n,
    .spi_mosi,
    .spi_miso,
    .cfg_req,
    .cfg_we,
    .cfg_addr,
    .cfg_wdata,
    .cfg_ack,
    .cfg_rdata,
    .reset_level,
    .reset_pulse       (pulse_write),
    .reset_pulse_mask  (pulse_mask),
    .reset_pulse_cycles(pulse_length),
    .align_dwell,
    .age_tick,
    .age_limit,
    .ecc_inject,
    .pll_t_lock,
    .pll_a_lock,
    .init_done         (datapath_start),
    .port_sync,
    .mac_clock         (rx_clock_ok),
    .link_trained      (trained),
    .pause             (sw_pause),
    .free_cells,
    .irq_source,
    .irq_n,
    .rx_up             (rx_rst_n),
    .rx_tap,
    .sweep_mask,
    .sweep_dwell,
    .sweep_toggle,
    .result_toggle,
    .result_bits,
    .result_ack_toggle,
    .sweep_end_toggle
  );

  // status pins, from levels synchronized into core_clk
  logic [7:0] port_sync_core;
  logic [1:0] trained_core;
  logic       pll_t_lock_core, pll_a_lock_core;

  for (genvar p = 0; p < 8; p++) begin : g_sync_status
    sync_bit port_sync_meta (.clk(core_clk), .rst_n(sys_rst_n), .d(port_sync[p]), .q(port_sync_core[p]));
  end

  for (genvar l = 0; l < 2; l++) begin : g_link_status
    sync_bit trained_meta (.clk(core_clk), .rst_n(sys_rst_n), .d(trained[l]), .q(trained_core[l]));
  end

  sync_bit pll_t_meta (.clk(core_clk), .rst_n(sys_rst_n), .d(pll_t_lock), .q(pll_t_lock_core));
  sync_bit pll_a_meta (.clk(core_clk), .rst_n(sys_rst_n), .d(pll_a_lock), .q(pll_a_lock_core));

  always_ff @(posedge core_clk or negedge sys_rst_n)
    if (!sys_rst_n)
      status <= 4'b0000;
    else
      status <= {&trained_core, &port_sync_core[7:4], &port_sync_core[3:0],
                 pll_t_lock_core && pll_a_lock_core && datapath_start};

endmodule
