// Fetch unit testbench

`timescale 1ns/1ps

module ppe_fetch_tb;

  parameter int LANES = 4;
  parameter int INPUT_WORDS = 64;

  localparam int CYCLE_LIMIT = 400000;
  localparam int BUFFER_WORDS = INPUT_WORDS;
  localparam int CREDITS = INPUT_WORDS / 4 + 2;
  localparam int SLOTS = 1024;

  logic clk = 1'b0;
  logic reset = 1'b1;
  logic port_reset = 1'b1;

  always #0.5 clk = !clk;

  // device under test
  logic                   rd_req_valid;
  logic [43:5]            rd_req_addr;
  logic                   rd_req_len;
  logic [2:0]             rd_req_tag;
  logic                   rd_req_ready;
  logic                   rd_rsp_valid;
  logic [255:0]           rd_rsp_data;
  logic [2:0]             rd_rsp_tag;
  logic                   rd_rsp_last;
  logic                   rd_rsp_error;
  logic                   rd_rsp_ready;
  logic                   dispatch_valid;
  logic [2:0]             dispatch_lane;
  logic [2:0]             dispatch_page;
  logic [1:0]             dispatch_chunk;
  logic [43:0]            dispatch_address;
  logic [12:0]            dispatch_length;
  logic                   dispatch_raw;
  logic [LANES-1:0]       dispatch_ready;
  logic [LANES-1:0]       chunk_valid;
  logic [LANES-1:0][2:0]  chunk_page;
  logic [LANES-1:0][1:0]  chunk_index;
  logic [LANES-1:0][12:0] chunk_length;
  logic [LANES-1:0][4:0]  chunk_skip;
  logic [LANES-1:0]       chunk_raw;
  logic [LANES-1:0]       chunk_room;
  logic [LANES-1:0]       in_write;
  logic [LANES-1:0][63:0] in_data;
  logic [LANES-1:0]       in_release;
  logic                   read_error_valid;
  logic [2:0]             read_error_page;

  ppe_fetch #(
    .LANES       (LANES),
    .INPUT_WORDS (INPUT_WORDS)
  ) dut (
    .clk              (clk),
    .reset            (reset),
    .port_reset       (port_reset),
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
    .dispatch_valid   (dispatch_valid),
    .dispatch_lane    (dispatch_lane),
    .dispatch_page    (dispatch_page),
    .dispatch_chunk   (dispatch_chunk),
    .dispatch_address (dispatch_address),
    .dispatch_length  (dispatch_length),
    .dispatch_raw     (dispatch_raw),
    .dispatch_ready   (dispatch_ready),
    .chunk_valid      (chunk_valid),
    .chunk_page       (chunk_page),
    .chunk_index      (chunk_index),
    .chunk_length     (chunk_length),
    .chunk_skip       (chunk_skip),
    .chunk_raw        (chunk_raw),
    .chunk_room       (chunk_room),
    .in_write         (in_write),
    .in_data          (in_data),
    .in_release       (in_release),
    .read_error_valid (read_error_valid),
    .read_error_page  (read_error_page)
  );

  // test settings
  int seed = 1;
  int chunk_total = 200;
  int latency = 64;
  int jitter = 16;
  int request_ready_percent = 100;
  int toggle_ready = 0;
  int consume_percent = 100;
  int error_percent = 0;
  int worst_order = 0;
  int in_order = 0;
  int raw_only = 0;
  int min_rate_percent = 0;
  int pacing = 0;

  int errors = 0;
  int cycle = 0;

  task automatic fail(string message);
    $display("ERROR at cycle %0d: %s", cycle, message);
    errors++;
  endtask

  // compressed memory contents
  function automatic logic [63:0] memory_word(logic [43:5] block, int word);
    logic [63:0] address;
    address = {20'd0, block, 5'd0} + 64'(8 * word);
    return {address[31:0] ^ 32'hA5A5_0F0F, address[31:0] * 32'h9E37_79B1};
  endfunction

  // chunks, in dispatch order
  typedef struct {
    logic [43:0] address;
    int          length;
    int          page;
    int          chunk;
    bit          raw;
    int          beats;
  } chunk_record;

  chunk_record chunks [SLOTS];
  int          dispatched = 0;

  task automatic make_chunks();
    logic [43:0] base;
    int kind;
    base = {8'h3, 36'($urandom)} & ~44'h3F;
    for (int k = 0; k < chunk_total; k++) begin
      chunk_record c;
      kind = $urandom_range(9, 0);
      c.raw = raw_only != 0 || kind == 0;
      if (c.raw) begin
        c.length = 1024;
      end else if (kind < 4) begin
        c.length = $urandom_range(64, 1);
      end else begin
        c.length = $urandom_range(1100, 65);
      end
      c.address = base + 44'($urandom_range(31, 0));
      c.page = (k / 4) % 8;
      c.chunk = k % 4;
      c.beats = (int'(c.address[4:0]) + c.length + 31) / 32;
      chunks[k] = c;
      base = (base + 44'(c.length) + 44'd40) & ~44'h7;
    end
  endtask

  // Lane models. Lane l takes chunks l, l + LANES, and so on, so each
  // counter below is a position in that sequence.
  int lane_dispatched [LANES];
  int lane_retired [LANES];
  int lane_written [LANES];
  int lane_consumed [LANES];
  int lane_released [LANES];
  int lane_release_due [LANES];
  int lane_beat_next [LANES];
  int lane_expect_index [LANES];
  int lane_expect_beat [LANES];
  int lane_request_index [LANES];
  int lane_request_beat [LANES];

  // Request pacing. With one lane fetching and rd_req_ready held high, a
  // request must reach the port in the first cycle that the lane may be
  // granted: 3 cycles after its dispatch and 4 after the release that
  // returns its credit (the chunk and credit counts are registered, then
  // the grant passes the request queue and the output register), and 4
  // cycles after its previous request.
  localparam int REQUEST_AFTER_DISPATCH = 3;
  localparam int REQUEST_AFTER_RELEASE = 4;
  localparam int GRANT_SPACING = 4;
  localparam int RELEASE_HISTORY = 2 * CREDITS;

  int lane_requests [LANES];
  int lane_request_cycle [LANES];
  int lane_release_cycles [LANES][RELEASE_HISTORY];
  int chunk_dispatch_cycle [SLOTS];
  int pacing_gap = 0;
  int quiet_cycles = 0;
  int paced_after_dispatch = 0;
  int paced_after_release = 0;
  int paced_after_spacing = 0;

  function automatic bit fetch_idle();
    for (int l = 0; l < LANES; l++) begin
      if (lane_request_index[l] != lane_dispatched[l]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic int lane_chunk(int l, int index);
    return index * LANES + l;
  endfunction

  // Compare a request with the first cycle its lane may be granted. Request
  // n of a lane needs release n - CREDITS when it exceeds the credits.
  task automatic check_pacing(int l, int chunk_number, bit chunk_start);
    int n;
    int earliest;
    int bound;
    string reason;
    n = lane_requests[l];
    earliest = 0;
    reason = "the four-cycle spacing";
    if (n > 0) begin
      earliest = lane_request_cycle[l] + GRANT_SPACING;
    end
    if (chunk_start) begin
      bound = chunk_dispatch_cycle[chunk_number] + REQUEST_AFTER_DISPATCH;
      if (bound > earliest) begin
        earliest = bound;
        reason = "its dispatch";
      end
    end
    if (n >= CREDITS) begin
      if (lane_released[l] <= n - CREDITS) begin
        fail($sformatf("lane %0d request %0d issued with no credit left", l, n));
      end else begin
        bound = lane_release_cycles[l][(n - CREDITS) % RELEASE_HISTORY] + REQUEST_AFTER_RELEASE;
        if (bound > earliest) begin
          earliest = bound;
          reason = "a credit release";
        end
      end
    end
    if (cycle != earliest) begin
      fail($sformatf("lane %0d request %0d at cycle %0d, first allowed cycle after %s is %0d",
                     l, n, cycle, reason, earliest));
    end
    case (reason)
      "its dispatch": paced_after_dispatch++;
      "a credit release": paced_after_release++;
      default: paced_after_spacing++;
    endcase
    lane_requests[l]++;
    lane_request_cycle[l] = cycle;
  endtask

  // memory model: outstanding requests in issue order
  typedef struct {
    logic [43:5] block;
    int          beats;
    int          tag;
    int          due;
    int          overtaken;
    int          chunk;
    int          first_beat;
  } request_record;

  request_record outstanding [$];
  int            active = -1;
  int            active_beat = 0;
  bit            presenting = 1'b0;
  int            previous_tag = -1;
  int            expected_errors [$];
  int            beats_returned = 0;
  int            first_beat_cycle = -1;
  int            last_beat_cycle = 0;
  int            ready_cycles = 0;
  int            requests_issued = 0;

  // Pick the next request to return, within the controller's order bound.
  // Starting a request overtakes every older one still waiting, so none of
  // those may have been overtaken twice already, and none may share its tag.
  function automatic int pick_request();
    int candidates [$];
    bit [7:0] blocked = '0;
    bit saturated = 1'b0;
    for (int i = 0; i < outstanding.size() && !saturated; i++) begin
      if (!blocked[outstanding[i].tag] && outstanding[i].due <= cycle) begin
        candidates.push_back(i);
      end
      blocked[outstanding[i].tag] = 1'b1;
      if (outstanding[i].overtaken >= 2) begin
        saturated = 1'b1;
      end
    end
    if (candidates.size() == 0) begin
      return -1;
    end
    if (in_order != 0) begin
      return candidates[0];
    end
    if (worst_order != 0) begin
      foreach (candidates[i]) begin
        if (outstanding[candidates[i]].tag == previous_tag) begin
          return candidates[i];
        end
      end
      return candidates[candidates.size() - 1];
    end
    return candidates[$urandom_range(candidates.size() - 1, 0)];
  endfunction

  // present one beat of the active request
  task automatic present_beat();
    request_record r;
    bit bad;
    r = outstanding[active];
    bad = $urandom_range(999, 0) < error_percent;
    rd_rsp_valid <= 1'b1;
    rd_rsp_tag <= 3'(r.tag);
    rd_rsp_last <= active_beat == r.beats - 1;
    rd_rsp_error <= bad;
    for (int w = 0; w < 4; w++) begin
      rd_rsp_data[64 * w +: 64] <= memory_word(r.block + 39'(active_beat), w);
    end
  endtask

  // dispatch model
  bit dispatch_busy = 1'b0;

  task automatic present_dispatch();
    chunk_record c;
    c = chunks[dispatched];
    dispatch_valid <= 1'b1;
    dispatch_lane <= 3'(dispatched % LANES);
    dispatch_page <= 3'(c.page);
    dispatch_chunk <= 2'(c.chunk);
    dispatch_address <= c.address;
    dispatch_length <= 13'(c.length);
    dispatch_raw <= c.raw;
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!reset) begin
      // read errors reported with the chunk's page
      if (read_error_valid) begin
        if (expected_errors.size() == 0) begin
          fail("unexpected read error report");
        end else begin
          int page;
          page = expected_errors.pop_front();
          if (int'(read_error_page) != page) begin
            fail($sformatf("read error for page %0d reported as page %0d", page, read_error_page));
          end
        end
      end

      // dispatch handshake and descriptors
      for (int l = 0; l < LANES; l++) begin
        if (chunk_valid[l]) begin
          chunk_record c;
          c = chunks[dispatched];
          if (!(dispatch_valid && dispatch_lane == 3'(l))) begin
            fail($sformatf("chunk_valid on lane %0d without its dispatch", l));
          end
          if (chunk_page[l] != 3'(c.page) || chunk_index[l] != 2'(c.chunk) || chunk_length[l] != 13'(c.length)
              || chunk_skip[l] != c.address[4:0] || chunk_raw[l] != c.raw) begin
            fail($sformatf("descriptor of chunk %0d wrong on lane %0d", dispatched, l));
          end
          if (!chunk_room[l]) begin
            fail($sformatf("chunk given to lane %0d without room", l));
          end
        end
      end
      if (dispatch_valid && dispatch_ready[dispatch_lane]) begin
        int l;
        l = int'(dispatch_lane);
        if (!chunk_valid[l]) begin
          fail("dispatch taken without chunk_valid");
        end
        chunk_dispatch_cycle[dispatched] = cycle;
        lane_dispatched[l]++;
        dispatched++;
        dispatch_valid <= 1'b0;
        dispatch_busy = 1'b0;
      end
      // In the pacing runs a chunk is dispatched only after every earlier
      // request has left, after a random gap, so that no other lane
      // competes and the lane starts in any phase.
      if (pacing != 0) begin
        quiet_cycles = (rd_req_valid || !fetch_idle()) ? 0 : quiet_cycles + 1;
        if (!dispatch_busy && dispatched < chunk_total && fetch_idle() && quiet_cycles > pacing_gap) begin
          present_dispatch();
          dispatch_busy = 1'b1;
          pacing_gap = $urandom_range(7, 0);
        end
      end else if (!dispatch_busy && dispatched < chunk_total && $urandom_range(3, 0) != 0) begin
        present_dispatch();
        dispatch_busy = 1'b1;
      end

      // read requests against the expected beat sequence of each lane
      if (rd_req_valid && rd_req_ready) begin
        request_record r;
        int l;
        l = int'(rd_req_tag);
        r.block = rd_req_addr;
        r.beats = rd_req_len ? 2 : 1;
        r.tag = l;
        r.due = cycle + latency + $urandom_range(jitter, 0);
        r.overtaken = 0;
        requests_issued++;
        if (l >= LANES || lane_request_index[l] >= lane_dispatched[l]) begin
          fail($sformatf("request with tag %0d and no chunk to fetch", l));
        end else begin
          chunk_record c;
          int remaining;
          c = chunks[lane_chunk(l, lane_request_index[l])];
          remaining = c.beats - lane_request_beat[l];
          r.chunk = lane_chunk(l, lane_request_index[l]);
          r.first_beat = lane_request_beat[l];
          if (rd_req_addr != c.address[43:5] + 39'(lane_request_beat[l])) begin
            fail($sformatf("lane %0d request for block %h, expected %h", l, rd_req_addr, c.address[43:5] + 39'(lane_request_beat[l])));
          end
          if (r.beats != 1) begin
            fail($sformatf("lane %0d request of %0d beats with %0d left", l, r.beats, remaining));
          end
          if (pacing != 0) begin
            check_pacing(l, lane_chunk(l, lane_request_index[l]), lane_request_beat[l] == 0);
          end
          lane_request_beat[l] += r.beats;
          if (lane_request_beat[l] >= c.beats) begin
            lane_request_index[l]++;
            lane_request_beat[l] = 0;
          end
        end
        outstanding.push_back(r);
      end
      if (toggle_ready != 0) begin
        rd_req_ready <= !rd_req_ready;
      end else begin
        rd_req_ready <= $urandom_range(99, 0) < request_ready_percent;
      end

      // read return, one beat a cycle, beats of a request back to back
      if (rd_rsp_ready) begin
        ready_cycles++;
      end
      if (rd_rsp_valid && rd_rsp_ready) begin
        request_record r;
        r = outstanding[active];
        if (rd_rsp_error) begin
          expected_errors.push_back(chunks[r.chunk].page);
        end
        beats_returned++;
        if (first_beat_cycle < 0) begin
          first_beat_cycle = cycle;
        end
        last_beat_cycle = cycle;
        active_beat++;
        if (active_beat == r.beats) begin
          previous_tag = r.tag;
          outstanding.delete(active);
          active = -1;
          active_beat = 0;
        end
        rd_rsp_valid <= 1'b0;
        presenting = 1'b0;
      end
      if (!presenting) begin
        if (active < 0) begin
          active = pick_request();
          for (int j = 0; j < active; j++) begin
            outstanding[j].overtaken++;
          end
        end
        if (active >= 0) begin
          present_beat();
          presenting = 1'b1;
        end
      end

      // lane input buffers
      for (int l = 0; l < LANES; l++) begin
        if (in_write[l]) begin
          if (lane_expect_index[l] >= lane_dispatched[l]) begin
            fail($sformatf("lane %0d written with no chunk", l));
          end else begin
            chunk_record c;
            int word;
            c = chunks[lane_chunk(l, lane_expect_index[l])];
            word = lane_written[l] % 4;
            if (in_data[l] != memory_word(c.address[43:5] + 39'(lane_expect_beat[l]), word)) begin
              fail($sformatf("lane %0d chunk %0d beat %0d word %0d data wrong", l, lane_chunk(l, lane_expect_index[l]), lane_expect_beat[l], word));
            end
            if (word == 3) begin
              lane_expect_beat[l]++;
              if (lane_expect_beat[l] == c.beats) begin
                lane_expect_index[l]++;
                lane_expect_beat[l] = 0;
              end
            end
          end
          lane_written[l]++;
          if (lane_written[l] - 4 * lane_released[l] > BUFFER_WORDS) begin
            fail($sformatf("lane %0d input buffer overrun", l));
          end
        end

        // consume words in order and release each beat once read
        in_release[l] <= 1'b0;
        if (lane_consumed[l] < lane_written[l] && $urandom_range(99, 0) < consume_percent) begin
          lane_consumed[l]++;
          if (lane_consumed[l] % 4 == 0) begin
            lane_release_due[l]++;
          end
        end
        if (lane_release_due[l] > 0) begin
          lane_release_due[l]--;
          lane_release_cycles[l][lane_released[l] % RELEASE_HISTORY] = cycle;
          lane_released[l]++;
          in_release[l] <= 1'b1;
          lane_beat_next[l]++;
          if (lane_retired[l] < lane_dispatched[l] && lane_beat_next[l] == chunks[lane_chunk(l, lane_retired[l])].beats) begin
            lane_retired[l]++;
            lane_beat_next[l] = 0;
          end
        end
        chunk_room[l] <= lane_dispatched[l] - lane_retired[l] < 2;
      end
    end
  end

  // control outputs are known from the first cycle after reset
  always @(posedge clk) begin
    if (!reset && $isunknown({rd_req_valid, rd_rsp_ready, dispatch_ready, chunk_valid, in_write, read_error_valid})) begin
      fail("control output unknown after reset");
    end
  end

  // a presented request stays unchanged until it is taken
  logic        stall_prior = 1'b0;
  logic [43:5] stall_addr;
  logic        stall_len;
  logic [2:0]  stall_tag;

  always @(posedge clk) begin
    if (!reset && stall_prior && !(rd_req_valid && rd_req_addr == stall_addr && rd_req_len == stall_len && rd_req_tag == stall_tag)) begin
      fail("request withdrawn or changed before it was taken");
    end
    stall_prior <= !reset && rd_req_valid && !rd_req_ready;
    stall_addr <= rd_req_addr;
    stall_len <= rd_req_len;
    stall_tag <= rd_req_tag;
  end

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("chunks=%d", chunk_total));
    void'($value$plusargs("latency=%d", latency));
    void'($value$plusargs("jitter=%d", jitter));
    void'($value$plusargs("request_ready=%d", request_ready_percent));
    void'($value$plusargs("toggle=%d", toggle_ready));
    void'($value$plusargs("consume=%d", consume_percent));
    void'($value$plusargs("errors=%d", error_percent));
    void'($value$plusargs("worst=%d", worst_order));
    void'($value$plusargs("in_order=%d", in_order));
    void'($value$plusargs("raw=%d", raw_only));
    void'($value$plusargs("min_rate=%d", min_rate_percent));
    void'($value$plusargs("pacing=%d", pacing));
    if (pacing != 0) begin
      request_ready_percent = 100;
      toggle_ready = 0;
    end
    void'($urandom(seed));
    $display("fetch test: lanes %0d, buffer words %0d, pacing %0d, chunks %0d, latency %0d+%0d, request ready %0d%%, consume %0d%%, errors %0d/1000, worst order %0d, seed %0d",
             LANES, INPUT_WORDS, pacing, chunk_total, latency, jitter, request_ready_percent, consume_percent, error_percent, worst_order, seed);
    make_chunks();

    dispatch_valid = 1'b0;
    dispatch_lane = 3'd0;
    dispatch_page = 3'd0;
    dispatch_chunk = 2'd0;
    dispatch_address = '0;
    dispatch_length = '0;
    dispatch_raw = 1'b0;
    rd_req_ready = 1'b0;
    rd_rsp_valid = 1'b0;
    rd_rsp_data = '0;
    rd_rsp_tag = 3'd0;
    rd_rsp_last = 1'b0;
    rd_rsp_error = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      chunk_room[l] = 1'b1;
      in_release[l] = 1'b0;
      lane_written[l] = 0;
      lane_consumed[l] = 0;
      lane_released[l] = 0;
      lane_release_due[l] = 0;
      lane_beat_next[l] = 0;
      lane_expect_beat[l] = 0;
      lane_request_beat[l] = 0;
      lane_requests[l] = 0;
      lane_request_cycle[l] = 0;
      lane_dispatched[l] = 0;
      lane_retired[l] = 0;
      lane_expect_index[l] = 0;
      lane_request_index[l] = 0;
    end

    repeat (4) @(posedge clk);
    reset <= 1'b0;
    port_reset <= 1'b0;

    while (cycle < CYCLE_LIMIT) begin
      bit done;
      @(posedge clk);
      done = dispatched == chunk_total && outstanding.size() == 0;
      for (int l = 0; l < LANES; l++) begin
        if (lane_retired[l] != lane_dispatched[l] || lane_consumed[l] != lane_written[l]) begin
          done = 1'b0;
        end
      end
      if (done) begin
        break;
      end
      if (cycle % 20000 == 0) begin
        $display("cycle %0d: %0d chunks dispatched, %0d beats returned", cycle, dispatched, beats_returned);
      end
    end

    repeat (4) @(posedge clk);
    if (cycle >= CYCLE_LIMIT) begin
      fail($sformatf("timeout with %0d of %0d chunks dispatched", dispatched, chunk_total));
    end
    if (expected_errors.size() != 0) begin
      fail($sformatf("%0d read errors not reported", expected_errors.size()));
    end
    begin
      int span;
      int rate;
      span = last_beat_cycle - first_beat_cycle + 1;
      rate = beats_returned * 100 / span;
      $display("%0d requests, %0d beats in %0d cycles, %0d%% of the read channel, ready %0d%% of cycles",
               requests_issued, beats_returned, span, rate, ready_cycles * 100 / cycle);
      // Each lane drains a quarter of the channel, so the floor scales
      // down below four lanes.
      if (rate * 4 < min_rate_percent * ((LANES < 4) ? LANES : 4)) begin
        fail($sformatf("read rate %0d%% under the floor of %0d%% at four lanes", rate, min_rate_percent));
      end
    end
    // report the pacing cases, and fail a run that missed one of them
    if (pacing != 0) begin
      $display("pacing: %0d requests at the first cycle allowed, %0d after a dispatch, %0d after a credit release, %0d at the four-cycle spacing",
               paced_after_dispatch + paced_after_release + paced_after_spacing,
               paced_after_dispatch, paced_after_release, paced_after_spacing);
      if (paced_after_dispatch == 0 || paced_after_spacing == 0) begin
        fail("pacing run met no request after a dispatch or at the spacing");
      end
      if (consume_percent < 100 && paced_after_release == 0) begin
        fail("pacing run with slow lanes met no request after a credit release");
      end
    end
    if (errors == 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL with %0d errors", errors);
      $error("fetch test failed");
    end
    $finish;
  end

endmodule
