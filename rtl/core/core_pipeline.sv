// Classifier and write engine of the core domain
module core_pipeline
  import olt_pkg::*;
  import core_pkg::*;
(
  input  logic            core_clk,
  input  logic            core_rst_n,
  input  logic            start,
  output logic            init_done,

  input  logic [7:0]      hdr_valid,
  output logic [7:0]      hdr_pop,
  input  hdr_rec_t [7:0]  hdr_data,
  input  logic [7:0]      pay_valid,
  output logic [7:0]      pay_pop,
  input  pay_word_t [7:0] pay_data,

  input  logic [1:0]      dev_flush_req,
  output logic [1:0]      dev_flush_ack,
  input  logic [1:0]      device_quiet,

  output logic            evt_valid,
  input  logic            evt_ready,
  output adm_event_t      evt,
  input  logic            dec_valid,
  output logic            dec_ready,
  input  adm_decision_t   dec,

  input  logic            fl_valid,
  input  logic            fl_fill,
  input  cell_t           fl_cell,
  output logic            fl_pop,
  output logic            link_wr,
  output cell_t           link_from,
  output cell_t           link_to,
  output logic            enq_valid,
  input  logic            enq_ready,
  output tcont_t          enq_queue,
  output cell_t           enq_head,
  output cell_t           enq_tail,
  output descriptor_t     enq_desc,
  output logic            afree_valid,
  input  logic            afree_ready,
  output cell_t           afree_head,
  output cell_t           afree_tail,
  output logic [7:0]      afree_count,
  output tcont_t          afree_tcont,

  output logic            buf_wr_en,
  output buf_addr_t       buf_wr_addr,
  output logic [127:0]    buf_wr_data,

  output logic            stat_valid,
  input  logic            stat_ready,
  output stat_event_t     stat_ev,

  input  logic            cfg_req,
  input  logic            cfg_we,
  input  logic [15:0]     cfg_addr,
  input  logic [31:0]     cfg_wdata,
  output logic            cfg_ack,
  output logic [31:0]     cfg_rdata,

  input  logic [31:0]     age_tick,
  input  logic [6:0]      age_limit,

  output logic [6:0]      time_gray
);

  // Core time in cycles, which goes to both receive devices in Gray code from
  // a flop and stamps every header record, and in fifths of a cycle, in
  // which the classifier works out end times.
  logic [6:0]  core_time;
  logic [16:0] core_fifths;

  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) begin
      core_time   <= '0;
      core_fifths <= '0;
      time_gray   <= '0;
    end else begin
      core_time   <= core_time + 1'b1;
      core_fifths <= core_fifths + 17'd5;
      time_gray   <= core_time ^ (core_time >> 1);
    end

  logic            entry_push;
  port_t           entry_port;
  core_entry_t     entry;
  logic [16:0]     entry_end;
  logic [7:0]      entry_room;
  logic [1:0]      flush_mode;
  logic [7:0]      port_quiet;

  core_classifier classifier (
    .clk (core_clk), .rst_n (core_rst_n),
    .start, .init_done,
    .hdr_valid, .hdr_pop, .hdr_data,
    .entry_push, .entry_port, .entry, .entry_end, .entry_room,
    .evt_valid, .evt_ready, .evt,
    .dev_flush_req, .dev_flush_ack, .flush_mode, .port_quiet,
    .cfg_req, .cfg_we, .cfg_addr, .cfg_wdata, .cfg_ack, .cfg_rdata,
    .age_tick, .age_limit, .core_time, .core_fifths
  );

  core_write_engine write_engine (
    .clk (core_clk), .rst_n (core_rst_n),
    .flush_mode, .port_quiet,
    .entry_push, .entry_port, .entry, .entry_end, .entry_room,
    .core_fifths, .device_out (dev_flush_req | device_quiet),
    .dec_valid, .dec_ready, .dec,
    .pay_valid, .pay_pop, .pay_data,
    .fl_valid, .fl_fill, .fl_cell, .fl_pop, .link_wr, .link_from, .link_to,
    .enq_valid, .enq_ready, .enq_queue, .enq_head, .enq_tail, .enq_desc,
    .afree_valid, .afree_ready, .afree_head, .afree_tail, .afree_count, .afree_tcont,
    .buf_wr_en, .buf_wr_addr, .buf_wr_data,
    .stat_valid, .stat_ready, .stat_ev
  );

endmodule
