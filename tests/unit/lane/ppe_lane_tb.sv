// Lane unit testbench

`timescale 1ns/1ps

module ppe_lane_tb;

  localparam int VECTOR_WORDS = 1 << 20;
  localparam int MAX_CHUNKS = 8192;
  localparam int CREDIT_BEATS = 16;
  localparam int WATCHDOG_CYCLES = 20000;

  logic clk = 1'b0;
  logic reset = 1'b1;

  always #0.5 clk = !clk;

  // lane ports
  logic        chunk_valid;
  logic [2:0]  chunk_page;
  logic [1:0]  chunk_index;
  logic [12:0] chunk_length;
  logic [4:0]  chunk_skip;
  logic        chunk_raw;
  logic        chunk_room;
  logic        in_write;
  logic [63:0] in_data;
  logic        in_release;
  logic        out_valid;
  logic        out_ready;
  logic        out_has_data;
  logic [63:0] out_data;
  logic [6:0]  out_word;
  logic [2:0]  out_page;
  logic [1:0]  out_chunk;
  logic        out_end;
  logic        out_error;

  ppe_lane dut (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (1'b0),
    .chunk_valid  (chunk_valid),
    .chunk_page   (chunk_page),
    .chunk_index  (chunk_index),
    .chunk_length (chunk_length),
    .chunk_skip   (chunk_skip),
    .chunk_raw    (chunk_raw),
    .chunk_room   (chunk_room),
    .in_write     (in_write),
    .in_data      (in_data),
    .in_release   (in_release),
    .out_valid    (out_valid),
    .out_ready    (out_ready),
    .out_has_data (out_has_data),
    .out_data     (out_data),
    .out_word     (out_word),
    .out_page     (out_page),
    .out_chunk    (out_chunk),
    .out_end      (out_end),
    .out_error    (out_error)
  );

  // vectors
  logic [63:0] vectors [VECTOR_WORDS];
  int          chunk_count;
  int          header_at [MAX_CHUNKS];
  string       path;
  int          stall_percent;
  int          gap_percent;
  int          seed;

  function automatic logic [63:0] header(int chunk);
    return vectors[header_at[chunk]];
  endfunction

  function automatic int beats_of(int chunk);
    return int'(header(chunk)[39:28]);
  endfunction

  function automatic int expected_words(int chunk);
    return int'(header(chunk)[27:20]);
  endfunction

  initial begin
    int at;
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "build/lane/vectors.hex";
    end
    if (!$value$plusargs("stall=%d", stall_percent)) begin
      stall_percent = 0;
    end
    if (!$value$plusargs("gap=%d", gap_percent)) begin
      gap_percent = 0;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    for (int i = 0; i < VECTOR_WORDS; i++) begin
      vectors[i] = 64'hx;
    end
    $readmemh(path, vectors);
    if ($isunknown(vectors[0])) begin
      $error("no vectors in %s", path);
      $finish;
    end
    chunk_count = int'(vectors[0]);
    at = 1;
    for (int c = 0; c < chunk_count; c++) begin
      header_at[c] = at;
      at += 1 + 4 * beats_of(c) + expected_words(c);
    end
    $display("lane test: %0d chunks from %s, stall %0d%%, gap %0d%%", chunk_count, path, stall_percent, gap_percent);
  end

  // dispatch, once every word of the previous chunk is written
  int dispatched;
  int written_chunk;
  int written_word;

  always_ff @(posedge clk) begin
    if (reset) begin
      dispatched <= 0;
    end else if (chunk_valid) begin
      dispatched <= dispatched + 1;
    end
  end

  always_comb begin
    chunk_valid = !reset && chunk_room && (dispatched < chunk_count) && (written_chunk >= dispatched);
    chunk_page = 3'(header(dispatched < chunk_count ? dispatched : 0)[42:40]);
    chunk_index = 2'(header(dispatched < chunk_count ? dispatched : 0)[44:43]);
    chunk_length = header(dispatched < chunk_count ? dispatched : 0)[12:0];
    chunk_skip = header(dispatched < chunk_count ? dispatched : 0)[17:13];
    chunk_raw = header(dispatched < chunk_count ? dispatched : 0)[18];
  end

  // input words against the beat credits
  int beats_held;
  logic write_gap;

  always_ff @(posedge clk) begin
    write_gap <= ($urandom % 100) < gap_percent;
  end

  always_comb begin
    in_write = !reset && !write_gap && (written_chunk < dispatched) && ((written_word % 4 != 0) || (beats_held < CREDIT_BEATS));
    in_data = vectors[header_at[written_chunk < chunk_count ? written_chunk : 0] + 1 + written_word];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      written_chunk <= 0;
      written_word <= 0;
      beats_held <= 0;
    end else begin
      beats_held <= beats_held + ((in_write && written_word % 4 == 0) ? 1 : 0) - (in_release ? 1 : 0);
      if (in_write) begin
        if (written_word + 1 == 4 * beats_of(written_chunk)) begin
          written_chunk <= written_chunk + 1;
          written_word <= 0;
        end else begin
          written_word <= written_word + 1;
        end
      end
      if (in_release && beats_held == 0) begin
        $error("release with no beat held");
      end
    end
  end

  // output check
  int checked_chunk;
  int word_count;
  int failures = 0;
  int cycle;
  int idle_cycles;
  int first_cycle;
  int start_cycle;
  longint clean_cycles = 0;
  int clean_chunks = 0;
  int error_chunks = 0;
  int raw_cycles = 0;
  int raw_chunks = 0;

  always_ff @(posedge clk) begin
    out_ready <= ($urandom % 100) >= stall_percent;
  end

  task automatic fail(string message);
    failures++;
    $error("chunk %0d: %s", checked_chunk, message);
  endtask

  always_ff @(posedge clk) begin
    if (reset) begin
      checked_chunk <= 0;
      word_count <= 0;
      cycle <= 0;
      idle_cycles <= 0;
    end else begin
      cycle <= cycle + 1;
      idle_cycles <= idle_cycles + 1;
      if (out_valid && out_ready) begin
        logic [63:0] info;
        info = header(checked_chunk);
        idle_cycles <= 0;
        if (checked_chunk == 0 && word_count == 0) begin
          start_cycle = cycle;
        end
        if (word_count == 0) begin
          first_cycle = cycle;
        end
        if (out_page != info[42:40] || out_chunk != info[44:43]) begin
          fail($sformatf("tags page %0d chunk %0d", out_page, out_chunk));
        end
        if (out_has_data) begin
          if (int'(out_word) != word_count) begin
            fail($sformatf("word %0d where %0d was due", out_word, word_count));
          end
          if (word_count < expected_words(checked_chunk)) begin
            if (out_data !== vectors[header_at[checked_chunk] + 1 + 4 * beats_of(checked_chunk) + word_count]) begin
              fail($sformatf("word %0d data %016x, expected %016x", word_count, out_data,
                             vectors[header_at[checked_chunk] + 1 + 4 * beats_of(checked_chunk) + word_count]));
            end
          end else if (!info[19]) begin
            fail($sformatf("word %0d beyond the chunk", word_count));
          end
        end
        if (out_end) begin
          if (info[19]) begin
            if (!out_error || out_has_data) begin
              fail("decode error not reported");
            end
            error_chunks++;
          end else begin
            if (out_error || !out_has_data || out_word != 7'd127) begin
              fail("clean chunk ended wrongly");
            end
            clean_chunks++;
            clean_cycles += cycle - first_cycle + 1;
            if (info[18]) begin
              raw_chunks++;
              raw_cycles += cycle - first_cycle + 1;
            end
            $display("chunk %0d cycles %0d", checked_chunk, cycle - first_cycle + 1);
          end
          checked_chunk <= checked_chunk + 1;
          word_count <= 0;
        end else begin
          if (out_error) begin
            fail("error without end");
          end
          word_count <= word_count + (out_has_data ? 1 : 0);
        end
      end
    end
  end

  // run
  initial begin
    repeat (8) @(posedge clk);
    reset = 1'b0;
    while (checked_chunk < chunk_count && idle_cycles < WATCHDOG_CYCLES && failures < 10) begin
      @(posedge clk);
    end
    if (checked_chunk < chunk_count) begin
      fail($sformatf("stopped after %0d of %0d chunks", checked_chunk, chunk_count));
    end
    repeat (20) @(posedge clk);
    if (beats_held != 0) begin
      fail($sformatf("%0d beats never released", beats_held));
    end
    $display("chunks %0d clean, %0d failed as expected", clean_chunks, error_chunks);
    if (clean_chunks > 0) begin
      $display("FIGURE lane_cycles_per_chunk %0.1f", real'(clean_cycles) / real'(clean_chunks));
    end
    if (raw_chunks > 0) begin
      $display("FIGURE lane_cycles_per_raw_chunk %0.1f", real'(raw_cycles) / real'(raw_chunks));
    end
    $display("FIGURE lane_cycles_total %0d", cycle - start_cycle);
    if (failures == 0 && clean_chunks + error_chunks == chunk_count) begin
      $display("LANE TEST PASS");
    end else begin
      $display("LANE TEST FAIL");
      $error("%0d failures", failures);
    end
    $finish;
  end

endmodule
