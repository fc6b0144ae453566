// Egress of both switch links. We keep a copy of the T-CONT table here for the
// link bit, the express bit and the DRR quantum, route each queue activation to
// the link and the list its table word names, and share the buffer read port between the two link
// readers word by word. Each link then crosses into tx_clk through its own
// egress FIFO, and the transmitters report every frame back through a small
// statistics FIFO.
module egress
  import olt_pkg::*;
  import egress_pkg::*;
(
  input  logic                core_clk,
  input  logic                core_rst_n,
  input  logic                tx_clk,
  input  logic [1:0]          tx_rst_n,

  input  logic                cfg_req,
  input  logic                cfg_we,
  input  logic [15:0]         cfg_addr,
  input  logic [31:0]         cfg_wdata,
  output logic                cfg_ack,
  output logic [31:0]         cfg_rdata,

  input  logic                act_valid,
  input  tcont_t              act_queue,

  output logic [1:0]          hd_req,
  output logic [1:0]          hd_pop,
  output tcont_t [1:0]        hd_queue,
  output cell_t [1:0]         hd_pop_last,
  input  logic [1:0]          hd_ack,
  input  logic [1:0]          hd_empty,
  input  cell_t [1:0]         hd_cell,
  input  descriptor_t [1:0]   hd_desc,
  input  cell_t [1:0]         hd_last,

  output logic [1:0]          nx_req,
  output cell_t [1:0]         nx_cell,
  input  logic [1:0]          nx_ack,
  input  cell_t [1:0]         nx_next,

  output logic [1:0]          done_valid,
  input  logic [1:0]          done_ready,
  output tcont_t [1:0]        done_queue,
  output cell_t [1:0]         done_head,
  output cell_t [1:0]         done_last,
  output logic [1:0][7:0]     done_count,

  output logic                buf_rd_en,
  output buf_addr_t           buf_rd_addr,
  output logic [1:0]          buf_rd_tag,
  input  logic                buf_rd_valid,
  input  logic [1:0]          buf_rd_tag_out,
  input  logic [127:0]        buf_rd_data,
  input  logic                buf_rd_corrected,
  input  logic                buf_rd_uncorrectable,

  output logic [1:0][31:0]    tx_word,
  input  logic [1:0]          pause_pin,
  input  logic [1:0]          tx_flush_req,
  output logic [1:0]          tx_flush_ack,
  output logic [1:0]          trained,

  output logic                stat_valid,
  input  logic                stat_ready,
  output stat_event_t         stat_ev
);

  // The register bus decodes the upper address bits, and a corrected word needs
  // nothing from us.
  /* verilator lint_off UNUSEDSIGNAL */
  wire unused_inputs = ^{cfg_addr[15:9], buf_rd_corrected};
  /* verilator lint_on UNUSEDSIGNAL */

  // T-CONT table
  logic        table_we, table_re;
  logic [8:0]  table_raddr;
  logic [31:0] table_ram_data, table_rdata, bypass_data;
  logic        bypass_hit;

  // Nothing is written to the table while the unit is in reset.
  logic running;

  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) running <= 1'b0;
    else             running <= 1'b1;

  assign table_we = cfg_req && cfg_we && running;

  // A read that meets a write of its word takes the bypass below, so the
  // RAM needs no collision logic of its own.
  ram_sdp_nocheck #(.WIDTH(32), .DEPTH(TCONTS)) tcont_table (
    .clk   (core_clk),
    .we    (table_we),
    .waddr (cfg_addr[8:0]),
    .wdata (cfg_wdata),
    .re    (table_re),
    .raddr (table_raddr),
    .rdata (table_ram_data)
  );

  // A write and a read of the same word in one cycle: the read returns the new
  // word. The write address is compared with every read source, and the hits
  // and the granted source are registered apart and ANDed after the flops.
  // Synthesis merged a mux-then-compare form back behind the read address
  // mux, which put the late activation strobe from the cell manager on a
  // path to the bypass flop across the die.
  logic [1:0] quantum_req, quantum_grant;
  tcont_t [1:0] quantum_queue;
  logic       cfg_read_pending, cfg_read_grant, cfg_read_data, cfg_read_done, cfg_write_done;
  logic [8:0] cfg_read_addr;
  logic [3:0] write_hit, read_source;

  wire hit_act      = cfg_addr[8:0] == act_queue;
  wire hit_quantum0 = cfg_addr[8:0] == quantum_queue[0];
  wire hit_quantum1 = cfg_addr[8:0] == quantum_queue[1];
  wire hit_read     = cfg_addr[8:0] == cfg_read_addr;

  always_ff @(posedge core_clk) begin
    write_hit   <= {4{table_we}} & {hit_read, hit_quantum1, hit_quantum0, hit_act};
    read_source <= {cfg_read_grant, quantum_grant, act_valid};
    bypass_data <= cfg_wdata;
  end

  assign bypass_hit = |(write_hit & read_source);

  // The table word is registered after the bypass, so the EBR output reaches
  // no adder. Activations, quantum reads and register reads see it a cycle
  // after the read.
  logic [31:0] table_word;

  assign table_rdata = bypass_hit ? bypass_data : table_ram_data;

  always_ff @(posedge core_clk) table_word <= table_rdata;

  // Table read port, activation first
  logic       act_read, act_pending;
  tcont_t     act_queue_read, act_queue_q;

  always_comb begin
    quantum_grant  = '0;
    cfg_read_grant = 1'b0;
    table_re       = 1'b1;
    table_raddr    = act_queue;
    if (act_valid) begin
      table_raddr = act_queue;
    end else if (quantum_req[0]) begin
      quantum_grant[0] = 1'b1;
      table_raddr      = quantum_queue[0];
    end else if (quantum_req[1]) begin
      quantum_grant[1] = 1'b1;
      table_raddr      = quantum_queue[1];
    end else if (cfg_read_pending) begin
      cfg_read_grant = 1'b1;
      table_raddr    = cfg_read_addr;
    end else begin
      table_re = 1'b0;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) begin
      act_read         <= 1'b0;
      act_pending      <= 1'b0;
      cfg_read_pending <= 1'b0;
      cfg_read_data    <= 1'b0;
      cfg_read_done    <= 1'b0;
      cfg_write_done   <= 1'b0;
    end else begin
      act_read       <= act_valid;
      act_pending    <= act_read;
      cfg_read_data  <= cfg_read_grant;
      cfg_read_done  <= cfg_read_data;
      cfg_write_done <= table_we;
      if (cfg_req && !cfg_we && running) cfg_read_pending <= 1'b1;
      else if (cfg_read_grant) cfg_read_pending <= 1'b0;
    end

  always_ff @(posedge core_clk) begin
    act_queue_read <= act_queue;
    act_queue_q    <= act_queue_read;
    if (cfg_req && !cfg_we && running) cfg_read_addr <= cfg_addr[8:0];
  end

  assign cfg_ack   = cfg_write_done || cfg_read_done;
  assign cfg_rdata = cfg_read_done ? table_word : 32'd0;

  // Link bit 15 of the table word picks the link at activation, and express
  // bit 28 the list. A queue that is remapped while active stays on its old
  // link until it next empties.
  wire act_link    = table_word[15];
  wire act_express = table_word[28];

  // The activation is registered once more on its way to the link, because
  // the table sits in the middle of the die and the link's list write and
  // pop decide on it in one cycle beside the right banks. The push flop sits
  // in the link itself, next to the lap logic that gives way to it, and only
  // the queue number is registered here.
  wire [1:0] act_next_link     = {act_pending && act_link && !act_express, act_pending && !act_link && !act_express};
  wire [1:0] express_next_link = {act_pending && act_link && act_express, act_pending && !act_link && act_express};
  tcont_t    act_queue_link;

  always_ff @(posedge core_clk) act_queue_link <= act_queue_q;

  // The flush request comes from the reset controller across the die and
  // steers the take and the list write of a link in one cycle, so it is
  // registered beside the links first. The acknowledge waits for a quiet link
  // anyway, so the extra cycle only moves it.
  logic [1:0] flush_link;

  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) flush_link <= '0;
    else             flush_link <= tx_flush_req;

  // Shared reset of the tx side of both FIFOs
  logic tx_fifo_rst_n;

  reset_sync tx_fifo_reset (.clk(tx_clk), .arst_n(core_rst_n), .rst_n(tx_fifo_rst_n));

  // Buffer read arbiter
  logic [1:0]        read_req, read_grant;
  buf_addr_t [1:0]   read_addr;
  logic              last_winner;

  always_comb begin
    read_grant = '0;
    if (read_req[0] && (!read_req[1] || last_winner)) read_grant[0] = 1'b1;
    else if (read_req[1])                              read_grant[1] = 1'b1;
  end

  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) begin
      buf_rd_en   <= 1'b0;
      last_winner <= 1'b0;
    end else begin
      buf_rd_en <= |read_grant;
      if (|read_grant) last_winner <= read_grant[1];
    end

  always_ff @(posedge core_clk) begin
    buf_rd_addr <= read_grant[1] ? read_addr[1] : read_addr[0];
    buf_rd_tag  <= {1'b0, read_grant[1]};
  end

  // Links
  logic [1:0]        stat_fifo_valid, stat_fifo_pop;
  stat_event_t [1:0] stat_fifo_data;

  for (genvar l = 0; l < LINKS; l++) begin : link
    logic        link_ready, quiet, pause_core, trained_core, flush_done, flush_done_core;
    logic        fifo_wr, fifo_valid, fifo_pop;
    entry_t      fifo_entry, fifo_head;
    logic [9:0]  fifo_level;
    logic        stat_wr, stat_express;
    stat_event_t stat_event;
    logic [4:0]  stat_level;
    logic        underflow;
    logic [2:0]  settle;

    // The underflow flag is watched by the testbench.
    /* verilator lint_off UNUSEDSIGNAL */
    wire unused_flags = underflow;
    /* verilator lint_on UNUSEDSIGNAL */

    egress_link core_side (
      .core_clk      (core_clk),
      .core_rst_n    (core_rst_n),
      .act_next      (act_next_link[l]),
      .express_next  (express_next_link[l]),
      .act_queue     (act_queue_link),
      .quantum_req   (quantum_req[l]),
      .quantum_queue (quantum_queue[l]),
      .quantum_grant (quantum_grant[l]),
      .quantum       (table_word[27:16]),
      .quantum_express (table_word[28]),
      .class_we      (table_we),
      .class_waddr   (cfg_addr[8:0]),
      .class_wdata   (cfg_wdata[28]),
      .hd_req        (hd_req[l]),
      .hd_pop        (hd_pop[l]),
      .hd_queue      (hd_queue[l]),
      .hd_pop_last   (hd_pop_last[l]),
      .hd_ack        (hd_ack[l]),
      .hd_empty      (hd_empty[l]),
      .hd_cell       (hd_cell[l]),
      .hd_desc       (hd_desc[l]),
      .hd_last       (hd_last[l]),
      .nx_req        (nx_req[l]),
      .nx_cell       (nx_cell[l]),
      .nx_ack        (nx_ack[l]),
      .nx_next       (nx_next[l]),
      .done_valid    (done_valid[l]),
      .done_ready    (done_ready[l]),
      .done_queue    (done_queue[l]),
      .done_head     (done_head[l]),
      .done_last     (done_last[l]),
      .done_count    (done_count[l]),
      .rd_req        (read_req[l]),
      .rd_addr       (read_addr[l]),
      .rd_grant      (read_grant[l]),
      .ret_valid     (buf_rd_valid && buf_rd_tag_out == 2'(l)),
      .ret_data      (buf_rd_data),
      .ret_bad       (buf_rd_uncorrectable),
      .fifo_wr       (fifo_wr),
      .fifo_entry    (fifo_entry),
      .fifo_level    (fifo_level),
      .link_ready    (link_ready),
      .link_trained  (trained_core),
      .flush         (flush_link[l]),
      .flush_next    (tx_flush_req[l]),
      .quiet         (quiet)
    );

    egress_fifo #(.WIDTH(ENTRY_BITS), .DEPTH(FIFO_DEPTH)) egress_fifo (
      .wr_clk   (core_clk),
      .wr_rst_n (core_rst_n),
      .wr_en    (fifo_wr),
      .wr_data  (fifo_entry),
      .wr_level (fifo_level),
      .rd_clk   (tx_clk),
      .rd_rst_n (tx_fifo_rst_n),
      .rd_en    (fifo_pop),
      .rd_data  (fifo_head),
      .rd_valid (fifo_valid)
    );

    egress_tx tx_side (
      .tx_clk     (tx_clk),
      .tx_rst_n   (tx_rst_n[l]),
      .fifo_rst_n (tx_fifo_rst_n),
      .fifo_valid_in (fifo_valid),
      .fifo_entry_in (fifo_head),
      .fifo_pop_in   (fifo_pop),
      .stat_wr    (stat_wr),
      .stat_event (stat_event),
      .stat_express (stat_express),
      .stat_level (stat_level),
      .pause_pin  (pause_pin[l]),
      .flush_req  (tx_flush_req[l]),
      .flush_done (flush_done),
      .underflow  (underflow),
      .trained    (trained[l]),
      .tx_word    (tx_word[l])
    );

    // A forwarded frame is counted per link and class, so its color field
    // carries the class in bit 1 and the link in bit 0.
    stat_event_t stat_fifo_in;

    always_comb begin
      stat_fifo_in = stat_event;
      if (stat_event.kind == STK_FORWARD) stat_fifo_in.color = {stat_express, 1'(l)};
    end

    egress_fifo #(.WIDTH($bits(stat_event_t)), .DEPTH(16), .STYLE("distributed")) stat_fifo (
      .wr_clk   (tx_clk),
      .wr_rst_n (tx_fifo_rst_n),
      .wr_en    (stat_wr),
      .wr_data  (stat_fifo_in),
      .wr_level (stat_level),
      .rd_clk   (core_clk),
      .rd_rst_n (core_rst_n),
      .rd_en    (stat_fifo_pop[l]),
      .rd_data  (stat_fifo_data[l]),
      .rd_valid (stat_fifo_valid[l])
    );

    sync_bit pause_sync   (.clk(core_clk), .rst_n(core_rst_n), .d(pause_pin[l]), .q(pause_core));
    sync_bit trained_sync (.clk(core_clk), .rst_n(core_rst_n), .d(trained[l]),   .q(trained_core));
    sync_bit flush_sync   (.clk(core_clk), .rst_n(core_rst_n), .d(flush_done),   .q(flush_done_core));

    assign link_ready = trained_core && !pause_core;

    // The FIFO level and the transmitter's flush state cross on separate
    // synchronizers, so the ack waits until both have been settled for a while.
    always_ff @(posedge core_clk or negedge core_rst_n)
      if (!core_rst_n) begin
        settle          <= '0;
        tx_flush_ack[l] <= 1'b0;
      end else begin
        if (!(tx_flush_req[l] && quiet && fifo_level == 0 && flush_done_core && !stat_fifo_valid[l]))
          settle <= '0;
        else if (settle != 3'd7)
          settle <= settle + 1'b1;
        tx_flush_ack[l] <= tx_flush_req[l] && settle == 3'd7;
      end
  end

  // Statistics, both links in turn
  // The slice's ready is a flop, so the statistics unit's slot choice never
  // reaches the FIFO read pointers.
  logic        stat_last, stat_take;
  stat_event_t stat_pick;

  always_comb begin
    stat_fifo_pop = '0;
    if (stat_take) begin
      if (stat_fifo_valid[0] && (!stat_fifo_valid[1] || stat_last)) stat_fifo_pop[0] = 1'b1;
      else if (stat_fifo_valid[1])                                   stat_fifo_pop[1] = 1'b1;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n)        stat_last <= 1'b0;
    else if (|stat_fifo_pop) stat_last <= stat_fifo_pop[1];

  assign stat_pick = stat_fifo_pop[1] ? stat_fifo_data[1] : stat_fifo_data[0];

  stream_slice #(.WIDTH($bits(stat_event_t))) stat_slice (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .in_valid (|stat_fifo_pop),
    .in_ready (stat_take),
    .in_data  (stat_pick),
    .out_valid(stat_valid),
    .out_ready(stat_ready),
    .out_data (stat_ev)
  );

endmodule
