// An interrupt or access failure in the cycle of its write-one-to-clear leaves the bit set
`timescale 1ps / 1ps

module tb_check_sticky (
  input logic        core_clk,
  input logic        sys_rst_n,
  input logic [15:0] irq_events,
  input logic [15:0] irq_status,
  input logic        fail_event,
  input logic        access_we,
  input logic [7:0]  access_status,
  input logic [3:0]  error_flags,
  input logic        write_irq_status,
  input logic        write_access
);

  import "DPI-C" function void tb_note_error(input string text);

  logic [15:0] irq_due = '0;
  logic [3:0]  flags_due = '0;
  int          failures = 0;
  int          meetings = 0;

  always @(posedge core_clk)
    if (!sys_rst_n) begin
      irq_due   <= '0;
      flags_due <= '0;
    end else begin
      if ((irq_status & irq_due) != irq_due) begin
        failures++;
        if (failures <= 5)
          tb_note_error($sformatf("IRQ_STATUS %04x lost event bits %04x at %0t ps", irq_status, irq_due, $time));
      end
      if ((error_flags & flags_due) != flags_due) begin
        failures++;
        if (failures <= 5)
          tb_note_error($sformatf("ACCESS_STATUS %0x lost failure bits %0x at %0t ps", error_flags, flags_due, $time));
      end
      irq_due   <= irq_events;
      flags_due <= fail_event ? {!access_we && access_status == 8'h04, !access_we && access_status == 8'h02,
                                 access_we && access_status == 8'h04, access_we && access_status == 8'h02} : 4'd0;
      if ((write_irq_status && |irq_events) || (write_access && fail_event)) meetings++;
    end

  final $display("sticky check: %0d clears met an event in their cycle, %0d failures", meetings, failures);

endmodule

// unit hierarchy, flattened away in the netlist
`ifndef TB_NETLIST
bind spi_regbus tb_check_sticky sticky_check (.*);
`endif
