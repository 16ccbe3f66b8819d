// Scan shift bench

`timescale 1ns/1ps

module scan_shift_tb;

  localparam real SHIFT_PERIOD = 10.0;
  localparam int  EXTRA_BITS = 64;

  // Chain count, lengths and the order check, written from the chain file
  `include "scan_chains.svh"

  localparam int CYCLES = MAX_LENGTH + EXTRA_BITS;

  logic clk = 0;
  logic hclk = 0;
  logic rst_n = 1;
  logic hreset_n = 1;

  logic         scan_en = 1;
  logic         test_mode = 1;
  logic [7:0]   scan_in = 0;
  logic [7:0]   scan_out;
  logic         rd_req_valid;
  logic [43:5]  rd_req_addr;
  logic         rd_req_len;
  logic [2:0]   rd_req_tag;
  logic         rd_req_ready = 0;
  logic         rd_rsp_valid = 0;
  logic [255:0] rd_rsp_data = 0;
  logic [2:0]   rd_rsp_tag = 0;
  logic         rd_rsp_last = 0;
  logic         rd_rsp_error = 0;
  logic         rd_rsp_ready;
  logic         wr_valid;
  logic [43:5]  wr_addr;
  logic [255:0] wr_data;
  logic         wr_ready = 0;
  logic         cmd_valid = 0;
  logic [31:0]  cmd_host_page = 0;
  logic [27:0]  cmd_slot = 0;
  logic [12:0]  cmd_length = 0;
  logic [47:0]  cmd_chunk_offset = 0;
  logic [3:0]   cmd_chunk_raw = 0;
  logic         cmd_ready;
  logic         cpl_valid;
  logic [31:0]  cpl_host_page;
  logic [1:0]   cpl_status;
  logic         cpl_ready = 0;
  logic         remap_valid;
  logic [63:0]  remap_data;
  logic         remap_ready = 0;
  logic         free_valid = 0;
  logic [31:0]  free_frame = 0;
  logic         free_ready;
  logic         ahb_sel = 0;
  logic [7:0]   ahb_addr = 0;
  logic [1:0]   ahb_trans = 0;
  logic         ahb_write = 0;
  logic [2:0]   ahb_size = 0;
  logic [31:0]  ahb_wdata = 0;
  logic         ahb_ready = 1;
  logic         ahb_readyout;
  logic         ahb_resp;
  logic [31:0]  ahb_rdata;

  veena_ppe dut (.*);

  // Both clocks run at the shift period, in phase
  always #(SHIFT_PERIOD / 2.0) begin
    clk = !clk;
    hclk = clk;
  end

  bit pattern [CHAINS][CYCLES];
  int mismatches [CHAINS];
  int checked [CHAINS];
  int order_errors [CHAINS];
  int failures = 0;

  // Each flop inverts, since the chain runs through QN
  function automatic logic expected_out(int chain, int edges);
    return pattern[chain][edges - LENGTH[chain]] ^ LENGTH[chain][0];
  endfunction

  // After the last shift, the flop at a position holds the bit shifted
  // in that many edges earlier, inverted once per flop up to its QN
  function automatic void check_flop(int chain, int position, logic value);
    logic expected;
    expected = pattern[chain][CYCLES - 1 - position] ^ !position[0];
    if (value !== expected) begin
      if (order_errors[chain] < 5)
        $display("chain %0d position %0d: QN is %b, expected %b", chain, position, value, expected);
      order_errors[chain]++;
    end
  endfunction

  // Shift one pattern through every chain, checking the outputs and then
  // each flop's value
  task automatic shift_pass(string name);
    $display("%s pass: shifting %0d cycles through %0d chains, longest %0d flops", name, CYCLES, CHAINS, MAX_LENGTH);

    // Present each bit before its rising edge, and check the outputs at the falling edge after it
    for (int chain = 0; chain < CHAINS; chain++)
      scan_in[chain] = pattern[chain][0];
    for (int edges = 1; edges <= CYCLES; edges++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (edges >= LENGTH[chain]) begin
          checked[chain]++;
          if (scan_out[chain] !== expected_out(chain, edges)) begin
            if (mismatches[chain] < 5)
              $display("chain %0d after %0d edges: scan_out is %b, expected %b",
                       chain, edges, scan_out[chain], expected_out(chain, edges));
            mismatches[chain]++;
          end
        end
        if (edges < CYCLES)
          scan_in[chain] = pattern[chain][edges];
      end
      if (edges % 500 == 0)
        $display("%0d shift edges", edges);
    end
    check_order();
  endtask

  initial begin
    int unsigned seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    // A random pattern first. A flop moved next to its place holds a
    // random bit's neighbour, which matches by chance, so an all-ones
    // pattern follows: every flop inverts, so the values then alternate
    // along each chain and any flop moved by one place differs.
    foreach (pattern[chain, cycle])
      pattern[chain][cycle] = $urandom % 2;
    shift_pass("random");
    foreach (pattern[chain, cycle])
      pattern[chain][cycle] = 1;
    shift_pass("all-ones");

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %0d output bits checked, %0d mismatches, %0d flops out of order",
               chain, LENGTH[chain], checked[chain], mismatches[chain], order_errors[chain]);
      if (mismatches[chain] != 0 || order_errors[chain] != 0 || checked[chain] < EXTRA_BITS)
        failures++;
    end
    if (failures == 0) begin
      $display("SCAN PASS: %0d chains shift as the chain file gives", CHAINS);
    end else begin
      $display("SCAN FAIL: %0d of %0d chains differ from the chain file", failures, CHAINS);
      $error("scan shift mismatch");
    end
    $finish;
  end

endmodule
