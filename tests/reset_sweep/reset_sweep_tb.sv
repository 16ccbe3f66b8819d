// DDR5-4800 reset sweep bench

`timescale 1ns/1ps

module reset_sweep_tb;
  import veena_ppe_tb_pkg::*;

  // Keep the first failure of each case for its report line
  string case_error = "";

  function automatic void fail(string message);
    veena_ppe_tb_pkg::fail(message);
    if (case_error == "")
      case_error = message;
  endfunction

  // Clocks of the faster part in ps, clk 417 ps high and 416 ps low
  localparam longint CLK_PERIOD_PS = 833;
  localparam longint CLK_HIGH_PS = 417;
  localparam longint CLK_START_PS = 500;
  localparam longint HCLK_PERIOD_PS = 2500;

  // Minimum reset lengths of the faster part
  localparam longint CORE_RESET_PS = 16000;
  localparam longint AHB_RESET_PS = 20000;
  localparam longint BOTH_RESET_PS = 20000;
  localparam int     AHB_RESET_EDGES = 8;

  // Core ports are low from this clk edge of a core reset on, and for at
  // least two edges after rst_n rises, which its synchronizer needs
  localparam int PORT_CLEAR_EDGE = 5;
  localparam int RELEASE_LOW_EDGES = 2;
  localparam int REMAP_BOUND = 4;

  // An answer of a core register taken after a core reset cannot reach the
  // pins sooner than two clk edges and one hclk edge after rst_n rises
  localparam longint ANSWER_AFTER_RELEASE_PS = 2 * CLK_PERIOD_PS + HCLK_PERIOD_PS;

  // Sweep margins in clk cycles around each window
  localparam int BRIDGE_BEFORE = 2;
  localparam int BRIDGE_AFTER = 2;
  localparam int PAGE_BEFORE = PORT_CLEAR_EDGE + 1;
  localparam int PAGE_AFTER = 2;
  localparam int MAX_SLOTS = 64;

  // Manager settings
  localparam int REMAP_WAIT = 3;
  localparam int COMPLETION_WAIT = 2;
  localparam int FREE_TARGET = 3;
  localparam int WRITE_RELEASE_DELAY = 10;
  localparam int AHB_WAIT_LIMIT = 16;
  localparam int PAGE_LIMIT_CYCLES = 8000;
  localparam int MAX_FRAMES = 8192;
  localparam int CASE_ERROR_LIMIT = 40;

  localparam int RESET_CORE = 0;
  localparam int RESET_AHB  = 1;
  localparam int RESET_BOTH = 2;

  // Clocks and resets
  logic clk = 0;
  logic hclk = 0;
  logic rst_n = 0;
  logic hreset_n = 0;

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
  logic [2:0]   ahb_size = 3'd2;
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
  string  reset_name = "rst_n";
  string  window_name = "bridge";
  int     reset_kind = RESET_CORE;
  int     seed = 1;
  int     drop_slot = -1000;
  longint slot_offset_ps = 0;
  longint hclk_start_ps = 0;

  // Time in ps and the clk edge grid
  function automatic longint now_ps();
    return longint'($realtime * 1000.0);
  endfunction

  function automatic longint next_clk_edge_ps(longint t);
    if (t <= CLK_START_PS)
      return CLK_START_PS;
    return CLK_START_PS + ((t - CLK_START_PS + CLK_PERIOD_PS - 1) / CLK_PERIOD_PS) * CLK_PERIOD_PS;
  endfunction

  function automatic longint edge_time_ps(longint number);
    return CLK_START_PS + (number - 1) * CLK_PERIOD_PS;
  endfunction

  task automatic wait_until_ps(longint t);
    longint now = now_ps();
    if (t > now)
      #(real'(t - now) / 1000.0);
  endtask

  // Generate the clocks
  initial begin
    #(real'(CLK_START_PS) / 1000.0);
    forever begin
      clk = 1;
      #(real'(CLK_HIGH_PS) / 1000.0);
      clk = 0;
      #(real'(CLK_PERIOD_PS - CLK_HIGH_PS) / 1000.0);
    end
  end

  initial begin
    void'($value$plusargs("seed=%d", seed));
    hclk_start_ps = 300 + (longint'(seed) * 397) % HCLK_PERIOD_PS;
    #(real'(hclk_start_ps) / 1000.0);
    forever begin
      hclk = 1;
      #(real'(HCLK_PERIOD_PS / 2) / 1000.0);
      hclk = 0;
      #(real'(HCLK_PERIOD_PS / 2) / 1000.0);
    end
  end

  // Reset edges, measured
  longint core_fall_ps = -1;
  longint core_rise_ps = -1;
  longint ahb_fall_ps = -1;
  longint ahb_rise_ps = -1;
  int     core_low_edges_seen = 0;
  int     ahb_low_edges_seen = 0;

  always @(negedge rst_n) core_fall_ps = now_ps();
  always @(posedge rst_n) core_rise_ps = now_ps();
  always @(negedge hreset_n) ahb_fall_ps = now_ps();
  always @(posedge hreset_n) ahb_rise_ps = now_ps();

  // Scoreboard of the core side

  // Frames by push number
  localparam byte FRAME_OWNED = 1;
  localparam byte FRAME_PUBLISHED = 2;
  localparam byte FRAME_LOST = 3;
  byte frame_state [MAX_FRAMES];
  int  frame_push_count = 0;
  int  engine_owned = 0;
  bit  free_enabled = 0;

  // The one page in flight
  int          command_request = -1;
  bit          page_active = 0;
  bit          page_lost = 0;
  int          page_index = 0;
  int          lost_index = 0;
  int          page_writes = 0;
  bit [127:0]  page_seen = '0;
  int          page_frame = -1;
  longint      page_last_write_edge = -1;
  longint      page_final_write_edge = -1;
  longint      remap_present_edge = -1;
  longint      remap_taken_edge = -1;
  longint      completion_present_edge = -1;
  longint      completion_taken_edge = -1;
  bit          remap_presented = 0;
  logic [63:0] remap_present_data = '0;
  bit          completion_presented = 0;
  int          next_clean = 0;
  int          clean_commands [$];
  int          pages_completed = 0;

  // Page end hold of the last write
  bit     write_hold = 0;
  longint write_release_edge = -1;

  // Register and queue models, cleared by a core reset
  longint unsigned base_a = 0;
  longint unsigned base_b = 0;
  logic [31:0] base_lo = '0;
  logic [11:0] base_hi = '0;
  bit          enable_settled = 0;
  bit          enable_transient = 0;
  int          done_count = 0;
  logic [27:0] reclaim_model [$];

  // Core reset tracking
  longint core_edge = 0;
  int     core_low_edges = 0;
  int     core_release_edges = 0;
  longint clear_edge = -1;
  int     core_resets = 0;
  bit     power_up_done = 0;
  bit     core_after_reset_idle = 0;

  // Ports that must be low while the core is in reset
  task automatic check_core_ports();
    if (rst_n === 1'b0) begin
      core_low_edges++;
      core_release_edges = 0;
      if (core_low_edges == PORT_CLEAR_EDGE)
        clear_edge = core_edge;
    end else begin
      if (core_low_edges > 0) begin
        core_low_edges_seen = core_low_edges;
        core_release_edges = 0;
      end
      core_low_edges = 0;
      if (core_release_edges < 1000)
        core_release_edges++;
    end
    if ((core_low_edges >= PORT_CLEAR_EDGE ||
         (power_up_done && rst_n === 1'b1 && core_release_edges <= RELEASE_LOW_EDGES && core_low_edges_seen >= PORT_CLEAR_EDGE)) &&
        {cmd_ready, cpl_valid, remap_valid, free_ready, rd_req_valid, rd_rsp_ready, wr_valid} !== 7'b0)
      fail($sformatf("core port not low %s: cmd_ready %b cpl_valid %b remap_valid %b free_ready %b rd_req_valid %b rd_rsp_ready %b wr_valid %b",
                     rst_n === 1'b0 ? $sformatf("at clk edge %0d of rst_n", core_low_edges) : $sformatf("at clk edge %0d after rst_n rose", core_release_edges),
                     cmd_ready, cpl_valid, remap_valid, free_ready, rd_req_valid, rd_rsp_ready, wr_valid));
  endtask

  task automatic check_core_known();
    if (!power_up_done)
      return;
    if ($isunknown({cmd_ready, cpl_valid, remap_valid, free_ready, rd_req_valid, rd_rsp_ready, wr_valid, scan_out}))
      fail($sformatf("unknown core output: cmd_ready %b cpl_valid %b remap_valid %b free_ready %b rd_req_valid %b rd_rsp_ready %b wr_valid %b scan_out %b",
                     cmd_ready, cpl_valid, remap_valid, free_ready, rd_req_valid, rd_rsp_ready, wr_valid, scan_out));
    if (wr_valid === 1'b1 && $isunknown({wr_addr, wr_data}))
      fail("unknown write address or data");
    if (rd_req_valid === 1'b1 && $isunknown({rd_req_addr, rd_req_len, rd_req_tag}))
      fail("unknown read request");
    if (cpl_valid === 1'b1 && $isunknown({cpl_host_page, cpl_status}))
      fail("unknown completion");
    if (remap_valid === 1'b1 && $isunknown(remap_data))
      fail("unknown remap");
  endtask

  function automatic int frame_index(logic [31:0] frame);
    longint push = frame_push_index(frame);
    if (push >= frame_push_count || push >= MAX_FRAMES)
      return -1;
    return int'(push);
  endfunction

  function automatic bit in_page(int index, longint unsigned block);
    longint unsigned bases [2] = '{base_a, base_b};
    foreach (bases[b])
      if (block_in_range(block, command_first_block(index, bases[b]), command_last_block(index, bases[b])))
        return 1;
    return 0;
  endfunction

  // Handshakes at this edge
  task automatic monitor_ports();
    // commands
    if (cmd_valid && cmd_ready === 1'b1) begin
      if (!enable_settled && !enable_transient)
        fail("command accepted while CONTROL.enable is clear");
      if (page_active)
        fail("command accepted with a page in flight, which the bench never offers");
      page_active = 1;
      page_index = command_request;
      page_writes = 0;
      page_seen = '0;
      page_frame = -1;
      page_last_write_edge = -1;
      page_final_write_edge = -1;
      remap_present_edge = -1;
      remap_taken_edge = -1;
      completion_present_edge = -1;
      completion_taken_edge = -1;
      command_request = -1;
      core_after_reset_idle = 0;
    end

    // free-frame pushes
    if (free_valid && free_ready === 1'b1) begin
      frame_state[frame_push_count] = FRAME_OWNED;
      frame_push_count++;
      engine_owned++;
    end

    // read requests inside the page in flight
    if (rd_req_valid === 1'b1 && rd_req_ready) begin
      longint unsigned block = longint'(rd_req_addr);
      if (!page_active)
        fail($sformatf("read request at %011h with no page in flight", block << 5));
      else if (!in_page(page_index, block) || (rd_req_len && !in_page(page_index, (block + 1) & (ADDRESS_MASK >> 5))))
        fail($sformatf("read of %0d beats at %011h outside the page in flight", rd_req_len + 1, block << 5));
    end

    // writes to the page's frame with the expected data
    if (wr_valid === 1'b1 && wr_ready) begin
      int k = frame_index(wr_addr[43:12]);
      int offset = int'(wr_addr[11:5]);
      if (!page_active) begin
        fail($sformatf("write to frame %08h with no page in flight", wr_addr[43:12]));
      end else begin
        if (k < 0 || frame_state[k] != FRAME_OWNED)
          fail($sformatf("write to frame %08h, which the engine does not hold (%s)", wr_addr[43:12],
                         k < 0 ? "never pushed" : frame_state[k] == FRAME_LOST ? "lost in a core reset" : "already published"));
        if (page_frame < 0)
          page_frame = k;
        else if (k != page_frame)
          fail($sformatf("write to frame %08h while the page writes another frame", wr_addr[43:12]));
        if (page_seen[offset])
          fail($sformatf("page offset %0d written twice", offset * 32));
        if (wr_data !== expected_block(page_index, offset))
          fail($sformatf("write at page offset %0d holds %064h, expected %064h", offset * 32, wr_data, expected_block(page_index, offset)));
        page_seen[offset] = 1;
        page_writes++;
        page_last_write_edge = core_edge;
        if (page_writes == 128)
          page_final_write_edge = core_edge;
      end
    end

    // remap presented after all 128 writes and held until taken
    if (remap_valid === 1'b1) begin
      if (!remap_presented) begin
        remap_presented = 1;
        remap_present_data = remap_data;
        remap_present_edge = core_edge;
        if (!page_active)
          fail($sformatf("remap %016h with no page in flight", remap_data));
        else if (page_writes != 128 || page_seen != '1)
          fail($sformatf("remap presented after %0d accepted writes, not 128", page_writes));
        else if (remap_data !== {command_host_page(page_index), frame_number(page_frame)})
          fail($sformatf("remap %016h, expected %016h", remap_data, {command_host_page(page_index), frame_number(page_frame)}));
        else if (core_edge - page_last_write_edge > REMAP_BOUND)
          fail($sformatf("remap presented %0d cycles after the page's last accepted write", core_edge - page_last_write_edge));
      end else if (remap_data !== remap_present_data) begin
        fail($sformatf("remap changed from %016h to %016h before remap_ready", remap_present_data, remap_data));
      end
      if (remap_ready) begin
        remap_presented = 0;
        remap_taken_edge = core_edge;
        if (page_active && page_frame >= 0 && frame_state[page_frame] == FRAME_OWNED) begin
          frame_state[page_frame] = FRAME_PUBLISHED;
          engine_owned--;
          reclaim_model.push_back(command_slot(page_index));
        end
      end
    end else if (remap_presented && rst_n !== 1'b0 && core_low_edges == 0) begin
      fail($sformatf("remap %016h withdrawn before remap_ready", remap_present_data));
      remap_presented = 0;
    end

    // completion after the remap was taken
    if (cpl_valid === 1'b1) begin
      if (!completion_presented) begin
        completion_presented = 1;
        completion_present_edge = core_edge;
        if (!page_active)
          fail($sformatf("completion for page %08h with no page in flight", cpl_host_page));
        else if (remap_taken_edge < 0 || remap_taken_edge >= core_edge)
          fail($sformatf("completion of page %08h presented before its remap was taken", cpl_host_page));
      end
      if (cpl_ready) begin
        completion_presented = 0;
        completion_taken_edge = core_edge;
        if (page_active) begin
          if (cpl_host_page !== command_host_page(page_index) || cpl_status !== 2'(STATUS_OK))
            fail($sformatf("completion of page %08h with status %0d, expected page %08h with status 0",
                           cpl_host_page, cpl_status, command_host_page(page_index)));
          page_active = 0;
          done_count++;
          pages_completed++;
        end
      end
    end else if (completion_presented && core_low_edges == 0) begin
      completion_presented = 0;
    end
  endtask

  // Forget what the engine held once its ports have cleared
  task automatic forget_core_state();
    core_resets++;
    if (page_active) begin
      page_lost = 1;
      lost_index = page_index;
    end
    page_active = 0;
    remap_presented = 0;
    completion_presented = 0;
    command_request = -1;
    for (int k = 0; k < frame_push_count; k++)
      if (frame_state[k] == FRAME_OWNED)
        frame_state[k] = FRAME_LOST;
    engine_owned = 0;
    free_enabled = 0;
    reclaim_model.delete();
    done_count = 0;
    base_lo = '0;
    base_hi = '0;
    enable_settled = 0;
    enable_transient = 0;
    core_after_reset_idle = 1;
  endtask

  // The engine holds nothing after a core reset until a command is taken
  task automatic check_idle_after_reset();
    if (core_after_reset_idle && core_low_edges == 0 && rst_n === 1'b1 &&
        {rd_req_valid, wr_valid, cpl_valid, remap_valid} !== 4'b0)
      fail($sformatf("engine active after a core reset with no command taken: rd_req_valid %b wr_valid %b cpl_valid %b remap_valid %b",
                     rd_req_valid, wr_valid, cpl_valid, remap_valid));
  endtask

  function automatic logic waited(bit presented, longint present_edge, int wait_cycles);
    return presented && core_edge - present_edge + 1 >= wait_cycles;
  endfunction

  // Drive the manager's side for the next cycle
  task automatic drive_manager();
    if (command_request >= 0 && rst_n === 1'b1) begin
      cmd_valid        <= 1;
      cmd_host_page    <= command_host_page(command_request);
      cmd_slot         <= command_slot(command_request);
      cmd_length       <= 13'(command_length(command_request));
      cmd_chunk_offset <= command_offsets(command_request);
      cmd_chunk_raw    <= command_raw(command_request);
    end else begin
      cmd_valid        <= 0;
      cmd_host_page    <= random_next();
      cmd_slot         <= 28'(random_next());
      cmd_length       <= 13'(random_next());
      cmd_chunk_offset <= {random_next(), random_next()};
      cmd_chunk_raw    <= 4'(random_next());
    end

    if (!(free_valid && free_ready !== 1'b1 && free_enabled)) begin
      if (free_enabled && engine_owned < FREE_TARGET && frame_push_count < MAX_FRAMES) begin
        free_valid <= 1;
        free_frame <= frame_number(frame_push_count);
      end else begin
        free_valid <= 0;
        free_frame <= random_next();
      end
    end

    if (write_hold && page_active && page_writes >= 127 && (write_release_edge < 0 || core_edge < write_release_edge))
      wr_ready <= 0;
    else if (write_hold)
      wr_ready <= 1;
    else
      wr_ready <= random_percent(90);
    remap_ready <= waited(remap_presented, remap_present_edge, REMAP_WAIT);
    cpl_ready <= waited(completion_presented, completion_present_edge, COMPLETION_WAIT);
  endtask

  always @(posedge clk) begin
    core_edge++;
    core_cycle = core_edge;
    if (now_ps() != edge_time_ps(core_edge))
      fail($sformatf("bench: clk edge %0d at %0d ps, expected %0d ps", core_edge, now_ps(), edge_time_ps(core_edge)));
    check_core_ports();
    check_core_known();
    if (power_up_done) begin
      check_idle_after_reset();
      monitor_ports();
    end
    if (core_low_edges == PORT_CLEAR_EDGE - 1 && power_up_done)
      forget_core_state();
    drive_manager();
  end

  // AHB-Lite master on hclk

  localparam logic [1:0] TRANS_IDLE   = 2'b00;
  localparam logic [1:0] TRANS_NONSEQ = 2'b10;
  localparam int AHB_PENDING = 0;
  localparam int AHB_OKAY    = 1;
  localparam int AHB_ERROR   = 2;
  localparam int AHB_CUT     = 3;

  typedef struct {
    int          id;
    bit          write;
    logic [7:0]  address;
    logic [31:0] wdata;
    longint      not_before_ps;
  } ahb_request_t;

  ahb_request_t ahb_queue [$];
  int           result_kind [256];
  logic [31:0]  result_data [256];
  longint       result_load_ps [256];
  longint       result_sample_ps [256];
  longint       result_done_ps [256];
  int           result_waits [256];
  int           next_id = 0;

  bit           address_busy = 0;
  bit           data_busy = 0;
  ahb_request_t address_request;
  ahb_request_t data_request;
  int           data_waits = 0;
  bit           error_first_seen = 0;
  int           ahb_low_edges = 0;
  longint       hreset_release_ps = AHB_RESET_PS;
  longint       hclk_edge = 0;

  assign ahb_ready = ahb_readyout;

  task automatic ahb_drive_idle();
    ahb_sel   <= random_next() & 1;
    ahb_trans <= TRANS_IDLE;
    ahb_addr  <= 8'(random_next());
    ahb_write <= random_next() & 1;
    ahb_size  <= 3'd2;
  endtask

  task automatic ahb_load_address();
    if (ahb_queue.size() > 0 && ahb_queue[0].not_before_ps <= now_ps()) begin
      address_request = ahb_queue.pop_front();
      address_busy = 1;
      result_load_ps[address_request.id] = now_ps();
      ahb_sel   <= 1;
      ahb_trans <= TRANS_NONSEQ;
      ahb_addr  <= address_request.address;
      ahb_write <= address_request.write;
      ahb_size  <= 3'd2;
    end else begin
      ahb_drive_idle();
    end
  endtask

  always @(posedge hclk) begin
    hclk_edge++;
    if (hreset_n !== 1'b1) begin

      // The slave holds its ready output high in reset, and the master drops its transfers
      ahb_low_edges++;
      if (ahb_low_edges >= 2 && ahb_readyout !== 1'b1)
        fail($sformatf("ahb_readyout %b at hclk edge %0d of hreset_n", ahb_readyout, ahb_low_edges));
      if (address_busy)
        result_kind[address_request.id] = AHB_CUT;
      if (data_busy)
        result_kind[data_request.id] = AHB_CUT;
      address_busy = 0;
      data_busy = 0;
      error_first_seen = 0;
      if (now_ps() >= hreset_release_ps) begin
        ahb_low_edges_seen = ahb_low_edges;
        hreset_n <= 1;
        ahb_load_address();
      end else begin
        ahb_drive_idle();
      end
    end else begin
      ahb_low_edges = 0;
      if (power_up_done && $isunknown({ahb_readyout, ahb_resp}))
        fail($sformatf("unknown ahb_readyout %b or ahb_resp %b", ahb_readyout, ahb_resp));

      // ERROR takes two cycles, the first with ahb_readyout low
      if (error_first_seen && !(ahb_resp === 1'b1 && ahb_readyout === 1'b1))
        fail("ERROR response not completed in its second cycle");
      if (!error_first_seen && ahb_resp === 1'b1 && ahb_readyout === 1'b1)
        fail("ERROR response without its first cycle");
      if (!data_busy && ahb_resp === 1'b1)
        fail("ERROR response with no transfer");
      error_first_seen = ahb_resp === 1'b1 && ahb_readyout === 1'b0;

      if (ahb_readyout === 1'b1) begin
        if (data_busy) begin
          result_kind[data_request.id] = ahb_resp ? AHB_ERROR : AHB_OKAY;
          result_data[data_request.id] = ahb_rdata;
          result_done_ps[data_request.id] = now_ps();
          result_waits[data_request.id] = data_waits;
          if (!ahb_resp && !data_request.write && $isunknown(ahb_rdata))
            fail($sformatf("unknown read data %h from %02h", ahb_rdata, data_request.address));
        end
        data_busy = address_busy;
        data_request = address_request;
        data_waits = 0;
        if (data_busy)
          result_sample_ps[data_request.id] = now_ps();
        ahb_wdata <= (data_busy && data_request.write) ? data_request.wdata : random_next();
        address_busy = 0;
        ahb_load_address();
      end else if (data_busy) begin
        data_waits++;
        if (data_waits == AHB_WAIT_LIMIT + 1)
          fail($sformatf("transfer to %02h still waiting after %0d wait states", data_request.address, AHB_WAIT_LIMIT));
      end
    end
  end

  function automatic int ahb_enqueue(bit write, logic [7:0] address, logic [31:0] wdata, longint not_before_ps = 0);
    ahb_request_t request;
    int id = next_id;
    next_id = (next_id + 1) % 256;
    request.id = id;
    request.write = write;
    request.address = address;
    request.wdata = wdata;
    request.not_before_ps = not_before_ps;
    result_kind[id] = AHB_PENDING;
    result_load_ps[id] = -1;
    result_sample_ps[id] = -1;
    result_done_ps[id] = -1;
    result_waits[id] = 0;
    ahb_queue.push_back(request);
    return id;
  endfunction

  task automatic ahb_wait(int id);
    longint limit = hclk_edge + 400;
    while (result_kind[id] == AHB_PENDING && hclk_edge < limit)
      @(posedge hclk);
    if (result_kind[id] == AHB_PENDING)
      fail($sformatf("AHB transfer %0d never ended", id));
  endtask

  function automatic string kind_text(int kind);
    case (kind)
      AHB_OKAY:  return "OKAY";
      AHB_ERROR: return "ERROR";
      AHB_CUT:   return "cut";
      default:   return "pending";
    endcase
  endfunction

  task automatic register_read(logic [7:0] address, output logic [31:0] value, output int kind);
    int id = ahb_enqueue(0, address, '0);
    ahb_wait(id);
    value = result_data[id];
    kind = result_kind[id];
  endtask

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
    int id = ahb_enqueue(1, address, value);
    ahb_wait(id);
    if (result_kind[id] != AHB_OKAY)
      fail($sformatf("write of %s answered %s", name, kind_text(result_kind[id])));
  endtask

  // Engine set-up

  task automatic program_engine(logic [31:0] low);
    expect_write(REG_REGION_BASE_LO, low, "REGION_BASE_LO");
    base_lo = low & 32'hFFFF_FFC0;
    expect_write(REG_REGION_BASE_HI, {20'h0, base_a[43:32]}, "REGION_BASE_HI");
    base_hi = base_a[43:32];
    expect_read(REG_REGION_BASE_LO, base_lo, '1, "REGION_BASE_LO");
    expect_read(REG_REGION_BASE_HI, {20'h0, base_hi}, 32'hFFF, "REGION_BASE_HI");
    enable_transient = 1;
    expect_write(REG_CONTROL, 32'h1, "CONTROL");
    enable_settled = 1;
    free_enabled = 1;
  endtask

  // Every core register at its reset value, ID unchanged
  task automatic check_reset_state(logic [7:0] skip);
    logic [7:0]  address [11] = '{REG_CONTROL, REG_REGION_BASE_LO, REG_REGION_BASE_HI, REG_STATUS, REG_FRAME_STATUS,
                                  REG_RECLAIM_STATUS, REG_RECLAIM_POP, REG_PAGES_DONE, REG_PAGES_FAILED, REG_LAST_ERROR,
                                  REG_LAST_ERROR_PAGE};
    logic [31:0] mask [11] = '{32'h1, '1, 32'hFFF, 32'hF, 32'h000F_01FF, 32'h7F, '1, '1, '1, '1, '1};
    expect_read(REG_ID, ID_VALUE, '1, "ID after a core reset");
    foreach (address[r])
      if (address[r] != skip)
        expect_read(address[r], 32'h0, mask[r], $sformatf("register %02h after a core reset", address[r]));
  endtask

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  // Step past a clk edge, so that the monitor has run and the outputs for the next edge are settled
  task automatic step_clk();
    @(posedge clk);
    #0.05;
  endtask

  // Send the next clean command, or a lost one again
  task automatic send_page(int index = -1);
    longint start = core_edge;
    if (index < 0) begin
      index = clean_commands[next_clean];
      next_clean = (next_clean + 1) % clean_commands.size();
    end
    page_lost = 0;
    command_request = index;
    while (!page_active && core_edge - start < PAGE_LIMIT_CYCLES)
      @(posedge clk);
    if (!page_active)
      fail($sformatf("command %0d not taken within %0d cycles", index, PAGE_LIMIT_CYCLES));
  endtask

  task automatic wait_page_done();
    longint start = core_edge;
    while (page_active && core_edge - start < PAGE_LIMIT_CYCLES)
      @(posedge clk);
    if (page_active)
      fail($sformatf("page %08h not completed within %0d cycles: %0d writes, remap %s, completion %s",
                     command_host_page(page_index), PAGE_LIMIT_CYCLES, page_writes,
                     remap_taken_edge >= 0 ? "taken" : remap_present_edge >= 0 ? "presented" : "not presented",
                     completion_present_edge >= 0 ? "presented" : "not presented"));
  endtask

  task automatic run_page();
    send_page();
    wait_page_done();
  endtask

  // Pop the head and check it against the model
  task automatic pop_expected();
    logic [31:0] value;
    int kind;
    register_read(REG_RECLAIM_POP, value, kind);
    if (kind != AHB_OKAY) begin
      fail($sformatf("RECLAIM_POP answered %s", kind_text(kind)));
    end else if (reclaim_model.size() == 0) begin
      if (value != 0)
        fail($sformatf("RECLAIM_POP of an empty queue reads %08h", value));
    end else begin
      if (value !== {1'b1, 3'b0, reclaim_model[0]})
        fail($sformatf("RECLAIM_POP reads %08h, expected %08h", value, {1'b1, 3'b0, reclaim_model[0]}));
      void'(reclaim_model.pop_front());
    end
  endtask

  // Leave exactly two known slots in the reclaim queue
  task automatic prepare_reclaim();
    while (reclaim_model.size() < 2)
      run_page();
    while (reclaim_model.size() > 2)
      pop_expected();
    wait_core(30);
    expect_read(REG_RECLAIM_STATUS, 2, 32'h7F, "RECLAIM_STATUS before the transfer");
  endtask

  // Reset driver
  task automatic apply_reset(int kind, longint assert_ps);
    wait_until_ps(assert_ps);
    case (kind)
      RESET_CORE: begin
        rst_n = 0;
        #(real'(CORE_RESET_PS) / 1000.0);
        rst_n = 1;
      end
      RESET_AHB: begin
        hreset_release_ps = now_ps() + AHB_RESET_PS;
        hreset_n = 0;
      end
      default: begin
        hreset_release_ps = now_ps() + BOTH_RESET_PS;
        rst_n = 0;
        hreset_n = 0;
        #(real'(BOTH_RESET_PS) / 1000.0);
        rst_n = 1;
      end
    endcase
  endtask

  function automatic bit core_reset(int kind);
    return kind == RESET_CORE || kind == RESET_BOTH;
  endfunction

  function automatic bit ahb_reset(int kind);
    return kind == RESET_AHB || kind == RESET_BOTH;
  endfunction

  // Check the lengths that the reset just applied had
  int     core_edges_min = 1000;
  int     core_edges_max = 0;
  longint ahb_length_min = 1 << 40;
  longint ahb_length_max = 0;

  task automatic check_reset_lengths(int kind, longint assert_ps);
    if (core_reset(kind)) begin
      longint length = core_rise_ps - core_fall_ps;
      longint expected = kind == RESET_CORE ? CORE_RESET_PS : BOTH_RESET_PS;
      if (core_fall_ps != assert_ps || length != expected)
        fail($sformatf("bench: rst_n low from %0d ps for %0d ps, planned from %0d ps for %0d ps", core_fall_ps, length, assert_ps, expected));
      if (core_low_edges_seen < core_edges_min)
        core_edges_min = core_low_edges_seen;
      if (core_low_edges_seen > core_edges_max)
        core_edges_max = core_low_edges_seen;
    end
    if (ahb_reset(kind)) begin
      longint length = ahb_rise_ps - ahb_fall_ps;
      if (ahb_fall_ps != assert_ps || length < AHB_RESET_PS || length >= AHB_RESET_PS + HCLK_PERIOD_PS ||
          (ahb_rise_ps - hclk_start_ps) % HCLK_PERIOD_PS != 0 || ahb_low_edges_seen < AHB_RESET_EDGES)
        fail($sformatf("bench: hreset_n low from %0d ps for %0d ps and %0d hclk edges, not released on an hclk edge 20.0 to 22.5 ns after %0d ps",
                       ahb_fall_ps, length, ahb_low_edges_seen, assert_ps));
      if (length < ahb_length_min)
        ahb_length_min = length;
      if (length > ahb_length_max)
        ahb_length_max = length;
    end
  endtask

  // Plan the access that must be taken in the first hclk cycle after the reset
  function automatic longint first_access_not_before(int kind, longint assert_ps);
    if (kind == RESET_CORE)
      return assert_ps + CORE_RESET_PS - HCLK_PERIOD_PS + 1;
    return 0;
  endfunction

  // Check that the first access went out in the first hclk cycle after the reset
  int first_cycle_accesses = 0;
  int later_accesses = 0;

  task automatic check_first_access(int kind, int id, string name);
    longint release_ps = kind == RESET_CORE ? core_rise_ps : ahb_rise_ps;
    if (result_sample_ps[id] < 0) begin
      fail($sformatf("bench: %s after the reset was never sampled", name));
    end else if (result_sample_ps[id] > release_ps && result_sample_ps[id] <= release_ps + HCLK_PERIOD_PS) begin
      first_cycle_accesses++;
    end else if (kind == RESET_CORE && result_sample_ps[id] > release_ps) begin
      later_accesses++;
    end else begin
      fail($sformatf("bench: %s after the reset sampled at %0d ps for a release at %0d ps", name, result_sample_ps[id], release_ps));
    end
    if (result_kind[id] != AHB_OKAY)
      fail($sformatf("%s in the first cycle after the reset answered %s", name, kind_text(result_kind[id])));
  endtask

  // Slot coverage
  int slot_hits [3][MAX_SLOTS];
  int cases = 0;
  int failed_cases = 0;

  task automatic record_slot(int window, int planned, longint origin_ps, longint assert_ps);
    longint measured = (assert_ps - origin_ps) >= 0 ? (assert_ps - origin_ps) / CLK_PERIOD_PS : -((origin_ps - assert_ps + CLK_PERIOD_PS - 1) / CLK_PERIOD_PS);
    if (measured != planned)
      fail($sformatf("bench: reset asserted in clk cycle %0d of the window, planned %0d", measured, planned));
    else if (planned + PAGE_BEFORE >= 0 && planned + PAGE_BEFORE < MAX_SLOTS)
      slot_hits[window][planned + PAGE_BEFORE]++;
  endtask

  task automatic finish_case(string text, int errors_before);
    cases++;
    if (error_count > errors_before) begin
      failed_cases++;
      $display("case %0d %s: FAIL (%s)", cases, text, case_error);
    end else begin
      $display("case %0d %s: pass", cases, text);
    end
    case_error = "";
  endtask

  // Register bridge window: a write of REGION_BASE_LO or a read that pops
  // the reclaim queue, with a page in flight behind it

  localparam int WINDOW_WRITE = 0;
  localparam int WINDOW_POP = 1;
  localparam int WINDOW_PAGE = 2;
  string window_text [3] = '{"bridge write", "bridge pop", "page end"};

  task automatic bridge_case(int kind, int window, int slot, bit reference, output int span);
    int          errors_before = error_count;
    bit          pop = window == WINDOW_POP;
    longint      plan_ps;
    longint      start_ps;
    longint      origin_ps;
    longint      assert_ps;
    int          id;
    int          first;
    logic [31:0] low_old = base_lo;
    logic [31:0] low_new = base_lo ^ 32'h0100_0000;
    logic [27:0] head = '0;
    string       outcome;
    int          remaps_before;

    span = 0;
    case_error = "";
    wait_page_done();
    while (reclaim_model.size() > 2)
      pop_expected();
    if (pop) begin
      prepare_reclaim();
      head = reclaim_model[0];
    end

    // Keep the core busy with a page
    send_page();
    wait_core(random_range(20, 60));
    remaps_before = reclaim_model.size();

    // The transfer's address phase is sampled two hclk edges from here
    @(posedge hclk);
    plan_ps = now_ps();
    start_ps = plan_ps + 2 * HCLK_PERIOD_PS;
    origin_ps = next_clk_edge_ps(start_ps);
    id = pop ? ahb_enqueue(0, REG_RECLAIM_POP, '0, plan_ps + HCLK_PERIOD_PS / 2)
             : ahb_enqueue(1, REG_REGION_BASE_LO, low_new, plan_ps + HCLK_PERIOD_PS / 2);

    if (reference) begin
      ahb_wait(id);
      if (result_sample_ps[id] != start_ps)
        fail($sformatf("bench: reference transfer sampled at %0d ps, planned %0d ps", result_sample_ps[id], start_ps));
      if (result_kind[id] != AHB_OKAY)
        fail($sformatf("reference %s answered %s", window_text[window], kind_text(result_kind[id])));
      span = int'((result_done_ps[id] - origin_ps + CLK_PERIOD_PS - 1) / CLK_PERIOD_PS);
      if (pop) begin
        if (result_data[id] !== {1'b1, 3'b0, head})
          fail($sformatf("reference pop reads %08h, expected %08h", result_data[id], {1'b1, 3'b0, head}));
        void'(reclaim_model.pop_front());
      end else begin
        base_lo = low_new;
      end
      $display("reference %s: %0d wait states, address phase %0d ps before clk cycle 0, data phase ends in clk cycle %0d",
               window_text[window], result_waits[id], origin_ps - start_ps, span - 1);
      wait_page_done();
      return;
    end

    // Assert the reset in the planned clk cycle of the transfer
    assert_ps = origin_ps + slot * CLK_PERIOD_PS + slot_offset_ps;
    fork
      apply_reset(kind, assert_ps);
    join_none
    wait_until_ps(assert_ps + 1);
    first = ahb_enqueue(0, pop ? REG_RECLAIM_STATUS : REG_REGION_BASE_LO, '0, first_access_not_before(kind, assert_ps));
    ahb_wait(id);
    ahb_wait(first);
    if (core_reset(kind))
      while (rst_n !== 1'b1 || core_release_edges <= RELEASE_LOW_EDGES)
        @(posedge clk);
    check_reset_lengths(kind, assert_ps);
    if (result_sample_ps[id] >= 0 && result_sample_ps[id] != start_ps)
      fail($sformatf("bench: swept transfer sampled at %0d ps, planned %0d ps", result_sample_ps[id], start_ps));
    record_slot(window, slot, origin_ps, assert_ps);
    check_first_access(kind, first, pop ? "RECLAIM_STATUS read" : "REGION_BASE_LO read");
    outcome = kind_text(result_kind[id]);
    if (pop && !core_reset(kind) && remaps_before != reclaim_model.size())
      fail("bench: the page behind the transfer retired before the first access after the reset");

    // What the transfer may have done
    if (core_reset(kind)) begin
      bit late = result_kind[id] == AHB_OKAY && result_done_ps[id] >= core_rise_ps + ANSWER_AFTER_RELEASE_PS;
      if (kind == RESET_CORE && result_kind[id] == AHB_CUT)
        fail("transfer cut with hreset_n high");
      if (pop && result_kind[id] == AHB_OKAY && result_data[id] !== {1'b1, 3'b0, head} && !(late && result_data[id] == 0))
        fail($sformatf("RECLAIM_POP cut by %s answered OKAY with %08h, expected %08h", reset_name, result_data[id], {1'b1, 3'b0, head}));
      if (pop && result_data[first][6:0] != 0)
        fail($sformatf("RECLAIM_STATUS reads %0d after a core reset", result_data[first][6:0]));
      if (!pop && result_data[first] != 0 && !(late && result_data[first] == (low_new & 32'hFFFF_FFC0)))
        fail($sformatf("REGION_BASE_LO reads %08h after a core reset, expected 0", result_data[first]));
      check_reset_state(pop ? REG_RECLAIM_STATUS : REG_REGION_BASE_LO);
      program_engine(low_old);
      if (page_lost) begin
        outcome = {outcome, ", page lost and sent again"};
        send_page(lost_index);
      end else begin
        outcome = {outcome, ", page done before the ports cleared"};
      end
    end else begin
      logic [31:0] value;
      int read_kind;
      if (result_kind[id] == AHB_ERROR)
        fail($sformatf("%s cut by hreset_n answered ERROR with the core running", window_text[window]));
      if (pop) begin
        int count = int'(result_data[first][6:0]);
        if (result_kind[id] == AHB_OKAY && result_data[id] !== {1'b1, 3'b0, head})
          fail($sformatf("RECLAIM_POP answered OKAY with %08h, expected %08h", result_data[id], {1'b1, 3'b0, head}));
        if (count == 1) begin
          void'(reclaim_model.pop_front());
          outcome = {outcome, ", popped once"};
        end else if (count == 2 && result_kind[id] == AHB_CUT) begin
          outcome = {outcome, ", no effect"};
        end else begin
          fail($sformatf("RECLAIM_STATUS reads %0d after a %s pop from two entries", count, outcome));
        end
        pop_expected();
      end else begin
        logic [31:0] read_back = result_data[first];
        if (read_back == (low_new & 32'hFFFF_FFC0)) begin
          base_lo = low_new & 32'hFFFF_FFC0;
          outcome = {outcome, ", written"};
        end else if (read_back == low_old && result_kind[id] == AHB_CUT) begin
          outcome = {outcome, ", no effect"};
        end else begin
          fail($sformatf("REGION_BASE_LO reads %08h after a %s write of %08h over %08h", read_back, outcome, low_new, low_old));
        end
        expect_read(REG_REGION_BASE_LO, base_lo, '1, "REGION_BASE_LO read again");
      end

      // The core kept its registers and the page in flight
      expect_read(REG_CONTROL, 32'h1, 32'h1, "CONTROL through hreset_n");
      expect_read(REG_REGION_BASE_HI, {20'h0, base_hi}, 32'hFFF, "REGION_BASE_HI through hreset_n");
      wait_page_done();
      expect_read(REG_PAGES_DONE, done_count, '1, "PAGES_DONE through hreset_n");
    end

    // A later page completes
    wait_page_done();
    run_page();
    expect_read(REG_PAGES_DONE, done_count, '1, "PAGES_DONE after the next page");
    finish_case($sformatf("%s %s clk cycle %0d", reset_name, window_text[window], slot), errors_before);
    $display("  %s, first access after the reset %s", outcome, kind_text(result_kind[first]));
  endtask

  // Page end window: the last write of a page held at the port, then
  // released at a planned edge

  task automatic page_case(int kind, int slot, bit reference, output int span);
    int          errors_before = error_count;
    longint      start_edge;
    longint      held_edge;
    longint      planned_edge;
    longint      origin_ps;
    longint      assert_ps;
    int          first = -1;
    string       outcome;
    int          done_before;

    span = 0;
    case_error = "";
    wait_page_done();
    write_hold = 1;
    write_release_edge = -1;
    send_page();
    start_edge = core_edge;
    while (!(page_active && page_writes == 127 && wr_valid === 1'b1) && core_edge - start_edge < PAGE_LIMIT_CYCLES)
      step_clk();
    if (!page_active || page_writes != 127) begin
      fail("page end: the page never presented its last write");
      write_hold = 0;
      return;
    end
    held_edge = core_edge;
    write_release_edge = held_edge + WRITE_RELEASE_DELAY;
    planned_edge = write_release_edge + 1;
    origin_ps = edge_time_ps(planned_edge);
    done_before = done_count;

    if (reference) begin
      wait_page_done();
      if (page_final_write_edge != planned_edge)
        fail($sformatf("bench: last write taken at edge %0d, planned %0d", page_final_write_edge, planned_edge));
      span = int'(completion_taken_edge - planned_edge);
      $display("reference page end: remap presented %0d and taken %0d cycles after the last write, completion presented %0d and taken %0d",
               remap_present_edge - planned_edge, remap_taken_edge - planned_edge,
               completion_present_edge - planned_edge, completion_taken_edge - planned_edge);
      write_hold = 0;
      return;
    end

    assert_ps = origin_ps + slot * CLK_PERIOD_PS + slot_offset_ps;
    fork
      apply_reset(kind, assert_ps);
    join_none
    wait_until_ps(assert_ps + 1);
    first = ahb_enqueue(0, REG_PAGES_DONE, '0, first_access_not_before(kind, assert_ps));
    ahb_wait(first);
    if (core_reset(kind))
      while (rst_n !== 1'b1 || core_release_edges <= RELEASE_LOW_EDGES)
        @(posedge clk);
    write_hold = 0;
    check_reset_lengths(kind, assert_ps);
    record_slot(WINDOW_PAGE, slot, origin_ps, assert_ps);
    check_first_access(kind, first, "PAGES_DONE read");

    if (core_reset(kind)) begin
      longint last_write = page_final_write_edge;

      // The ports were up for the remap bound after the last write
      if (last_write >= 0 && last_write != planned_edge)
        fail($sformatf("bench: last write taken at edge %0d, planned %0d", last_write, planned_edge));
      if (last_write >= 0 && last_write + REMAP_BOUND < clear_edge &&
          (remap_present_edge < 0 || remap_present_edge > last_write + REMAP_BOUND))
        fail($sformatf("no remap within %0d cycles of the last write, ports cleared %0d cycles after it", REMAP_BOUND, clear_edge - last_write));
      if (last_write < 0 || last_write >= clear_edge)
        outcome = "last write not taken";
      else if (remap_present_edge < 0 || remap_present_edge >= clear_edge)
        outcome = $sformatf("last write taken, ports cleared %0d cycles later before the remap", clear_edge - last_write);
      else if (remap_taken_edge < 0 || remap_taken_edge >= clear_edge)
        outcome = $sformatf("remap presented, ports cleared %0d cycles after the last write", clear_edge - last_write);
      else if (completion_taken_edge < 0 || completion_taken_edge >= clear_edge)
        outcome = $sformatf("remap taken, completion lost, ports cleared %0d cycles after the last write", clear_edge - last_write);
      else
        outcome = $sformatf("page completed, ports cleared %0d cycles after the last write", clear_edge - last_write);
      if (result_data[first] != 0)
        fail($sformatf("PAGES_DONE reads %0d after a core reset", result_data[first]));
      check_reset_state(REG_PAGES_DONE);
      program_engine(base_a[31:0]);
      if (page_lost)
        send_page(lost_index);
    end else begin

      // The core runs on through hreset_n
      wait_page_done();
      if (page_final_write_edge != planned_edge)
        fail($sformatf("last write taken at edge %0d, planned %0d, with only hreset_n asserted", page_final_write_edge, planned_edge));
      if (completion_taken_edge < 0)
        fail("page not completed through hreset_n");
      outcome = $sformatf("remap presented %0d cycles after the last write, completion taken %0d", remap_present_edge - planned_edge,
                          completion_taken_edge - planned_edge);
      if (result_data[first] != done_before && result_data[first] != done_before + 1)
        fail($sformatf("PAGES_DONE reads %0d in the first cycle after hreset_n, expected %0d or %0d", result_data[first], done_before, done_before + 1));
      expect_read(REG_PAGES_DONE, done_count, '1, "PAGES_DONE through hreset_n");
      expect_read(REG_CONTROL, 32'h1, 32'h1, "CONTROL through hreset_n");
      expect_read(REG_REGION_BASE_LO, base_lo, '1, "REGION_BASE_LO through hreset_n");
      expect_read(REG_REGION_BASE_HI, {20'h0, base_hi}, 32'hFFF, "REGION_BASE_HI through hreset_n");
    end

    // A later page completes and its slot comes out of the reclaim queue
    wait_page_done();
    run_page();
    wait_core(30);
    expect_read(REG_PAGES_DONE, done_count, '1, "PAGES_DONE after the next page");
    expect_read(REG_RECLAIM_STATUS, reclaim_model.size(), 32'h7F, "RECLAIM_STATUS after the next page");
    while (reclaim_model.size() > 0)
      pop_expected();
    finish_case($sformatf("%s page end clk cycle %0d", reset_name, slot), errors_before);
    $display("  %s", outcome);
  endtask

  // Sweep one window over every clk cycle, with margins on both sides
  task automatic sweep(int window);
    int span;
    int first_slot;
    int last_slot;
    int need_first;
    int need_last;
    int dummy;
    int covered = 0;
    int errors_before = error_count;
    int cases_before = cases;
    int failed_before = failed_cases;

    if (window == WINDOW_PAGE)
      page_case(reset_kind, 0, 1, span);
    else
      bridge_case(reset_kind, window, 0, 1, span);
    if (window == WINDOW_PAGE) begin
      first_slot = -PAGE_BEFORE;
      last_slot = span + PAGE_AFTER;
      need_first = 0;
      need_last = span;
    end else begin
      first_slot = -BRIDGE_BEFORE;
      last_slot = span - 1 + BRIDGE_AFTER;
      need_first = -1;
      need_last = span - 1;
    end
    if (span <= 0 || last_slot + PAGE_BEFORE >= MAX_SLOTS) begin
      fail($sformatf("bench: %s window of %0d clk cycles cannot be swept", window_text[window], span));
      return;
    end
    $display("sweep %s %s: clk cycles %0d to %0d, the window is %0d to %0d", reset_name, window_text[window],
             first_slot, last_slot, need_first, need_last);

    for (int slot = first_slot; slot <= last_slot; slot++) begin
      if (slot == drop_slot) begin
        $display("bench fault injected: clk cycle %0d of the %s window left out", slot, window_text[window]);
        continue;
      end
      if (window == WINDOW_PAGE)
        page_case(reset_kind, slot, 0, dummy);
      else
        bridge_case(reset_kind, window, slot, 0, dummy);
      if (error_count - errors_before >= CASE_ERROR_LIMIT)
        break;
    end

    // Every clk cycle of the window must have had its case
    for (int slot = need_first; slot <= need_last; slot++)
      if (slot_hits[window][slot + PAGE_BEFORE] == 0)
        fail($sformatf("clk cycle %0d of the %s window was never swept", slot, window_text[window]));
      else
        covered++;
    $display("SWEEP %s %s: %0d cases, %0d failed, %0d of %0d window cycles covered", reset_name, window_text[window],
             cases - cases_before, failed_cases - failed_before, covered, need_last - need_first + 1);
  endtask

  // Main

  initial begin
    longint unsigned base;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("reset=%s", reset_name));
    void'($value$plusargs("window=%s", window_name));
    void'($value$plusargs("drop_slot=%d", drop_slot));
    random_seed(seed);
    frame_salt = random_next();
    slot_offset_ps = 100 + (longint'(seed) * 211) % 600;
    void'($value$plusargs("slot_offset_ps=%d", slot_offset_ps));
    case (reset_name)
      "rst_n":    reset_kind = RESET_CORE;
      "hreset_n": reset_kind = RESET_AHB;
      "both":     reset_kind = RESET_BOTH;
      default:    fail($sformatf("unknown reset %s", reset_name));
    endcase
    $display("reset sweep %s over the %s, seed %0d: clk %0d ps, hclk %0d ps from %0d ps, reset %0d ps into each clk cycle",
             reset_name, window_name, seed, CLK_PERIOD_PS, HCLK_PERIOD_PS, hclk_start_ps, slot_offset_ps);

    // Load the small set and map the region at both bases
    $readmemh("tests/cases/small/commands.hex", command_words);
    $readmemh("tests/cases/small/region.hex", region_words);
    $readmemh("tests/cases/small/pages.hex", page_words);
    command_count = 0;
    while (command_count < MAX_COMMANDS && command_words[command_count] !== '1 && !$isunknown(command_words[command_count]))
      command_count++;
    for (int i = 0; i < command_count; i++)
      if (command_status(i) == STATUS_OK)
        clean_commands.push_back(i);
    if (clean_commands.size() < 2) begin
      fail($sformatf("the small set has %0d clean commands, two are needed", clean_commands.size()));
      $display("RESET SWEEP FAIL");
      $finish;
    end
    base = {random_next(), random_next()};
    base_a = base & ADDRESS_MASK & ~64'h3F & ~64'h0100_0000;
    base_b = base_a | 64'h0100_0000;
    memory_alias.delete();
    memory_alias.push_back(base_a);
    memory_alias.push_back(base_b);

    // Both resets at their minimum length from power-up
    rst_n = 0;
    hreset_n = 0;
    hreset_release_ps = BOTH_RESET_PS;
    #(real'(BOTH_RESET_PS) / 1000.0);
    rst_n = 1;
    wait (hreset_n === 1'b1);
    while (core_release_edges <= RELEASE_LOW_EDGES)
      @(posedge clk);
    power_up_done = 1;
    expect_read(REG_ID, ID_VALUE, '1, "ID after power-up");
    check_reset_state(8'hFF);
    program_engine(base_a[31:0]);
    core_after_reset_idle = 0;

    fork
      begin
        case (window_name)
          "bridge": begin
            sweep(WINDOW_WRITE);
            sweep(WINDOW_POP);
          end
          "page":  sweep(WINDOW_PAGE);
          default: fail($sformatf("unknown window %s", window_name));
        endcase
      end
      begin
        #(2.0e6);
        fail("watchdog: the sweep did not finish within 2 ms of simulated time");
      end
    join_any
    disable fork;

    if (core_reset(reset_kind))
      $display("rst_n sampled low at %0d to %0d clk edges", core_edges_min, core_edges_max);
    if (ahb_reset(reset_kind))
      $display("hreset_n low for %0.3f to %0.3f ns", real'(ahb_length_min) / 1000.0, real'(ahb_length_max) / 1000.0);
    $display("first access after the reset in its first hclk cycle %0d times, later %0d times", first_cycle_accesses, later_accesses);
    $display("CASES %0d swept, %0d failed, %0d pages completed, %0d core resets", cases, failed_cases, pages_completed, core_resets);
    if (error_count > 0) begin
      $display("%0d errors", error_count);
      $display("RESET SWEEP FAIL");
    end else begin
      $display("RESET SWEEP PASS");
    end
    $finish;
  end

endmodule
