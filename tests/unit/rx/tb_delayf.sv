// DELAYF model: load, moves both ways, both ends of the line and CFLAG
`timescale 1ns/1ps
module tb_delayf;

  logic a = 1'b0, loadn = 1'b1, move = 1'b0, direction = 1'b0;
  wire  z, cflag;
  int   failures = 0;

  DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(11)) dut (
    .A(a), .LOADN(loadn), .MOVE(move), .DIRECTION(direction), .Z(z), .CFLAG(cflag)
  );

  // edge through the line, delay in picoseconds
  task automatic expect_taps(input int taps, input string what);
    realtime start, seen;
    start = $realtime;
    a = !a;
    @(z);
    seen = $realtime;
    if ($rtoi((seen - start) * 1000.0 + 0.5) != taps * 25) begin
      $display("FAIL %s: delay %0.3f ns, expected %0d taps", what, seen - start, taps);
      failures++;
    end
    #5;
  endtask

  task automatic pulse(input logic dir, input int count);
    direction = dir;
    #4;
    repeat (count) begin
      move = 1'b1;
      #8;
      move = 1'b0;
      #8;
    end
  endtask

  task automatic expect_flag(input logic value, input string what);
    if (cflag !== value) begin
      $display("FAIL %s: CFLAG %b", what, cflag);
      failures++;
    end
  endtask

  initial begin
    #10;
    expect_taps(11, "preset after configuration");

    // up and down from the preset
    pulse(1'b0, 5);
    expect_taps(16, "five taps up");
    pulse(1'b1, 3);
    expect_taps(13, "three taps down");

    // load, and moves ignored while LOADN is low
    loadn = 1'b0;
    #8;
    pulse(1'b0, 2);
    loadn = 1'b1;
    #8;
    expect_taps(11, "load");

    // bottom end
    pulse(1'b1, 11);
    expect_taps(0, "tap 0");
    expect_flag(1'b1, "tap 0 moving down");
    direction = 1'b0;
    #1;
    expect_flag(1'b0, "tap 0 moving up");

    // top end
    pulse(1'b0, 127);
    expect_taps(127, "tap 127");
    expect_flag(1'b1, "tap 127 moving up");
    direction = 1'b1;
    #1;
    expect_flag(1'b0, "tap 127 moving down");
    pulse(1'b1, 1);
    expect_taps(126, "one down from 127");
    pulse(1'b0, 1);

    // Edges 2 ns apart through 3.15 ns of line come out in order
    begin
      logic [15:0] sent, seen;
      sent = 16'hB5C3;
      fork
        for (int i = 0; i < 16; i++) begin
          a = sent[i];
          #2;
        end
        begin
          #(126 * 0.025 + 1);
          for (int i = 0; i < 16; i++) begin
            seen[i] = z;
            #2;
          end
        end
      join
      if (seen !== sent) begin
        $display("FAIL edges closer than the delay: sent %h seen %h", sent, seen);
        failures++;
      end
      #5;
    end

    // A blocked move is reported by the model and leaves the tap. It is
    // given only on request, since Verilator stops at the report.
    if ($test$plusargs("blocked")) begin
      pulse(1'b0, 1);
      expect_taps(127, "blocked move");
    end

    if (failures == 0) $display("PASSED");
    else               $display("FAILED, %0d checks", failures);
    $finish;
  end

endmodule
