// Write assembler unit testbench

`timescale 1ns/1ps

module ppe_write_tb;

  parameter int LANES = 4;

  localparam int ENTRIES = 8;
  localparam int CYCLE_LIMIT = 400000;

  logic clk = 1'b0;
  logic reset = 1'b1;
  logic port_reset = 1'b1;

  always #0.5 clk = !clk;

  // device under test
  logic                   wr_valid;
  logic [43:5]            wr_addr;
  logic [255:0]           wr_data;
  logic                   wr_ready;
  logic [LANES-1:0]       out_valid;
  logic [LANES-1:0]       out_ready;
  logic [LANES-1:0]       out_has_data;
  logic [LANES-1:0][63:0] out_data;
  logic [LANES-1:0][6:0]  out_word;
  logic [LANES-1:0][2:0]  out_page;
  logic [LANES-1:0][1:0]  out_chunk;
  logic [LANES-1:0]       out_end;
  logic [LANES-1:0]       out_error;
  logic                   write_accepted;
  logic [2:0]             write_accepted_page;
  logic [LANES-1:0]       chunk_done;
  logic [LANES-1:0][2:0]  chunk_done_page;
  logic [LANES-1:0][1:0]  chunk_done_chunk;
  logic [LANES-1:0]       chunk_done_error;
  logic [7:0]             write_pending;
  logic [7:0][31:0]       page_frame;
  logic [7:0]             page_start;
  logic [7:0]             page_release;

  ppe_write #(
    .LANES (LANES)
  ) dut (
    .clk                 (clk),
    .reset               (reset),
    .port_reset          (port_reset),
    .scan_en             (1'b0),
    .wr_valid            (wr_valid),
    .wr_addr             (wr_addr),
    .wr_data             (wr_data),
    .wr_ready            (wr_ready),
    .out_valid           (out_valid),
    .out_ready           (out_ready),
    .out_has_data        (out_has_data),
    .out_data            (out_data),
    .out_word            (out_word),
    .out_page            (out_page),
    .out_chunk           (out_chunk),
    .out_end             (out_end),
    .out_error           (out_error),
    .write_accepted      (write_accepted),
    .write_accepted_page (write_accepted_page),
    .chunk_done          (chunk_done),
    .chunk_done_page     (chunk_done_page),
    .chunk_done_chunk    (chunk_done_chunk),
    .chunk_done_error    (chunk_done_error),
    .write_pending       (write_pending),
    .page_frame          (page_frame),
    .page_start          (page_start),
    .page_release        (page_release)
  );

  // test settings
  int seed = 1;
  int page_total = 64;
  int ready_percent = 100;
  int lane_percent = 100;
  int fail_percent = 0;
  int release_delay = 0;
  int toggle_ready = 0;
  int min_rate_percent = 0;

  int errors = 0;
  int cycle = 0;

  function automatic logic [63:0] word_value(int page, int chunk, int word);
    logic [31:0] mix;
    mix = 32'(page) * 32'h9E3779B1 + 32'(chunk) * 32'h85EBCA77 + 32'(word) * 32'hC2B2AE3D;
    return {16'(page), 6'(chunk), 10'(word), mix};
  endfunction

  task automatic fail(string message);
    $display("ERROR at cycle %0d: %s", cycle, message);
    errors++;
  endtask

  // page bookkeeping, by page sequence number
  int          page_entry_sequence [ENTRIES];
  int          next_allocate = 0;
  int          oldest = 0;
  logic [31:0] frame_of [int];
  int          page_of_frame [logic [31:0]];
  int          chunks_done [int];
  bit          page_failed [int];
  int          accepted [int];
  int          expected_writes [int];
  bit          written [int][128];
  int          release_cycle [int];
  int          oldest_since = 0;

  // lane models
  typedef struct {
    int page;
    int chunk;
    int words;
    bit fail;
    bit separate_end;
  } chunk_job;

  localparam int JOB_SLOTS = 256;

  chunk_job lane_jobs [LANES][JOB_SLOTS];
  int       lane_head [LANES];
  int       lane_tail [LANES];
  int       lane_position [LANES];
  int       chunk_sequence = 0;

  // present the next item of a lane's current chunk
  task automatic present(int l);
    chunk_job job;
    int position;
    job = lane_jobs[l][lane_head[l] % JOB_SLOTS];
    position = lane_position[l];
    out_valid[l] <= 1'b1;
    out_page[l] <= 3'(job.page % ENTRIES);
    out_chunk[l] <= 2'(job.chunk);
    out_error[l] <= 1'b0;
    out_has_data[l] <= 1'b1;
    out_end[l] <= 1'b0;
    out_word[l] <= 7'(position);
    out_data[l] <= word_value(job.page, job.chunk, position);
    if (position == job.words) begin
      out_has_data[l] <= 1'b0;
      out_end[l] <= 1'b1;
      out_error[l] <= job.fail;
      out_data[l] <= 64'hDEAD_DEAD_DEAD_DEAD;
    end else if (!job.fail && !job.separate_end && position == 127) begin
      out_end[l] <= 1'b1;
    end
  endtask

  // items per chunk, counting a separate end item
  function automatic int items_of(chunk_job job);
    if (job.fail || job.separate_end) begin
      return job.words + 1;
    end
    return job.words;
  endfunction

  // allocate a page: frame, start pulse, and its chunks to the lanes
  task automatic allocate();
    int entry;
    logic [31:0] frame;
    chunk_job job;
    bit fails;
    entry = next_allocate % ENTRIES;
    frame = {$urandom_range(16'hFFFF, 0) , 16'(next_allocate)};
    frame_of[next_allocate] = frame;
    page_of_frame[frame] = next_allocate;
    page_entry_sequence[entry] = next_allocate;
    chunks_done[next_allocate] = 0;
    page_failed[next_allocate] = 1'b0;
    accepted[next_allocate] = 0;
    expected_writes[next_allocate] = 0;
    release_cycle[next_allocate] = -1;
    for (int w = 0; w < 128; w++) begin
      written[next_allocate][w] = 1'b0;
    end
    page_frame[entry] <= frame;
    page_start[entry] <= 1'b1;
    page_release[entry] <= 1'b0;
    fails = ($urandom_range(99, 0) < fail_percent);
    for (int c = 0; c < 4; c++) begin
      job.page = next_allocate;
      job.chunk = c;
      job.fail = fails && ($urandom_range(1, 0) == 1 || c == 3);
      job.words = job.fail ? $urandom_range(127, 0) : 128;
      job.separate_end = !job.fail && ($urandom_range(1, 0) == 1);
      expected_writes[next_allocate] += job.words / 4;
      lane_jobs[chunk_sequence % LANES][lane_tail[chunk_sequence % LANES] % JOB_SLOTS] = job;
      lane_tail[chunk_sequence % LANES]++;
      chunk_sequence++;
    end
    next_allocate++;
  endtask

  // write port checks
  bit          handshake_prior = 1'b0;
  int          handshake_page = 0;
  int          writes_total = 0;
  int          first_write_cycle = -1;
  int          last_write_cycle = 0;
  int          accept_delay_max = 0;

  task automatic check_write();
    int page;
    int chunk;
    int group;
    logic [255:0] expected;
    logic [31:0] frame;
    frame = wr_addr[43:12];
    chunk = int'(wr_addr[11:10]);
    group = int'(wr_addr[9:5]);
    if (!page_of_frame.exists(frame)) begin
      fail($sformatf("write to unknown frame %h", frame));
      return;
    end
    page = page_of_frame[frame];
    if (page < oldest) begin
      fail($sformatf("write to frame of retired page %0d", page));
      return;
    end
    for (int w = 0; w < 4; w++) begin
      expected[64 * w +: 64] = word_value(page, chunk, 4 * group + w);
    end
    if (wr_data != expected) begin
      fail($sformatf("page %0d chunk %0d group %0d data mismatch", page, chunk, group));
    end
    if (written[page][32 * chunk + group]) begin
      fail($sformatf("page %0d chunk %0d group %0d written twice", page, chunk, group));
    end
    written[page][32 * chunk + group] = 1'b1;
    accepted[page]++;
    if (!page_failed[page] && accepted[page] == 128) begin
      if (release_cycle[page] < 0) begin
        fail($sformatf("final write of page %0d before its release", page));
      end
    end
    handshake_page = page;
    writes_total++;
    if (first_write_cycle < 0) begin
      first_write_cycle = cycle;
    end
    last_write_cycle = cycle;
  endtask

  // main loop
  int accept_pending_page = -1;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!reset) begin
      page_start <= '0;

      // acceptance pulse one cycle after each handshake
      if (write_accepted != handshake_prior) begin
        fail($sformatf("write_accepted %0b where the handshake was %0b", write_accepted, handshake_prior));
      end else if (write_accepted && write_accepted_page != 3'(handshake_page % ENTRIES)) begin
        fail($sformatf("write_accepted_page %0d for page %0d", write_accepted_page, handshake_page));
      end
      handshake_prior = wr_valid && wr_ready;
      if (handshake_prior) begin
        check_write();
      end

      // chunk ends
      for (int l = 0; l < LANES; l++) begin
        if (chunk_done[l]) begin
          int page;
          page = page_entry_sequence[chunk_done_page[l]];
          chunks_done[page]++;
          if (chunk_done_error[l]) begin
            page_failed[page] = 1'b1;
            page_release[chunk_done_page[l]] <= 1'b1;
            if (release_cycle[page] < 0) begin
              release_cycle[page] = cycle;
            end
          end
        end
      end

      // retire the oldest page in order
      if (oldest < next_allocate) begin
        int entry;
        entry = oldest % ENTRIES;
        if (!page_failed[oldest] && cycle - oldest_since >= release_delay && release_cycle[oldest] < 0) begin
          page_release[entry] <= 1'b1;
          release_cycle[oldest] = cycle;
        end
        if (!page_failed[oldest] && accepted[oldest] == 128 && chunks_done[oldest] == 4) begin
          oldest++;
          oldest_since = cycle;
        end else if (page_failed[oldest] && chunks_done[oldest] == 4 && !write_pending[entry]) begin
          if (accepted[oldest] != expected_writes[oldest]) begin
            fail($sformatf("failed page %0d retired with %0d of %0d writes", oldest, accepted[oldest], expected_writes[oldest]));
          end
          oldest++;
          oldest_since = cycle;
        end
      end

      if (next_allocate < page_total && next_allocate < oldest + ENTRIES) begin
        allocate();
      end

      // lane items
      for (int l = 0; l < LANES; l++) begin
        bit free;
        free = !out_valid[l];
        if (out_valid[l] && out_ready[l]) begin
          lane_position[l]++;
          if (lane_position[l] == items_of(lane_jobs[l][lane_head[l] % JOB_SLOTS])) begin
            lane_head[l]++;
            lane_position[l] = 0;
          end
          free = 1'b1;
        end
        if (free) begin
          if (lane_head[l] != lane_tail[l] && $urandom_range(99, 0) < lane_percent) begin
            present(l);
          end else begin
            out_valid[l] <= 1'b0;
          end
        end
      end

      // port ready
      if (toggle_ready != 0) begin
        wr_ready <= !wr_ready;
      end else begin
        wr_ready <= $urandom_range(99, 0) < ready_percent;
      end
    end
  end

  // control outputs are known from the first cycle after reset
  always @(posedge clk) begin
    if (!reset && $isunknown({wr_valid, out_ready, write_accepted, chunk_done, write_pending})) begin
      fail("control output unknown after reset");
    end
  end

  // a presented write stays unchanged until it is taken
  logic         stall_prior = 1'b0;
  logic [43:5]  stall_addr;
  logic [255:0] stall_data;

  always @(posedge clk) begin
    if (!reset && stall_prior && !(wr_valid && wr_addr == stall_addr && wr_data == stall_data)) begin
      fail("write withdrawn or changed before it was taken");
    end
    stall_prior <= !reset && wr_valid && !wr_ready;
    stall_addr <= wr_addr;
    stall_data <= wr_data;
  end

  // pending flag of a page never drops while one of its writes waits
  always @(posedge clk) begin
    if (!reset && wr_valid && page_of_frame.exists(wr_addr[43:12]) && !write_pending[page_of_frame[wr_addr[43:12]] % ENTRIES]) begin
      fail("write_pending low while the page's write is presented");
    end
  end

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("pages=%d", page_total));
    void'($value$plusargs("ready=%d", ready_percent));
    void'($value$plusargs("lane=%d", lane_percent));
    void'($value$plusargs("fail=%d", fail_percent));
    void'($value$plusargs("release_delay=%d", release_delay));
    void'($value$plusargs("toggle=%d", toggle_ready));
    void'($value$plusargs("min_rate=%d", min_rate_percent));
    void'($urandom(seed));
    $display("write test: lanes %0d, pages %0d, ready %0d%%, lane %0d%%, fail %0d%%, toggle %0d, seed %0d",
             LANES, page_total, ready_percent, lane_percent, fail_percent, toggle_ready, seed);

    out_valid = '0;
    wr_ready = 1'b0;
    page_start = '0;
    page_release = '0;
    page_frame = '0;
    for (int l = 0; l < LANES; l++) begin
      lane_position[l] = 0;
      lane_head[l] = 0;
      lane_tail[l] = 0;
    end

    repeat (4) @(posedge clk);
    reset <= 1'b0;
    port_reset <= 1'b0;

    while (oldest < page_total && cycle < CYCLE_LIMIT) begin
      @(posedge clk);
      if (cycle % 20000 == 0) begin
        $display("cycle %0d: %0d pages retired, %0d writes", cycle, oldest, writes_total);
      end
    end

    if (oldest < page_total) begin
      fail($sformatf("timeout with %0d of %0d pages retired", oldest, page_total));
    end
    for (int l = 0; l < LANES; l++) begin
      if (lane_head[l] != lane_tail[l]) begin
        fail($sformatf("lane %0d has chunks left", l));
      end
    end
    // The lanes offer one word a cycle each, so fewer than four lanes
    // cannot fill the port.
    begin
      int rate;
      int offered;
      rate = (writes_total * 100) / (last_write_cycle - first_write_cycle + 1);
      offered = (LANES < 4) ? LANES * 25 : 100;
      $display("%0d writes in %0d cycles, %0d%% of the port, %0d%% offered", writes_total,
               last_write_cycle - first_write_cycle + 1, rate, offered);
      if (rate * 100 < min_rate_percent * offered) begin
        fail($sformatf("write rate %0d%% under %0d%% of the offered rate", rate, min_rate_percent));
      end
    end
    if (errors == 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL with %0d errors", errors);
      $error("write test failed");
    end
    $finish;
  end

endmodule
