`timescale 1ns/1ps
// Veena-PPE top-level testbench

module veena_ppe_tb;
  import veena_ppe_tb_pkg::*;

  localparam real HCLK_PERIOD = 2.5;
  localparam int  MAX_ACCEPTED = 2048;
  localparam int  MAX_FRAMES = 8192;
  localparam int  MAX_IN_FLIGHT = 8;
  localparam int  CACHE_ENTRIES = 256;
  localparam int  REMAP_BOUND = 4;
  localparam int  THROUGHPUT_TARGET = 160;
  localparam int  ORDER_LATENCY = 74;

  // A read can overtake an older one only by returning early, so the worst order lets a later read start up to
  // ORDER_WINDOW cycles before its latency is up. With no window every read returns at its latency in request order.
  localparam int  ORDER_WINDOW = 8;
  localparam int  RAW_WINDOW = 0;
  localparam int  RAMP_PAGES = 8;
  localparam int  RAW_REPEATS = 3;
  localparam int  ERROR_LIMIT = 10;

  // Minimum reset lengths in ns at a 1 ns clk and a 2.5 ns hclk
  localparam real CORE_RESET_NS = 16.0;
  localparam real AHB_RESET_NS = 20.0;
  localparam real BOTH_RESET_NS = 20.0;

  // Clocks and resets
  logic clk = 0;
  logic hclk = 0;
  logic rst_n = 0;
  logic hreset_n = 0;
  real  clk_period = 1.0;
  real  hclk_phase = 0.31;

  // Engine ports
  logic         scan_en = 0;
  logic         test_mode = 0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;
  logic         rd_req_valid;
  logic [43:5]  rd_req_addr;
  logic         rd_req_len;
  logic [2:0]   rd_req_tag;
  logic         rd_req_ready;
  logic         rd_rsp_valid;
  logic [255:0] rd_rsp_data;
  logic [2:0]   rd_rsp_tag;
  logic         rd_rsp_last;
  logic         rd_rsp_error;
  logic         rd_rsp_ready;
  logic         wr_valid;
  logic [43:5]  wr_addr;
  logic [255:0] wr_data;
  logic         wr_ready = 0;
  logic         cmd_valid = 0;
  logic [31:0]  cmd_host_page = '0;
  logic [27:0]  cmd_slot = '0;
  logic [12:0]  cmd_length = '0;
  logic [47:0]  cmd_chunk_offset = '0;
  logic [3:0]   cmd_chunk_raw = '0;
  logic         cmd_ready;
  logic         cpl_valid;
  logic [31:0]  cpl_host_page;
  logic [1:0]   cpl_status;
  logic         cpl_ready = 0;
  logic         remap_valid;
  logic [63:0]  remap_data;
  logic         remap_ready = 0;
  logic         free_valid = 0;
  logic [31:0]  free_frame = '0;
  logic         free_ready;
  logic         ahb_sel = 0;
  logic [7:0]   ahb_addr = '0;
  logic [1:0]   ahb_trans = '0;
  logic         ahb_write = 0;
  logic [2:0]   ahb_size = '0;
  logic [31:0]  ahb_wdata = '0;
  logic         ahb_ready;
  logic         ahb_readyout;
  logic         ahb_resp;
  logic [31:0]  ahb_rdata;

  veena_ppe dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .hclk             (hclk),
    .hreset_n         (hreset_n),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .rd_req_valid     (rd_req_valid),
    .rd_req_addr      (rd_req_addr),
    .rd_req_len       (rd_req_len),
    .rd_req_tag       (rd_req_tag),
    .rd_req_ready     (rd_req_ready),
    .rd_rsp_valid     (rd_rsp_valid),
    .rd_rsp_data      (rd_rsp_data),
    .rd_rsp_tag       (rd_rsp_tag),
    .rd_rsp_last      (rd_rsp_last),
    .rd_rsp_error     (rd_rsp_error),
    .rd_rsp_ready     (rd_rsp_ready),
    .wr_valid         (wr_valid),
    .wr_addr          (wr_addr),
    .wr_data          (wr_data),
    .wr_ready         (wr_ready),
    .cmd_valid        (cmd_valid),
    .cmd_host_page    (cmd_host_page),
    .cmd_slot         (cmd_slot),
    .cmd_length       (cmd_length),
    .cmd_chunk_offset (cmd_chunk_offset),
    .cmd_chunk_raw    (cmd_chunk_raw),
    .cmd_ready        (cmd_ready),
    .cpl_valid        (cpl_valid),
    .cpl_host_page    (cpl_host_page),
    .cpl_status       (cpl_status),
    .cpl_ready        (cpl_ready),
    .remap_valid      (remap_valid),
    .remap_data       (remap_data),
    .remap_ready      (remap_ready),
    .free_valid       (free_valid),
    .free_frame       (free_frame),
    .free_ready       (free_ready),
    .ahb_sel          (ahb_sel),
    .ahb_addr         (ahb_addr),
    .ahb_trans        (ahb_trans),
    .ahb_write        (ahb_write),
    .ahb_size         (ahb_size),
    .ahb_wdata        (ahb_wdata),
    .ahb_ready        (ahb_ready),
    .ahb_readyout     (ahb_readyout),
    .ahb_resp         (ahb_resp),
    .ahb_rdata        (ahb_rdata)
  );

  veena_ppe_read_memory memory (
    .clk          (clk),
    .rst_n        (rst_n),
    .rd_req_valid (rd_req_valid),
    .rd_req_addr  (rd_req_addr),
    .rd_req_len   (rd_req_len),
    .rd_req_tag   (rd_req_tag),
    .rd_req_ready (rd_req_ready),
    .rd_rsp_valid (rd_rsp_valid),
    .rd_rsp_data  (rd_rsp_data),
    .rd_rsp_tag   (rd_rsp_tag),
    .rd_rsp_last  (rd_rsp_last),
    .rd_rsp_error (rd_rsp_error),
    .rd_rsp_ready (rd_rsp_ready)
  );

  // Run selection
  string test_name = "workload";
  int    seed = 1;

  // Generate the clocks
  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    forever #(clk_period / 2.0) clk = !clk;
  end

  initial begin
    void'($value$plusargs("seed=%d", seed));
    hclk_phase = 0.31 + 0.1 * (seed % 9);
    #(hclk_phase);
    forever #(HCLK_PERIOD / 2.0) hclk = !hclk;
  end

  // Manager-side settings

  // Ready modes
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_TOGGLE = 2;
  localparam int READY_NEVER  = 3;

  int  write_ready_mode = READY_ALWAYS;
  int  write_ready_percent = 100;
  bit  write_hold_near_end = 0;
  int  write_hold_left = 0;
  int  completion_ready_mode = READY_ALWAYS;
  int  completion_ready_percent = 100;
  int  remap_ready_mode = READY_ALWAYS;
  int  remap_ready_percent = 100;
  bit  remap_low_stretches = 0;
  int  remap_hold_left = 0;
  int  command_gap_percent = 0;
  int  free_target = 48;
  int  free_budget = 1 << 30;
  int  free_percent = 100;
  bit  popper_enabled = 0;
  int  popper_interval = 24;

  // Page end holds: wr_ready low once write_count reaches write_stop_at, remap_ready low until a remap has waited remap_wait cycles
  int  write_stop_at = -1;
  int  remap_wait = 0;

  // Scoreboard state

  // Commands waiting to be sent, each a list index and an expected status
  int send_index [$];
  int send_status [$];
  int send_position = 0;

  // Accepted commands in command order
  int              accepted_count = 0;
  int              first_open = 0;
  int              remap_pointer = 0;
  int              accepted_index [MAX_ACCEPTED];
  int              accepted_status [MAX_ACCEPTED];
  longint unsigned accepted_base_old [MAX_ACCEPTED];
  longint unsigned accepted_base_new [MAX_ACCEPTED];
  longint          accepted_cycle [MAX_ACCEPTED];
  longint          accepted_remap_cycle [MAX_ACCEPTED];
  longint          completed_cycle [MAX_ACCEPTED];
  bit              accepted_remapped [MAX_ACCEPTED];

  // Frames by push number
  localparam byte FRAME_OWNED = 1;
  localparam byte FRAME_PUBLISHED = 2;
  localparam byte FRAME_LOST = 3;
  byte frame_state [MAX_FRAMES];
  int  frame_writes [MAX_FRAMES];
  int  frame_push_count = 0;
  int  engine_owned = 0;
  int  published_count = 0;

  // Accepted writes not yet claimed by a remap
  typedef struct {
    int           frame;
    int           offset;
    logic [255:0] data;
    longint       cycle;
  } write_record_t;
  write_record_t write_log [$];

  // Remap presentation
  bit     remap_presented = 0;
  longint remap_present_cycle = 0;
  logic [63:0] remap_present_data = '0;

  // Reclaim entries expected over AHB, in order
  logic [27:0] reclaim_expected [$];
  int          reclaim_skips_allowed = 0;
  int          reclaim_popped = 0;

  // Completion counters since the last core reset
  int          done_count = 0;
  int          failed_count = 0;
  int          last_failed_status = 0;
  logic [31:0] last_failed_page = '0;
  int          remap_count = 0;
  int          write_count = 0;
  int          read_request_count = 0;

  // Register shadows, with the value before and after a write in progress
  longint unsigned base_settled = 0;
  longint unsigned base_transient = 0;
  bit              enable_settled = 0;
  bit              enable_transient = 0;

  // Core reset tracking
  int     core_reset_edges = 0;
  bit     initial_reset_done = 0;
  int     core_resets = 0;

  // Events that show a run reached its case
  int     write_holds = 0;
  int     remap_waits = 0;
  int     page_overlaps = 0;
  int     ahb_cuts = 0;
  longint previous_last_write = -1;

  // Run time figures
  longint first_command_cycle = -1;
  longint last_completion_cycle = 0;

  // Case sets

  task automatic load_set(string name);
    string directory = {"tests/cases/", name, "/"};
    string files [3] = '{"commands.hex", "region.hex", "pages.hex"};
    foreach (files[f]) begin
      int handle = $fopen({directory, files[f]}, "r");
      if (handle == 0) begin
        fail($sformatf("cannot open %s%s", directory, files[f]));
        finish_run();
      end
      $fclose(handle);
    end
    foreach (command_words[i])
      command_words[i] = '1;
    $readmemh({directory, "commands.hex"}, command_words);
    $readmemh({directory, "region.hex"}, region_words);
    $readmemh({directory, "pages.hex"}, page_words);
    command_count = 0;
    while (command_count < MAX_COMMANDS && command_words[command_count] !== '1)
      command_count++;
    if (command_count == 0 || command_count == MAX_COMMANDS)
      fail($sformatf("case set %s has %0d commands", name, command_count));
    $display("loaded case set %s: %0d commands", name, command_count);
  endtask

  // Expected status of a command sent now, given the read errors planted in the memory
  function automatic int planned_status(int index, bit read_error);
    int status = command_status(index);
    longint unsigned first = command_first_block(index, base_settled);
    longint unsigned last = command_last_block(index, base_settled);
    if (status == STATUS_COMMAND_ERROR)
      return status;
    if (read_error)
      return STATUS_READ_ERROR;
    foreach (memory_error_blocks[block])
      if (block_in_range(block, first, last))
        return STATUS_READ_ERROR;
    return status;
  endfunction

  task automatic send_command(int index, bit read_error = 0);
    send_index.push_back(index);
    send_status.push_back(planned_status(index, read_error));
  endtask

  task automatic send_all(int repeats = 1);
    for (int r = 0; r < repeats; r++)
      for (int i = 0; i < command_count; i++)
        send_command(i);
  endtask

  // Plant a read error in one block of a command's compressed bytes
  task automatic plant_read_error(int index);
    longint unsigned first = command_first_block(index, base_settled);
    longint unsigned last = command_last_block(index, base_settled);
    longint unsigned span = (last - first) & (ADDRESS_MASK >> 5);
    longint unsigned block = (first + longint'(random_range(0, int'(span)))) & (ADDRESS_MASK >> 5);
    memory_error_blocks[block] = 1;
  endtask

  // Core-side checks and drivers, one pass per clk edge

  function automatic int open_count();
    return accepted_count - first_open;
  endfunction

  function automatic bit failed_page_open();
    for (int i = first_open; i < accepted_count; i++)
      if (accepted_status[i] == STATUS_DECODE_ERROR || accepted_status[i] == STATUS_READ_ERROR)
        return 1;
    return 0;
  endfunction

  function automatic int frame_index(logic [31:0] frame);
    longint push = frame_push_index(frame);
    if (push >= frame_push_count || push >= MAX_FRAMES)
      return -1;
    return int'(push);
  endfunction

  function automatic string frame_text(logic [31:0] frame);
    return $sformatf("frame %08h", frame);
  endfunction

  // Ports must be quiet from the fourth clk edge after rst_n falls, or from the first in test mode
  task automatic check_core_reset();
    if (rst_n === 1'b0) begin
      core_reset_edges++;
      if (core_reset_edges > (test_mode ? 1 : 4)) begin
        if (cmd_ready !== 1'b0 || cpl_valid !== 1'b0 || remap_valid !== 1'b0 || free_ready !== 1'b0 ||
            rd_req_valid !== 1'b0 || rd_rsp_ready !== 1'b0 || wr_valid !== 1'b0)
          fail($sformatf("core port not low %0d edges into rst_n: cmd_ready %b cpl_valid %b remap_valid %b free_ready %b rd_req_valid %b rd_rsp_ready %b wr_valid %b",
                         core_reset_edges, cmd_ready, cpl_valid, remap_valid, free_ready, rd_req_valid, rd_rsp_ready, wr_valid));
      end
    end else begin
      if (core_reset_edges > 0)
        initial_reset_done = 1;
      core_reset_edges = 0;
    end
  endtask

  task automatic check_known();
    if (!initial_reset_done && core_reset_edges <= 4)
      return;
    if ($isunknown({cmd_ready, cpl_valid, remap_valid, free_ready, rd_req_valid, rd_rsp_ready, wr_valid}))
      fail($sformatf("unknown control output: cmd_ready %b cpl_valid %b remap_valid %b free_ready %b rd_req_valid %b rd_rsp_ready %b wr_valid %b",
                     cmd_ready, cpl_valid, remap_valid, free_ready, rd_req_valid, rd_rsp_ready, wr_valid));
    if (wr_valid === 1'b1 && $isunknown({wr_addr, wr_data}))
      fail("unknown write address or data");
    if (rd_req_valid === 1'b1 && $isunknown({rd_req_addr, rd_req_len, rd_req_tag}))
      fail("unknown read request");
    if (cpl_valid === 1'b1 && $isunknown({cpl_host_page, cpl_status}))
      fail("unknown completion");
    if (remap_valid === 1'b1 && $isunknown(remap_data))
      fail("unknown remap");
  endtask

  // Command handshake
  task automatic monitor_command();
    int i;
    if (!(cmd_valid && cmd_ready === 1'b1))
      return;
    if (!enable_settled && !enable_transient)
      fail("command accepted while CONTROL.enable is clear");
    if (accepted_count >= MAX_ACCEPTED) begin
      fail("too many commands for the scoreboard");
      return;
    end
    i = accepted_count;
    accepted_index[i] = send_index[send_position];
    accepted_status[i] = send_status[send_position];
    accepted_base_old[i] = base_settled;
    accepted_base_new[i] = base_transient;
    accepted_cycle[i] = core_cycle;
    accepted_remap_cycle[i] = -1;
    completed_cycle[i] = -1;
    accepted_remapped[i] = 0;
    accepted_count++;
    send_position++;
    if (first_command_cycle < 0)
      first_command_cycle = core_cycle;
    if (open_count() > MAX_IN_FLIGHT)
      fail($sformatf("%0d pages in flight, more than %0d", open_count(), MAX_IN_FLIGHT));
  endtask

  // Free-frame push handshake
  task automatic monitor_free();
    if (!(free_valid && free_ready === 1'b1))
      return;
    frame_state[frame_push_count] = FRAME_OWNED;
    frame_writes[frame_push_count] = 0;
    frame_push_count++;
    free_budget--;
    engine_owned++;
    if (engine_owned > CACHE_ENTRIES)
      fail($sformatf("free frame taken while the engine holds %0d frames", engine_owned - 1));
  endtask

  // Check that both beats of a read lie in the compressed bytes of a page in flight
  task automatic monitor_read_request();
    longint unsigned block;
    bit found;
    if (!(rd_req_valid === 1'b1 && rd_req_ready))
      return;
    read_request_count++;
    block = longint'(rd_req_addr);
    found = 0;
    for (int i = first_open; i < accepted_count && !found; i++) begin
      longint unsigned bases [2] = '{accepted_base_old[i], accepted_base_new[i]};
      if (accepted_status[i] == STATUS_COMMAND_ERROR)
        continue;
      foreach (bases[b]) begin
        longint unsigned first = command_first_block(accepted_index[i], bases[b]);
        longint unsigned last = command_last_block(accepted_index[i], bases[b]);
        if (block_in_range(block, first, last) &&
            (!rd_req_len || block_in_range((block + 1) & (ADDRESS_MASK >> 5), first, last)))
          found = 1;
      end
    end
    if (!found)
      fail($sformatf("read of %0d beats at %011h outside every page in flight", rd_req_len + 1, block << 5));
  endtask

  // Check that a write goes to a held frame with data that a page in flight expects
  task automatic monitor_write();
    write_record_t record;
    int k;
    bit matched;
    if (!(wr_valid === 1'b1 && wr_ready))
      return;
    write_count++;
    k = frame_index(wr_addr[43:12]);
    if (k < 0 || frame_state[k] != FRAME_OWNED) begin
      fail($sformatf("write to %s, which the engine does not hold (%s)", frame_text(wr_addr[43:12]),
                     k < 0 ? "never pushed" : frame_state[k] == FRAME_PUBLISHED ? "already published" : "lost in a reset"));
      return;
    end
    matched = failed_page_open();
    for (int i = first_open; i < accepted_count && !matched; i++)
      if (accepted_status[i] == STATUS_OK && !accepted_remapped[i] &&
          expected_block(accepted_index[i], int'(wr_addr[11:5])) == wr_data)
        matched = 1;
    if (!matched)
      fail($sformatf("write to %s offset %0d holds data that no page in flight expects", frame_text(wr_addr[43:12]), wr_addr[11:5] * 32));
    record.frame = k;
    record.offset = int'(wr_addr[11:5]);
    record.data = wr_data;
    record.cycle = core_cycle;
    write_log.push_back(record);
    frame_writes[k]++;
    if (write_hold_near_end && frame_writes[k] % 128 >= 123 && random_percent(40)) begin
      write_hold_left = random_range(2, 40);
      write_holds++;
    end
  endtask

  // Next clean page in command order still waiting for its remap
  function automatic int next_remap_page();
    if (remap_pointer < first_open)
      remap_pointer = first_open;
    while (remap_pointer < accepted_count && (accepted_status[remap_pointer] != STATUS_OK || accepted_remapped[remap_pointer]))
      remap_pointer++;
    return remap_pointer < accepted_count ? remap_pointer : -1;
  endfunction

  // Check at a remap's first cycle that all 128 writes were accepted, the last within four cycles
  task automatic check_remap_presented();
    int i = next_remap_page();
    int k = frame_index(remap_data[31:0]);
    bit [127:0] seen = '0;
    int writes = 0;
    longint last_write = -1;
    longint first_write = core_cycle;
    bit bad_data = 0;
    int duplicate = -1;
    if (i < 0) begin
      fail($sformatf("remap %016h with no clean page waiting for one", remap_data));
      return;
    end
    if (remap_data[63:32] != command_host_page(accepted_index[i]))
      fail($sformatf("remap host page %08h, expected %08h of command %0d", remap_data[63:32], command_host_page(accepted_index[i]), accepted_index[i]));
    if (k < 0 || frame_state[k] != FRAME_OWNED) begin
      fail($sformatf("remap to %s, which the engine does not hold", frame_text(remap_data[31:0])));
      return;
    end
    foreach (write_log[w]) begin
      if (write_log[w].frame != k || write_log[w].cycle <= accepted_cycle[i] || write_log[w].cycle >= core_cycle)
        continue;
      writes++;
      if (seen[write_log[w].offset] && duplicate < 0)
        duplicate = write_log[w].offset;
      seen[write_log[w].offset] = 1;
      if (write_log[w].data != expected_block(accepted_index[i], write_log[w].offset) && !bad_data) begin
        bad_data = 1;
        fail($sformatf("page %08h in %s: wrong data at offset %0d, cycle %0d: %064h, expected %064h",
                       remap_data[63:32], frame_text(remap_data[31:0]), write_log[w].offset * 32, write_log[w].cycle,
                       write_log[w].data, expected_block(accepted_index[i], write_log[w].offset)));
      end
      if (write_log[w].cycle > last_write)
        last_write = write_log[w].cycle;
      if (write_log[w].cycle < first_write)
        first_write = write_log[w].cycle;
    end
    if (first_write < previous_last_write)
      page_overlaps++;
    previous_last_write = last_write;
    if (duplicate >= 0)
      fail($sformatf("page %08h: offset %0d written twice", remap_data[63:32], duplicate * 32));
    if (writes != 128 || seen != '1)
      fail($sformatf("remap of page %08h presented after %0d accepted writes covering %0d blocks, not 128",
                     remap_data[63:32], writes, $countones(seen)));
    else if (core_cycle - last_write > REMAP_BOUND)
      fail($sformatf("remap of page %08h presented %0d cycles after its last accepted write", remap_data[63:32], core_cycle - last_write));
  endtask

  task automatic monitor_remap();
    if (remap_valid !== 1'b1) begin

      // Only a port clear may take a presented remap away, which is the first edge of a reset in test mode
      if (remap_presented && !(test_mode && core_reset_edges > 0)) begin
        fail($sformatf("remap %016h withdrawn before remap_ready", remap_present_data));
        remap_presented = 0;
      end
      return;
    end
    if (!remap_presented) begin
      remap_presented = 1;
      remap_present_cycle = core_cycle;
      remap_present_data = remap_data;
      check_remap_presented();
    end else if (remap_data != remap_present_data) begin
      fail($sformatf("remap changed from %016h to %016h before remap_ready", remap_present_data, remap_data));
      remap_present_data = remap_data;
    end
    if (!remap_ready)
      return;

    // Handshake
    begin
      int i = next_remap_page();
      int k = frame_index(remap_data[31:0]);
      write_record_t kept [$];
      remap_presented = 0;
      remap_count++;
      if (core_cycle - remap_present_cycle > 10)
        remap_waits++;
      if (i < 0)
        return;
      accepted_remapped[i] = 1;
      accepted_remap_cycle[i] = core_cycle;
      reclaim_expected.push_back(command_slot(accepted_index[i]));
      if (k >= 0 && frame_state[k] == FRAME_OWNED) begin
        frame_state[k] = FRAME_PUBLISHED;
        engine_owned--;
        published_count++;
      end
      foreach (write_log[w])
        if (write_log[w].frame != k)
          kept.push_back(write_log[w]);
      write_log = kept;
    end
  endtask

  task automatic monitor_completion();
    int i;
    if (cpl_valid !== 1'b1)
      return;
    i = first_open;
    if (i >= accepted_count) begin
      fail($sformatf("completion for page %08h with no page in flight", cpl_host_page));
      return;
    end
    if (accepted_status[i] == STATUS_OK && !(accepted_remapped[i] && accepted_remap_cycle[i] < core_cycle))
      fail($sformatf("completion of page %08h presented before its remap was taken", cpl_host_page));
    if (!cpl_ready)
      return;

    // Handshake
    if (cpl_host_page != command_host_page(accepted_index[i]))
      fail($sformatf("completion host page %08h, expected %08h of command %0d", cpl_host_page, command_host_page(accepted_index[i]), accepted_index[i]));
    if (int'(cpl_status) != accepted_status[i])
      fail($sformatf("completion of page %08h (command %0d) has status %0d, expected %0d",
                     cpl_host_page, accepted_index[i], cpl_status, accepted_status[i]));
    if (cpl_status == STATUS_OK) begin
      done_count++;
    end else begin
      failed_count++;
      last_failed_status = int'(cpl_status);
      last_failed_page = cpl_host_page;
    end
    completed_cycle[i] = core_cycle;
    last_completion_cycle = core_cycle;
    first_open++;
    prune_write_log();
  endtask

  // Drop writes older than every page in flight, which only failed pages leave behind
  task automatic prune_write_log();
    longint oldest = first_open < accepted_count ? accepted_cycle[first_open] : core_cycle + 1;
    while (write_log.size() > 0 && write_log[0].cycle < oldest)
      void'(write_log.pop_front());
  endtask

  // Forget what the engine held once its ports have cleared in a core reset
  task automatic wipe_core_state();
    core_resets++;

    // Send the lost commands again ahead of the rest
    begin
      int index [$];
      int status [$];
      for (int i = first_open; i < accepted_count; i++) begin
        index.push_back(accepted_index[i]);
        status.push_back(accepted_status[i]);
      end
      for (int p = send_position; p < send_index.size(); p++) begin
        index.push_back(send_index[p]);
        status.push_back(send_status[p]);
      end
      send_index = index;
      send_status = status;
      send_position = 0;
    end
    first_open = accepted_count;
    remap_pointer = accepted_count;
    remap_presented = 0;
    previous_last_write = -1;
    for (int k = 0; k < frame_push_count; k++)
      if (frame_state[k] == FRAME_OWNED)
        frame_state[k] = FRAME_LOST;
    engine_owned = 0;
    write_log.delete();
    reclaim_expected.delete();
    reclaim_skips_allowed = 0;
    done_count = 0;
    failed_count = 0;
    last_failed_status = 0;
    last_failed_page = '0;
    base_settled = 0;
    base_transient = 0;
    enable_settled = 0;
    enable_transient = 0;
  endtask

  function automatic logic ready_value(int mode, int percent, logic current);
    case (mode)
      READY_ALWAYS: return 1'b1;
      READY_RANDOM: return random_percent(percent);
      READY_TOGGLE: return !current;
      default:      return 1'b0;
    endcase
  endfunction

  // Drive the manager's side for the next cycle
  task automatic drive_manager();
    bit presenting = cmd_valid && !(cmd_ready === 1'b1);

    // Commands, held until taken
    if (!presenting) begin
      if (send_position < send_index.size() && !random_percent(command_gap_percent)) begin
        int index = send_index[send_position];
        cmd_valid        <= 1;
        cmd_host_page    <= command_host_page(index);
        cmd_slot         <= command_slot(index);
        cmd_length       <= 13'(command_length(index));
        cmd_chunk_offset <= command_offsets(index);
        cmd_chunk_raw    <= command_raw(index);
      end else begin
        cmd_valid        <= 0;
        cmd_host_page    <= random_next();
        cmd_slot         <= 28'(random_next());
        cmd_length       <= 13'(random_next());
        cmd_chunk_offset <= {random_next(), random_next()};
        cmd_chunk_raw    <= 4'(random_next());
      end
    end else if (send_position < send_index.size()) begin
      int index = send_index[send_position];
      cmd_host_page    <= command_host_page(index);
      cmd_slot         <= command_slot(index);
      cmd_length       <= 13'(command_length(index));
      cmd_chunk_offset <= command_offsets(index);
      cmd_chunk_raw    <= command_raw(index);
    end else begin
      cmd_valid <= 0;
    end

    // Free frames, held until taken
    if (!(free_valid && free_ready !== 1'b1)) begin
      if (free_budget > 0 && engine_owned < free_target && frame_push_count < MAX_FRAMES && random_percent(free_percent)) begin
        free_valid <= 1;
        free_frame <= frame_number(frame_push_count);
      end else begin
        free_valid <= 0;
        free_frame <= random_next();
      end
    end

    // Ready inputs
    if (write_hold_left > 0) begin
      write_hold_left--;
      wr_ready <= 0;
    end else if (write_stop_at >= 0 && write_count >= write_stop_at) begin
      wr_ready <= 0;
    end else begin
      wr_ready <= ready_value(write_ready_mode, write_ready_percent, wr_ready);
    end
    cpl_ready <= ready_value(completion_ready_mode, completion_ready_percent, cpl_ready);
    if (remap_hold_left > 0) begin
      remap_hold_left--;
      remap_ready <= 0;
    end else if (remap_wait > 0 && !(remap_presented && core_cycle - remap_present_cycle >= remap_wait - 1)) begin
      remap_ready <= 0;
    end else begin
      if (remap_low_stretches && random_percent(3))
        remap_hold_left = random_range(10, 200);
      remap_ready <= ready_value(remap_ready_mode, remap_ready_percent, remap_ready);
    end
  endtask

  longint run_limit_cycles = 400000;

  always @(posedge clk) begin
    core_cycle++;
    check_core_reset();
    check_known();
    if (initial_reset_done || rst_n === 1'b1) begin
      monitor_command();
      monitor_free();
      monitor_read_request();
      monitor_write();
      monitor_remap();
      monitor_completion();
    end
    if (core_reset_edges == 4)
      wipe_core_state();
    drive_manager();
    if (!finished && core_cycle > run_limit_cycles) begin
      fail($sformatf("watchdog: run still going after %0d cycles", run_limit_cycles));
      finish_run();
    end
    if (!finished && error_count >= ERROR_LIMIT)
      finish_run();
  end

  // AHB-Lite master on hclk

  localparam logic [1:0] TRANS_IDLE   = 2'b00;
  localparam logic [1:0] TRANS_BUSY   = 2'b01;
  localparam logic [1:0] TRANS_NONSEQ = 2'b10;
  localparam int AHB_PENDING = 0;
  localparam int AHB_OKAY    = 1;
  localparam int AHB_ERROR   = 2;
  localparam int AHB_CUT     = 3;

  typedef struct packed {
    logic        selected;
    logic [1:0]  trans;
    logic        write;
    logic [7:0]  address;
    logic [2:0]  size;
    logic [31:0] wdata;
    logic [7:0]  foreign_waits;
    logic [7:0]  id;
  } ahb_request_t;

  ahb_request_t ahb_queue [$];
  real          ahb_queue_not_before [$];
  int           ahb_result_kind [256];
  logic [31:0]  ahb_result_data [256];
  real          ahb_result_load_time [256];
  real          ahb_result_done_time [256];
  int           ahb_next_id = 0;

  bit           address_busy = 0;
  bit           data_busy = 0;
  ahb_request_t address_request;
  ahb_request_t data_request;
  logic         foreign_phase = 0;
  logic         foreign_ready = 1;
  int           foreign_left = 0;
  bit           error_first_seen = 0;
  int           hreset_edges = 0;
  real          hreset_release_time = AHB_RESET_NS;
  longint       hcycle = 0;

  assign ahb_ready = foreign_phase ? foreign_ready : ahb_readyout;

  task automatic ahb_drive_idle();
    ahb_sel   <= random_next() & 1;
    ahb_trans <= TRANS_IDLE;
    ahb_addr  <= 8'(random_next());
    ahb_write <= random_next() & 1;
    ahb_size  <= 3'd2;
  endtask

  task automatic ahb_load_address();
    if (ahb_queue.size() > 0 && ahb_queue_not_before[0] <= $realtime) begin
      address_request = ahb_queue.pop_front();
      void'(ahb_queue_not_before.pop_front());
      address_busy = 1;
      ahb_result_load_time[address_request.id] = $realtime;
      ahb_sel   <= address_request.selected;
      ahb_trans <= address_request.trans;
      ahb_addr  <= address_request.address;
      ahb_write <= address_request.write;
      ahb_size  <= address_request.size;
    end else begin
      ahb_drive_idle();
    end
  endtask

  task automatic ahb_cut_all();
    if (address_busy)
      ahb_result_kind[address_request.id] = AHB_CUT;
    if (data_busy)
      ahb_result_kind[data_request.id] = AHB_CUT;
    if (address_busy || data_busy)
      ahb_cuts++;
    address_busy = 0;
    data_busy = 0;
  endtask

  always @(posedge hclk) begin
    hcycle++;
    if (hreset_n !== 1'b1) begin

      // AHB-Lite wants HREADYOUT high while the slave is in reset
      hreset_edges++;
      if (hreset_edges >= 2 && ahb_readyout !== 1'b1)
        fail("ahb_readyout low during hreset_n");
      ahb_cut_all();
      foreign_phase <= 0;
      error_first_seen = 0;
      if ($realtime >= hreset_release_time) begin
        hreset_n <= 1;
        ahb_load_address();
      end else begin
        ahb_drive_idle();
      end
    end else begin
      hreset_edges = 0;

      // Two-cycle ERROR response
      if (!foreign_phase) begin
        if ($isunknown({ahb_readyout, ahb_resp}))
          fail($sformatf("unknown ahb_readyout %b or ahb_resp %b", ahb_readyout, ahb_resp));
        if (error_first_seen && !(ahb_resp === 1'b1 && ahb_readyout === 1'b1))
          fail("ERROR response not completed in its second cycle");
        if (!error_first_seen && ahb_resp === 1'b1 && ahb_readyout === 1'b1)
          fail("ERROR response without its first cycle");
        if (data_busy && !(data_request.selected && data_request.trans[1]) && ahb_readyout !== 1'b1)
          fail("wait state on an IDLE, BUSY or unselected transfer");
        if (!data_busy && ahb_resp === 1'b1)
          fail("ERROR response with no transfer");
        error_first_seen = ahb_resp === 1'b1 && ahb_readyout === 1'b0;
      end

      if (ahb_ready === 1'b1) begin

        // Finish the data phase
        if (data_busy) begin
          if (data_request.selected && data_request.trans[1]) begin
            ahb_result_kind[data_request.id] = ahb_resp ? AHB_ERROR : AHB_OKAY;
          end else begin
            ahb_result_kind[data_request.id] = AHB_OKAY;
          end
          ahb_result_data[data_request.id] = ahb_rdata;
          ahb_result_done_time[data_request.id] = $realtime;
        end

        // Move the address phase on
        data_busy = address_busy;
        data_request = address_request;
        ahb_wdata <= (data_busy && data_request.write) ? data_request.wdata : random_next();
        if (data_busy && !data_request.selected && data_request.trans[1]) begin
          foreign_phase <= 1;
          foreign_left = int'(data_request.foreign_waits);
          foreign_ready <= (foreign_left == 0);
        end else begin
          foreign_phase <= 0;
        end
        address_busy = 0;
        ahb_load_address();
      end else if (foreign_phase) begin
        if (foreign_left > 0)
          foreign_left--;
        foreign_ready <= (foreign_left == 0);
      end
    end
  end

  // Queue a transfer and return its id
  function automatic int ahb_enqueue(bit write, logic [7:0] address, logic [31:0] wdata, logic [2:0] size = 3'd2,
                                     logic [1:0] trans = TRANS_NONSEQ, bit selected = 1, int foreign_waits = 0,
                                     real not_before = 0.0);
    ahb_request_t request;
    int id = ahb_next_id;
    ahb_next_id = (ahb_next_id + 1) % 256;
    request.selected = selected;
    request.trans = trans;
    request.write = write;
    request.address = address;
    request.size = size;
    request.wdata = wdata;
    request.foreign_waits = 8'(foreign_waits);
    request.id = 8'(id);
    ahb_result_kind[id] = AHB_PENDING;
    ahb_result_load_time[id] = -1.0;
    ahb_queue.push_back(request);
    ahb_queue_not_before.push_back(not_before);
    return id;
  endfunction

  task automatic ahb_wait(int id, output logic [31:0] data, output int kind);
    longint limit = hcycle + 4000;
    while (ahb_result_kind[id] == AHB_PENDING && hcycle < limit)
      @(posedge hclk);
    if (ahb_result_kind[id] == AHB_PENDING)
      fail($sformatf("AHB transfer %0d to %02h never ended", id, ahb_addr));
    data = ahb_result_data[id];
    kind = ahb_result_kind[id];
  endtask

  task automatic register_read(logic [7:0] address, output logic [31:0] data, output int kind);
    ahb_wait(ahb_enqueue(0, address, '0), data, kind);
  endtask

  task automatic register_write(logic [7:0] address, logic [31:0] value, output int kind);
    logic [31:0] ignored;
    ahb_wait(ahb_enqueue(1, address, value), ignored, kind);
  endtask

  function automatic string kind_text(int kind);
    case (kind)
      AHB_OKAY:  return "OKAY";
      AHB_ERROR: return "ERROR";
      AHB_CUT:   return "cut by reset";
      default:   return "pending";
    endcase
  endfunction

  task automatic expect_read(logic [7:0] address, logic [31:0] expected, logic [31:0] mask, string name);
    logic [31:0] value;
    int kind;
    register_read(address, value, kind);
    if (kind != AHB_OKAY)
      fail($sformatf("read of %s answered %s", name, kind_text(kind)));
    else if ((value & mask) !== (expected & mask))
      fail($sformatf("%s reads %08h, expected %08h under mask %08h", name, value, expected, mask));
  endtask

  task automatic expect_write(logic [7:0] address, logic [31:0] value, string name);
    int kind;
    register_write(address, value, kind);
    if (kind != AHB_OKAY)
      fail($sformatf("write of %s answered %s", name, kind_text(kind)));
  endtask

  task automatic expect_kind(int id, int expected, string what);
    logic [31:0] data;
    int kind;
    ahb_wait(id, data, kind);
    if (kind != expected)
      fail($sformatf("%s answered %s, expected %s", what, kind_text(kind), kind_text(expected)));
  endtask

  // Register writes that the engine samples at command acceptance
  task automatic write_region_base(longint unsigned base);
    base_transient = (base_settled & 64'hFFF_0000_0000) | (base & 64'hFFFF_FFC0);
    expect_write(REG_REGION_BASE_LO, base[31:0], "REGION_BASE_LO");
    base_settled = base_transient;
    base_transient = base & ADDRESS_MASK & ~64'h3F;
    expect_write(REG_REGION_BASE_HI, {20'h0, base[43:32]}, "REGION_BASE_HI");
    base_settled = base_transient;
  endtask

  task automatic write_enable(bit value);
    enable_transient = value;
    if (value)
      enable_settled = 1;
    expect_write(REG_CONTROL, {31'h0, value}, "CONTROL");
    enable_settled = value;
  endtask

  task automatic program_engine(longint unsigned base);
    write_region_base(base);
    expect_read(REG_REGION_BASE_LO, base[31:0] & 32'hFFFF_FFC0, '1, "REGION_BASE_LO");
    expect_read(REG_REGION_BASE_HI, {20'h0, base[43:32]}, 32'h0000_0FFF, "REGION_BASE_HI");
    write_enable(1);
  endtask

  // Reclaim queue

  task automatic check_pop(logic [31:0] value, int kind);
    if (kind == AHB_CUT) begin
      reclaim_skips_allowed++;
      return;
    end
    if (kind != AHB_OKAY) begin
      if (rst_n === 1'b1 && core_reset_edges == 0)
        fail($sformatf("RECLAIM_POP answered %s", kind_text(kind)));
      return;
    end
    if (!value[31]) begin
      if (value != 0)
        fail($sformatf("RECLAIM_POP reads %08h with valid clear", value));
      return;
    end
    if (value[30:28] != 0)
      fail($sformatf("RECLAIM_POP reads %08h with bits [30:28] set", value));
    if (reclaim_expected.size() == 0) begin
      fail($sformatf("RECLAIM_POP gives slot %07h with no remapped page waiting", value[27:0]));
      return;
    end

    // Skip the entries that reads cut by hreset_n may have popped, each at most once
    for (int skip = 1; skip <= reclaim_skips_allowed && skip < reclaim_expected.size(); skip++) begin
      if (value[27:0] == reclaim_expected[0])
        break;
      if (value[27:0] == reclaim_expected[skip]) begin
        for (int k = 0; k < skip; k++)
          void'(reclaim_expected.pop_front());
        reclaim_skips_allowed -= skip;
        break;
      end
    end
    if (value[27:0] != reclaim_expected[0])
      fail($sformatf("RECLAIM_POP gives slot %07h, expected %07h", value[27:0], reclaim_expected[0]));
    void'(reclaim_expected.pop_front());
    reclaim_skips_allowed = 0;
    reclaim_popped++;
  endtask

  task automatic pop_reclaim(output bit valid);
    logic [31:0] value;
    int kind;
    register_read(REG_RECLAIM_POP, value, kind);
    check_pop(value, kind);
    valid = kind == AHB_OKAY && value[31];
  endtask

  task automatic drain_reclaim();
    bit valid = 1;
    int pops = 0;
    while (valid && pops < 100) begin
      pop_reclaim(valid);
      pops++;
    end
    if (reclaim_expected.size() > reclaim_skips_allowed)
      fail($sformatf("%0d remapped slots never came out of the reclaim queue", reclaim_expected.size()));
    reclaim_expected.delete();
    reclaim_skips_allowed = 0;
  endtask

  initial begin
    wait (initial_reset_done);
    forever begin
      repeat (popper_interval) @(posedge hclk);
      if (popper_enabled && !finished && hreset_n === 1'b1) begin
        bit valid;
        pop_reclaim(valid);
      end
    end
  end

  // Run control

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_hclk(int cycles);
    repeat (cycles) @(posedge hclk);
  endtask

  // Wait for every command sent so far to complete, failing when nothing moves for too long
  task automatic wait_idle(int stall_limit = 30000);
    longint last_progress = core_cycle;
    int last_done = -1;
    int last_writes = -1;
    while (send_position < send_index.size() || open_count() > 0) begin
      @(posedge clk);
      if (first_open != last_done || write_count != last_writes) begin
        last_done = first_open;
        last_writes = write_count;
        last_progress = core_cycle;
      end
      if (core_cycle - last_progress > stall_limit) begin
        fail($sformatf("no progress for %0d cycles: %0d pages in flight, %0d commands unsent, %0d frames held by the engine, %0d writes, %0d read requests",
                       stall_limit, open_count(), send_index.size() - send_position, engine_owned, write_count, read_request_count));
        finish_run();
      end
    end
  endtask

  // Wait for the engine to finish pages after a reset
  task automatic wait_completions(int count, int limit = 20000);
    int target = first_open + count;
    longint start = core_cycle;
    while (first_open < target && core_cycle - start < limit)
      @(posedge clk);
    if (first_open < target)
      fail($sformatf("no page finished within %0d cycles after a reset", limit));
  endtask

  task automatic wait_until_open(int count, int limit = 20000);
    longint start = core_cycle;
    while (open_count() < count && core_cycle - start < limit)
      @(posedge clk);
    if (open_count() < count)
      fail($sformatf("only %0d pages taken in, waited for %0d", open_count(), count));
  endtask

  // Clock gate edges seen so far, one entry per gate cell
  function automatic longint unsigned gate_edges(int gate);
    return clock_gate_activity::edges[gate];
  endfunction

  // Every clock gate must stay closed while the engine is idle
  task automatic check_gates_closed(longint unsigned edges_before [$], longint window_start);
    int gates = clock_gate_activity::names.size();
    int open_gates = 0;
    longint unsigned total = 0;
    if (gates == 0) begin
      $display("idle: no clock gate runs on the bench's cell model here, so the idle gate check is not made");
      return;
    end
    for (int g = 0; g < gates; g++) begin
      total += gate_edges(g);
      if (gate_edges(g) != edges_before[g]) begin
        open_gates++;
        fail($sformatf("clock gate %s passed %0d edges in %0d idle cycles", clock_gate_activity::names[g],
                       gate_edges(g) - edges_before[g], core_cycle - window_start));
      end
    end
    if (total == 0)
      fail($sformatf("none of the %0d clock gates passed an edge in the whole run", gates));
    else if (open_gates == 0)
      $display("idle: all %0d clock gates closed for %0d cycles", gates, core_cycle - window_start);
  endtask

  // Counters and status once the engine is idle
  task automatic check_idle_registers();
    longint unsigned gate_before [$];
    longint window_start;
    wait_core(40);
    window_start = core_cycle;
    foreach (clock_gate_activity::edges[g])
      gate_before.push_back(clock_gate_activity::edges[g]);
    expect_read(REG_STATUS, 32'h0, 32'h0000_000F, "STATUS pages in flight");
    expect_read(REG_FRAME_STATUS, {12'h0, 4'h0, 7'h0, 9'(engine_owned)}, 32'h000F_01FF, "FRAME_STATUS");
    expect_read(REG_PAGES_DONE, done_count, '1, "PAGES_DONE");
    expect_read(REG_PAGES_FAILED, failed_count, '1, "PAGES_FAILED");
    expect_read(REG_LAST_ERROR, last_failed_status, '1, "LAST_ERROR");
    expect_read(REG_LAST_ERROR_PAGE, last_failed_page, '1, "LAST_ERROR_PAGE");
    if (reclaim_skips_allowed == 0) begin
      expect_read(REG_RECLAIM_STATUS, reclaim_expected.size(), 32'h0000_007F, "RECLAIM_STATUS");
    end else begin
      logic [31:0] value;
      int kind;
      register_read(REG_RECLAIM_STATUS, value, kind);
      if (kind != AHB_OKAY || value[6:0] > reclaim_expected.size() || value[6:0] + reclaim_skips_allowed < reclaim_expected.size())
        fail($sformatf("RECLAIM_STATUS reads %08h with %0d entries expected, %0d of them maybe popped by cut reads",
                       value, reclaim_expected.size(), reclaim_skips_allowed));
    end
    drain_reclaim();
    expect_read(REG_RECLAIM_STATUS, 0, 32'h0000_007F, "RECLAIM_STATUS after draining");
    check_gates_closed(gate_before, window_start);
  endtask

  // Fail a run whose case never arose
  task automatic expect_events(int count, string what);
    if (count == 0)
      fail($sformatf("the run never saw %s", what));
  endtask

  task automatic finish_run();
    if (finished)
      return;
    finished = 1;
    $display("summary: %0d commands accepted, %0d remaps, %0d writes, %0d read requests, %0d beats returned, %0d of them flagged bad, %0d overtakes",
             accepted_count, remap_count, write_count, read_request_count, memory_beats_returned, memory_error_beats, memory_overtakes);
    $display("summary: %0d core resets, %0d reads discarded in them, %0d AHB transfers cut, %0d write holds, %0d remaps waiting, %0d overlapping pages",
             core_resets, memory_discarded, ahb_cuts, write_holds, remap_waits, page_overlaps);
    if (error_count > 0) begin
      $display("%0d errors", error_count);
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // Apply both resets at their minimum length from power-up, then read ID in the first hclk cycle
  task automatic start_run(string set, longint unsigned base);
    int first;
    load_set(set);
    memory_alias.delete();
    memory_alias.push_back(base & ADDRESS_MASK & ~64'h3F);
    rst_n = 0;
    hreset_n = 0;
    hreset_release_time = BOTH_RESET_NS;
    first = ahb_enqueue(0, REG_ID, '0);
    #(BOTH_RESET_NS + 0.23);
    rst_n = 1;
    expect_kind(first, AHB_OKAY, "ID read in the first hclk cycle after reset");
    if (ahb_result_data[first] != ID_VALUE)
      fail($sformatf("ID reads %08h in the first cycle after reset", ahb_result_data[first]));
    if (ahb_result_load_time[first] > BOTH_RESET_NS + HCLK_PERIOD)
      fail("bench: first AHB transfer was not presented in the first cycle after reset");
    program_engine(base);
  endtask

  function automatic longint unsigned random_base();
    longint unsigned base = {random_next(), random_next()};
    return base & ADDRESS_MASK & ~64'h3F;
  endfunction

  // Core reset alone, asynchronous at both ends
  task automatic pulse_core_reset(real length);
    rst_n = 0;
    #(length);
    rst_n = 1;
  endtask

  // Core reset with an AHB access and a command in the first cycle after it ends
  task automatic core_reset_then_access(real length, longint unsigned base);
    real release_time = $realtime + length;
    int first;
    first = ahb_enqueue(1, REG_REGION_BASE_LO, base[31:0], 3'd2, TRANS_NONSEQ, 1, 0, release_time - HCLK_PERIOD);
    pulse_core_reset(length);
    base_transient = base & 64'hFFFF_FFC0;
    expect_kind(first, AHB_OKAY, "REGION_BASE_LO write in the first hclk cycle after rst_n");
    base_settled = base_transient;
    if (ahb_result_load_time[first] < release_time - HCLK_PERIOD || ahb_result_load_time[first] >= release_time)
      fail($sformatf("bench: first access after rst_n loaded at %0.3f ns for a release at %0.3f ns", ahb_result_load_time[first], release_time));
    if (!cmd_valid && send_position < send_index.size())
      fail("bench: no command presented in the first cycle after rst_n");
    program_engine(base);
  endtask

  // Sustained rate from the completion of page first + RAMP_PAGES to the last completion, leaving out the page table's fill
  task automatic check_rate(int first, string figure, string what);
    int from = first + RAMP_PAGES;
    int last = accepted_count - 1;
    real per_page;
    if (last - from < 32) begin
      fail($sformatf("%s: only %0d pages completed, too few to measure", what, accepted_count - first));
      return;
    end
    per_page = real'(completed_cycle[last] - completed_cycle[from]) / real'(last - from);
    $display("%s: read latency up to %0d cycles, %0d reads started after their latency",
             what, memory_latency_max, memory_late_reads);
    $display("FIGURE %s %0.1f", figure, per_page);
    if (per_page > THROUGHPUT_TARGET)
      fail($sformatf("%s: %0.1f cycles per page, target %0d", what, per_page, THROUGHPUT_TARGET));
  endtask

  // Runs

  task automatic run_workload();
    longint unsigned base = random_base();
    start_run("workload", base);
    popper_enabled = 1;
    send_all();
    wait_idle();
    popper_enabled = 0;
    check_rate(0, "cycles_per_page", "sustained workload");
    $display("FIGURE cycles %0d", last_completion_cycle - first_command_cycle);
    expect_events(memory_overtakes, "a read return overtaking an older request");
    check_idle_registers();
  endtask

  task automatic run_directed();
    start_run("directed", random_base());
    memory_spread = 32;
    write_ready_mode = READY_RANDOM;
    write_ready_percent = 90;
    completion_ready_mode = READY_RANDOM;
    completion_ready_percent = 80;
    remap_ready_mode = READY_RANDOM;
    remap_ready_percent = 80;
    command_gap_percent = 10;
    popper_enabled = 1;
    send_all();
    wait_idle();
    popper_enabled = 0;
    check_idle_registers();
  endtask

  // Raw chunks with the region straddling the top of the address space
  task automatic run_raw();
    longint unsigned base = (ADDRESS_MASK + 1 - 64'h4000) & ADDRESS_MASK;
    int first;
    start_run("raw", base);
    memory_spread = 24;
    write_ready_mode = READY_RANDOM;
    write_ready_percent = 85;
    popper_enabled = 1;
    send_all();
    wait_idle();

    // Repeat the set with every read at the latency bound and measure the rate
    set_order_latency("raw", RAW_WINDOW);
    write_ready_mode = READY_ALWAYS;
    first = accepted_count;
    send_all(RAW_REPEATS);
    wait_idle();
    popper_enabled = 0;
    check_rate(first, "raw_cycles_per_page", "raw pages at the latency bound");
    check_idle_registers();
  endtask

  // Build a page whose four chunks all run out of input at a token boundary, and the same page complete
  task automatic build_short_input_pages(output int short_index, output int clean_index);
    int literal_counts [4] = '{15, 16, 40, 64};
    int short_outputs [4] = '{700, 531, 905, 333};
    logic [27:0] slots [2] = '{28'h0C00, 28'h0C10};
    int indices [2];

    // Clear both slots so that no unknown byte is read past a chunk's end
    for (int word = int'(slots[0]) * 8; word < int'(slots[1]) * 8 + 64; word++)
      region_words[word] = '0;
    foreach (slots[p]) begin
      int start = int'(slots[p]) * 64;
      int address = start;
      logic [47:0] offsets = '0;
      indices[p] = add_command(32'hFFFF_FF00 + 32'(p), slots[p], 0, '0, p == 0 ? STATUS_DECODE_ERROR : STATUS_OK);
      foreach (literal_counts[c]) begin
        offsets[12 * c +: 12] = 12'(address - start);
        address = put_chunk(address, indices[p], c, literal_counts[c], p == 0 ? short_outputs[c] : 1024);
      end

      // The byte after the last chunk looks like a token with a literal extension
      for (int b = 0; b < 32; b++)
        region_byte(address + b, 8'hFF);
      command_words[indices[p]][66:6] = {13'(address - start), offsets};
    end
    short_index = indices[0];
    clean_index = indices[1];
  endtask

  task automatic run_errors();
    start_run("errors", random_base());
    memory_spread = 24;
    write_ready_mode = READY_RANDOM;
    write_ready_percent = 85;
    completion_ready_mode = READY_RANDOM;
    completion_ready_percent = 70;
    popper_enabled = 1;

    // Read errors on every third command that reads, with the data of odd blocks corrupted
    for (int i = 0; i < command_count; i++)
      if (command_status(i) != STATUS_COMMAND_ERROR && i % 3 == 2)
        plant_read_error(i);
    send_all();
    wait_idle();

    // Input ending before byte 1024 in every lane, then the same chunks complete
    begin
      int short_index;
      int clean_index;
      $display("errors: input ends at a token boundary in every lane");
      build_short_input_pages(short_index, clean_index);
      send_command(short_index);
      send_command(clean_index);
      send_command(short_index);
      wait_idle();
    end
    popper_enabled = 0;
    if (memory_error_beats == 0)
      fail("no read beat came back with rd_rsp_error");
    check_idle_registers();
  endtask

  task automatic run_backpressure();
    int count;
    start_run("workload", random_base());
    count = command_count < 24 ? command_count : 24;
    memory_request_ready_percent = -1;
    memory_gap_percent = 20;
    write_ready_mode = READY_TOGGLE;
    write_hold_near_end = 1;
    completion_ready_mode = READY_TOGGLE;
    remap_ready_mode = READY_TOGGLE;
    command_gap_percent = 30;
    free_percent = 50;
    popper_enabled = 1;
    for (int i = 0; i < count; i++)
      send_command(i);
    wait_idle();
    popper_enabled = 0;
    expect_events(write_holds, "wr_ready held low near a page end");
    check_idle_registers();
  endtask

  // Set the read latency of a worst-order phase and state it
  task automatic set_order_latency(string run, int window);
    int latency = ORDER_LATENCY;
    int spread = 0;
    void'($value$plusargs("order_latency=%d", latency));
    void'($value$plusargs("order_spread=%d", spread));
    void'($value$plusargs("order_window=%d", window));
    memory_worst_order = 1;
    memory_order_window = window;
    memory_latency = latency;
    memory_spread = spread;
    memory_latency_max = 0;
    memory_late_reads = 0;
    if (spread == 0 && window == 0)
      $display("%s: read latency %0d cycles for every read, in request order", run, latency);
    else if (spread == 0)
      $display("%s: worst return order, read latency %0d cycles, up to %0d cycles less for a read that overtakes", run, latency, window);
    else
      $display("%s: worst return order, read latency %0d to %0d cycles, up to %0d cycles less for a read that overtakes", run, latency, latency + spread, window);
  endtask

  task automatic run_order();
    start_run("workload", random_base());
    set_order_latency("order", ORDER_WINDOW);
    remap_low_stretches = 1;
    completion_ready_mode = READY_RANDOM;
    completion_ready_percent = 70;
    popper_enabled = 1;
    send_all();
    wait_idle();
    popper_enabled = 0;
    check_rate(0, "order_cycles_per_page", "worst return order");
    expect_events(memory_overtakes, "a read return overtaking an older request");
    expect_events(remap_waits, "a remap kept waiting for remap_ready");
    expect_events(page_overlaps, "a page written before the previous page's last write");
    check_idle_registers();
  endtask

  // Clean and failing commands of the small set, each repeated until there are enough
  task automatic pick_commands(bit clean, int count, output int picked [$]);
    int i = 0;
    int scanned = 0;
    picked.delete();
    while (picked.size() < count && scanned < 4 * MAX_COMMANDS) begin
      int status = command_status(i);
      if (clean ? status == STATUS_OK : status != STATUS_COMMAND_ERROR)
        picked.push_back(i);
      i = (i + 1) % command_count;
      scanned++;
    end
    if (picked.size() < count)
      fail("small set has no command of the kind needed");
  endtask

  task automatic expect_frame_status(int occupancy, int held, string when);
    logic [31:0] value;
    int kind;
    register_read(REG_FRAME_STATUS, value, kind);
    if (kind != AHB_OKAY)
      fail($sformatf("FRAME_STATUS %s answered %s", when, kind_text(kind)));
    else if (held >= 0 && (int'(value[8:0]) != occupancy || int'(value[19:16]) != held))
      fail($sformatf("FRAME_STATUS %s: occupancy %0d, held %0d, expected %0d and %0d", when, value[8:0], value[19:16], occupancy, held));
    else if (held < 0 && (int'(value[8:0]) + int'(value[19:16]) != occupancy || value[19:16] > MAX_IN_FLIGHT))
      fail($sformatf("FRAME_STATUS %s: occupancy %0d plus held %0d, expected %0d in all", when, value[8:0], value[19:16], occupancy));
  endtask

  task automatic run_frames();
    int clean [$];
    int failing [$];
    free_budget = 0;
    start_run("small", random_base());
    pick_commands(1, 8, clean);
    pick_commands(0, 8, failing);

    // Eight failing pages hold the only eight frames, with completions held back
    $display("frames: eight pages with bad read beats hold the only eight frames");
    free_budget = 8;
    while (frame_push_count < 8)
      wait_core(1);
    wait_core(20);
    expect_frame_status(8, 0, "with eight frames pushed");
    completion_ready_mode = READY_NEVER;
    memory_error_all = 1;
    foreach (failing[f])
      send_command(failing[f], 1);
    wait_until_open(8);
    wait_core(400);
    expect_read(REG_STATUS, 8, 32'h0000_000F, "STATUS with eight pages in flight");
    expect_frame_status(8, -1, "with eight failing pages in flight");
    completion_ready_mode = READY_ALWAYS;
    wait_idle();
    memory_error_all = 0;
    expect_frame_status(8, 0, "after eight failed pages");

    // Clean pages can only use the frames that the failed pages gave back
    $display("frames: eight clean pages reuse them");
    foreach (clean[c])
      send_command(clean[c]);
    wait_idle();
    if (published_count != 8)
      fail($sformatf("%0d frames published, expected the 8 reused ones", published_count));
    expect_frame_status(0, 0, "with every frame published");

    // A command waits on an empty cache until a frame arrives
    $display("frames: empty cache");
    send_command(clean[0]);
    wait_core(600);
    if (first_open != accepted_count || remap_count != 8)
      fail("a page finished with no free frame");
    free_budget = 1;
    wait_idle();

    // Cache kept full, eight failing pages in flight, frame pushes still offered
    $display("frames: full cache");
    free_budget = 1 << 30;
    free_target = 1 << 30;
    begin
      longint start = core_cycle;
      while (engine_owned < CACHE_ENTRIES && core_cycle - start < 5000)
        wait_core(1);
    end
    wait_core(100);
    if (engine_owned != CACHE_ENTRIES)
      fail($sformatf("engine took %0d frames, expected %0d", engine_owned, CACHE_ENTRIES));
    expect_frame_status(CACHE_ENTRIES, 0, "with a full cache");
    completion_ready_mode = READY_NEVER;
    memory_error_all = 1;
    foreach (failing[f])
      send_command(failing[f], 1);
    wait_until_open(8);
    wait_core(400);
    expect_read(REG_STATUS, 8, 32'h0000_000F, "STATUS with eight pages in flight");
    expect_frame_status(CACHE_ENTRIES, -1, "with a full cache and eight failing pages");
    completion_ready_mode = READY_ALWAYS;
    wait_idle();
    memory_error_all = 0;
    expect_frame_status(CACHE_ENTRIES, 0, "after eight failed pages on a full cache");

    // Published frames are replaced as the pages finish
    $display("frames: clean pages on a full cache");
    foreach (clean[c])
      send_command(clean[c]);
    wait_idle();
    wait_core(100);
    if (engine_owned != CACHE_ENTRIES)
      fail($sformatf("engine holds %0d frames after refilling, expected %0d", engine_owned, CACHE_ENTRIES));
    check_idle_registers();
  endtask

  task automatic run_reclaim_full();
    int repeats;
    int clean = 0;
    longint start;
    start_run("workload", random_base());
    for (int i = 0; i < command_count; i++)
      if (command_status(i) == STATUS_OK)
        clean++;
    repeats = clean > 0 ? (72 + clean - 1) / clean : 1;
    send_all(repeats);

    // Fill the queue without popping and see the next remap still leave
    $display("reclaim_full: filling the reclaim queue");
    start = core_cycle;
    while (reclaim_expected.size() < 64 && core_cycle - start < 100000)
      wait_core(1);
    start = core_cycle;
    while (remap_count < 65 && core_cycle - start < 5000)
      wait_core(1);
    if (remap_count < 65)
      fail("remap held back by a full reclaim queue");
    wait_core(500);
    expect_read(REG_RECLAIM_STATUS, 64, 32'h0000_007F, "RECLAIM_STATUS when full");

    // Popping lets retirement go on
    $display("reclaim_full: draining while pages finish");
    popper_enabled = 1;
    popper_interval = 6;
    wait_idle();
    popper_enabled = 0;
    check_idle_registers();
    if (reclaim_popped < 72)
      fail($sformatf("only %0d reclaim entries popped", reclaim_popped));
  endtask

  task automatic run_ahb();
    logic [31:0] value;
    int kind;
    int first;
    int ids [$];
    longint unsigned base = random_base();
    longint unsigned other_base = base ^ 64'h4000_0000;
    logic [7:0] read_only [8] = '{REG_ID, REG_STATUS, REG_FRAME_STATUS, REG_RECLAIM_STATUS, REG_PAGES_DONE,
                                  REG_PAGES_FAILED, REG_LAST_ERROR, REG_LAST_ERROR_PAGE};
    free_budget = 0;
    load_set("small");
    memory_alias.delete();
    memory_alias.push_back(base);
    memory_alias.push_back(other_base);

    // Read in the first cycle after both resets, then every reset value
    rst_n = 0;
    hreset_n = 0;
    hreset_release_time = BOTH_RESET_NS;
    first = ahb_enqueue(0, REG_CONTROL, '0);
    #(BOTH_RESET_NS + 0.23);
    rst_n = 1;
    ahb_wait(first, value, kind);
    if (kind != AHB_OKAY || value[0] != 0)
      fail($sformatf("CONTROL read in the first cycle after reset: %s %08h", kind_text(kind), value));
    $display("ahb: reset values");
    expect_read(REG_ID, ID_VALUE, '1, "ID");
    expect_read(REG_CONTROL, 0, 32'h1, "CONTROL");
    expect_read(REG_REGION_BASE_LO, 0, '1, "REGION_BASE_LO");
    expect_read(REG_REGION_BASE_HI, 0, 32'hFFF, "REGION_BASE_HI");
    expect_read(REG_STATUS, 0, 32'hF, "STATUS");
    expect_read(REG_FRAME_STATUS, 0, 32'h000F_01FF, "FRAME_STATUS");
    expect_read(REG_RECLAIM_STATUS, 0, 32'h7F, "RECLAIM_STATUS");
    expect_read(REG_RECLAIM_POP, 0, '1, "RECLAIM_POP");
    expect_read(REG_PAGES_DONE, 0, '1, "PAGES_DONE");
    expect_read(REG_PAGES_FAILED, 0, '1, "PAGES_FAILED");
    expect_read(REG_LAST_ERROR, 0, '1, "LAST_ERROR");
    expect_read(REG_LAST_ERROR_PAGE, 0, '1, "LAST_ERROR_PAGE");

    // Field widths and read-only registers
    $display("ahb: fields and read-only registers");
    expect_write(REG_REGION_BASE_LO, '1, "REGION_BASE_LO");
    expect_read(REG_REGION_BASE_LO, 32'hFFFF_FFC0, '1, "REGION_BASE_LO");
    expect_write(REG_REGION_BASE_HI, '1, "REGION_BASE_HI");
    expect_read(REG_REGION_BASE_HI, 32'hFFF, 32'hFFF, "REGION_BASE_HI");
    expect_write(REG_REGION_BASE_LO, 32'h0, "REGION_BASE_LO");
    expect_write(REG_REGION_BASE_HI, 32'h0, "REGION_BASE_HI");
    foreach (read_only[r]) begin
      register_write(read_only[r], '1, kind);
      expect_read(read_only[r], read_only[r] == REG_ID ? ID_VALUE : 32'h0, '1, $sformatf("read-only register %02h after a write", read_only[r]));
    end

    // Other sizes and unaligned addresses get ERROR and change nothing
    $display("ahb: other sizes and unaligned addresses");
    for (int size = 0; size < 8; size++) begin
      if (size == 2)
        continue;
      expect_kind(ahb_enqueue(1, REG_CONTROL, 32'h1, 3'(size)), AHB_ERROR, $sformatf("CONTROL write of size %0d", size));
      expect_kind(ahb_enqueue(0, REG_ID, '0, 3'(size)), AHB_ERROR, $sformatf("ID read of size %0d", size));
    end
    for (int offset = 1; offset < 4; offset++) begin
      expect_kind(ahb_enqueue(1, REG_CONTROL + 8'(offset), 32'h1), AHB_ERROR, $sformatf("unaligned write at %02h", REG_CONTROL + offset));
      expect_kind(ahb_enqueue(0, REG_PAGES_DONE + 8'(offset), '0), AHB_ERROR, $sformatf("unaligned read at %02h", REG_PAGES_DONE + offset));
    end
    expect_read(REG_CONTROL, 0, 32'h1, "CONTROL after refused writes");

    // IDLE, BUSY and unselected transfers change nothing, and a waited foreign slave stalls the pipeline
    $display("ahb: idle, busy and other slaves");
    ids.delete();
    ids.push_back(ahb_enqueue(1, REG_CONTROL, 32'h1, 3'd2, TRANS_IDLE));
    ids.push_back(ahb_enqueue(1, REG_CONTROL, 32'h1, 3'd2, TRANS_BUSY));
    ids.push_back(ahb_enqueue(1, REG_CONTROL, 32'h1, 3'd2, TRANS_NONSEQ, 0, 3));
    ids.push_back(ahb_enqueue(0, REG_CONTROL, '0));
    ids.push_back(ahb_enqueue(1, REG_REGION_BASE_LO, 32'h1234_5640, 3'd2, TRANS_NONSEQ, 0, 5));
    ids.push_back(ahb_enqueue(1, REG_REGION_BASE_LO, 32'hABCD_EF40));
    ids.push_back(ahb_enqueue(0, REG_REGION_BASE_LO, '0));
    foreach (ids[i]) begin
      ahb_wait(ids[i], value, kind);
      if (kind != AHB_OKAY)
        fail($sformatf("pipelined transfer %0d answered %s", i, kind_text(kind)));
      if (i == 3 && value[0] != 0)
        fail("CONTROL set by an IDLE, BUSY or unselected transfer");
      if (i == 6 && value != 32'hABCD_EF40)
        fail($sformatf("REGION_BASE_LO reads %08h right after a pipelined write of abcdef40", value));
    end

    // Commands wait while enable is clear
    $display("ahb: enable");
    free_budget = 1 << 30;
    write_region_base(base);
    send_all(2);
    wait_core(300);
    if (accepted_count != 0)
      fail("command taken with CONTROL.enable clear");
    write_enable(1);

    // A new region base applies to commands taken after the write
    wait_until_open(3);
    write_region_base(other_base);
    register_read(REG_STATUS, value, kind);
    if (value[3:0] > MAX_IN_FLIGHT)
      fail($sformatf("STATUS reports %0d pages in flight", value[3:0]));
    register_read(REG_FRAME_STATUS, value, kind);
    if (value[8:0] > CACHE_ENTRIES || value[19:16] > MAX_IN_FLIGHT)
      fail($sformatf("FRAME_STATUS reads %08h", value));

    // Clearing enable lets the pages in flight finish and stops new ones
    wait_until_open(4);
    write_enable(0);
    begin
      int taken = accepted_count;
      longint start = core_cycle;
      while (open_count() > 0 && core_cycle - start < 30000)
        wait_core(1);
      if (open_count() > 0)
        fail("pages in flight did not finish after enable was cleared");
      wait_core(300);
      if (accepted_count != taken)
        fail("command taken after enable was cleared");
    end
    write_enable(1);
    wait_idle();

    // Unmapped addresses read zero, ignore writes and answer OKAY after the one wait state of ID
    $display("ahb: unmapped addresses");
    check_unmapped('0, "with the engine enabled");
    expect_read(REG_CONTROL, 32'h1, 32'h1, "CONTROL after writes to unmapped addresses");
    expect_read(REG_REGION_BASE_LO, other_base[31:0] & 32'hFFFF_FFC0, '1, "REGION_BASE_LO after writes to unmapped addresses");
    expect_read(REG_REGION_BASE_HI, 32'(other_base[43:32]), 32'hFFF, "REGION_BASE_HI after writes to unmapped addresses");
    expect_read(REG_RECLAIM_STATUS, reclaim_expected.size(), 32'h7F, "RECLAIM_STATUS after reads of unmapped addresses");

    // A write to RECLAIM_POP does not pop
    wait_core(40);
    if (reclaim_expected.size() > 0) begin
      register_write(REG_RECLAIM_POP, '1, kind);
      expect_read(REG_RECLAIM_STATUS, reclaim_expected.size(), 32'h7F, "RECLAIM_STATUS after a write to RECLAIM_POP");
    end else begin
      fail("no clean page in the small set");
    end
    check_idle_registers();
  endtask

  // Duration of a core-register read over the bridge, in ns
  task automatic measure_bridge(output real duration);
    logic [31:0] value;
    int kind;
    int id = ahb_enqueue(0, REG_PAGES_DONE, '0);
    ahb_wait(id, value, kind);
    duration = ahb_result_done_time[id] - ahb_result_load_time[id];
    $display("bridge read takes %0.2f ns", duration);
  endtask

  // Queue a transfer to start on the second hclk edge from now and return the edge that samples its address
  task automatic schedule_transfer(bit write, logic [7:0] address, logic [31:0] value, output int id, output real sample_time);
    real load_time;
    @(posedge hclk);
    load_time = $realtime + 2.0 * HCLK_PERIOD;
    id = ahb_enqueue(write, address, value, 3'd2, TRANS_NONSEQ, 1, 0, load_time - 0.1);
    sample_time = load_time + HCLK_PERIOD;
  endtask

  // Wait until a sweep point, checking that the transfer started when planned
  task automatic wait_sweep_point(int id, real sample_time, real offset);
    #(sample_time + offset + 0.02 - $realtime);
    if (offset >= 0.0 && (ahb_result_load_time[id] < sample_time - HCLK_PERIOD - 0.01 || ahb_result_load_time[id] > sample_time - HCLK_PERIOD + 0.01))
      fail($sformatf("bench: sweep transfer loaded at %0.3f ns, planned %0.3f ns", ahb_result_load_time[id], sample_time - HCLK_PERIOD));
  endtask

  // Sweep the port clear of a core reset over the end of a page, from its last write to after its remap
  task automatic sweep_page_end(longint unsigned base);
    localparam int RELEASE_DELAY = 6;
    localparam int REMAP_WAIT = 3;
    int clean [$];
    int span = 0;
    int cut_writes = 0;
    int lost_remaps = 0;
    int lost_presented = 0;
    int taken_remaps = 0;
    pick_commands(1, 1, clean);
    write_ready_mode = READY_ALWAYS;
    remap_wait = REMAP_WAIT;

    // Step -1 runs without a reset and gives the cycles from the last write to the remap handshake
    for (int step = -1; step <= span + 1; step++) begin
      int page;
      int first_write_count;
      longint start;
      longint held_edge;
      longint last_write_edge = -1;
      longint remap_first_edge = -1;
      longint remap_taken_edge = -1;
      longint drop_edge = -1;
      longint clear_edge = -1;
      real drop_time = 0.0;

      // Run one clean page alone and hold its last write at the port
      wait_idle();
      page = accepted_count;
      first_write_count = write_count;
      write_stop_at = write_count + 127;
      send_command(clean[0]);
      start = core_cycle;
      do begin
        @(posedge clk);
        #0.23;
      end while (!(write_count >= write_stop_at && wr_valid === 1'b1) && core_cycle - start < 20000);
      if (write_count < write_stop_at) begin
        fail("page end sweep: the page never reached its last write");
        write_stop_at = -1;
        remap_wait = 0;
        return;
      end
      held_edge = core_cycle;

      // Release wr_ready so that the last write is taken at held_edge + RELEASE_DELAY + 2, and plan the port clear from there
      if (step >= 0) begin
        clear_edge = held_edge + RELEASE_DELAY + 2 + step;
        drop_edge = clear_edge - 5;
      end
      while (core_cycle < held_edge + RELEASE_DELAY + span + 40) begin
        if (core_cycle == held_edge + RELEASE_DELAY)
          write_stop_at = -1;
        if (core_cycle == drop_edge) begin
          rst_n = 0;
          drop_time = $realtime;
        end
        if (drop_edge >= 0 && rst_n === 1'b0 && $realtime >= drop_time + CORE_RESET_NS)
          rst_n = 1;
        @(posedge clk);
        #0.23;
        if (clear_edge < 0 || core_cycle < clear_edge) begin
          if (last_write_edge < 0 && write_count == first_write_count + 128)
            last_write_edge = core_cycle;
          if (remap_first_edge < 0 && remap_present_cycle > held_edge)
            remap_first_edge = remap_present_cycle;
          if (remap_taken_edge < 0 && accepted_count > page && accepted_remapped[page])
            remap_taken_edge = accepted_remap_cycle[page];
        end
      end
      if (rst_n !== 1'b1)
        fail("bench: page end sweep left rst_n low");
      if (last_write_edge >= 0 && last_write_edge != held_edge + RELEASE_DELAY + 2)
        fail($sformatf("bench: last write taken at edge %0d, planned %0d", last_write_edge, held_edge + RELEASE_DELAY + 2));
      remap_wait = 0;

      if (step < 0) begin
        if (remap_taken_edge < 0) begin
          fail("page end sweep: the page without a reset got no remap");
          return;
        end
        span = int'(remap_taken_edge - last_write_edge);
        $display("reset_core: last write to remap %0d cycles, to its handshake %0d", remap_first_edge - last_write_edge, span);
      end else begin

        // The remap bound holds for as long as the ports are up
        if (last_write_edge >= 0 && last_write_edge + REMAP_BOUND < clear_edge &&
            (remap_first_edge < 0 || remap_first_edge > last_write_edge + REMAP_BOUND))
          fail($sformatf("page end sweep: no remap within %0d cycles of the last write, ports cleared %0d cycles after it",
                         REMAP_BOUND, clear_edge - last_write_edge));
        if (last_write_edge < 0) begin
          cut_writes++;
          $display("reset_core: ports clear at the last write, which is not taken");
        end else if (remap_taken_edge < 0) begin
          lost_remaps++;
          if (remap_first_edge >= 0)
            lost_presented++;
          if (remap_first_edge >= 0)
            $display("reset_core: ports clear %0d cycles after the last write, remap presented and not taken", clear_edge - last_write_edge);
          else
            $display("reset_core: ports clear %0d cycles after the last write, remap not yet presented", clear_edge - last_write_edge);
        end else begin
          taken_remaps++;
          $display("reset_core: ports clear %0d cycles after the last write, remap taken", clear_edge - last_write_edge);
        end

        // Reprogram and see the lost page finish again
        program_engine(base);
      end
      remap_wait = REMAP_WAIT;
    end
    remap_wait = 0;
    wait_idle();
    expect_events(cut_writes, "a reset that cut a page's last write");
    expect_events(lost_remaps - lost_presented, "a reset between a page's last write and its remap");
    expect_events(lost_presented, "a reset that took away a presented remap");
    expect_events(taken_remaps, "a reset just after a page's remap");
  endtask

  task automatic run_reset_core();
    longint unsigned base = random_base();
    real duration;
    logic [31:0] value;
    int kind;
    start_run("small", base);
    free_target = 24;
    write_ready_mode = READY_RANDOM;
    write_ready_percent = 90;
    send_all(4);

    // Minimum length in mid-traffic
    $display("reset_core: minimum rst_n in mid-traffic");
    wait_until_open(3);
    wait_core(random_range(50, 300));
    #0.23;
    core_reset_then_access(CORE_RESET_NS, base);
    wait_core(1);

    // Hold rst_n long enough to see core registers answer ERROR and ID answer OKAY
    $display("reset_core: AHB accesses during rst_n");
    wait_until_open(2);
    wait_core(random_range(50, 200));
    #0.23;
    rst_n = 0;
    wait_core(30);
    expect_kind(ahb_enqueue(0, REG_PAGES_DONE, '0), AHB_ERROR, "PAGES_DONE read during rst_n");
    expect_kind(ahb_enqueue(1, REG_CONTROL, 32'h1), AHB_ERROR, "CONTROL write during rst_n");
    check_unmapped('1, "during rst_n");
    wait_core(20);
    #0.23;
    core_reset_then_access(CORE_RESET_NS, base);

    // Sweep the reset's start over a bridge read, one clk cycle at a time
    measure_bridge(duration);
    for (real offset = -2.0; offset < duration + 3.0; offset += 1.0) begin
      int id;
      real sample_time;
      if (send_position >= send_index.size())
        send_all();
      wait_until_open(1);
      wait_core(random_range(5, 60));
      schedule_transfer(0, REG_REGION_BASE_LO, '0, id, sample_time);
      wait_sweep_point(id, sample_time, offset);
      pulse_core_reset(CORE_RESET_NS);
      ahb_wait(id, value, kind);
      if (kind == AHB_OKAY && value != (base[31:0] & 32'hFFFF_FFC0) && value != 0)
        fail($sformatf("REGION_BASE_LO read cut by rst_n returned %08h", value));
      program_engine(base);
      wait_completions(1);
    end

    // Port clear swept over a page's last write and its remap
    $display("reset_core: rst_n swept over the end of a page");
    sweep_page_end(base);
    write_ready_mode = READY_RANDOM;

    // Test mode bypasses the reset synchronizer, so rst_n acts on the next clk edge
    $display("reset_core: rst_n in test mode");
    if (send_position >= send_index.size())
      send_all();
    wait_until_open(2);
    #0.23;
    test_mode = 1;
    wait_completions(1);
    wait_core(random_range(20, 120));
    #0.23;
    core_reset_then_access(CORE_RESET_NS, base);
    wait_completions(2);
    #0.23;
    test_mode = 0;
    wait_idle();
    expect_events(memory_discarded, "a read discarded by the memory in a core reset");
    check_idle_registers();
  endtask

  task automatic run_reset_ahb();
    longint unsigned base = random_base();
    longint unsigned other_base = base ^ 64'h0100_0000;
    longint unsigned current = base;
    real duration;
    logic [31:0] value;
    int kind;
    int id;
    real sample_time;
    start_run("workload", base);
    memory_alias.push_back(other_base);
    free_target = 24;
    popper_enabled = 1;
    popper_interval = 8;
    send_all();

    // Minimum length in the middle of a reclaim pop
    $display("reset_ahb: minimum hreset_n during a transfer");
    wait_until_open(3);
    while (!data_busy || data_request.address != REG_RECLAIM_POP)
      @(posedge hclk);
    #0.62;
    begin
      int first_read;
      int first_write;
      hreset_release_time = $realtime + AHB_RESET_NS;
      hreset_n = 0;
      popper_enabled = 0;
      first_read = ahb_enqueue(0, REG_ID, '0);
      first_write = ahb_enqueue(1, REG_CONTROL, 32'h1);
      expect_kind(first_read, AHB_OKAY, "ID read in the first cycle after hreset_n");
      expect_kind(first_write, AHB_OKAY, "CONTROL write right after hreset_n");
      if (ahb_result_load_time[first_read] > hreset_release_time + HCLK_PERIOD)
        fail("bench: first access after hreset_n not in its first cycle");
    end
    expect_read(REG_REGION_BASE_LO, base[31:0] & 32'hFFFF_FFC0, '1, "REGION_BASE_LO kept through hreset_n");

    // Sweep the reset's start over bridge transfers of each kind
    popper_enabled = 0;
    wait_hclk(20);
    measure_bridge(duration);
    for (real offset = -2.0; offset < duration + 3.0; offset += 1.0) begin
      int step = int'(offset + 2.0) % 3;
      longint unsigned next = current ^ base ^ other_base;
      wait_hclk(random_range(2, 20));
      if (step == 0) begin
        schedule_transfer(0, REG_RECLAIM_POP, '0, id, sample_time);
      end else if (step == 1) begin
        base_transient = next;
        schedule_transfer(1, REG_REGION_BASE_LO, next[31:0], id, sample_time);
      end else begin
        schedule_transfer(1, REG_CONTROL, 32'h1, id, sample_time);
      end
      wait_sweep_point(id, sample_time, offset);

      // Queue the read-back during the reset so that it goes out in the first cycle after it
      begin
        int first;
        logic [31:0] now;
        int now_kind;
        hreset_release_time = $realtime + AHB_RESET_NS;
        hreset_n = 0;
        first = ahb_enqueue(0, REG_REGION_BASE_LO, '0);
        ahb_wait(id, value, kind);
        ahb_wait(first, now, now_kind);
        if (ahb_result_load_time[first] > hreset_release_time + HCLK_PERIOD)
          fail("bench: read-back after hreset_n not in its first cycle");
        if (step == 0)
          check_pop(value, kind);
        if (now_kind != AHB_OKAY)
          fail($sformatf("REGION_BASE_LO read in the first cycle after hreset_n answered %s", kind_text(now_kind)));
        else if (step == 1 && now == next[31:0])
          current = next;
        else if (now != current[31:0])
          fail($sformatf("REGION_BASE_LO reads %08h after hreset_n, neither %08h nor %08h", now, current[31:0], next[31:0]));
        base_settled = current;
        base_transient = current;
      end
      expect_read(REG_CONTROL, 1, 32'h1, "CONTROL kept through hreset_n");
    end
    wait_idle();
    expect_events(ahb_cuts, "an AHB transfer cut by hreset_n");
    check_idle_registers();
  endtask

  task automatic run_reset_both();
    longint unsigned base = random_base();
    real duration;
    logic [31:0] value;
    int kind;
    start_run("small", base);
    free_target = 24;
    send_all();

    // Both resets together over a bridge read, then a first-cycle write that must not meet a stale answer
    measure_bridge(duration);
    for (real offset = -2.0; offset < duration + 3.0; offset += 1.0) begin
      int id;
      int first;
      real sample_time;
      logic [31:0] pattern = random_next() & 32'hFFFF_FFC0;
      wait_until_open(1, 40000);
      wait_core(random_range(5, 80));
      schedule_transfer(random_next() & 1, REG_REGION_BASE_LO, pattern ^ 32'h0F00_0000, id, sample_time);
      wait_sweep_point(id, sample_time, offset);
      hreset_release_time = $realtime + BOTH_RESET_NS;
      rst_n = 0;
      hreset_n = 0;
      first = ahb_enqueue(1, REG_REGION_BASE_LO, pattern);
      #(BOTH_RESET_NS);
      rst_n = 1;
      ahb_wait(id, value, kind);
      if (kind != AHB_CUT && kind != AHB_ERROR && kind != AHB_OKAY)
        fail("transfer cut by both resets never ended");
      expect_kind(first, AHB_OKAY, "REGION_BASE_LO write in the first cycle after both resets");
      expect_read(REG_REGION_BASE_LO, pattern, '1, "REGION_BASE_LO after the first-cycle write");
      expect_read(REG_PAGES_DONE, 0, '1, "PAGES_DONE after both resets");
      program_engine(base);
      if (send_position >= send_index.size())
        send_all();
      wait_completions(1);
    end
    wait_idle();
    expect_events(ahb_cuts, "an AHB transfer cut by the resets");
    expect_events(memory_discarded, "a read discarded by the memory in a core reset");
    check_idle_registers();
  endtask

  // Main

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_seed(seed);
    frame_salt = random_next();
    $display("test %s seed %0d clk %0.3f ns hclk %0.3f ns phase %0.2f ns", test_name, seed, clk_period, HCLK_PERIOD, hclk_phase);
    case (test_name)
      "workload":     run_workload();
      "directed":     run_directed();
      "raw":          run_raw();
      "errors":       run_errors();
      "backpressure": run_backpressure();
      "order":        run_order();
      "frames":       run_frames();
      "reclaim_full": run_reclaim_full();
      "ahb":          run_ahb();
      "reset_core":   run_reset_core();
      "reset_ahb":    run_reset_ahb();
      "reset_both":   run_reset_both();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  // Unmapped addresses

  // Read ID, then write and read every unmapped address, each of which must answer as ID does
  task automatic check_unmapped(logic [31:0] value, string when);
    logic [31:0] data;
    int kind;
    int id;
    real id_duration;
    real duration;
    id = ahb_enqueue(0, REG_ID, '0);
    ahb_wait(id, data, kind);
    if (kind != AHB_OKAY || data !== ID_VALUE)
      fail($sformatf("ID read %s answered %s with %08h", when, kind_text(kind), data));
    id_duration = ahb_result_done_time[id] - ahb_result_load_time[id];
    for (int address = 'h30; address <= 'hFC; address += 4) begin
      for (int write = 1; write >= 0; write--) begin
        id = ahb_enqueue(write[0], 8'(address), value);
        ahb_wait(id, data, kind);
        duration = ahb_result_done_time[id] - ahb_result_load_time[id];
        if (kind != AHB_OKAY)
          fail($sformatf("%s of unmapped %02h %s answered %s", write ? "write" : "read", address, when, kind_text(kind)));
        else if (!write && data !== 0)
          fail($sformatf("unmapped %02h %s reads %08h", address, when, data));
        else if (duration > id_duration + 0.01 || duration < id_duration - 0.01)
          fail($sformatf("%s of unmapped %02h %s took %0.2f ns, an ID read %0.2f ns", write ? "write" : "read", address, when, duration, id_duration));
      end
    end
  endtask

endmodule
