// Shared buffer reads of the egress readers, by link, frame and word
`timescale 1ps / 1ps

package signoff_reads;

  typedef struct {
    int length;
    int words;
    int reads;
    int head;
    bit started;
    bit abandoned;
  } frame_t;

  // Frames from their take by the scheduler until their statistics event at
  // the link output, oldest first. A taken frame may wait in the reader slot
  // while the frame before it is read.
  frame_t flight [2][$];

  longint taken [2], reads [2], expected [2];
  longint beyond [2], misaddressed [2], repeated [2], stray [2], after_abandon [2];
  longint abandoned [2], taken_again [2];
  longint out_frames [2], out_reads [2], dropped_frames [2], dropped_reads [2];
  longint out_short [2], out_long [2], out_unmatched [2], out_mismatch [2];
  longint head_requests [2], next_requests [2], next_expected [2], stray_starts [2];
  longint slot_flushed [2], left_in_reset [2], unread [2], out_abandoned [2];
  longint tx_cycles [2];

  // link number from the instance path, -1 if the path names no link
  function automatic int link_of(input string path);
    for (int i = 0; i + 7 <= path.len(); i++)
      if (path.substr(i, i + 4) == "link[" && path.substr(i + 6, i + 6) == "]")
        return path.substr(i + 5, i + 5).atoi();
    return -1;
  endfunction

endpackage

module signoff_read_monitor
  import olt_pkg::*;
(
  input logic        core_clk,
  input logic        core_rst_n,
  input logic        job_take,
  input descriptor_t take_desc,
  input cell_t       take_cell,
  input logic        reader_start,
  input cell_t       start_cell,
  input logic        rd_grant,
  input buf_addr_t   rd_addr,
  input logic        frame_abandon,
  input logic        hd_req,
  input logic        nx_req
);

  import signoff_reads::*;

  int     link;
  int     reading;
  cell_t  cells [$];
  int     abandoned_heads [$];

  // the frame in the reader, counted from the back of the flight list
  function automatic int reader_index();
    int index;
    index = flight[link].size() - 1 - reading;
    return (reading < 0 || index < 0) ? -1 : index;
  endfunction

  initial begin
    reading = -1;
    link = link_of($sformatf("%m"));
    if (link != 0 && link != 1) $fatal(1, "read monitor outside a link: %m");
  end

  always @(posedge core_clk)
    if (!core_rst_n) begin
      // Every frame taken has left by the end of the flush. The queues are
      // emptied, so the head cell of a cut frame may come back in a new one.
      left_in_reset[link] += longint'(flight[link].size());
      flight[link].delete();
      abandoned_heads.delete();
      cells.delete();
      reading = -1;
    end else begin
      head_requests[link] += longint'(hd_req);
      next_requests[link] += longint'(nx_req);

      // granted read, charged to the frame in the reader
      if (rd_grant) begin
        reads[link]++;
        if (reader_index() < 0) begin
          stray[link]++;
        end else begin
          frame_t frame;
          int     word;
          frame = flight[link][reader_index()];
          word  = frame.reads;
          if (word >= frame.words) beyond[link]++;
          if (frame.abandoned) after_abandon[link]++;
          if (int'(rd_addr[1:0]) != word % 4) misaddressed[link]++;
          if (word % 4 == 0) begin
            foreach (cells[i])
              if (cells[i] == rd_addr[13:2]) repeated[link]++;
            if (word == 0 && int'(rd_addr[13:2]) != frame.head) misaddressed[link]++;
            cells.push_back(rd_addr[13:2]);
          end else if (cells.size() == 0 || cells[cells.size() - 1] != rd_addr[13:2]) begin
            misaddressed[link]++;
          end
          frame.reads++;
          flight[link][reader_index()] = frame;
        end
      end

      if (frame_abandon && reader_index() >= 0) begin
        frame_t frame;
        frame = flight[link][reader_index()];
        frame.abandoned = 1'b1;
        flight[link][reader_index()] = frame;
        abandoned[link]++;
        abandoned_heads.push_back(frame.head);
      end

      // A frame cut by a flush stays queued, so taking its head again reads it twice.
      if (job_take) begin
        frame_t frame;
        frame.length    = int'(take_desc.length);
        frame.words     = (frame.length + 15) / 16;
        frame.reads     = 0;
        frame.head      = int'(take_cell);
        frame.started   = 1'b0;
        frame.abandoned = 1'b0;
        foreach (abandoned_heads[i])
          if (abandoned_heads[i] == frame.head) taken_again[link]++;
        flight[link].push_back(frame);
        if (reading >= 0) reading++;
        taken[link]++;
        expected[link] += longint'(frame.words);
        next_expected[link] += longint'((frame.length + 63) / 64 - 1);
      end

      // The reader starts the frame in the slot or one taken in this cycle.
      // A frame that a flush took out of the slot is never started.
      if (reader_start) begin
        reading = -1;
        for (int i = 0; i < flight[link].size(); i++)
          if (reading < 0 && !flight[link][i].started && flight[link][i].head == int'(start_cell))
            reading = flight[link].size() - 1 - i;
        if (reader_index() < 0) begin
          stray_starts[link]++;
        end else begin
          frame_t frame;
          frame = flight[link][reader_index()];
          frame.started = 1'b1;
          flight[link][reader_index()] = frame;
        end
        cells.delete();
      end
    end

endmodule

// Each frame handed to the packer gives one statistics event at the link
// output, forwarded or dropped, in the order the reader took them.
module signoff_frame_out_monitor
  import olt_pkg::*;
(
  input logic        tx_clk,
  input logic        stat_wr,
  input stat_event_t stat_event
);

  import signoff_reads::*;

  int link;

  initial begin
    link = link_of($sformatf("%m"));
    if (link != 0 && link != 1) $fatal(1, "frame output monitor outside a link: %m");
  end

  always @(posedge tx_clk) begin
    tx_cycles[link]++;
    if (stat_wr) begin
      if (flight[link].size() == 0) begin
        out_unmatched[link]++;
      end else begin
        frame_t frame;
        frame = flight[link].pop_front();
        if (frame.length != int'(stat_event.bytes)) out_mismatch[link]++;
        // The packer turns every command into a frame at the output, so a
        // frame that a flush took out of the slot leaves as a CORE_RESET drop
        // without a read.
        if (!frame.started && frame.reads == 0 && stat_event.kind == STK_DROP &&
            stat_event.reason == RSN_CORE_RESET) begin
          slot_flushed[link]++;
          unread[link] += longint'(frame.words);
        end else if (frame.abandoned) begin
          out_abandoned[link]++;
          unread[link] += longint'(frame.words - frame.reads);
        end else if (frame.reads < frame.words) begin
          out_short[link]++;
        end
        if (frame.reads > frame.words) out_long[link]++;
        out_frames[link]++;
        out_reads[link] += longint'(frame.reads);
        if (stat_event.kind != STK_FORWARD) begin
          dropped_frames[link]++;
          dropped_reads[link] += longint'(frame.reads);
        end
      end
    end
  end

endmodule

// Counters every microsecond from the last pause edge, so that windows which
// start at a release or a whole number of microseconds after it can be
// rebuilt from the log. The cycle and read counts are those the rate phases use.
module signoff_read_sampler #(
  parameter longint STEP_PS = 1_000_000
) (
  input logic [1:0] sw_pause
);

  import signoff_reads::*;

  longint edge_ps = 0;

  function automatic void sample(input string tag);
    $display("read sample %0d %s pause %b cycles %0d buffer %0d reads %0d %0d out %0d %0d frames %0d %0d",
             $time, tag, sw_pause, tb_shared::core_cycles, tb_shared::buffer_reads, reads[0], reads[1],
             out_reads[0], out_reads[1], out_frames[0], out_frames[1]);
  endfunction

  always @(sw_pause) begin
    edge_ps = $time;
    sample("edge");
  end

  initial
    forever begin
      longint wait_ps;
      wait_ps = STEP_PS - ($time - edge_ps) % STEP_PS;
      #(wait_ps);
      sample("step");
    end

  final
    for (int l = 0; l < 2; l++) begin
      $display("read frames link %0d: %0d taken, %0d at the output, %0d dropped there, %0d in flight",
               l, taken[l], out_frames[l], dropped_frames[l], flight[l].size());
      $display("read words link %0d: %0d granted, %0d for the lengths taken, %0d of frames at the output, %0d left unread by a flush",
               l, reads[l], expected[l], out_reads[l], unread[l]);
      $display("read faults link %0d: beyond %0d, misaddressed %0d, repeated cell %0d, stray %0d, stray start %0d, after abandon %0d, abandoned frames %0d, taken again %0d, dropped frame reads %0d",
               l, beyond[l], misaddressed[l], repeated[l], stray[l], stray_starts[l], after_abandon[l], abandoned[l],
               taken_again[l], dropped_reads[l]);
      $display("read output link %0d: short %0d, long %0d, unmatched %0d, length mismatch %0d, cut by a flush %0d",
               l, out_short[l], out_long[l], out_unmatched[l], out_mismatch[l], out_abandoned[l]);
      $display("read requests link %0d: head and pop %0d, next pointer %0d for %0d cells after the head",
               l, head_requests[l], next_requests[l], next_expected[l]);
      $display("read slot link %0d: %0d frames flushed out of the reader slot, left in a core reset %0d",
               l, slot_flushed[l], left_in_reset[l]);
      $display("read clocks link %0d: %0d tx cycles, %0d core cycles", l, tx_cycles[l], tb_shared::core_cycles);
    end

endmodule

bind egress_link signoff_read_monitor read_monitor (
  .core_clk, .core_rst_n, .job_take, .take_desc, .take_cell, .reader_start, .start_cell, .rd_grant, .rd_addr,
  .frame_abandon, .hd_req, .nx_req
);

bind egress_tx signoff_frame_out_monitor frame_out_monitor (.tx_clk, .stat_wr, .stat_event);

bind marettimo_top signoff_read_sampler read_sampler (.sw_pause);
