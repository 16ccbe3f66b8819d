// Clock gate testbench

`timescale 1ns/1ps

module ppe_clock_gate_tb;

  logic clk = 1'b0;
  logic enable = 1'b0;
  logic test_enable = 1'b0;
  logic gated_clock;
  logic expected_open = 1'b0;
  int   errors = 0;
  int   pulses = 0;

  ppe_clock_gate dut (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clock (gated_clock)
  );

  initial begin
    forever #0.5 clk = !clk;
  end

  // track the enable as the latch sees it at the end of the low phase
  always @(posedge clk) begin
    expected_open <= enable || test_enable;
  end

  always @(posedge gated_clock) begin
    pulses++;
  end

  // compare the gated clock in the middle of each phase
  initial begin
    $display("ppe_clock_gate_tb: random enables against a latch model");
    repeat (2000) begin
      @(posedge clk);
      #0.25;
      if (gated_clock !== expected_open) begin
        errors++;
        $error("%t: gated clock %b in the high phase", $realtime, gated_clock);
      end
      #0.5;
      if (gated_clock !== 1'b0) begin
        errors++;
        $error("%t: gated clock high in the low phase", $realtime);
      end
    end
    if (pulses < 200 || pulses > 1800) begin
      errors++;
      $error("only %0d gated pulses in 2000 cycles", pulses);
    end
    $display("%0d gated pulses", pulses);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  // change the enables inside both phases, away from the edges
  initial begin
    forever begin
      @(clk);
      #(0.05 + 0.04 * ($urandom % 10));
      enable = $urandom % 2;
      if ($urandom % 8 == 0) begin
        test_enable = !test_enable;
      end
    end
  end

endmodule
