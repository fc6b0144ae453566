// Monitors bound to unit ports inside the design
`timescale 1ps / 1ps

package tb_shared;
  longint buffer_writes = 0, buffer_reads = 0, core_cycles = 0;
  int     free_cells = -1;
  int     fifo_overflows = 0;
  // peak write-side level of every async_fifo, by instance name
  int     fifo_peak [string];
  // DR-5 probe: first enqueue and first done of one queue since the probe was cleared
  longint enq_cycle [512];
  longint done_cycle [512];
  int     watch_queue = -1;
  longint watch_enq = -1, watch_done = -1;
endpackage

module tb_adm_monitor
  import olt_pkg::*;
(
  input logic          core_clk,
  input logic          core_rst_n,
  input logic          adm_clk,
  input logic          adm_rst_n,
  input logic          evt_valid,
  input logic          evt_ready,
  input adm_event_t    evt,
  input logic          dec_valid,
  input logic          dec_ready,
  input adm_decision_t dec,
  input logic          frd_valid,
  input logic          frd_ready,
  input freed_update_t frd
);

  import "DPI-C" function void tb_adm_event(input longint word, input longint time_ps);
  import "DPI-C" function void tb_adm_decision(input int word, input longint time_ps);
  import "DPI-C" function void tb_adm_freed(input int tcont, input int freed, input int total,
                                            input longint time_ps);
  import "DPI-C" function void tb_adm_reset();
  import "DPI-C" function void tb_adm_attach();

  initial tb_adm_attach();

  always @(negedge core_rst_n) tb_adm_reset();

  // events before frees before decisions within one cycle
  always @(posedge core_clk)
    if (core_rst_n) begin
      if (evt_valid && evt_ready) tb_adm_event(longint'(evt), $time);
      if (frd_valid && frd_ready) tb_adm_freed(int'(frd.tcont), int'(frd.freed), int'(frd.total_freed), $time);
      if (dec_valid && dec_ready) tb_adm_decision(int'(dec), $time);
    end

endmodule

// Average sweep slots as the admission loop issues them, each with the number
// of events it accepted before, so the model takes them in the same order
module tb_adm_loop_monitor
  import olt_pkg::*;
(
  input logic   clk,
  input logic   rst_n,
  input logic   accept,
  input logic   sweep_issue,
  input tcont_t sweep_tcont,
  input logic   init_done
);

  import "DPI-C" function void tb_adm_sweep_after(input int tcont, input longint events, input longint time_ps);

  longint accepted = 0;
  logic   init_seen = 1'b0;

  // adm cycle 0 of the average sweep, for the time between it and STATUS.init_done
  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      accepted = 0;
      init_seen = 1'b0;
    end else begin
      if (sweep_issue) tb_adm_sweep_after(int'(sweep_tcont), accepted, $time);
      if (accept) accepted++;
      if (init_done && !init_seen) $display("tb_top: adm cycle 0 at %0d ns", $time / 1000);
      init_seen = init_done;
    end

endmodule

module tb_cell_monitor
  import olt_pkg::*;
(
  input logic       core_clk,
  input logic       core_rst_n,
  input logic [11:0] free_cells,
  input logic       enq_valid,
  input logic       enq_ready,
  input tcont_t     enq_queue,
  input logic [1:0] done_valid,
  input logic [1:0] done_ready,
  input tcont_t [1:0] done_queue
);

  always @(posedge core_clk) begin
    tb_shared::free_cells = core_rst_n ? int'(free_cells) : -1;
    if (core_rst_n && enq_valid && enq_ready) begin
      tb_shared::enq_cycle[enq_queue] = tb_shared::core_cycles;
      if (int'(enq_queue) == tb_shared::watch_queue && tb_shared::watch_enq < 0)
        tb_shared::watch_enq = tb_shared::core_cycles;
    end
    for (int l = 0; l < 2; l++)
      if (core_rst_n && done_valid[l] && done_ready[l]) begin
        tb_shared::done_cycle[done_queue[l]] = tb_shared::core_cycles;
        if (int'(done_queue[l]) == tb_shared::watch_queue && tb_shared::watch_done < 0)
          tb_shared::watch_done = tb_shared::core_cycles;
      end
  end

endmodule

// Every event the statistics unit takes, so the counters can be compared
// with the events themselves
module tb_stats_monitor
  import olt_pkg::*;
(
  input logic        core_clk,
  input logic        core_rst_n,
  input logic        core_stat_valid,
  input logic        core_stat_ready,
  input stat_event_t core_stat_ev,
  input logic        egr_stat_valid,
  input logic        egr_stat_ready,
  input stat_event_t egr_stat_ev
);

  import "DPI-C" function void tb_stat_event(input longint word, input longint time_ps);
  import "DPI-C" function void tb_stat_reset(input longint time_ps);
  import "DPI-C" function void tb_stat_attach();

  initial tb_stat_attach();

  always @(negedge core_rst_n) tb_stat_reset($time);

  always @(posedge core_clk)
    if (core_rst_n) begin
      if (core_stat_valid && core_stat_ready) tb_stat_event(longint'(core_stat_ev), $time);
      if (egr_stat_valid && egr_stat_ready) tb_stat_event(longint'(egr_stat_ev), $time);
    end

endmodule

// Register accesses of the statistics unit, from the cycle of the request
// to the answer. The register bus has one access open at a time.
module tb_stats_port_monitor (
  input logic        core_clk,
  input logic        core_rst_n,
  input logic        cfg_req,
  input logic        cfg_we,
  input logic [15:0] cfg_addr,
  input logic [31:0] cfg_wdata,
  input logic        cfg_ack,
  input logic [31:0] cfg_rdata
);

  import "DPI-C" function void tb_stat_access(input int we, input int address, input int wdata, input int rdata,
                                              input longint request_ps, input longint answer_ps);
  import "DPI-C" function void tb_note_error(input string text);

  longint      request_ps = -1;
  logic        request_we;
  logic [15:0] request_addr;
  logic [31:0] request_wdata;

  always @(posedge core_clk)
    if (!core_rst_n) begin
      request_ps = -1;
    end else begin
      if (cfg_ack) begin
        if (request_ps < 0) tb_note_error("statistics answered without a request");
        else tb_stat_access(int'(request_we), int'(request_addr), int'(request_wdata), int'(cfg_rdata),
                            request_ps, $time);
        request_ps = -1;
      end
      if (cfg_req) begin
        if (request_ps >= 0) tb_note_error($sformatf("statistics request %04x while %04x is open", cfg_addr,
                                                     request_addr));
        request_ps    = $time;
        request_we    = cfg_we;
        request_addr  = cfg_addr;
        request_wdata = cfg_wdata;
      end
    end

endmodule

module tb_buffer_monitor (
  input logic core_clk,
  input logic wr_en,
  input logic rd_en
);

  always @(posedge core_clk) begin
    tb_shared::core_cycles++;
    if (wr_en) tb_shared::buffer_writes++;
    if (rd_en) tb_shared::buffer_reads++;
  end

endmodule

module tb_fifo_monitor #(
  parameter int AW = 9
) (
  input logic        wr_clk,
  input logic        wr_rst_n,
  input logic        wr_en,
  input logic        wr_full,
  input logic [AW:0] wr_level
);

  import "DPI-C" function void tb_note_error(input string text);

  int    peak = 0;
  string name;

  initial name = $sformatf("%m");

  always @(posedge wr_clk)
    if (wr_rst_n) begin
      if (int'(wr_level) > peak) begin
        peak = int'(wr_level);
        tb_shared::fifo_peak[name] = peak;
      end
      if (wr_en && wr_full) begin
        tb_shared::fifo_overflows++;
        tb_note_error($sformatf("FIFO overflow in %m"));
      end
    end

  final if (peak > 0) $display("fifo peak %0d of %0d: %m", peak, 1 << AW);

endmodule

`ifdef TB_BIND_ADMISSION
bind admission tb_adm_monitor adm_monitor (
  .core_clk, .core_rst_n, .adm_clk, .adm_rst_n, .evt_valid, .evt_ready, .evt,
  .dec_valid, .dec_ready, .dec, .frd_valid, .frd_ready, .frd
);
`endif

`ifdef TB_BIND_ADMISSION
bind admission_loop tb_adm_loop_monitor adm_loop_monitor (.clk, .rst_n, .accept, .sweep_issue, .sweep_tcont, .init_done);
`endif

`ifdef TB_BIND_CELL_MANAGER
bind cell_manager tb_cell_monitor cell_monitor (
  .core_clk, .core_rst_n, .free_cells, .enq_valid, .enq_ready, .enq_queue,
  .done_valid, .done_ready, .done_queue
);
`endif

`ifdef TB_BIND_STATISTICS
bind statistics tb_stats_monitor stats_monitor (
  .core_clk, .core_rst_n, .core_stat_valid, .core_stat_ready, .core_stat_ev,
  .egr_stat_valid, .egr_stat_ready, .egr_stat_ev
);
`endif

`ifdef TB_BIND_STATISTICS
bind statistics tb_stats_port_monitor stats_port_monitor (
  .core_clk, .core_rst_n, .cfg_req, .cfg_we, .cfg_addr, .cfg_wdata, .cfg_ack, .cfg_rdata
);
`endif

bind shared_buffer tb_buffer_monitor buffer_monitor (.core_clk, .wr_en, .rd_en);

bind async_fifo tb_fifo_monitor #(.AW(AW)) fifo_monitor (.wr_clk, .wr_rst_n, .wr_en, .wr_full, .wr_level);

// rise of STATUS.init_done, for the time of adm cycle 0 against it
module tb_start_monitor (
  input logic core_clk,
  input logic datapath_start
);

  logic started = 1'b0;

  always @(posedge core_clk) begin
    if (datapath_start && !started) $display("tb_top: STATUS.init_done rises at %0d ns", $time / 1000);
    started = datapath_start;
  end

endmodule

bind reset_ctrl tb_start_monitor start_monitor (.core_clk, .datapath_start);

// longest sweep lap of the run, for the lap length the specification gives
module tb_lap_monitor (
  input logic clk,
  input logic scan_active
);

  longint started = 0, longest = 0;
  int     laps = 0;
  logic   active = 1'b0;

  always @(posedge clk) begin
    if (scan_active && !active) started = $time;
    if (!scan_active && active) begin
      laps++;
      if ($time - started > longest) longest = $time - started;
    end
    active = scan_active;
  end

  final $display("tb_top: %0d sweep laps, longest %0d ns", laps, longest / 1000);

endmodule

bind core_classifier tb_lap_monitor lap_monitor (.clk, .scan_active);
