// Reset X check bench

`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam real HCLK_PERIOD = 2.5;
  localparam int  IDLE_CYCLES = 400;

  // Minimum reset lengths of the interface specification
  localparam int RST_CLK_CYCLES       = 16;
  localparam int RST_HCLK_CYCLES      = 4;
  localparam int HRESET_HCLK_CYCLES   = 8;
  localparam int HRESET_CLK_CYCLES    = 16;

  // Core ports are low from this clk edge of a core reset on
  localparam int PORT_CLEAR_EDGE = 4;

  logic clk = 0;
  logic hclk = 0;
  logic rst_n = 0;
  logic hreset_n = 0;

  logic         scan_en = 0;
  logic         test_mode = 0;
  logic [7:0]   scan_in = 0;
  logic [7:0]   scan_out;
  logic         rd_req_valid;
  logic [43:5]  rd_req_addr;
  logic         rd_req_len;
  logic [2:0]   rd_req_tag;
  logic         rd_req_ready;
  logic         rd_rsp_valid = 0;
  logic [255:0] rd_rsp_data = 0;
  logic [2:0]   rd_rsp_tag = 0;
  logic         rd_rsp_last = 0;
  logic         rd_rsp_error = 0;
  logic         rd_rsp_ready;
  logic         wr_valid;
  logic [43:5]  wr_addr;
  logic [255:0] wr_data;
  logic         wr_ready;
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
  logic         cpl_ready;
  logic         remap_valid;
  logic [63:0]  remap_data;
  logic         remap_ready;
  logic         free_valid = 0;
  logic [31:0]  free_frame = 0;
  logic         free_ready;
  logic         ahb_sel = 0;
  logic [7:0]   ahb_addr = 0;
  logic [1:0]   ahb_trans = 0;
  logic         ahb_write = 0;
  logic [2:0]   ahb_size = 3'd2;
  logic [31:0]  ahb_wdata = 0;
  logic         ahb_ready = 1;
  logic         ahb_readyout;
  logic         ahb_resp;
  logic [31:0]  ahb_rdata;

  veena_ppe dut (.*);

  int unsigned seed = 1;
  bit checking = 0;
  bit core_in_reset = 1;
  int core_reset_edges = 0;
  int unknown_samples = 0;
  int reported = 0;
  int checked_cycles = 0;

  // clk period from +clk_period_ns, split into two whole-picosecond halves
  real clk_period_ns = 0.0;

  // A netlist with stitched chains drives scan_out from the last flop of
  // each chain, which has no reset, so +scan_stitched leaves it unsampled
  bit scan_stitched;
  int  clk_period_ps;
  real clk_high_ns;
  real clk_low_ns;

  // Edge times for the period report
  realtime first_clk_edge, last_clk_edge, first_hclk_edge, last_hclk_edge;
  int clk_edges = 0;
  int hclk_edges = 0;

  // Drive the inputs to known values, then start the clocks at phases taken from the seed
  initial begin
    int unsigned ready;
    ready = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("ready=%d", ready));
    if (!$value$plusargs("clk_period_ns=%f", clk_period_ns) || clk_period_ns <= 0.0) begin
      $display("XCHECK FAIL: no clk period given (+clk_period_ns)");
      $error("no clk period given");
      $finish;
    end

    // The simulator rounds each half period to the picosecond, which would
    // make 833 ps run as 834 ps, so the high half takes the odd picosecond
    clk_period_ps = $rtoi(clk_period_ns * 1000.0 + 0.5);
    clk_high_ns = ((clk_period_ps + 1) / 2) / 1000.0;
    clk_low_ns = (clk_period_ps / 2) / 1000.0;

    void'($urandom(seed));
    rd_req_ready     = ready[0];
    wr_ready         = ready[0];
    cpl_ready        = ready[0];
    remap_ready      = ready[0];
    rd_rsp_data      = {8{$urandom}};
    rd_rsp_tag       = $urandom;
    cmd_host_page    = $urandom;
    cmd_slot         = $urandom;
    cmd_length       = $urandom;
    cmd_chunk_offset = {$urandom, $urandom};
    cmd_chunk_raw    = $urandom;
    free_frame       = $urandom;
    ahb_addr         = $urandom;
    ahb_wdata        = $urandom;
    $display("seed %0d, ready inputs held at %0d, clk period %0.3f ns asked", seed, ready[0], clk_period_ns);
    scan_stitched = $test$plusargs("scan_stitched");
    if (scan_stitched)
      $display("seed %0d: scan_out not sampled, since the chains are stitched", seed);
    fork
      begin
        #(0.1 + 0.01 * ($urandom % 40));
        forever begin
          clk = 1;
          #(clk_high_ns);
          clk = 0;
          #(clk_low_ns);
        end
      end
      begin
        #(0.2 + 0.01 * ($urandom % 90));
        forever #(HCLK_PERIOD / 2.0) hclk = !hclk;
      end
    join_none
  end

  // Report an unknown control output
  task automatic check_known(string name, logic [7:0] value);
    if ($isunknown(value)) begin
      unknown_samples++;
      if (reported < 20) begin
        $display("UNKNOWN %s = %b at %0.3f ns", name, value, $realtime);
        reported++;
      end
    end
  endtask

  // Sample the core domain's control outputs on every clk edge, and
  // its valid and ready outputs already from the port clear in reset
  always @(negedge clk) begin
    if (core_in_reset && rst_n === 1'b0)
      core_reset_edges++;
    if (checking || (core_in_reset && core_reset_edges >= PORT_CLEAR_EDGE)) begin
      check_known("rd_req_valid", rd_req_valid);
      check_known("rd_rsp_ready", rd_rsp_ready);
      check_known("wr_valid", wr_valid);
      check_known("cmd_ready", cmd_ready);
      check_known("cpl_valid", cpl_valid);
      check_known("remap_valid", remap_valid);
      check_known("free_ready", free_ready);
    end
    if (checking) begin
      checked_cycles++;
      check_known("cpl_status", cpl_status);
      if (!scan_stitched)
        check_known("scan_out", scan_out);
    end
  end

  // Sample the AHB outputs on every hclk edge
  always @(negedge hclk) begin
    if (checking) begin
      check_known("ahb_readyout", ahb_readyout);
      check_known("ahb_resp", ahb_resp);
    end
  end

  // Note the clock edges for the period report
  always @(posedge clk) begin
    if (clk_edges == 0)
      first_clk_edge = $realtime;
    last_clk_edge = $realtime;
    clk_edges++;
  end

  always @(posedge hclk) begin
    if (hclk_edges == 0)
      first_hclk_edge = $realtime;
    last_hclk_edge = $realtime;
    hclk_edges++;
  end

  // Hold a reset low for its minimum length in both clocks
  task automatic hold_reset(int clk_cycles, int hclk_cycles);
    fork
      repeat (clk_cycles) @(posedge clk);
      repeat (hclk_cycles) @(posedge hclk);
    join
  endtask

  // Release hreset_n in step with hclk, rst_n at any time
  task automatic release_hreset();
    @(posedge hclk);
    #(0.1);
    hreset_n = 1;
  endtask

  task automatic release_rst();
    #(0.01 * ($urandom % 300));
    rst_n = 1;
    core_in_reset = 0;
  endtask

  task automatic idle(int cycles);
    repeat (cycles) @(posedge clk);
    $display("checked %0d clk cycles, %0d unknown samples so far", checked_cycles, unknown_samples);
  endtask

  initial begin
    $display("power-up: rst_n and hreset_n low together");
    fork
      hold_reset(RST_CLK_CYCLES, RST_HCLK_CYCLES);
      hold_reset(HRESET_CLK_CYCLES, HRESET_HCLK_CYCLES);
    join
    fork
      release_rst();
      release_hreset();
    join
    checking = 1;
    $display("both resets released at %0.3f ns", $realtime);
    idle(IDLE_CYCLES);

    $display("core reset alone");
    #(0.01 * ($urandom % 100));
    rst_n = 0;
    core_in_reset = 1;
    core_reset_edges = 0;
    hold_reset(RST_CLK_CYCLES, RST_HCLK_CYCLES);
    release_rst();
    idle(IDLE_CYCLES);

    $display("AHB reset alone");
    #(0.01 * ($urandom % 100));
    hreset_n = 0;
    hold_reset(HRESET_CLK_CYCLES, HRESET_HCLK_CYCLES);
    release_hreset();
    idle(IDLE_CYCLES);

    $display("clk period %0.4f ns, hclk period %0.4f ns, measured over %0d and %0d cycles",
             (last_clk_edge - first_clk_edge) / (clk_edges - 1),
             (last_hclk_edge - first_hclk_edge) / (hclk_edges - 1), clk_edges - 1, hclk_edges - 1);
    if (unknown_samples == 0 && checked_cycles > 0) begin
      $display("XCHECK PASS: no control output unknown in %0d clk cycles after reset", checked_cycles);
    end else begin
      $display("XCHECK FAIL: %0d unknown samples of control outputs", unknown_samples);
      $error("control outputs unknown after reset");
    end
    $finish;
  end

endmodule
