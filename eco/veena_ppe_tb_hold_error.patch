--- a/tb/veena_ppe_tb.sv
+++ b/tb/veena_ppe_tb.sv
@@ -261,6 +261,15 @@
   bit              enable_settled = 0;
   bit              enable_transient = 0;
 
+  // CONTROL.hold_error as written, and LAST_ERROR.held as the bench expects it
+  bit              hold_error_settled = 0;
+  bit              held_expected = 0;
+
+  // Completions held at the port, each then taken at one planned clk edge
+  bit              completion_hold = 0;
+  longint          completion_take_edge = -1;
+  real             last_clk_time = 0.0;
+
   // Core reset tracking
   int     core_reset_edges = 0;
   bit     initial_reset_done = 0;
@@ -625,8 +634,13 @@
       done_count++;
     end else begin
       failed_count++;
-      last_failed_status = int'(cpl_status);
-      last_failed_page = cpl_host_page;
+
+      // A held error keeps the pair, and the failure is only counted
+      if (!held_expected) begin
+        last_failed_status = int'(cpl_status);
+        last_failed_page = cpl_host_page;
+        held_expected = hold_error_settled;
+      end
     end
     completed_cycle[i] = core_cycle;
     last_completion_cycle = core_cycle;
@@ -680,6 +694,8 @@
     base_transient = 0;
     enable_settled = 0;
     enable_transient = 0;
+    hold_error_settled = 0;
+    held_expected = 0;
   endtask
 
   function automatic logic ready_value(int mode, int percent, logic current);
@@ -744,7 +760,10 @@
     end else begin
       wr_ready <= ready_value(write_ready_mode, write_ready_percent, wr_ready);
     end
-    cpl_ready <= ready_value(completion_ready_mode, completion_ready_percent, cpl_ready);
+    if (completion_hold)
+      cpl_ready <= core_cycle + 1 == completion_take_edge;
+    else
+      cpl_ready <= ready_value(completion_ready_mode, completion_ready_percent, cpl_ready);
     if (remap_hold_left > 0) begin
       remap_hold_left--;
       remap_ready <= 0;
@@ -761,6 +780,7 @@
 
   always @(posedge clk) begin
     core_cycle++;
+    last_clk_time = $realtime;
     check_core_reset();
     check_known();
     if (initial_reset_done || rst_n === 1'b1) begin
@@ -1018,7 +1038,7 @@
     enable_transient = value;
     if (value)
       enable_settled = 1;
-    expect_write(REG_CONTROL, {31'h0, value}, "CONTROL");
+    expect_write(REG_CONTROL, {30'h0, hold_error_settled, value}, "CONTROL");
     enable_settled = value;
   endtask
 
@@ -1179,6 +1199,11 @@
       $display("idle: all %0d clock gates closed for %0d cycles", gates, core_cycle - window_start);
   endtask
 
+  // LAST_ERROR as the bench expects it
+  function automatic logic [31:0] expected_last_error();
+    return {held_expected, 29'h0, 2'(last_failed_status)};
+  endfunction
+
   // Counters and status once the engine is idle
   task automatic check_idle_registers();
     longint unsigned gate_before [$];
@@ -1191,7 +1216,7 @@
     expect_read(REG_FRAME_STATUS, {12'h0, 4'h0, 7'h0, 9'(engine_owned)}, 32'h000F_01FF, "FRAME_STATUS");
     expect_read(REG_PAGES_DONE, done_count, '1, "PAGES_DONE");
     expect_read(REG_PAGES_FAILED, failed_count, '1, "PAGES_FAILED");
-    expect_read(REG_LAST_ERROR, last_failed_status, '1, "LAST_ERROR");
+    expect_read(REG_LAST_ERROR, expected_last_error(), '1, "LAST_ERROR");
     expect_read(REG_LAST_ERROR_PAGE, last_failed_page, '1, "LAST_ERROR_PAGE");
     if (reclaim_skips_allowed == 0) begin
       expect_read(REG_RECLAIM_STATUS, reclaim_expected.size(), 32'h0000_007F, "RECLAIM_STATUS");
@@ -1411,6 +1436,9 @@
     if (memory_error_beats == 0)
       fail("no read beat came back with rd_rsp_error");
     check_idle_registers();
+
+    // Run the error hold after the released checks, because the bench is limited to twelve runs
+    run_errors_hold();
   endtask
 
   task automatic run_backpressure();
@@ -2110,6 +2138,561 @@
     check_idle_registers();
   endtask
 
+  // Error hold
+
+  // Source command of each failing status in the errors set, copied under a new host page for every failure
+  int failure_source [4] = '{-1, -1, -1, -1};
+  int failure_copies = 0;
+  int failure_bursts = 0;
+
+  // Writes swept over a failed completion, and the failures met in their own clk cycle
+  localparam int SWEEP_RELEASE = 0;
+  localparam int SWEEP_KEEP = 1;
+  localparam int SWEEP_HOLD_SET = 2;
+  localparam int SWEEP_HOLD_CLEAR = 3;
+  int same_cycle_writes [4] = '{0, 0, 0, 0};
+
+  // Take one command of each failing status, and plant a read error in the first clean one
+  task automatic find_failure_sources();
+    for (int i = 0; i < command_count; i++) begin
+      int status = command_status(i);
+      if (status == STATUS_OK && failure_source[STATUS_READ_ERROR] < 0 && command_raw(i) == 4'h0) begin
+        plant_read_error(i);
+        failure_source[STATUS_READ_ERROR] = i;
+      end else if (status != STATUS_OK && failure_source[status] < 0) begin
+        failure_source[status] = i;
+      end
+    end
+    for (int status = STATUS_DECODE_ERROR; status <= STATUS_READ_ERROR; status++)
+      if (failure_source[status] < 0 || planned_status(failure_source[status], 0) != status)
+        fail($sformatf("bench: the errors set gives no command that fails with status %0d", status));
+  endtask
+
+  function automatic int new_failure(int status);
+    logic [31:0] host_page = (random_next() & 32'hFFFF_F000) | 32'(failure_copies % 4096);
+    failure_copies++;
+    return copy_command(failure_source[status], host_page);
+  endfunction
+
+  // Send one command with nothing else queued and return its place in command order once it is taken
+  task automatic send_alone(int index, output int position);
+    longint start = core_cycle;
+    position = accepted_count + send_index.size() - send_position;
+    send_command(index);
+    while (accepted_count <= position && core_cycle - start < 5000)
+      @(posedge clk);
+    if (accepted_count <= position)
+      fail($sformatf("command %0d not taken within 5000 cycles", index));
+  endtask
+
+  // Wait until the page at a place in command order presents its completion, which completion_hold keeps waiting
+  task automatic wait_presented(int position);
+    longint start = core_cycle;
+    while (!(first_open == position && cpl_valid === 1'b1) && core_cycle - start < 20000)
+      @(posedge clk);
+    if (!(first_open == position && cpl_valid === 1'b1))
+      fail($sformatf("completion of the page at %0d never presented", position));
+  endtask
+
+  // Take the waiting completion at a planned clk edge
+  task automatic take_completion(int position, longint planned_edge);
+    if (planned_edge < core_cycle + 2)
+      fail($sformatf("bench: completion planned at edge %0d, too close to edge %0d", planned_edge, core_cycle));
+    completion_take_edge = planned_edge;
+    while (first_open <= position && core_cycle < planned_edge + 20)
+      @(posedge clk);
+    completion_take_edge = -1;
+    if (first_open <= position || completed_cycle[position] != planned_edge)
+      fail($sformatf("bench: completion planned at edge %0d, taken at %0d", planned_edge, first_open <= position ? -1 : completed_cycle[position]));
+  endtask
+
+  // Fail one page of a status and let its completion through
+  task automatic fail_page(int status);
+    int position;
+    send_alone(new_failure(status), position);
+    wait_idle();
+  endtask
+
+  task automatic write_control(bit hold, bit enable);
+    enable_transient = enable;
+    if (enable)
+      enable_settled = 1;
+    expect_write(REG_CONTROL, {30'h0, hold, enable}, "CONTROL");
+    enable_settled = enable;
+    hold_error_settled = hold;
+    if (!hold)
+      held_expected = 0;
+  endtask
+
+  task automatic write_last_error(logic [31:0] value);
+    expect_write(REG_LAST_ERROR, value, "LAST_ERROR");
+    if (value[31])
+      held_expected = 0;
+  endtask
+
+  task automatic check_error_registers(string when);
+    expect_read(REG_LAST_ERROR, expected_last_error(), '1, {"LAST_ERROR ", when});
+    expect_read(REG_LAST_ERROR_PAGE, last_failed_page, '1, {"LAST_ERROR_PAGE ", when});
+    expect_read(REG_PAGES_FAILED, failed_count, '1, {"PAGES_FAILED ", when});
+  endtask
+
+  // Read a register and check it against the value expected at the time of the call
+  task automatic read_expected(logic [7:0] address, logic [31:0] expected, string name, output logic [31:0] value);
+    int kind;
+    register_read(address, value, kind);
+    if (kind != AHB_OKAY)
+      fail($sformatf("read of %s answered %s", name, kind_text(kind)));
+    else if (value !== expected)
+      fail($sformatf("%s reads %08h, expected %08h", name, value, expected));
+  endtask
+
+  // Queue a transfer whose address phase is sampled three hclk edges on, from an hclk edge that lies
+  // phase_ps after a clk edge (the first call sets phase_ps), and give back that clk edge's number
+  task automatic schedule_at_phase(bit write, logic [7:0] address, logic [31:0] value, inout int phase_ps,
+                                   output int id, output longint start_edge, output real load_time);
+    int phase;
+    int tries = 0;
+    do begin
+      @(posedge hclk);
+      phase = int'(longint'(($realtime - last_clk_time) * 1000.0));
+      tries++;
+    end while (phase_ps >= 0 && (phase > phase_ps + 10 || phase < phase_ps - 10) && tries < 2000);
+    if (phase_ps < 0)
+      phase_ps = phase;
+    else if (phase > phase_ps + 10 || phase < phase_ps - 10)
+      fail($sformatf("bench: no hclk edge within 10 ps of %0d ps after a clk edge", phase_ps));
+    start_edge = core_cycle;
+    load_time = $realtime + 2.0 * HCLK_PERIOD;
+    id = ahb_enqueue(write, address, value, 3'd2, TRANS_NONSEQ, 1, 0, load_time - 0.1);
+  endtask
+
+  task automatic check_load_time(int id, real load_time);
+    if (ahb_result_load_time[id] < load_time - 0.01 || ahb_result_load_time[id] > load_time + 0.01)
+      fail($sformatf("bench: sweep transfer loaded at %0.3f ns, planned %0.3f ns", ahb_result_load_time[id], load_time));
+  endtask
+
+  // CONTROL bit 1 resets to 0 and reads back beside enable
+  task automatic check_control_readback();
+    logic [1:0] patterns [5] = '{2'b11, 2'b01, 2'b10, 2'b00, 2'b11};
+    $display("hold_error: CONTROL read-back");
+    expect_read(REG_CONTROL, 32'h1, '1, "CONTROL after reset and enable");
+    foreach (patterns[p]) begin
+      write_control(patterns[p][1], patterns[p][0]);
+      expect_read(REG_CONTROL, {30'h0, patterns[p]}, '1, $sformatf("CONTROL after a write of %0d", patterns[p]));
+    end
+    write_control(0, 1);
+  endtask
+
+  // The driver of the released parts: hold_error clear, every failure loads both registers
+  task automatic check_released_driver();
+    int position;
+    logic [31:0] value;
+    $display("hold_error: released driver sequence with hold_error clear");
+    for (int status = STATUS_DECODE_ERROR; status <= STATUS_READ_ERROR; status++) begin
+      fail_page(status);
+      check_error_registers($sformatf("after a failure of status %0d with hold_error clear", status));
+    end
+
+    // A failure between the two reads moves the page under the driver, as in the released parts
+    fail_page(STATUS_READ_ERROR);
+    completion_hold = 1;
+    send_alone(new_failure(STATUS_DECODE_ERROR), position);
+    wait_presented(position);
+    read_expected(REG_LAST_ERROR, expected_last_error(), "LAST_ERROR before a failure", value);
+    take_completion(position, core_cycle + random_range(2, 12));
+    completion_hold = 0;
+    wait_core(random_range(0, 20));
+    read_expected(REG_LAST_ERROR_PAGE, last_failed_page, "LAST_ERROR_PAGE after a failure with hold_error clear", value);
+    read_expected(REG_LAST_ERROR, expected_last_error(), "LAST_ERROR after a failure with hold_error clear", value);
+    if (held_expected)
+      fail("bench: held expected with hold_error clear");
+  endtask
+
+  // held follows hold_error, reads and writes with bit 31 clear leave it, and hold_error acts at once
+  task automatic check_hold_rules();
+    int first;
+    int second;
+    $display("hold_error: held reads zero while hold_error is clear");
+    write_control(0, 1);
+    fail_page(STATUS_DECODE_ERROR);
+    check_error_registers("with hold_error clear");
+    write_last_error(32'h8000_0000);
+    check_error_registers("after a write of bit 31 with hold_error clear");
+
+    $display("hold_error: the first failure after hold_error is set is held");
+    write_control(1, 1);
+    check_error_registers("after hold_error is set");
+    fail_page(STATUS_READ_ERROR);
+    if (!held_expected)
+      fail("bench: no held error expected after a failure with hold_error set");
+    check_error_registers("after a failure with hold_error set");
+
+    $display("hold_error: reads and a write with bit 31 clear keep the held pair");
+    repeat (3)
+      check_error_registers("read again");
+    write_last_error(32'h7FFF_FFFF);
+    check_error_registers("after a write with bit 31 clear");
+    fail_page(STATUS_COMMAND_ERROR);
+    fail_page(STATUS_DECODE_ERROR);
+    check_error_registers("after two more failures while held");
+
+    $display("hold_error: clearing hold_error clears held");
+    write_control(0, 1);
+    check_error_registers("after hold_error is cleared");
+    fail_page(STATUS_COMMAND_ERROR);
+    check_error_registers("after a failure with hold_error cleared");
+    write_control(1, 1);
+    check_error_registers("after hold_error is set again");
+    fail_page(STATUS_DECODE_ERROR);
+    check_error_registers("after a failure with hold_error set again");
+
+    // Pages taken while hold_error was clear fail after it is set
+    $display("hold_error: hold_error acts on pages already in flight");
+    write_control(0, 1);
+    completion_hold = 1;
+    send_alone(new_failure(STATUS_READ_ERROR), first);
+    send_alone(new_failure(STATUS_COMMAND_ERROR), second);
+    wait_presented(first);
+    write_control(1, 1);
+    completion_hold = 0;
+    wait_idle();
+    if (last_failed_page != command_host_page(accepted_index[first]) || !held_expected)
+      fail("bench: the first failure after hold_error was set is not the one expected held");
+    check_error_registers("after failures of pages taken before hold_error was set");
+    write_last_error(32'h8000_0000);
+    check_error_registers("after the release");
+  endtask
+
+  // The driver's sequence with a failure between its two reads: the pair must be that of one failure
+  task automatic check_pair_fault(int repeats);
+    $display("hold_error: failure between the reads of LAST_ERROR and LAST_ERROR_PAGE");
+    if (!hold_error_settled)
+      write_control(1, 1);
+    for (int r = 0; r < repeats; r++) begin
+      int position;
+      logic [31:0] held_value;
+      logic [31:0] held_page;
+      logic [31:0] later_page;
+      logic [31:0] first;
+      logic [31:0] page;
+      logic [31:0] second;
+      if (held_expected)
+        write_last_error(32'h8000_0000);
+      fail_page(r % 2 == 0 ? STATUS_READ_ERROR : STATUS_DECODE_ERROR);
+      held_value = expected_last_error();
+      held_page = last_failed_page;
+      completion_hold = 1;
+      send_alone(new_failure(STATUS_COMMAND_ERROR), position);
+      later_page = command_host_page(accepted_index[position]);
+      wait_presented(position);
+      read_expected(REG_LAST_ERROR, held_value, "LAST_ERROR with an error held", first);
+      take_completion(position, core_cycle + random_range(2, 12));
+      completion_hold = 0;
+      wait_core(random_range(0, 20));
+      read_expected(REG_LAST_ERROR_PAGE, held_page, "LAST_ERROR_PAGE after a failure between the reads", page);
+      read_expected(REG_LAST_ERROR, held_value, "LAST_ERROR read again", second);
+      if (page !== held_page)
+        fail($sformatf("error pair: LAST_ERROR read %08h for page %08h, but LAST_ERROR_PAGE read %08h%s", first, held_page, page,
+                       page === later_page ? ", the page of the failure completed between the reads" : ""));
+      if (!(second[31] && second === first))
+        fail($sformatf("the driver would reject the pair: LAST_ERROR read %08h, then %08h", first, second));
+      write_last_error(32'h8000_0000);
+      check_error_registers("after the release");
+    end
+  endtask
+
+  // Failed completions back to back at the port's rate, with hold_error set and clear
+  task automatic check_failure_bursts();
+    localparam int BURST = 4;
+    $display("hold_error: failed completions back to back");
+    for (int pass = 0; pass < 3; pass++) begin
+      int positions [BURST];
+      bit hold = pass != 1;
+      write_control(hold, 1);
+      if (pass == 0 && held_expected)
+        write_last_error(32'h8000_0000);
+
+      // The third pass starts with an error held
+      if (pass == 2 && !held_expected)
+        fail_page(STATUS_READ_ERROR);
+      completion_hold = 1;
+      for (int b = 0; b < BURST; b++)
+        send_alone(new_failure(b == 0 ? STATUS_DECODE_ERROR : b == 2 ? STATUS_READ_ERROR : STATUS_COMMAND_ERROR), positions[b]);
+      wait_presented(positions[0]);
+
+      // Let the slower pages finish before the port opens
+      wait_core(1500);
+      completion_hold = 0;
+      wait_idle();
+      for (int b = 1; b < BURST; b++)
+        if (completed_cycle[positions[b]] - completed_cycle[positions[b - 1]] == 2)
+          failure_bursts++;
+      check_error_registers($sformatf("after %0d failures back to back with hold_error %0d", BURST, hold));
+    end
+    expect_events(failure_bursts, "two failed completions two cycles apart");
+    $display("hold_error: %0d pairs of failed completions two cycles apart", failure_bursts);
+  endtask
+
+  // A read of PAGES_FAILED, then writes, swept over a failed completion one clk edge at a time
+  task automatic check_release_sweep();
+    localparam int FIRST_STEP = 2;
+    localparam int LAST_STEP = 64;
+    int phase_ps = -1;
+    int boundary = -1;
+    $display("hold_error: PAGES_FAILED read swept over a failed completion");
+    write_control(1, 1);
+    for (int step = FIRST_STEP; step <= LAST_STEP && (boundary < 0 || step < boundary + 3); step++) begin
+      int position;
+      int id;
+      int kind;
+      int counted;
+      longint start_edge;
+      real load_time;
+      logic [31:0] value;
+      completion_hold = 1;
+      send_alone(new_failure(STATUS_COMMAND_ERROR), position);
+      wait_presented(position);
+      counted = failed_count;
+      schedule_at_phase(0, REG_PAGES_FAILED, '0, phase_ps, id, start_edge, load_time);
+      take_completion(position, start_edge + step);
+      ahb_wait(id, value, kind);
+      completion_hold = 0;
+      check_load_time(id, load_time);
+      if (kind != AHB_OKAY)
+        fail($sformatf("PAGES_FAILED read answered %s", kind_text(kind)));
+      else if (value == counted + 1 && boundary >= 0)
+        fail($sformatf("PAGES_FAILED read counts a completion taken %0d clk edges after its transfer starts, but not one taken %0d edges after", step, boundary));
+      else if (value == counted && boundary < 0)
+        boundary = step;
+      else if (value != counted && value != counted + 1)
+        fail($sformatf("PAGES_FAILED reads %0d around a failure, expected %0d or %0d", value, counted, counted + 1));
+    end
+    if (boundary <= FIRST_STEP) begin
+      fail($sformatf("bench: PAGES_FAILED sweep found no step at which the read misses the completion (%0d)", boundary));
+      return;
+    end
+    $display("hold_error: the read misses a completion taken %0d clk edges after its transfer starts, %0d ps after a clk edge", boundary, phase_ps);
+
+    // A write performs in the clk cycle in which a read of the same timing samples, so step boundary is a failure in that cycle
+    $display("hold_error: writes of LAST_ERROR and CONTROL swept over a failed completion");
+    for (int write = SWEEP_RELEASE; write <= SWEEP_HOLD_CLEAR; write++) begin
+      int span = write == SWEEP_RELEASE ? 2 : 1;
+      int passes = write == SWEEP_RELEASE ? 2 : 1;
+      for (int pass = 0; pass < passes; pass++)
+        for (int step = boundary - span; step <= boundary + span; step++)
+          sweep_write_step(write, pass, step, boundary, phase_ps);
+    end
+    foreach (same_cycle_writes[w])
+      expect_events(same_cycle_writes[w], $sformatf("a failed completion in the clk cycle of a %s", sweep_write_name(w)));
+    $display("hold_error: failed completions in the clk cycle of a write: %0d release, %0d bit 31 clear, %0d hold_error set, %0d hold_error clear",
+             same_cycle_writes[SWEEP_RELEASE], same_cycle_writes[SWEEP_KEEP], same_cycle_writes[SWEEP_HOLD_SET], same_cycle_writes[SWEEP_HOLD_CLEAR]);
+  endtask
+
+  function automatic string sweep_write_name(int write);
+    case (write)
+      SWEEP_RELEASE:  return "LAST_ERROR write with bit 31 set";
+      SWEEP_KEEP:     return "LAST_ERROR write with bit 31 clear";
+      SWEEP_HOLD_SET: return "CONTROL write that sets hold_error";
+      default:        return "CONTROL write that clears hold_error";
+    endcase
+  endfunction
+
+  // One write with a failed completion taken step clk edges after the transfer's start
+  task automatic sweep_write_step(int write, int pass, int step, int boundary, int phase_ps);
+    int position;
+    int id;
+    int kind;
+    int errors_before;
+    longint start_edge;
+    real load_time;
+    logic [31:0] value;
+    logic [7:0] address = write <= SWEEP_KEEP ? REG_LAST_ERROR : REG_CONTROL;
+    logic [31:0] data;
+    bit loaded;
+    bit held_after;
+    case (write)
+      SWEEP_RELEASE:  data = pass == 0 ? 32'h8000_0000 : 32'hFFFF_FFFF;
+      SWEEP_KEEP:     data = 32'h7FFF_FFFF;
+      SWEEP_HOLD_SET: data = 32'h3;
+      default:        data = 32'h1;
+    endcase
+
+    // A pair loaded first, held unless the write is to set hold_error
+    write_control(write != SWEEP_HOLD_SET, 1);
+    if (held_expected)
+      write_last_error(32'h8000_0000);
+    fail_page((pass + step) % 2 == 0 ? STATUS_DECODE_ERROR : STATUS_READ_ERROR);
+    completion_hold = 1;
+    send_alone(new_failure(STATUS_COMMAND_ERROR), position);
+    wait_presented(position);
+    errors_before = error_count;
+    schedule_at_phase(1, address, data, phase_ps, id, start_edge, load_time);
+    take_completion(position, start_edge + step);
+    ahb_wait(id, value, kind);
+    completion_hold = 0;
+    check_load_time(id, load_time);
+    if (kind != AHB_OKAY)
+      fail($sformatf("%s answered %s", sweep_write_name(write), kind_text(kind)));
+
+    // Outcome by the failure's cycle: before the write's (step below boundary), the same, or after
+    case (write)
+      SWEEP_RELEASE: begin
+        loaded = step >= boundary;
+        held_after = loaded;
+      end
+      SWEEP_KEEP: begin
+        loaded = 0;
+        held_after = 1;
+      end
+      SWEEP_HOLD_SET: begin
+        loaded = 1;
+        held_after = step > boundary;
+      end
+      default: begin
+        loaded = step > boundary;
+        held_after = 0;
+      end
+    endcase
+    if (loaded) begin
+      last_failed_status = accepted_status[position];
+      last_failed_page = command_host_page(accepted_index[position]);
+    end
+    held_expected = held_after;
+    hold_error_settled = write != SWEEP_HOLD_CLEAR;
+    check_error_registers($sformatf("after a %s with a failure %0d clk edges from its cycle", sweep_write_name(write), step - boundary));
+    if (step == boundary && error_count == errors_before)
+      same_cycle_writes[write]++;
+  endtask
+
+  // A core reset between the reads clears held and both registers, and the driver's second read sees it
+  task automatic check_reset_between_reads(longint unsigned base);
+    $display("hold_error: rst_n between the reads of LAST_ERROR and LAST_ERROR_PAGE");
+    for (int variant = 0; variant < 2; variant++) begin
+      logic [31:0] first;
+      logic [31:0] page;
+      logic [31:0] second;
+      int first_kind;
+      int page_kind;
+      int second_kind;
+      bit taken;
+      write_control(1, 1);
+      if (held_expected)
+        write_last_error(32'h8000_0000);
+      fail_page(variant == 0 ? STATUS_DECODE_ERROR : STATUS_READ_ERROR);
+      register_read(REG_LAST_ERROR, first, first_kind);
+      if (first_kind != AHB_OKAY || first !== expected_last_error())
+        fail($sformatf("LAST_ERROR before rst_n: %s %08h, expected %08h", kind_text(first_kind), first, expected_last_error()));
+      #0.23;
+      if (variant == 0) begin
+
+        // Whole reset between the reads, then a read that the AHB side answers
+        pulse_core_reset(CORE_RESET_NS);
+        wait_core(20);
+        register_read(REG_LAST_ERROR_PAGE, page, page_kind);
+        if (page_kind != AHB_OKAY || page !== 32'h0)
+          fail($sformatf("LAST_ERROR_PAGE after rst_n: %s %08h, expected OKAY 00000000", kind_text(page_kind), page));
+      end else begin
+
+        // Read during the reset
+        rst_n = 0;
+        wait_core(8);
+        register_read(REG_LAST_ERROR_PAGE, page, page_kind);
+        if (page_kind != AHB_ERROR)
+          fail($sformatf("LAST_ERROR_PAGE during rst_n answered %s", kind_text(page_kind)));
+        #(CORE_RESET_NS);
+        rst_n = 1;
+        wait_core(20);
+      end
+      register_read(REG_LAST_ERROR, second, second_kind);
+      if (second_kind != AHB_OKAY || second !== 32'h0)
+        fail($sformatf("LAST_ERROR after rst_n: %s %08h, expected OKAY 00000000", kind_text(second_kind), second));
+      taken = first_kind == AHB_OKAY && page_kind == AHB_OKAY && second_kind == AHB_OKAY && second[31] && second === first;
+      if (taken)
+        fail("the driver takes an error pair across a core reset");
+      if (core_resets == 0 || held_expected || hold_error_settled)
+        fail("bench: core reset not seen by the scoreboard");
+      expect_read(REG_CONTROL, 32'h0, '1, "CONTROL after rst_n");
+      check_error_registers("after rst_n");
+      program_engine(base);
+    end
+
+    // hreset_n alone keeps hold_error and the held pair
+    $display("hold_error: hreset_n between the reads of LAST_ERROR and LAST_ERROR_PAGE");
+    begin
+      logic [31:0] value;
+      write_control(1, 1);
+      fail_page(STATUS_DECODE_ERROR);
+      read_expected(REG_LAST_ERROR, expected_last_error(), "LAST_ERROR before hreset_n", value);
+      hreset_release_time = $realtime + AHB_RESET_NS;
+      hreset_n = 0;
+      wait (hreset_n === 1'b1);
+      check_error_registers("after hreset_n alone");
+      expect_read(REG_CONTROL, 32'h3, '1, "CONTROL after hreset_n alone");
+      write_last_error(32'h8000_0000);
+      check_error_registers("after the release");
+    end
+  endtask
+
+  // Every phase of the error hold, on an engine just reset and programmed with base
+  task automatic hold_error_phases(longint unsigned base);
+    find_failure_sources();
+    check_control_readback();
+    check_released_driver();
+    check_hold_rules();
+    check_pair_fault(4);
+    check_failure_bursts();
+    check_release_sweep();
+    check_reset_between_reads(base);
+    $display("hold_error: %0d failures, %0d release writes in a failure's cycle, %0d back-to-back pairs",
+             failure_copies, same_cycle_writes[SWEEP_RELEASE], failure_bursts);
+    check_idle_registers();
+  endtask
+
+  task automatic run_hold_error();
+    longint unsigned base = random_base();
+    start_run("errors", base);
+    hold_error_phases(base);
+  endtask
+
+  // Both resets at their minimum length on the idle engine, then the errors set as a new run finds it
+  task automatic run_errors_hold();
+    longint unsigned base = random_base();
+    int resets_before = core_resets;
+    $display("errors: both resets, then the error hold");
+    #0.23;
+    hreset_release_time = $realtime + BOTH_RESET_NS;
+    rst_n = 0;
+    hreset_n = 0;
+    #(BOTH_RESET_NS);
+    rst_n = 1;
+    if (core_resets != resets_before + 1)
+      fail("bench: core reset before the error hold not seen by the scoreboard");
+
+    // Reload the set, which the short-input pages extended, and drop the planted read errors
+    load_set("errors");
+    memory_error_blocks.delete();
+    memory_alias.delete();
+    memory_alias.push_back(base & ADDRESS_MASK & ~64'h3F);
+
+    // Manager and memory settings of a new run
+    memory_spread = 16;
+    write_ready_mode = READY_ALWAYS;
+    write_ready_percent = 100;
+    completion_ready_mode = READY_ALWAYS;
+    completion_ready_percent = 100;
+    popper_enabled = 0;
+    program_engine(base);
+    hold_error_phases(base);
+  endtask
+
+  // The failure between the two reads alone
+  task automatic run_hold_error_pair();
+    start_run("errors", random_base());
+    find_failure_sources();
+    check_pair_fault(4);
+    check_idle_registers();
+  endtask
+
   // Main
 
   initial begin
@@ -2131,6 +2714,8 @@
       "reset_core":   run_reset_core();
       "reset_ahb":    run_reset_ahb();
       "reset_both":   run_reset_both();
+      "hold_error":   run_hold_error();
+      "hold_error_pair": run_hold_error_pair();
       default:        fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
--- a/tb/veena_ppe_tb_pkg.sv
+++ b/tb/veena_ppe_tb_pkg.sv
@@ -159,6 +159,22 @@
     return index;
   endfunction
 
+  // Copy a command and its expected page under another host page
+  function automatic int copy_command(int index, logic [31:0] host_page);
+    int copy = command_count;
+    if (copy >= MAX_COMMANDS) begin
+      fail("bench: no room for another command");
+      return index;
+    end
+    command_words[copy] = command_words[index];
+    command_words[copy][126:95] = host_page;
+    for (int word = 0; word < PAGE_WORDS; word++)
+      page_words[copy * PAGE_WORDS + word] = page_words[index * PAGE_WORDS + word];
+    command_count++;
+    command_words[command_count] = '1;
+    return copy;
+  endfunction
+
   // Write a literal or match extension and return the address after it
   function automatic int put_extension(int address, int count);
     while (count >= 255) begin
