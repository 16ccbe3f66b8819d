// Register unit testbench

`timescale 1ns/1ps

module ppe_regs_tb;

  localparam logic [7:0] ID              = 8'h00;
  localparam logic [7:0] CONTROL         = 8'h04;
  localparam logic [7:0] REGION_BASE_LO  = 8'h08;
  localparam logic [7:0] REGION_BASE_HI  = 8'h0C;
  localparam logic [7:0] STATUS          = 8'h10;
  localparam logic [7:0] FRAME_STATUS    = 8'h14;
  localparam logic [7:0] RECLAIM_STATUS  = 8'h18;
  localparam logic [7:0] RECLAIM_POP     = 8'h1C;
  localparam logic [7:0] PAGES_DONE      = 8'h20;
  localparam logic [7:0] PAGES_FAILED    = 8'h24;
  localparam logic [7:0] LAST_ERROR      = 8'h28;
  localparam logic [7:0] LAST_ERROR_PAGE = 8'h2C;

  localparam logic [31:0] ID_VALUE = 32'h5050_4501;

  // A core access takes about 7 hclk and 4 clk periods, so 16 wait states
  // bound every access, one cut by a core reset included, unless the reclaim
  // model delays its head.
  localparam int MAX_WAITS = 16;

  localparam int RST_N_CYCLES    = 16;
  localparam int HRESET_N_CYCLES = 8;

  // clock periods, from +clk_ns and +hclk_ns
  real clk_period = 1.0;
  real hclk_period = 2.5;
  real hclk_offset;

  // settling time after a core reset, before the outputs are compared
  real core_visible_ns;

  // specified minimum reset lengths
  real rst_n_length;
  int  hreset_cycles;

  // clocks and resets
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hreset_n = 1'b0;
  logic test_mode = 1'b0;
  logic reset;
  logic port_reset;

  initial begin
    void'($value$plusargs("clk_ns=%f", clk_period));
    void'($value$plusargs("hclk_ns=%f", hclk_period));
    hclk_offset     = 0.1 * ($urandom % 20);
    core_visible_ns = 5 * clk_period + 3 * hclk_period;
    rst_n_length    = RST_N_CYCLES * clk_period;
    if (rst_n_length < 4 * hclk_period) begin
      rst_n_length = 4 * hclk_period;
    end
    hreset_cycles = HRESET_N_CYCLES;
    while (hreset_cycles * hclk_period < RST_N_CYCLES * clk_period) begin
      hreset_cycles++;
    end
    // allow shorter resets, down to the unit's own minimum
    void'($value$plusargs("rst_n_ns=%f", rst_n_length));
    void'($value$plusargs("hreset_cycles=%d", hreset_cycles));
    fork
      forever #(clk_period / 2) clk = !clk;
      begin
        #(hclk_offset);
        forever #(hclk_period / 2) hclk = !hclk;
      end
    join_none
  end

  // AHB pins
  logic        ahb_sel = 1'b0;
  logic [7:0]  ahb_addr = '0;
  logic [1:0]  ahb_trans = 2'b00;
  logic        ahb_write = 1'b0;
  logic [2:0]  ahb_size = 3'd2;
  logic [31:0] ahb_wdata = '0;
  logic        ahb_ready;
  logic        ahb_readyout;
  logic        ahb_resp;
  logic [31:0] ahb_rdata;

  // core side
  logic        enable;
  logic [43:6] region_base;
  logic [3:0]  pages_in_flight = '0;
  logic [3:0]  frames_held = '0;
  logic [8:0]  free_count = '0;
  logic [6:0]  reclaim_count;
  logic        completed_ok = 1'b0;
  logic        completed_failed = 1'b0;
  logic [1:0]  failed_status = '0;
  logic [31:0] failed_host_page = '0;
  logic        reclaim_pop;
  logic        reclaim_head_valid = 1'b0;
  logic [27:0] reclaim_head = '0;

  ppe_reset_sync reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .reset      (reset),
    .port_reset (port_reset)
  );

  ppe_regs dut (
    .hclk               (hclk),
    .hreset_n           (hreset_n),
    .clk                (clk),
    .reset              (reset),
    .ahb_sel            (ahb_sel),
    .ahb_addr           (ahb_addr),
    .ahb_trans          (ahb_trans),
    .ahb_write          (ahb_write),
    .ahb_size           (ahb_size),
    .ahb_wdata          (ahb_wdata),
    .ahb_ready          (ahb_ready),
    .ahb_readyout       (ahb_readyout),
    .ahb_resp           (ahb_resp),
    .ahb_rdata          (ahb_rdata),
    .enable             (enable),
    .region_base        (region_base),
    .pages_in_flight    (pages_in_flight),
    .frames_held        (frames_held),
    .free_count         (free_count),
    .reclaim_count      (reclaim_count),
    .completed_ok       (completed_ok),
    .completed_failed   (completed_failed),
    .failed_status      (failed_status),
    .failed_host_page   (failed_host_page),
    .reclaim_pop        (reclaim_pop),
    .reclaim_head_valid (reclaim_head_valid),
    .reclaim_head       (reclaim_head)
  );

  int errors = 0;
  int head_delay_max = 3;
  bit reset_checks = 0;

  task automatic fail(input string message);
    errors++;
    $error("%t: %s", $realtime, message);
  endtask

  // AHB master
  typedef struct {
    bit        sel;
    bit [1:0]  trans;
    bit        write;
    bit [7:0]  addr;
    bit [2:0]  size;
    bit [31:0] wdata;
    int        gap;
  } request_t;

  typedef struct {
    request_t  request;
    bit        cut;
    bit        resp;
    bit [31:0] rdata;
    int        waits;
  } response_t;

  request_t  requests[$];
  response_t responses[$];

  bit        address_valid = 0;
  request_t  address_request;
  bit        data_valid = 0;
  request_t  data_request;
  int        data_waits = 0;
  int        gap_left = 0;
  logic      data_other = 1'b0;
  int        hreset_hold = 0;
  bit        launch_at_release = 0;

  // Another slave answers transfers that do not select this one, without wait states.
  assign ahb_ready = data_other ? 1'b1 : ahb_readyout;

  task automatic drive_address(input request_t request);
    ahb_sel   <= request.sel;
    ahb_trans <= request.trans;
    ahb_write <= request.write;
    ahb_addr  <= request.addr;
    ahb_size  <= request.size;
  endtask

  task automatic drive_idle();
    ahb_sel   <= 1'b0;
    ahb_trans <= 2'b00;
    ahb_write <= 1'b0;
    ahb_addr  <= $urandom;
    ahb_size  <= 3'd2;
  endtask

  task automatic launch_next();
    if (requests.size() != 0 && gap_left == 0) begin
      address_request = requests.pop_front();
      address_valid   = 1;
      gap_left        = address_request.gap;
      drive_address(address_request);
    end else begin
      if (gap_left != 0) begin
        gap_left--;
      end
      address_valid = 0;
      drive_idle();
    end
  endtask

  always @(posedge hclk) begin
    if (!hreset_n) begin
      if (data_valid) begin
        responses.push_back('{request: data_request, cut: 1, resp: 0, rdata: 0, waits: data_waits});
      end
      if (address_valid) begin
        responses.push_back('{request: address_request, cut: 1, resp: 0, rdata: 0, waits: 0});
      end
      address_valid = 0;
      data_valid    = 0;
      data_other   <= 1'b0;
      gap_left      = 0;
      drive_idle();
      if (hreset_hold > 1) begin
        hreset_hold--;
      end else if (hreset_hold == 1) begin
        hreset_hold = 0;
        hreset_n   <= 1'b1;
        if (launch_at_release) begin
          launch_at_release = 0;
          launch_next();
        end
      end
    end else if (ahb_ready) begin
      if (data_valid) begin
        responses.push_back('{request: data_request, cut: 0, resp: ahb_resp, rdata: ahb_rdata, waits: data_waits});
      end
      data_valid   = address_valid;
      data_request = address_request;
      data_waits   = 0;
      data_other  <= address_valid && !address_request.sel;
      ahb_wdata   <= address_valid ? address_request.wdata : $urandom;
      launch_next();
    end else begin
      data_waits++;
      if (data_waits > (head_delay_max > 3 ? 200 : MAX_WAITS)) begin
        fail($sformatf("data phase longer than %0d hclk cycles", data_waits - 1));
        $finish;
      end
    end
  end

  // protocol checks
  logic previous_resp = 1'b0;
  logic previous_readyout = 1'b1;
  logic previous_hreset_n = 1'b1;

  always @(posedge hclk) begin
    if (hreset_n && previous_hreset_n) begin
      if (previous_resp && !previous_readyout && !(ahb_resp && ahb_readyout)) begin
        fail("ERROR response without its second cycle");
      end
      if (ahb_resp && ahb_readyout && !(previous_resp && !previous_readyout)) begin
        fail("ERROR response without its first cycle");
      end
    end
    if (!hreset_n && !previous_hreset_n && !ahb_readyout) begin
      fail("ahb_readyout low during hreset_n");
    end
    previous_resp     <= ahb_resp;
    previous_readyout <= ahb_readyout;
    previous_hreset_n <= hreset_n;
  end

  // reclaim queue model, with a head that becomes valid a few cycles late
  logic [27:0] reclaim_queue[$];
  logic [27:0] pushed_slots[$];
  logic [27:0] popped_slots[$];
  int          pop_count = 0;
  bit          push_request = 0;
  logic [27:0] push_slot;
  int          head_wait = 0;

  always @(posedge clk) begin
    if (head_wait != 0) begin
      head_wait--;
    end
    if (reset) begin
      reclaim_queue.delete();
      head_wait = 0;
    end else begin
      if (reclaim_pop) begin
        if (!reclaim_head_valid) begin
          fail("reclaim pop without a valid head");
        end else begin
          popped_slots.push_back(reclaim_queue.pop_front());
          pop_count++;
          head_wait = $urandom % (head_delay_max + 1);
        end
      end
      if (push_request) begin
        reclaim_queue.push_back(push_slot);
        pushed_slots.push_back(push_slot);
        push_request = 0;
        if (reclaim_queue.size() == 1) begin
          head_wait = 1 + $urandom % head_delay_max;
        end
      end
    end
    reclaim_head_valid <= reclaim_queue.size() != 0 && head_wait == 0;
    reclaim_head       <= reclaim_queue.size() != 0 ? reclaim_queue[0] : $urandom;
    reclaim_count      <= 7'(reclaim_queue.size());
  end

  task automatic push_reclaim(input logic [27:0] slot);
    @(negedge clk);
    push_slot    = slot;
    push_request = 1;
    @(posedge clk);
    #0.1;
  endtask

  // register model
  logic        model_enable = 0;
  logic [31:0] model_base_lo = 0;
  logic [31:0] model_base_hi = 0;
  logic [31:0] model_done = 0;
  logic [31:0] model_failed = 0;
  logic [1:0]  model_last_error = 0;
  logic [31:0] model_last_page = 0;

  task automatic reset_model();
    model_enable     = 0;
    model_base_lo    = 0;
    model_base_hi    = 0;
    model_done       = 0;
    model_failed     = 0;
    model_last_error = 0;
    model_last_page  = 0;
  endtask

  // transfer helpers
  function automatic request_t make_request(bit write, logic [7:0] addr, logic [31:0] wdata = 0,
                                             logic [2:0] size = 3'd2, logic [1:0] trans = 2'b10,
                                             bit sel = 1, int gap = 0);
    request_t request;
    request.sel   = sel;
    request.trans = trans;
    request.write = write;
    request.addr  = addr;
    request.size  = size;
    request.wdata = wdata;
    request.gap   = gap;
    return request;
  endfunction

  task automatic wait_responses(input int count);
    int cycles = 0;
    while (responses.size() < count) begin
      @(posedge hclk);
      cycles++;
      if (cycles > 2000) begin
        fail("transfers did not finish");
        $finish;
      end
    end
    #0.01;
  endtask

  task automatic transfer(input request_t request, output response_t response);
    requests.push_back(request);
    wait_responses(1);
    response = responses.pop_front();
  endtask

  task automatic write_register(input logic [7:0] addr, input logic [31:0] value);
    response_t response;
    transfer(make_request(1, addr, value), response);
    if (response.cut || response.resp) begin
      fail($sformatf("write of 0x%02h failed", addr));
    end
  endtask

  task automatic read_expect(input logic [7:0] addr, input logic [31:0] expected);
    response_t response;
    transfer(make_request(0, addr), response);
    if (response.cut || response.resp) begin
      fail($sformatf("read of 0x%02h failed", addr));
    end else if (response.rdata !== expected) begin
      fail($sformatf("read of 0x%02h gave 0x%08h, expected 0x%08h", addr, response.rdata, expected));
    end
  endtask

  task automatic read_value(input logic [7:0] addr, output logic [31:0] value);
    response_t response;
    transfer(make_request(0, addr), response);
    if (response.cut || response.resp) begin
      fail($sformatf("read of 0x%02h failed", addr));
    end
    value = response.rdata;
  endtask

  function automatic logic [31:0] expected_value(logic [7:0] addr);
    case (addr)
      ID:              return ID_VALUE;
      CONTROL:         return {31'd0, model_enable};
      REGION_BASE_LO:  return model_base_lo & 32'hFFFF_FFC0;
      REGION_BASE_HI:  return model_base_hi & 32'h0000_0FFF;
      STATUS:          return {28'd0, pages_in_flight};
      FRAME_STATUS:    return {12'd0, frames_held, 7'd0, free_count};
      RECLAIM_STATUS:  return {25'd0, reclaim_count};
      PAGES_DONE:      return model_done;
      PAGES_FAILED:    return model_failed;
      LAST_ERROR:      return {30'd0, model_last_error};
      LAST_ERROR_PAGE: return model_last_page;
      default:         return 32'd0;
    endcase
  endfunction

  function automatic bit writable(logic [7:0] addr);
    return addr == CONTROL || addr == REGION_BASE_LO || addr == REGION_BASE_HI;
  endfunction

  function automatic void model_write(logic [7:0] addr, logic [31:0] value);
    case (addr)
      CONTROL:        model_enable  = value[0];
      REGION_BASE_LO: model_base_lo = value;
      REGION_BASE_HI: model_base_hi = value;
      default: ;
    endcase
  endfunction

  task automatic check_core_outputs();
    logic [43:6] expected_base;
    expected_base = {model_base_hi[11:0], model_base_lo[31:6]};
    if (enable !== model_enable) begin
      fail($sformatf("enable is %b, expected %b", enable, model_enable));
    end
    if (region_base !== expected_base) begin
      fail($sformatf("region_base is 0x%h, expected 0x%h", region_base, expected_base));
    end
  endtask

  // reset helpers
  task automatic assert_rst_n(input real length_ns);
    rst_n = 1'b0;
    #(length_ns);
    rst_n = 1'b1;
  endtask

  // Hold hreset_n for one edge more than its length in cycles, because it
  // falls between two edges.
  task automatic assert_hreset_n(input int cycles, input bit launch);
    hreset_n          = 1'b0;
    hreset_hold       = cycles + 1;
    launch_at_release = launch;
    wait (hreset_n == 1'b1);
  endtask

  task automatic wait_core_visible();
    #(core_visible_ns + hclk_period);
  endtask

  // tests
  task automatic test_power_up();
    $display("test power_up: both resets from a random state");
    requests.push_back(make_request(0, ID));
    fork
      assert_rst_n(rst_n_length + 0.3);
      assert_hreset_n(hreset_cycles, 1);
    join
    reset_model();
    wait_core_visible();
    reset_checks = 1;
    wait_responses(1);
    begin
      response_t response;
      response = responses.pop_front();
      if (response.cut || response.resp || response.rdata !== ID_VALUE) begin
        fail("ID read in the first cycle after reset failed");
      end
    end
    check_core_outputs();
    if (reclaim_pop !== 1'b0 || ahb_readyout !== 1'b1 || ahb_resp !== 1'b0) begin
      fail("control output unknown or active after reset");
    end
  endtask

  task automatic test_registers();
    logic [31:0] value;
    $display("test registers: reads and writes of every register");
    read_expect(ID, ID_VALUE);
    repeat (20) begin
      logic [7:0] addr;
      addr  = 8'(4 * ($urandom % 16));
      value = $urandom;
      if ($urandom % 2) begin
        write_register(addr, value);
        model_write(addr, value);
      end
      read_expect(addr, expected_value(addr));
      check_core_outputs();
    end
    write_register(CONTROL, 32'hFFFF_FFFF);
    write_register(REGION_BASE_LO, 32'hFFFF_FFFF);
    write_register(REGION_BASE_HI, 32'hFFFF_FFFF);
    model_write(CONTROL, 32'hFFFF_FFFF);
    model_write(REGION_BASE_LO, 32'hFFFF_FFFF);
    model_write(REGION_BASE_HI, 32'hFFFF_FFFF);
    read_expect(CONTROL, 32'h0000_0001);
    read_expect(REGION_BASE_LO, 32'hFFFF_FFC0);
    read_expect(REGION_BASE_HI, 32'h0000_0FFF);
    check_core_outputs();
    write_register(ID, 32'h1234_5678);
    read_expect(ID, ID_VALUE);
    write_register(8'hF0, 32'h1234_5678);
    read_expect(8'hF0, 32'd0);
    read_expect(8'h30, 32'd0);
    write_register(STATUS, 32'hFFFF_FFFF);
    write_register(PAGES_DONE, 32'hFFFF_FFFF);
    read_expect(PAGES_DONE, model_done);
    write_register(CONTROL, 32'd0);
    model_write(CONTROL, 32'd0);
    check_core_outputs();
  endtask

  task automatic test_status();
    logic [31:0] value;
    $display("test status: registers that follow the core");
    repeat (8) begin
      repeat ($urandom % 5) push_reclaim(28'($urandom));
      @(negedge clk);
      pages_in_flight = 4'($urandom % 9);
      frames_held     = 4'($urandom % 9);
      free_count      = 9'($urandom % 257);
      read_expect(STATUS, expected_value(STATUS));
      read_expect(FRAME_STATUS, expected_value(FRAME_STATUS));
      read_expect(RECLAIM_STATUS, expected_value(RECLAIM_STATUS));
    end
    while (reclaim_queue.size() != 0) begin
      read_value(RECLAIM_POP, value);
    end
    read_expect(RECLAIM_STATUS, 32'd0);
  endtask

  // One transfer that must end OKAY after one wait state. value is the data
  // written, or the data that a read must return.
  task automatic expect_one_wait(input bit write, input logic [7:0] addr, input logic [31:0] value,
                                 input string when);
    response_t response;
    transfer(make_request(write, addr, write ? value : 32'd0), response);
    if (response.cut || response.resp) begin
      fail($sformatf("%s of 0x%02h %s failed", write ? "write" : "read", addr, when));
    end else begin
      if (!write && response.rdata !== value) begin
        fail($sformatf("read of 0x%02h %s gave 0x%08h, expected 0x%08h", addr, when, response.rdata, value));
      end
      if (response.waits != 1) begin
        fail($sformatf("%s of 0x%02h %s took %0d wait states, expected 1", write ? "write" : "read", addr, when,
                       response.waits));
      end
    end
  endtask

  // Read and then write every unmapped address, 0x30 to 0xFC. The writes
  // carry zero, which differs from what the writable registers hold here.
  task automatic sweep_unmapped(input string when);
    for (int addr = 8'h30; addr <= 8'hFC; addr += 4) begin
      expect_one_wait(0, 8'(addr), 32'd0, when);
    end
    for (int addr = 8'h30; addr <= 8'hFC; addr += 4) begin
      expect_one_wait(1, 8'(addr), 32'd0, when);
    end
  endtask

  // Unmapped addresses are answered by the front end alone: OKAY after one
  // wait state, as for ID, reading zero and reaching no core register, both
  // with the core running and while it is in reset, when every core register
  // answers ERROR.
  task automatic test_unmapped();
    response_t response;
    $display("test unmapped: every unmapped address, with the core running and in reset");
    expect_one_wait(0, ID, ID_VALUE, "with the core running");
    write_register(CONTROL, 32'd1);
    write_register(REGION_BASE_LO, 32'hA5C3_9E40);
    write_register(REGION_BASE_HI, 32'h0000_05A6);
    model_write(CONTROL, 32'd1);
    model_write(REGION_BASE_LO, 32'hA5C3_9E40);
    model_write(REGION_BASE_HI, 32'h0000_05A6);
    sweep_unmapped("with the core running");
    for (int addr = 8'h04; addr <= 8'h2C; addr += 4) begin
      if (addr != RECLAIM_POP) begin
        read_expect(8'(addr), expected_value(8'(addr)));
      end
    end
    check_core_outputs();

    rst_n = 1'b0;
    #(rst_n_length);
    reset_model();
    transfer(make_request(0, PAGES_DONE), response);
    if (response.cut || !response.resp) begin
      fail("PAGES_DONE read with the core in reset did not answer ERROR");
    end
    sweep_unmapped("with the core in reset");
    expect_one_wait(0, ID, ID_VALUE, "with the core in reset");
    transfer(make_request(1, CONTROL, 32'd1), response);
    if (response.cut || !response.resp) begin
      fail("CONTROL write with the core in reset did not answer ERROR");
    end
    rst_n = 1'b1;
    wait_core_visible();
    check_core_outputs();
    read_expect(CONTROL, 32'd0);
    read_expect(REGION_BASE_LO, 32'd0);
    read_expect(REGION_BASE_HI, 32'd0);
  endtask

  task automatic pulse_completion(input bit ok, input logic [1:0] status, input logic [31:0] page);
    @(negedge clk);
    completed_ok     = ok;
    completed_failed = !ok;
    failed_status    = ok ? 2'($urandom) : status;
    failed_host_page = ok ? $urandom : page;
    @(negedge clk);
    completed_ok     = 1'b0;
    completed_failed = 1'b0;
    failed_status    = 2'($urandom);
    failed_host_page = $urandom;
    if (ok) begin
      model_done++;
    end else begin
      model_failed++;
      model_last_error = status;
      model_last_page  = page;
    end
  endtask

  task automatic test_counters();
    $display("test counters: completions and last error");
    repeat (30) begin
      logic [1:0] status;
      status = 2'(1 + $urandom % 3);
      pulse_completion(($urandom % 3) != 0, status, $urandom);
    end
    read_expect(PAGES_DONE, model_done);
    read_expect(PAGES_FAILED, model_failed);
    read_expect(LAST_ERROR, {30'd0, model_last_error});
    read_expect(LAST_ERROR_PAGE, model_last_page);
  endtask

  task automatic test_reclaim();
    logic [31:0] value;
    int          reads;
    $display("test reclaim: pops over AHB with pushes beside them");
    pushed_slots.delete();
    popped_slots.delete();
    read_expect(RECLAIM_POP, 32'd0);

    // a slot pushed just before the read is popped, even with its head late
    head_delay_max = 24;
    repeat (8) begin
      logic [27:0] slot;
      slot = 28'($urandom);
      push_reclaim(slot);
      read_expect(RECLAIM_POP, {4'b1000, slot});
    end
    head_delay_max = 3;
    pushed_slots.delete();
    popped_slots.delete();

    repeat (6) push_reclaim(28'($urandom));
    reads = 0;
    fork
      begin
        repeat (12) begin
          read_value(RECLAIM_POP, value);
          if (value[31]) begin
            reads++;
            if (value[30:28] !== 3'd0) begin
              fail("RECLAIM_POP bits [30:28] not zero");
            end
            if (popped_slots.size() < reads || popped_slots[reads - 1] !== value[27:0]) begin
              fail($sformatf("RECLAIM_POP read 0x%08h, not the popped slot", value));
            end
          end else if (value !== 32'd0) begin
            fail($sformatf("empty RECLAIM_POP read 0x%08h", value));
          end
        end
      end
      begin
        repeat (4) begin
          repeat ($urandom % 40) @(posedge clk);
          push_reclaim(28'($urandom));
        end
      end
    join
    if (reads != popped_slots.size()) begin
      fail($sformatf("%0d valid reads against %0d pops", reads, popped_slots.size()));
    end
    foreach (popped_slots[i]) begin
      if (popped_slots[i] !== pushed_slots[i]) begin
        fail("reclaim slots left out of order");
      end
    end
    while (reclaim_queue.size() != 0) begin
      read_value(RECLAIM_POP, value);
    end
    read_expect(RECLAIM_POP, 32'd0);
  endtask

  task automatic test_errors();
    response_t response;
    logic [7:0] addresses[4] = '{ID, CONTROL, RECLAIM_POP, 8'h40};
    $display("test errors: sizes and alignments");
    write_register(CONTROL, 32'd1);
    model_write(CONTROL, 32'd1);
    foreach (addresses[i]) begin
      for (int size = 0; size < 8; size++) begin
        for (int offset = 0; offset < 4; offset++) begin
          if (size == 2 && offset == 0) begin
            continue;
          end
          transfer(make_request($urandom % 2, addresses[i] + 8'(offset), 32'd0, 3'(size)), response);
          if (response.cut || !response.resp) begin
            fail($sformatf("size %0d at 0x%02h answered without ERROR", size, addresses[i] + 8'(offset)));
          end
        end
      end
    end
    read_expect(CONTROL, 32'd1);
    check_core_outputs();
  endtask

  task automatic test_idle();
    response_t response;
    $display("test idle: IDLE, BUSY and other slaves");
    for (int i = 0; i < 16; i++) begin
      requests.push_back(make_request(1, CONTROL, 32'd0, 3'd2, 2'(i % 2), 1));
      requests.push_back(make_request(1, CONTROL, 32'd0, 3'd2, 2'b10, 0));
      requests.push_back(make_request(0, CONTROL, 32'd0, 3'd0, 2'b11, 0));
    end
    wait_responses(48);
    while (responses.size() != 0) begin
      response = responses.pop_front();
      if (response.cut || response.resp || response.waits != 0) begin
        fail("IDLE, BUSY or unselected transfer not answered at once with OKAY");
      end
    end
    read_expect(CONTROL, expected_value(CONTROL));
  endtask

  task automatic test_traffic(input int count);
    response_t response;
    $display("test traffic: %0d pipelined accesses", count);
    for (int i = 0; i < count; i++) begin
      logic [7:0] addr;
      bit         write;
      addr  = 8'(4 * ($urandom % 13));
      write = (addr != RECLAIM_POP) && ($urandom % 2);
      requests.push_back(make_request(write, addr, $urandom, 3'd2, 2'b10, 1, ($urandom % 4 == 0) ? $urandom % 3 : 0));
    end
    for (int i = 0; i < count; i++) begin
      wait_responses(1);
      response = responses.pop_front();
      if (response.cut || response.resp) begin
        fail($sformatf("access to 0x%02h failed", response.request.addr));
      end else if (response.request.write) begin
        model_write(response.request.addr, response.request.wdata);
      end else if (response.request.addr == RECLAIM_POP) begin
        if (response.rdata !== 32'd0) begin
          fail("RECLAIM_POP of an empty queue not zero");
        end
      end else if (response.rdata !== expected_value(response.request.addr)) begin
        fail($sformatf("read of 0x%02h gave 0x%08h, expected 0x%08h", response.request.addr,
                       response.rdata, expected_value(response.request.addr)));
      end
    end
    check_core_outputs();
  endtask

  // Start a long core reset in mid-traffic, at offsets across a core
  // access: the front end keeps running, ID stays readable, and core
  // registers end in ERROR without waiting for the core.
  task automatic test_core_reset();
    response_t response;
    int        errors_seen;
    $display("test core_reset: rst_n alone in mid-traffic");
    for (int offset = 0; offset < 12; offset++) begin
      write_register(CONTROL, 32'd1);
      write_register(REGION_BASE_HI, 32'h0000_0ABC);
      model_write(CONTROL, 32'd1);
      model_write(REGION_BASE_HI, 32'h0000_0ABC);
      for (int i = 0; i < 24; i++) begin
        requests.push_back(make_request(0, (i % 3 == 0) ? ID : CONTROL));
      end
      #(10 * hclk_period + 0.8 * offset + 0.37);
      assert_rst_n(40 * hclk_period);
      reset_model();
      wait_responses(24);
      errors_seen = 0;
      while (responses.size() != 0) begin
        response = responses.pop_front();
        if (response.cut) begin
          fail("transfer cut without an AHB reset");
        end else if (response.request.addr == ID) begin
          if (response.resp || response.rdata !== ID_VALUE) begin
            fail("ID read failed during a core reset");
          end
        end else if (response.resp) begin
          errors_seen++;
        end else if (response.rdata !== 32'd1 && response.rdata !== 32'd0) begin
          fail("CONTROL read gave a value never written");
        end
      end
      if (errors_seen == 0) begin
        fail("no ERROR response during the core reset");
      end
      wait_core_visible();
      check_core_outputs();
      read_expect(CONTROL, 32'd0);
      read_expect(REGION_BASE_HI, 32'd0);
    end
  endtask

  // Access ID, then a core register, in the first hclk cycle after rst_n
  // rises: both are answered normally and the write takes effect.
  task automatic test_after_core_reset();
    response_t response;
    $display("test after_core_reset: accesses in the first cycle after rst_n");
    @(posedge hclk);
    #0.2;
    assert_rst_n(rst_n_length + 0.1 * ($urandom % 10));
    reset_model();
    requests.push_back(make_request(0, ID));
    wait_responses(1);
    response = responses.pop_front();
    if (response.resp || response.rdata !== ID_VALUE) begin
      fail("ID read in the first cycle after rst_n failed");
    end

    for (int phase = 0; phase < 10; phase++) begin
      @(posedge hclk);
      #(0.1 + hclk_period * phase / 10);
      assert_rst_n(rst_n_length);
      reset_model();
      requests.push_back(make_request(1, CONTROL, 32'd1));
      wait_responses(1);
      response = responses.pop_front();
      // The core leaves reset before the request reaches it as long as the
      // hclk period is longer than the clk period.
      if (response.resp && hclk_period > clk_period) begin
        fail("core register write in the first cycle after rst_n answered ERROR");
      end
      if (!response.resp) begin
        model_write(CONTROL, 32'd1);
      end
      read_expect(CONTROL, expected_value(CONTROL));
      check_core_outputs();
    end
  endtask

  // Start an AHB reset in mid-traffic: the core keeps its registers and
  // the first transfer after the reset is taken.
  task automatic test_ahb_reset();
    response_t response;
    $display("test ahb_reset: hreset_n alone in mid-traffic");
    write_register(CONTROL, 32'd1);
    write_register(REGION_BASE_LO, 32'h1357_9BC0);
    model_write(CONTROL, 32'd1);
    model_write(REGION_BASE_LO, 32'h1357_9BC0);
    repeat (3) pulse_completion(1, 2'd0, 32'd0);
    for (int i = 0; i < 20; i++) begin
      requests.push_back(make_request(0, (i % 2) ? PAGES_DONE : STATUS));
    end
    #(7 * hclk_period + 0.61);
    requests.delete();
    requests.push_back(make_request(1, REGION_BASE_HI, 32'h0000_0123));
    assert_hreset_n(hreset_cycles, 1);
    forever begin
      wait_responses(1);
      response = responses.pop_front();
      if (!response.cut && response.request.addr == REGION_BASE_HI) begin
        break;
      end
    end
    if (response.resp || response.waits == 0) begin
      fail("write in the first cycle after hreset_n failed");
    end
    model_write(REGION_BASE_HI, 32'h0000_0123);
    check_core_outputs();
    read_expect(REGION_BASE_HI, 32'h0000_0123);
    read_expect(PAGES_DONE, model_done);
    read_expect(CONTROL, 32'd1);
  endtask

  // Cut a bridge write, a reclaim pop and a status read with each reset,
  // at offsets that step across the whole transfer.
  task automatic test_cut(input int which);
    response_t   response;
    logic [31:0] value;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] status_value;
    int          pops_before;
    int          kind;
    real         step_ns;
    string       names[3] = '{"hreset_n", "rst_n", "both"};
    $display("test cut: %s across a bridge write, a reclaim pop and a status read", names[which]);
    step_ns = (3 * hclk_period + 5 * clk_period) / 16;
    for (int step = 0; step < 150; step++) begin
      kind      = step % 3;
      old_value = model_base_lo & 32'hFFFF_FFC0;
      new_value = $urandom & 32'hFFFF_FFC0;
      if (kind == 1) begin
        push_reclaim(28'($urandom));
        push_reclaim(28'($urandom));
      end
      @(negedge clk);
      pages_in_flight = 4'(1 + $urandom % 8);
      status_value    = {28'd0, pages_in_flight};
      pops_before     = pop_count;
      @(posedge hclk);
      #0.1;
      case (kind)
        0:       requests.push_back(make_request(1, REGION_BASE_LO, new_value));
        1:       requests.push_back(make_request(0, RECLAIM_POP));
        default: requests.push_back(make_request(0, STATUS));
      endcase
      #(step_ns * (step / 3));
      case (which)
        0: assert_hreset_n(hreset_cycles, 0);
        1: assert_rst_n(rst_n_length);
        default: begin
          fork
            assert_hreset_n(hreset_cycles, 0);
            assert_rst_n(rst_n_length > hreset_cycles * hclk_period ? rst_n_length : hreset_cycles * hclk_period);
          join
        end
      endcase
      wait_responses(1);
      response = responses.pop_front();
      wait_core_visible();
      if (kind == 1) begin
        if (pop_count - pops_before > 1) begin
          fail($sformatf("step %0d: a cut read popped %0d slots", step, pop_count - pops_before));
        end
        if (!response.cut && !response.resp && response.rdata[31]) begin
          if (pop_count - pops_before != 1 || response.rdata[27:0] !== popped_slots[$]) begin
            fail($sformatf("step %0d: reclaim read 0x%08h without its pop", step, response.rdata));
          end
        end
      end
      if (kind == 2 && !response.cut && !response.resp && response.rdata !== status_value) begin
        fail($sformatf("step %0d: STATUS read 0x%08h, expected 0x%08h", step, response.rdata, status_value));
      end
      if (which != 0) begin
        reset_model();
        if (kind == 0 && !response.cut && !response.resp) begin
          // answered OKAY: the write landed before or after the core reset
          read_value(REGION_BASE_LO, value);
          if (value !== 32'd0 && value !== new_value) begin
            fail($sformatf("step %0d: REGION_BASE_LO 0x%08h after a cut write", step, value));
          end
          model_base_lo = value;
        end else begin
          read_expect(REGION_BASE_LO, 32'd0);
        end
      end else if (kind == 0) begin
        read_value(REGION_BASE_LO, value);
        if (value !== old_value && value !== new_value) begin
          fail($sformatf("step %0d: REGION_BASE_LO 0x%08h after a cut write", step, value));
        end
        if (!response.cut && !response.resp && value !== new_value) begin
          fail($sformatf("step %0d: a completed write was lost", step));
        end
        model_base_lo = value;
      end
      check_core_outputs();
      while (reclaim_queue.size() != 0) begin
        read_value(RECLAIM_POP, value);
      end
    end
  endtask

  task automatic test_test_mode();
    $display("test test_mode: rst_n acts on the next clk edge");
    @(negedge clk);
    test_mode = 1'b1;
    rst_n     = 1'b0;
    @(posedge clk);
    #0.1;
    if (reset !== 1'b1 || port_reset !== 1'b1) begin
      fail("test mode does not pass rst_n straight to the resets");
    end
    @(negedge clk);
    rst_n = 1'b1;
    #0.1;
    if (reset !== 1'b0 || port_reset !== 1'b0) begin
      fail("test mode does not release the resets with rst_n");
    end
    test_mode = 1'b0;
    assert_rst_n(rst_n_length);
    reset_model();
    wait_core_visible();
  endtask

  // port reset leads the logic reset by one clk edge and is released with it
  logic previous_reset = 1'b0;
  logic previous_port_reset = 1'b0;

  always @(posedge clk) begin
    if (reset_checks && !test_mode && reset && !previous_reset && !previous_port_reset) begin
      fail("logic reset asserted before the port reset");
    end
    if (reset_checks && !test_mode && previous_reset && !reset && port_reset) begin
      fail("port reset held after the logic reset");
    end
    previous_reset      <= reset;
    previous_port_reset <= port_reset;
  end

  // watchdog
  initial begin
    #(400_000);
    $display("BENCH FAIL: watchdog");
    $fatal(1, "watchdog");
  end

  initial begin
    $timeformat(-9, 2, " ns", 10);
    $display("ppe_regs_tb: clk %0.2f ns, hclk %0.2f ns, offset %0.1f ns, rst_n %0.1f ns, hreset_n %0d cycles",
             clk_period, hclk_period, hclk_offset, rst_n_length, hreset_cycles);
    test_power_up();
    test_registers();
    test_status();
    test_unmapped();
    test_counters();
    test_reclaim();
    test_errors();
    test_idle();
    test_traffic(200);
    test_core_reset();
    test_after_core_reset();
    test_ahb_reset();
    test_cut(0);
    test_cut(1);
    test_cut(2);
    test_test_mode();
    test_traffic(100);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
