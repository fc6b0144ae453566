// Enqueue, pop and free of one queue at the cell manager ports: the outcome must be one of the two allowed orders
`timescale 1ps / 1ps

module tb_check_queues
  import olt_pkg::*;
(
  input logic             core_clk,
  input logic             core_rst_n,
  input logic             enq_valid,
  input logic             enq_ready,
  input tcont_t           enq_queue,
  input logic             act_valid,
  input tcont_t           act_queue,
  input logic [1:0]       hd_req,
  input logic [1:0]       hd_pop,
  input tcont_t [1:0]     hd_queue,
  input logic [1:0]       hd_ack,
  input logic [1:0]       hd_empty,
  input logic [1:0]       done_valid,
  input logic [1:0]       done_ready,
  input tcont_t [1:0]     done_queue
);

  import "DPI-C" function void tb_note_error(input string text);

  // Requests sit in request registers and meet in a round-robin pipeline, so
  // an enqueue and a pop of one queue taken this close may pass in either order.
  localparam int MEET = 8;
  localparam int ACT_DEADLINE = 40;

  int     frames [512];
  longint last_enq [512];
  bit     pop_open [512];
  longint cycle = 0;
  int     failures = 0;

  // the open request of each link, one at a time
  typedef struct {
    bit     open;
    bit     pop;
    int     queue;
    int     after;       // frames left by acceptance order
    bit     enq_before;  // an enqueue of the queue taken up to MEET cycles before, or with it
    longint taken;
  } request_t;
  request_t requests [2];

  // queues of the frames popped and answered, not yet freed, per link
  int popped [2][$];

  typedef struct {
    int     queue;
    longint deadline;
  } expect_t;
  expect_t acts [$];

  initial
    for (int q = 0; q < 512; q++) begin
      frames[q]   = 0;
      last_enq[q] = -100;
      pop_open[q] = 1'b0;
    end

  function automatic void fail(input string text);
    failures++;
    if (failures <= 10) tb_note_error($sformatf("queue check: %s at %0t ps", text, $time));
  endfunction

  function automatic void expect_act(input int queue);
    expect_t e;
    e.queue    = queue;
    e.deadline = cycle + ACT_DEADLINE;
    acts.push_back(e);
  endfunction

  function automatic bit drop_expected_act(input int queue);
    foreach (acts[i])
      if (acts[i].queue == queue) begin
        acts.delete(i);
        return 1'b1;
      end
    return 1'b0;
  endfunction

  function automatic void pop_answer(input int l);
    automatic request_t r = requests[l];
    automatic bit enq_after = last_enq[r.queue] > r.taken && last_enq[r.queue] - r.taken <= MEET;
    pop_open[r.queue] = 1'b0;
    popped[l].push_back(r.queue);
    if (r.enq_before || enq_after) tb_check_shared::queue_meetings++;
    if (hd_empty[l]) begin
      if (r.after == 1 && r.enq_before) begin
        // pop first: the enqueue found the queue empty and raises an activation
        tb_check_shared::queue_meetings_done_first++;
        expect_act(r.queue);
      end else if (r.after != 0) begin
        fail($sformatf("pop of queue %0d reports empty with %0d frames left", r.queue, r.after));
      end
    end else begin
      if (r.after == 0 && enq_after) begin
        // enqueue first: it found the frame still queued, so no activation
        tb_check_shared::queue_meetings_enqueue_first++;
        if (!drop_expected_act(r.queue))
          fail($sformatf("queue %0d activated although its pop reports a new head", r.queue));
      end else if (r.after == 0) begin
        fail($sformatf("pop of queue %0d reports a new head in an empty queue", r.queue));
      end else if (r.enq_before && r.after == 1) begin
        tb_check_shared::queue_meetings_enqueue_first++;
      end
    end
  endfunction

  always @(posedge core_clk) begin
    cycle++;
    if (!core_rst_n) begin
      for (int q = 0; q < 512; q++) begin
        frames[q]   = 0;
        pop_open[q] = 1'b0;
      end
      for (int l = 0; l < 2; l++) begin
        requests[l].open = 1'b0;
        popped[l].delete();
      end
      acts.delete();
    end else begin
      // answers of the pipeline, which leave activations behind earlier pop answers
      if (act_valid) begin
        automatic int q = int'(act_queue);
        if (pop_open[q]) fail($sformatf("activation of queue %0d ahead of its pop answer", q));
        if (!drop_expected_act(q)) fail($sformatf("activation of queue %0d without an enqueue into an empty queue", q));
      end
      for (int l = 0; l < 2; l++)
        if (hd_ack[l]) begin
          if (!requests[l].open) begin
            fail($sformatf("head answer on link %0d without a request", l));
          end else begin
            requests[l].open = 1'b0;
            if (requests[l].pop) pop_answer(l);
            else if (hd_empty[l]) fail($sformatf("head request of queue %0d answered empty", requests[l].queue));
          end
        end
      foreach (acts[i])
        if (acts[i].deadline < cycle) begin
          fail($sformatf("no activation of queue %0d after an enqueue into an empty queue", acts[i].queue));
          acts.delete(i);
          break;
        end

      // requests taken this cycle, enqueue before pop
      if (enq_valid && enq_ready) begin
        automatic int q = int'(enq_queue);
        if (frames[q] == 0) expect_act(q);
        frames[q]++;
        last_enq[q] = cycle;
      end
      for (int l = 0; l < 2; l++) begin
        if (hd_req[l]) begin
          automatic request_t r;
          r.open       = 1'b1;
          r.pop        = hd_pop[l];
          r.queue      = int'(hd_queue[l]);
          r.enq_before = cycle - last_enq[r.queue] <= MEET;
          r.taken      = cycle;
          if (requests[l].open) fail($sformatf("request on link %0d while its last one is unanswered", l));
          if (frames[r.queue] == 0) fail($sformatf("%s of queue %0d, which holds no frame", r.pop ? "pop" : "head request",
                                                    r.queue));
          else if (r.pop) frames[r.queue]--;
          r.after = frames[r.queue];
          if (r.pop) pop_open[r.queue] = 1'b1;
          requests[l] = r;
        end
        if (done_valid[l] && done_ready[l]) begin
          if (popped[l].size() == 0)
            fail($sformatf("free of queue %0d on link %0d before its pop is answered", done_queue[l], l));
          else if (popped[l].pop_front() != int'(done_queue[l]))
            fail($sformatf("free of queue %0d on link %0d out of pop order", done_queue[l], l));
        end
      end
    end
  end

  final $display("queue check: %0d meetings of an enqueue and a pop of one queue (pop first %0d, enqueue first %0d), %0d failures",
                 tb_check_shared::queue_meetings, tb_check_shared::queue_meetings_done_first,
                 tb_check_shared::queue_meetings_enqueue_first, failures);

endmodule

`ifdef TB_BIND_CELL_MANAGER
bind cell_manager tb_check_queues queue_check (.*);
`endif
