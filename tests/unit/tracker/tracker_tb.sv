// Tracker unit testbench

`timescale 1ns / 1ps

module tracker_tb;

  localparam int LANES = 4;
  localparam int COMMANDS = 96;
  localparam int WATCHDOG = 400000;

  logic clk = 1'b0;
  logic reset = 1'b1;
  logic port_reset = 1'b1;

  always #0.5 clk = !clk;

  // Ports of the engine
  logic        cmd_valid;
  logic [31:0] cmd_host_page;
  logic [27:0] cmd_slot;
  logic [12:0] cmd_length;
  logic [47:0] cmd_chunk_offset;
  logic [3:0]  cmd_chunk_raw;
  logic        cmd_ready;
  logic        cpl_valid;
  logic [31:0] cpl_host_page;
  logic [1:0]  cpl_status;
  logic        cpl_ready;
  logic        remap_valid;
  logic [63:0] remap_data;
  logic        remap_ready;
  logic        free_valid;
  logic [31:0] free_frame;
  logic        free_ready;

  // Register side
  logic        enable;
  logic [43:6] region_base;
  logic [3:0]  pages_in_flight;
  logic [3:0]  frames_held;
  logic        completed_ok;
  logic        completed_failed;
  logic [1:0]  failed_status;
  logic [31:0] failed_host_page;
  logic [8:0]  free_count;
  logic        reclaim_pop;
  logic        reclaim_head_valid;
  logic [27:0] reclaim_head;
  logic [6:0]  reclaim_count;

  // Inner connections
  logic                 dispatch_valid;
  logic [2:0]           dispatch_lane;
  logic [2:0]           dispatch_page;
  logic [1:0]           dispatch_chunk;
  logic [43:0]          dispatch_address;
  logic [12:0]          dispatch_length;
  logic                 dispatch_raw;
  logic [LANES-1:0]     dispatch_ready;
  logic                 read_error_valid;
  logic [2:0]           read_error_page;
  logic                 write_accepted;
  logic [2:0]           write_accepted_page;
  logic [LANES-1:0]     chunk_done;
  logic [3*LANES-1:0]   chunk_done_page;
  logic [2*LANES-1:0]   chunk_done_chunk;
  logic [LANES-1:0]     chunk_done_error;
  logic [7:0]           write_pending;
  logic [8*32-1:0]      page_frame;
  logic [7:0]           page_start;
  logic [7:0]           page_release;
  logic                 frame_available;
  logic [31:0]          frame_head;
  logic                 frame_pop;
  logic                 frame_return;
  logic [31:0]          frame_return_value;
  logic                 reclaim_push;
  logic [27:0]          reclaim_push_slot;
  logic                 reclaim_room;

  ppe_tracker #(.LANES(LANES)) dut (.*);

  ppe_free_frames u_free_frames (
    .clk, .reset, .port_reset,
    .free_valid, .free_frame, .free_ready,
    .frame_available, .frame_head, .frame_pop,
    .frame_return, .frame_return_value, .frames_held,
    .free_count
  );

  ppe_reclaim u_reclaim (
    .clk, .reset,
    .reclaim_push, .reclaim_push_slot, .reclaim_room,
    .reclaim_pop, .reclaim_head_valid, .reclaim_head, .reclaim_count
  );

  // Test phases
  typedef enum int { MIXED, FAILING, REMAP_STALL, DONE } phase_t;
  phase_t phase = MIXED;
  int cycle = 0;
  int errors = 0;

  function automatic int chance(int percent);
    return ($urandom_range(99) < percent) ? 1 : 0;
  endfunction

  task automatic fail(string message);
    errors++;
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
  endtask

  // Command kinds and what each should complete with
  typedef enum int { KIND_OK, KIND_DECODE, KIND_READ, KIND_COMMAND } kind_t;

  typedef struct {
    logic [31:0] host_page;
    logic [27:0] slot;
    kind_t       kind;
    int          bad_chunk;
  } command_t;

  command_t sent [$];
  command_t expected_completion [$];
  command_t expected_remap [$];
  command_t expected_reclaim [$];
  command_t in_table [8];
  command_t taken [$];
  int commands_sent = 0;
  int completions = 0;
  int remaps = 0;
  int reclaims = 0;

  function automatic kind_t choose_kind();
    int pick;
    pick = $urandom_range(99);
    case (phase)
      FAILING: return (pick < 70) ? KIND_DECODE : (pick < 90 ? KIND_READ : KIND_COMMAND);
      REMAP_STALL: return (pick < 85) ? KIND_OK : KIND_DECODE;
      default: return (pick < 55) ? KIND_OK : (pick < 70 ? KIND_DECODE : (pick < 85 ? KIND_READ : KIND_COMMAND));
    endcase
  endfunction

  // Manager: commands
  task automatic drive_command();
    command_t command;
    logic [11:0] offsets [4];
    command.host_page = $urandom();
    command.slot = $urandom();
    command.kind = choose_kind();
    command.bad_chunk = $urandom_range(3);
    offsets[0] = 12'($urandom_range(40));
    for (int i = 1; i < 4; i++) begin
      offsets[i] = offsets[i-1] + 12'($urandom_range(300, 600));
    end
    cmd_host_page <= command.host_page;
    cmd_slot <= command.slot;
    cmd_chunk_raw <= 4'd0;
    cmd_length <= {1'b0, offsets[3]} + 13'($urandom_range(300, 600));
    // Break the offsets of a command-error command
    if (command.kind == KIND_COMMAND) begin
      offsets[2] = offsets[1];
    end
    cmd_chunk_offset <= {offsets[3], offsets[2], offsets[1], offsets[0]};
    cmd_valid <= 1'b1;
    sent.push_back(command);
  endtask

  always @(posedge clk) begin
    if (!reset) begin
      if (cmd_valid & cmd_ready) begin
        expected_completion.push_back(sent[$]);
        taken.push_back(sent[$]);
        commands_sent++;
        cmd_valid <= 1'b0;
      end else if (!cmd_valid & (commands_sent < COMMANDS) & chance(30)) begin
        drive_command();
      end
    end
  end

  // Manager: free frames, kept as full as the cache allows
  int next_frame = 1000;
  int frames_pushed = 0;
  // Frame states: 0 in the cache, 1 held by a page, 2 mapped
  int frame_state [int];

  always @(posedge clk) begin
    if (!reset) begin
      if (free_valid & free_ready) begin
        frame_state[free_frame] = 0;
        frames_pushed++;
        free_valid <= 1'b0;
      end
      if (!(free_valid & !free_ready) & chance(phase == FAILING ? 100 : 60)) begin
        free_valid <= 1'b1;
        free_frame <= next_frame;
        next_frame++;
      end
    end
  end

  // Manager: completions, remaps and reclaim pops
  always @(posedge clk) begin
    cpl_ready <= (phase == FAILING) ? chance(cycle % 2000 < 1200 ? 0 : 70) : chance(70);
    remap_ready <= (phase == REMAP_STALL) ? chance(10) : chance(60);
    reclaim_pop <= chance(5);
  end

  always @(posedge clk) begin
    if (!reset & cpl_valid & cpl_ready) begin
      command_t expected;
      logic [1:0] status;
      if (expected_completion.size() == 0) begin
        fail("completion without a command");
      end else begin
        expected = expected_completion.pop_front();
        case (expected.kind)
          KIND_OK: status = 2'd0;
          KIND_DECODE: status = 2'd1;
          KIND_COMMAND: status = 2'd2;
          default: status = 2'd3;
        endcase
        if (cpl_host_page != expected.host_page) fail($sformatf("completion out of order: host page %h, expected %h", cpl_host_page, expected.host_page));
        if (cpl_status != status) fail($sformatf("completion status %0d, expected %0d", cpl_status, status));
        if (expected.kind == KIND_OK) begin
          if (remaps_done.size() == 0 || remaps_done[0] != expected.host_page) fail("completion of a clean page before its remap");
          else void'(remaps_done.pop_front());
        end
        completions++;
      end
    end
  end

  // Fetch and lanes: chunk queues, words at random rates
  typedef struct {
    int page;
    int chunk;
    int words;
    int fail_at;
    bit read_error;
  } chunk_t;

  chunk_t lane_queue [LANES][$];
  int lane_words [LANES];
  int error_reported [LANES];

  always @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      dispatch_ready[l] <= !reset & (lane_queue[l].size() < 2) & chance(70);
    end
    if (!reset & dispatch_valid & dispatch_ready[dispatch_lane]) begin
      chunk_t chunk;
      command_t command;
      command = in_table[dispatch_page];
      chunk.page = dispatch_page;
      chunk.chunk = dispatch_chunk;
      chunk.words = 0;
      chunk.fail_at = (command.kind == KIND_DECODE & command.bad_chunk == dispatch_chunk) ? $urandom_range(0, 31) : -1;
      chunk.read_error = command.kind == KIND_READ & command.bad_chunk == dispatch_chunk;
      if (int'(dispatch_lane) != int'(dispatch_chunk)) fail("chunk sent to the wrong lane");
      lane_queue[dispatch_lane].push_back(chunk);
    end
  end

  // Write unit stand-in: packing buffers, final-write hold, write port
  typedef struct {
    int page;
    bit final_write;
    int chunk;
    int index;
  } buffer_t;

  buffer_t packing [LANES][$];
  int filled [8];
  int priority_lane = 0;
  logic        wr_valid = 1'b0;
  logic        wr_ready;
  buffer_t     wr_buffer;
  logic [31:0] wr_frame;
  logic        accepted_pulse = 1'b0;
  int          accepted_pulse_page;
  logic [LANES-1:0] done_pulse = '0;
  int pin_accepted [8];
  int last_write_cycle [8];

  always @(posedge clk) begin
    wr_ready <= (phase == MIXED & cycle % 3000 > 2700) ? 1'b0 : chance(75);
  end

  always @(posedge clk) begin
    if (reset) begin
      for (int p = 0; p < 8; p++) filled[p] = 0;
    end
    for (int p = 0; p < 8; p++) begin
      if (page_start[p]) begin
        filled[p] = 0;
        pin_accepted[p] = 0;
      end
    end

    // Accepted writes, pulse one cycle later
    accepted_pulse <= 1'b0;
    if (wr_valid & wr_ready) begin
      int p;
      p = wr_buffer.page;
      if (!in_use_page(p)) fail("write for a page not in flight");
      if (page_frame[32*p +: 32] != wr_frame) fail("write frame changed under the page");
      if (!frame_state.exists(wr_frame) || frame_state[wr_frame] != 1) fail("write to a frame that the page does not hold");
      pin_accepted[p]++;
      last_write_cycle[p] = cycle;
      accepted_pulse <= 1'b1;
      accepted_pulse_page <= p;
    end

    // Output register
    if (!wr_valid | wr_ready) begin
      wr_valid <= 1'b0;
      for (int k = 0; k < LANES; k++) begin
        int l;
        l = (priority_lane + k) % LANES;
        if (!wr_valid_next_set && packing[l].size() > 0) begin
          if (!packing[l][0].final_write | page_release[packing[l][0].page]) begin
            wr_buffer <= packing[l][0];
            wr_frame <= page_frame[32*packing[l][0].page +: 32];
            wr_valid <= 1'b1;
            void'(packing[l].pop_front());
            priority_lane = (l + 1) % LANES;
            wr_valid_next_set = 1'b1;
          end
        end
      end
      wr_valid_next_set = 1'b0;
    end

    // Lanes pack words and end chunks
    done_pulse <= '0;
    read_error_valid <= 1'b0;
    for (int l = 0; l < LANES; l++) begin
      if (lane_queue[l].size() > 0 & chance(80)) begin
        chunk_t chunk;
        chunk = lane_queue[l][0];
        if (chunk.read_error & chunk.words == 4 & !read_error_valid_set) begin
          read_error_valid <= 1'b1;
          read_error_page <= 3'(chunk.page);
          read_error_valid_set = 1'b1;
        end
        if (chunk.words == 32 | chunk.words == chunk.fail_at) begin
          done_pulse[l] <= 1'b1;
          chunk_done_page[3*l +: 3] <= 3'(chunk.page);
          chunk_done_chunk[2*l +: 2] <= 2'(chunk.chunk);
          chunk_done_error[l] <= chunk.words == chunk.fail_at;
          void'(lane_queue[l].pop_front());
        end else if (packing[l].size() < 2) begin
          buffer_t buffer;
          filled[chunk.page]++;
          buffer.page = chunk.page;
          buffer.chunk = chunk.chunk;
          buffer.index = chunk.words;
          buffer.final_write = filled[chunk.page] == 128;
          packing[l].push_back(buffer);
          lane_queue[l][0].words++;
        end
      end
    end
    read_error_valid_set = 1'b0;
  end

  bit wr_valid_next_set = 1'b0;
  bit read_error_valid_set = 1'b0;

  assign chunk_done = done_pulse;
  assign write_accepted = accepted_pulse;
  assign write_accepted_page = 3'(accepted_pulse_page);

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      write_pending[p] = (wr_valid & wr_buffer.page == p) | (accepted_pulse & accepted_pulse_page == p);
      for (int l = 0; l < LANES; l++) begin
        foreach (packing[l][i]) begin
          if (packing[l][i].page == p) write_pending[p] = 1'b1;
        end
      end
    end
  end

  // Page table as the bench sees it, from allocation to retirement
  bit page_busy [8];
  int allocation_tail = 0;

  function automatic bit in_use_page(int p);
    return page_busy[p];
  endfunction

  always @(posedge clk) begin
    if (!reset & frame_pop) begin
      if (!frame_state.exists(frame_head)) fail("pop of a frame never pushed");
      else if (frame_state[frame_head] != 0) fail("frame given twice");
      frame_state[frame_head] = 1;
    end
    if (!reset & frame_return) begin
      if (!frame_state.exists(frame_return_value) || frame_state[frame_return_value] != 1) fail("return of a frame not held");
      frame_state[frame_return_value] = 0;
    end
    for (int p = 0; p < 8; p++) begin
      if (page_start[p]) begin
        if (page_busy[p]) fail("page entry reused while in flight");
        page_busy[p] = 1'b1;
        in_table[p] = taken.pop_front();
      end
    end
  end

  // Remap checks: after 128 accepted writes, within 4 cycles, in order
  logic [31:0] remaps_done [$];

  always @(posedge clk) begin
    if (!reset & remap_valid & !remap_seen) begin
      int p;
      p = -1;
      for (int q = 0; q < 8; q++) begin
        if (page_busy[q] && page_frame[32*q +: 32] == remap_data[31:0] && in_table[q].host_page == remap_data[63:32]) p = q;
      end
      if (p < 0) fail("remap for no page in flight");
      else begin
        if (pin_accepted[p] != 128) fail($sformatf("remap after %0d accepted writes", pin_accepted[p]));
        if (cycle - last_write_cycle[p] > slowest_remap) slowest_remap = cycle - last_write_cycle[p];
        if (cycle - last_write_cycle[p] > 4) fail($sformatf("remap %0d cycles after the last write", cycle - last_write_cycle[p]));
        if (expected_remap_order(remap_data[63:32])) fail("remap out of command order");
        frame_state[remap_data[31:0]] = 2;
        expected_reclaim.push_back(in_table[p]);
      end
      remap_seen = 1'b1;
    end
    if (remap_valid & remap_ready) begin
      remaps_done.push_back(remap_data[63:32]);
      remaps++;
      remap_seen = 1'b0;
    end
  end

  bit remap_seen = 1'b0;

  // A remap is in order when no earlier clean command in flight lacks one
  function automatic bit expected_remap_order(logic [31:0] host_page);
    foreach (expected_completion[i]) begin
      if (expected_completion[i].host_page == host_page) return 1'b0;
      if (expected_completion[i].kind == KIND_OK) begin
        bit found;
        found = 1'b0;
        foreach (remaps_done[j]) if (remaps_done[j] == expected_completion[i].host_page) found = 1'b1;
        if (!found) return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Retirement, seen as a new completion, frees the bench's entry
  bit cpl_seen = 1'b0;

  always @(posedge clk) begin
    if (!reset & cpl_valid & !cpl_seen) begin
      for (int p = 0; p < 8; p++) begin
        if (page_busy[p] && in_table[p].host_page == cpl_host_page) begin
          page_busy[p] = 1'b0;
          break;
        end
      end
      cpl_seen = 1'b1;
    end
    if (cpl_valid & cpl_ready) begin
      cpl_seen = 1'b0;
    end
  end

  // Reclaim pops in order of clean completions
  always @(posedge clk) begin
    if (!reset & reclaim_pop & reclaim_head_valid) begin
      if (expected_reclaim.size() == 0) fail("reclaim of no clean page");
      else begin
        command_t expected;
        expected = expected_reclaim.pop_front();
        if (reclaim_head != expected.slot) fail($sformatf("reclaim slot %h, expected %h", reclaim_head, expected.slot));
      end
      reclaims++;
    end
  end

  // Port rules and what the run reached
  int most_in_flight = 0;
  int most_committed = 0;
  int slowest_remap = 0;

  always @(posedge clk) begin
    if (pages_in_flight > most_in_flight) most_in_flight = pages_in_flight;
    if (free_count + frames_held > most_committed) most_committed = free_count + frames_held;
    if (reset & (cmd_ready | free_ready | cpl_valid | remap_valid)) fail("port active in reset");
    if (free_count + frames_held > 256) fail("more frames than the cache holds");
  end

  // Phases and the end of the run
  initial begin
    cmd_valid = 1'b0;
    free_valid = 1'b0;
    enable = 1'b1;
    region_base = 38'h12_3456;
    $display("tracker_tb: reset");
    repeat (20) @(posedge clk);
    reset <= 1'b0;
    port_reset <= 1'b0;
    $display("tracker_tb: mixed commands");
    wait (commands_sent == COMMANDS / 3);
    phase = FAILING;
    $display("tracker_tb: failing commands with the cache kept full");
    wait (commands_sent == 2 * COMMANDS / 3);
    phase = REMAP_STALL;
    $display("tracker_tb: remap port stalls");
    wait (completions == COMMANDS);
    phase = DONE;
    repeat (2000) @(posedge clk);
    if (remaps == 0 | reclaims == 0) fail("run ended without remaps or reclaims");
    if (most_in_flight != 8) fail("the page table never filled");
    if (most_committed != 256) fail("the free-frame cache never filled");
    $display("tracker_tb: at most %0d pages in flight, %0d frames committed, remap %0d cycles after the last write",
             most_in_flight, most_committed, slowest_remap);
    if (pages_in_flight != 0 | frames_held != 0) fail("pages left in flight");
    $display("tracker_tb: %0d commands, %0d remaps, %0d reclaims, %0d frames pushed, %0d cycles",
             completions, remaps, reclaims, frames_pushed, cycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle == WATCHDOG) begin
      $display("BENCH FAIL: watchdog after %0d cycles, %0d completions", cycle, completions);
      $finish;
    end
  end

endmodule
