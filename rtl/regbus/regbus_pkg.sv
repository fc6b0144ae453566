// Register bus commands, status codes, global register addresses and decode
package regbus_pkg;

  localparam logic [7:0] CMD_WRITE = 8'h02;
  localparam logic [7:0] CMD_READ  = 8'h03;

  localparam logic [7:0] STATUS_VALID   = 8'h01;
  localparam logic [7:0] STATUS_REFUSED = 8'h02;
  localparam logic [7:0] STATUS_TIMEOUT = 8'h04;

  localparam logic [31:0] REG_ID = 32'h4F4C_5431;

  localparam logic [7:0] ADDR_ID            = 8'h00;
  localparam logic [7:0] ADDR_VERSION       = 8'h01;
  localparam logic [7:0] ADDR_RESET_CTRL    = 8'h02;
  localparam logic [7:0] ADDR_RESET_PULSE   = 8'h03;
  localparam logic [7:0] ADDR_STATUS        = 8'h04;
  localparam logic [7:0] ADDR_IRQ_STATUS    = 8'h05;
  localparam logic [7:0] ADDR_IRQ_MASK      = 8'h06;
  localparam logic [7:0] ADDR_ACCESS_STATUS = 8'h07;
  localparam logic [7:0] ADDR_ALIGN_DWELL   = 8'h10;
  localparam logic [7:0] ADDR_AGE_TICK      = 8'h11;
  localparam logic [7:0] ADDR_AGE_LIMIT     = 8'h12;
  localparam logic [7:0] ADDR_RESERVE       = 8'h13;
  localparam logic [7:0] ADDR_FREE_CELLS    = 8'h14;
  localparam logic [7:0] ADDR_ECC_INJECT    = 8'h15;
  localparam logic [7:0] ADDR_EXPRESS_HEADROOM = 8'h16;

  // register ports, one bit each in cfg_req and cfg_ack
  localparam int UNIT_CORE   = 0;
  localparam int UNIT_ADM    = 1;
  localparam int UNIT_EGRESS = 2;
  localparam int UNIT_STATS  = 3;

  function automatic logic [3:0] decode(input logic [15:0] addr, input logic we);
    logic [3:0] units = '0;
    if (addr == 16'h0013 || addr == 16'h0016)   units[UNIT_ADM]    = 1'b1;
    else if (addr[15:8] == 8'h01)                units[UNIT_STATS]  = 1'b1;
    else if (addr >= 16'h1000 && addr < 16'h1800) units[UNIT_CORE]   = 1'b1;
    else if (addr >= 16'h1C00 && addr < 16'h1E00) units[UNIT_CORE]   = 1'b1;
    else if (addr >= 16'h1800 && addr < 16'h1A00) begin
      units[UNIT_EGRESS] = 1'b1;
      units[UNIT_ADM]    = we;
    end
    else if (addr >= 16'h1A00 && addr < 16'h1A40) units[UNIT_ADM]    = 1'b1;
    else if (addr >= 16'h2000 && addr < 16'h2400) units[UNIT_STATS]  = 1'b1;
    else if (addr >= 16'h4000 && addr < 16'h8000) units[UNIT_STATS]  = 1'b1;
    return units;
  endfunction

endpackage
