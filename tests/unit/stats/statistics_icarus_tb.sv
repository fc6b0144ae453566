// Four-state smoke test of the statistics unit in Icarus
module statistics_icarus_tb;
  import olt_pkg::*;

  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        core_stat_valid = 1'b0;
  logic        core_stat_ready;
  stat_event_t core_stat_ev = '0;
  logic        egr_stat_valid = 1'b0;
  logic        egr_stat_ready;
  stat_event_t egr_stat_ev = '0;
  logic        cfg_req = 1'b0;
  logic        cfg_we = 1'b0;
  logic [15:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;
  logic [31:0] data;
  int          errors = 0;

  always #5 core_clk = ~core_clk;

  statistics dut (.*);

  // No unknown on the handshake outputs once reset has been asserted
  always @(negedge core_clk)
    if ((^{core_stat_ready, egr_stat_ready, cfg_ack}) === 1'bx) begin
      errors++;
      $display("ERROR: unknown handshake output at %0t", $time);
    end

  task automatic access(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata);
    @(negedge core_clk);
    cfg_req   = 1'b1;
    cfg_we    = write;
    cfg_addr  = addr;
    cfg_wdata = wdata;
    @(negedge core_clk);
    cfg_req = 1'b0;
    while (cfg_ack !== 1'b1) @(negedge core_clk);
    rdata = cfg_rdata;
  endtask

  task automatic expect_read(input logic [15:0] addr, input logic [31:0] value);
    access(1'b0, addr, '0, data);
    if (data !== value) begin
      errors++;
      $display("ERROR: %h read %h, expected %h", addr, data, value);
    end
  endtask

  initial begin
    #1 core_rst_n = 1'b0;
    repeat (2) @(negedge core_clk);
    core_rst_n = 1'b1;

    // Counter RAMs start unknown in simulation, so clear them first
    access(1'b1, 16'h01F0, 32'd3, data);
    do access(1'b0, 16'h01F0, '0, data); while (data[1:0] !== 2'b00);

    core_stat_ev.kind  = STK_COMMIT;
    core_stat_ev.ctx   = 11'd77;
    core_stat_ev.bytes = 14'd1500;
    core_stat_valid    = 1'b1;
    egr_stat_ev.kind   = STK_FORWARD;
    egr_stat_ev.color  = 2'd1;
    egr_stat_valid     = 1'b1;
    @(posedge core_clk);
    while (!(core_stat_valid && core_stat_ready)) @(posedge core_clk);
    @(negedge core_clk);
    core_stat_valid = 1'b0;
    while (!(egr_stat_valid && egr_stat_ready)) @(posedge core_clk);
    @(negedge core_clk);
    egr_stat_ev.color = 2'd3;
    @(posedge core_clk);
    while (!(egr_stat_valid && egr_stat_ready)) @(posedge core_clk);
    @(negedge core_clk);
    egr_stat_valid = 1'b0;

    expect_read(16'h4000 + 16'd77 * 16'd8 + 16'd2, 32'd1500);
    expect_read(16'h4000 + 16'd77 * 16'd8 + 16'd3, 32'd0);
    expect_read(16'h4000 + 16'd77 * 16'd8, 32'd1);
    expect_read(16'h0100 + 16'd2 * 16'd49, 32'd2);
    expect_read(16'h0100 + 16'd2 * 16'd52, 32'd0);
    expect_read(16'h0100 + 16'd2 * 16'd53, 32'd1);

    $display("statistics_icarus_tb: %0d errors", errors);
    if (errors == 0) $display("statistics_icarus_tb PASSED");
    $finish;
  end

endmodule
