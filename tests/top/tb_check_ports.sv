// No unit port of the top level takes a transfer while the logic behind it is in reset or initializing
`timescale 1ps / 1ps

module tb_check_ports
  import olt_pkg::*;
(
  input logic             core_clk,
  input logic             adm_clk,
  input logic             tx_clk,
  input logic             sys_rst_n,
  input logic             core_rst_n,
  input logic             adm_rst_n,
  input logic             datapath_start,
  input logic             core_init_done,
  input logic             cells_init_done,
  input logic             adm_init_done,
  input logic [4:0]       reset_level,
  input logic [1:0]       rx_rst_n,
  input logic [1:0]       fifo_rd_rst_n,
  input logic [1:0]       dev_flush_req,
  input logic [1:0]       dev_flush_ack,
  input logic [7:0]       hdr_valid,
  input logic [7:0]       hdr_pop,
  input logic [7:0]       pay_valid,
  input logic [7:0]       pay_pop,
  input logic             evt_valid,
  input logic             evt_ready,
  input logic             dec_valid,
  input logic             dec_ready,
  input logic             frd_valid,
  input logic             frd_ready,
  input logic             fl_valid,
  input logic             fl_pop,
  input logic             link_wr,
  input logic             enq_valid,
  input logic             enq_ready,
  input logic             afree_valid,
  input logic             afree_ready,
  input logic             act_valid,
  input logic [1:0]       hd_req,
  input logic [1:0]       hd_ack,
  input logic [1:0]       nx_req,
  input logic [1:0]       nx_ack,
  input logic [1:0]       done_valid,
  input logic [1:0]       done_ready,
  input logic             buf_wr_en,
  input logic             buf_rd_en,
  input logic             core_stat_valid,
  input logic             core_stat_ready,
  input logic             egr_stat_valid,
  input logic             egr_stat_ready,
  input logic [3:0]       cfg_req,
  input logic [3:0]       cfg_ack,
  input logic [1:0]       tx_rst_n,
  input logic [1:0][31:0] tx_word,
  input logic [1:0]       trained
);

  import "DPI-C" function void tb_note_error(input string text);

  // Sweep lengths of the specification, counted from the release of core_rst_n and adm_rst_n
  localparam int CONTEXT_SWEEP = 2048;
  localparam int CELL_SWEEP    = 3072;
  localparam int ADM_SWEEP     = 2048;
  localparam int TRAIN_WORDS   = 1024;
  localparam logic [31:0] TRAIN = 32'hCCCC_CCCC;

  typedef enum int {
    RX_POP, RX_HELD, EVENT, DECISION, FREED, CELLS, BUFFER, STATS, REGISTER, LINK, CHECKS
  } check_t;

  string names [CHECKS] = '{"receive FIFO pop", "record of a held device", "admission event",
                            "admission decision", "freed-count update", "cell manager",
                            "buffer access", "statistics event", "register port", "link word"};
  int    failures [CHECKS];
  longint transfers [CHECKS];

  function automatic void fail(input check_t check, input string text);
    failures[check]++;
    if (failures[check] <= 5)
      tb_note_error($sformatf("port check, %s: %s at %0t ps", names[check], text, $time));
  endfunction

  // time since each reset released
  int core_since = 0;
  int adm_since = 0;
  bit initializing = 1'b1;
  bit start_q = 1'b0;
  bit start_qq = 1'b0;
  logic [1:0] flush_q = '0;
  int ack_age [2] = '{0, 0};

  always @(posedge adm_clk)
    if (!adm_rst_n) adm_since <= 0;
    else if (adm_since < ADM_SWEEP) adm_since <= adm_since + 1;

  wire adm_sweeping = !adm_rst_n || adm_since < ADM_SWEEP;

  // datapath start follows the last of the three sweeps
  wire core_sweeping  = !core_rst_n || core_since < CONTEXT_SWEEP || !core_init_done;
  wire cells_sweeping = !core_rst_n || core_since < CELL_SWEEP || !cells_init_done;
  wire adm_busy       = adm_sweeping || !adm_init_done;

  always @(posedge core_clk) begin
    if (!sys_rst_n) begin
      core_since   <= 0;
      initializing <= 1'b1;
    end else begin
      if (!core_rst_n) core_since <= 0;
      else if (core_since < CELL_SWEEP) core_since <= core_since + 1;
      if (!core_rst_n) initializing <= 1'b1;
      else if (datapath_start) initializing <= 1'b0;
    end
    start_q <= datapath_start;
    start_qq <= start_q;
    flush_q <= dev_flush_req;
    for (int d = 0; d < 2; d++)
      ack_age[d] <= dev_flush_ack[d] ? ack_age[d] + 1 : 0;
  end

  // core_clk ports
  always @(posedge core_clk)
    if (sys_rst_n) begin
      for (int p = 0; p < 8; p++) begin
        automatic int d = p / 4;

        // The classifier selects a header while the datapath runs and pops
        // it two flops later, from its table read stage, so a pop up to two
        // cycles after the stop is still legal.
        if (hdr_valid[p] && hdr_pop[p]) begin
          transfers[RX_POP]++;
          if (initializing || core_sweeping || !fifo_rd_rst_n[d])
            fail(RX_POP, $sformatf("header of port %0d popped during reset or initialization", p));
          else if (!datapath_start && !start_q && !start_qq)
            fail(RX_POP, $sformatf("header of port %0d popped with the datapath stopped", p));
          else if (dev_flush_req[d] && flush_q[d])
            fail(RX_POP, $sformatf("header of port %0d popped during a device flush", p));
        end
        if (pay_valid[p] && pay_pop[p]) begin
          transfers[RX_POP]++;
          if (initializing || core_sweeping || !fifo_rd_rst_n[d])
            fail(RX_POP, $sformatf("payload of port %0d popped during reset or initialization", p));
        end

        // The read side is reset within a step of the flush acknowledge and
        // stays empty until the receivers run again.
        if ((hdr_valid[p] || pay_valid[p]) && !rx_rst_n[d] && ack_age[d] > 12)
          fail(RX_HELD, $sformatf("port %0d shows a record while device %0d is held", p, d));
        if (!rx_rst_n[d]) transfers[RX_HELD]++;
      end

      if (evt_valid && evt_ready) begin
        transfers[EVENT]++;
        if (initializing || adm_busy) fail(EVENT, "event taken while admission initializes");
      end
      if (evt_valid && (initializing || adm_busy)) tb_check_shared::blocked_offers++;

      if (dec_valid && dec_ready) begin
        transfers[DECISION]++;
        if (initializing || core_sweeping) fail(DECISION, "decision taken while the core initializes");
      end

      if (frd_valid && frd_ready) begin
        transfers[FREED]++;
        if (initializing || adm_busy || cells_sweeping) fail(FREED, "freed counts sent during initialization");
      end

      if ((fl_valid && fl_pop) || link_wr || (enq_valid && enq_ready) || (afree_valid && afree_ready) ||
          act_valid || |hd_req || |hd_ack || |nx_req || |nx_ack || |(done_valid & done_ready)) begin
        transfers[CELLS]++;
        if (cells_sweeping)
          fail(CELLS, $sformatf("transfer during the cell sweep (pop %b link %b enq %b free %b act %b hd %b/%b nx %b/%b done %b)",
                                fl_valid && fl_pop, link_wr, enq_valid && enq_ready, afree_valid && afree_ready,
                                act_valid, hd_req, hd_ack, nx_req, nx_ack, done_valid & done_ready));
      end
      if ((enq_valid || afree_valid || |done_valid) && cells_sweeping) tb_check_shared::blocked_offers++;

      if (buf_wr_en || buf_rd_en) begin
        transfers[BUFFER]++;
        if (initializing || cells_sweeping) fail(BUFFER, $sformatf("buffer %s during initialization",
                                                                   buf_wr_en ? "write" : "read"));
      end

      // Both readies are low during reset and one cycle after it.
      if ((core_stat_valid && core_stat_ready) || (egr_stat_valid && egr_stat_ready)) begin
        transfers[STATS]++;
        if (!core_rst_n || core_since < 1) fail(STATS, "statistics event taken in reset");
      end

      if (|cfg_req) begin
        transfers[REGISTER]++;
        if (initializing || core_sweeping || cells_sweeping || adm_busy || !datapath_start || reset_level[4])
          fail(REGISTER, $sformatf("request %b sent while the datapath is not running", cfg_req));
      end
      if (|cfg_ack && !core_rst_n) fail(REGISTER, $sformatf("answer %b from a unit in reset", cfg_ack));
    end

  // tx_clk: TRAIN while held and for 1,024 words after release, and no frame on an untrained link.
  // The first two cycles of a hold are skipped, because the first tx_clk edge
  // after start-up is the one that applies the reset in simulation.
  int tx_since [2] = '{0, 0};
  int tx_held [2] = '{0, 0};

  always @(posedge tx_clk)
    for (int l = 0; l < 2; l++) begin
      if (!tx_rst_n[l]) tx_since[l] <= 0;
      else if (tx_since[l] < TRAIN_WORDS + 8) tx_since[l] <= tx_since[l] + 1;
      if (!tx_rst_n[l]) tx_held[l] <= tx_held[l] < 2 ? tx_held[l] + 1 : 2;
      if (sys_rst_n && tx_held[l] >= 2 && (!tx_rst_n[l] || tx_since[l] < TRAIN_WORDS)) begin
        transfers[LINK]++;
        if (tx_word[l] != TRAIN)
          fail(LINK, $sformatf("link %0d sends %08x %0d words after its reset", l, tx_word[l], tx_since[l]));
      end
      if (sys_rst_n && !trained[l] && tx_word[l][31:29] == 3'b101)
        fail(LINK, $sformatf("link %0d starts a frame while untrained", l));
    end

  final begin
    string line = "port checks:";
    for (int c = 0; c < CHECKS; c++) line = {line, $sformatf(" %s %0d/%0d", names[c], failures[c], transfers[c])};
    $display("%s (failures/cycles checked), %0d offers held back", line, tb_check_shared::blocked_offers);
  end

endmodule

// Every clock-crossing FIFO: no write while its write side is in reset, no record shown while its read side is
module tb_check_fifo_reset (
  input logic wr_clk,
  input logic wr_rst_n,
  input logic wr_en,
  input logic rd_clk,
  input logic rd_rst_n,
  input logic rd_valid
);

  import "DPI-C" function void tb_note_error(input string text);

  int failures = 0;

  always @(posedge wr_clk)
    if (wr_en && !wr_rst_n) begin
      failures++;
      if (failures <= 3) tb_note_error($sformatf("port check, FIFO write in reset: %m at %0t ps", $time));
    end

  always @(posedge rd_clk)
    if (rd_valid && !rd_rst_n) begin
      failures++;
      if (failures <= 3) tb_note_error($sformatf("port check, FIFO shows a record in reset: %m at %0t ps", $time));
    end

endmodule

// unit hierarchy, flattened away in the netlist
`ifndef TB_NETLIST
bind marettimo_top tb_check_ports port_check (.*);

bind async_fifo tb_check_fifo_reset reset_check (.wr_clk, .wr_rst_n, .wr_en, .rd_clk, .rd_rst_n, .rd_valid);
`endif
