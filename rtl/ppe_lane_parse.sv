// Lane input window and token parser

module ppe_lane_parse #(
  parameter int INPUT_WORDS = 64,
  localparam int ADDRESS_BITS = $clog2(INPUT_WORDS)
) (
  input  logic        clk,
  input  logic        reset,

  // chunk to parse
  input  logic        chunk_ready,
  input  logic [12:0] chunk_length,
  input  logic [4:0]  chunk_skip,
  input  logic        chunk_raw,
  output logic        chunk_finish,

  // input buffer
  input  logic [ADDRESS_BITS:0]   buffer_written,
  output logic                    buffer_read,
  output logic [ADDRESS_BITS-1:0] buffer_address,
  input  logic [63:0] buffer_data,
  output logic        in_release,

  // operations
  input  logic        op_room,
  output logic        op_push,
  output logic        op_error,
  output logic        op_parity,
  output logic [10:0] op_literal_end,
  output logic [63:0] op_literal_data,
  output logic        op_has_match,
  output logic [10:0] op_match_end,
  output logic        op_far,
  output logic        op_short,
  output logic [5:0]  op_source,
  output logic [5:0]  op_distance,
  output logic [2:0]  op_short_distance,

  // history reads of a far match
  output logic        far_push,
  output logic [6:0]  far_first_word,
  output logic [6:0]  far_last_word
);

  localparam logic [1:0] TOKEN = 2'd0;
  localparam logic [1:0] LITERAL_EXTENSION = 2'd1;
  localparam logic [1:0] LITERALS = 2'd2;
  localparam logic [1:0] MATCH_EXTENSION = 2'd3;

  localparam logic [10:0] CHUNK_BYTES = 11'd1024;

  logic        active;
  logic        parsed;
  logic        failed;
  logic        parity;
  logic [1:0]  state;
  logic [13:0] read_position;
  logic [13:0] fill;
  logic [13:0] chunk_end;
  logic [10:0] chunk_words;
  logic [10:0] words_taken;
  logic [ADDRESS_BITS:0] buffer_taken;
  logic        load_pending;
  logic [1:0]  load_slot;
  logic [10:0] literal_count;
  logic [3:0]  match_code;
  logic [10:0] match_length;
  logic [9:0]  saved_distance;
  logic [10:0] position;
  logic [31:0][7:0] window;

  // input buffer reads and drain
  logic        more_words;
  logic        buffer_has_word;
  logic [14:0] window_ahead;
  logic        window_space;
  logic        word_skip;
  logic        word_take;

  assign more_words = words_taken < chunk_words;
  assign buffer_has_word = buffer_written != buffer_taken;
  assign window_ahead = {1'b0, words_taken, 3'b000} - {1'b0, read_position};
  assign window_space = window_ahead[14] || (window_ahead[13:0] <= 14'd24);
  assign buffer_read = active && !parsed && more_words && buffer_has_word && window_space;
  assign word_skip = active && parsed && more_words && buffer_has_word;
  assign word_take = buffer_read || word_skip;
  assign buffer_address = buffer_taken[ADDRESS_BITS-1:0];

  // window view at the read position
  logic [18:0][7:0] rotated;
  logic [15:0][7:0] view;

  always_comb begin
    for (int i = 0; i < 19; i++) begin
      rotated[i] = window[5'(i + {read_position[4:3], 3'b000})];
    end
    for (int i = 0; i < 12; i++) begin
      view[i] = rotated[i + int'(read_position[2:0])];
    end
    for (int i = 12; i < 16; i++) begin
      view[i] = 8'd0;
    end
  end

  // bytes present in the window for this chunk
  logic [13:0] limit;
  logic [14:0] ahead;
  logic [3:0]  present;
  logic        exhausted;

  assign limit = (fill < chunk_end) ? fill : chunk_end;
  assign ahead = {1'b0, limit} - {1'b0, read_position};
  assign present = ahead[14] ? 4'd0 : ((ahead[13:0] >= 14'd12) ? 4'd12 : ahead[3:0]);
  assign exhausted = fill >= chunk_end;

  // token decode
  logic        token_state;
  logic [3:0]  base;
  logic [10:0] run_count;
  logic [3:0]  code;
  logic        long_run;
  logic [3:0]  run_low;
  logic [11:0] run_end;
  logic [3:0]  offset_index;
  logic [15:0] offset;
  logic [9:0]  distance;
  logic [7:0]  extension;
  logic        offset_bad;

  assign token_state = state == TOKEN;
  assign base = token_state ? 4'd1 : 4'd0;
  assign run_count = token_state ? {7'd0, view[0][7:4]} : literal_count;
  assign code = token_state ? view[0][3:0] : match_code;
  assign long_run = run_count > 11'd8;
  assign run_low = run_count[3:0];
  assign run_end = {1'b0, position} + {1'b0, run_count};
  assign offset_index = long_run ? base : base + run_low;
  assign offset = {view[offset_index + 4'd1], view[offset_index]};
  assign distance = offset[9:0];
  assign extension = view[offset_index + 4'd2];
  assign offset_bad = (offset[15:10] != 6'd0) || (distance == 10'd0) || ({2'b00, distance} > run_end);

  // literals turned to their output lanes
  logic [7:0][7:0] literal_bytes;
  logic [63:0] aligned_literals;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      literal_bytes[i] = token_state ? view[i + 1] : view[i];
    end
    for (int j = 0; j < 8; j++) begin
      logic [2:0] select;
      select = 3'(j) - position[2:0];
      aligned_literals[8 * j +: 8] = literal_bytes[select];
    end
  end

  // parse step
  logic        go;
  logic [3:0]  consume;
  logic        step_fail;
  logic        step_done;
  logic        entry_push;
  logic        entry_match;
  logic [10:0] entry_literal_end;
  logic [10:0] entry_match_start;
  logic [10:0] entry_match_length;
  logic [9:0]  entry_distance;
  logic [1:0]  next_state;
  logic [10:0] next_literal_count;
  logic [10:0] next_match_length;
  logic [10:0] next_position;
  logic [11:0] match_sum;
  logic [11:0] extension_sum;

  assign go = active && !parsed && op_room;
  assign extension_sum = {1'b0, match_length} + {4'd0, view[0]};

  always_comb begin
    consume = 4'd0;
    step_fail = 1'b0;
    step_done = 1'b0;
    entry_push = 1'b0;
    entry_match = 1'b0;
    entry_literal_end = position;
    entry_match_start = position;
    entry_match_length = 11'd4;
    entry_distance = distance;
    next_state = state;
    next_literal_count = literal_count;
    next_match_length = match_length;
    next_position = position;
    match_sum = 12'd0;
    case (state)
      LITERAL_EXTENSION: begin
        if (present == 4'd0) begin
          step_fail = exhausted;
        end else begin
          consume = 4'd1;
          next_literal_count = ({1'b0, literal_count} + {4'd0, view[0]} > 12'd2047) ? 11'd2047 : literal_count + {3'd0, view[0]};
          if (view[0] != 8'd255) begin
            next_state = LITERALS;
          end
        end
      end
      MATCH_EXTENSION: begin
        entry_distance = saved_distance;
        if (present == 4'd0) begin
          step_fail = exhausted;
        end else begin
          consume = 4'd1;
          next_match_length = (extension_sum > 12'd2047) ? 11'd2047 : extension_sum[10:0];
          if (view[0] != 8'd255) begin
            match_sum = {1'b0, position} + extension_sum;
            entry_match = 1'b1;
            entry_match_length = next_match_length;
            entry_push = 1'b1;
            step_fail = match_sum > {1'b0, CHUNK_BYTES};
            step_done = match_sum == {1'b0, CHUNK_BYTES};
            next_position = match_sum[10:0];
            next_state = TOKEN;
          end
        end
      end
      default: begin
        if (token_state && present == 4'd0) begin
          step_fail = exhausted;
        end else if (token_state && view[0][7:4] == 4'hf) begin
          consume = 4'd1;
          next_literal_count = 11'd15;
          next_state = LITERAL_EXTENSION;
        end else if (long_run) begin
          // eight literals now, the rest of the run later
          if (present < base + 4'd8) begin
            step_fail = exhausted;
          end else begin
            consume = base + 4'd8;
            step_fail = run_end > {1'b0, CHUNK_BYTES};
            entry_push = 1'b1;
            entry_literal_end = position + 11'd8;
            entry_match_start = entry_literal_end;
            next_literal_count = run_count - 11'd8;
            next_position = entry_literal_end;
            next_state = LITERALS;
          end
        end else if (run_end > {1'b0, CHUNK_BYTES}) begin
          step_fail = 1'b1;
        end else if (run_end == {1'b0, CHUNK_BYTES}) begin
          // last token, which must end the input
          if (present < base + run_low) begin
            step_fail = exhausted;
          end else begin
            consume = base + run_low;
            entry_push = run_low != 4'd0;
            entry_literal_end = run_end[10:0];
            entry_match_start = entry_literal_end;
            step_done = 1'b1;
            next_position = run_end[10:0];
          end
        end else if (present < offset_index + 4'd2) begin
          step_fail = exhausted;
        end else if (code != 4'hf) begin
          consume = offset_index + 4'd2;
          match_sum = run_end + {8'd0, code} + 12'd4;
          entry_push = 1'b1;
          entry_match = 1'b1;
          entry_literal_end = run_end[10:0];
          entry_match_start = entry_literal_end;
          entry_match_length = {7'd0, code} + 11'd4;
          step_fail = offset_bad || match_sum > {1'b0, CHUNK_BYTES};
          step_done = match_sum == {1'b0, CHUNK_BYTES};
          next_position = match_sum[10:0];
          next_state = TOKEN;
        end else if (present < offset_index + 4'd3) begin
          step_fail = exhausted;
        end else if (extension != 8'd255) begin
          consume = offset_index + 4'd3;
          match_sum = run_end + {4'd0, extension} + 12'd19;
          entry_push = 1'b1;
          entry_match = 1'b1;
          entry_literal_end = run_end[10:0];
          entry_match_start = entry_literal_end;
          entry_match_length = {3'd0, extension} + 11'd19;
          step_fail = offset_bad || match_sum > {1'b0, CHUNK_BYTES};
          step_done = match_sum == {1'b0, CHUNK_BYTES};
          next_position = match_sum[10:0];
          next_state = TOKEN;
        end else begin
          // long match: literals now, the match after its extension
          consume = offset_index + 4'd3;
          entry_push = run_low != 4'd0;
          entry_literal_end = run_end[10:0];
          entry_match_start = entry_literal_end;
          step_fail = offset_bad;
          next_match_length = 11'd274;
          next_position = run_end[10:0];
          next_state = MATCH_EXTENSION;
        end
      end
    endcase

    // the chunk must end with its input
    if (step_done && (read_position + {10'd0, consume} != chunk_end)) begin
      step_fail = 1'b1;
    end
  end

  // operation fields
  logic        short_match;
  logic [3:0]  repeat_distance;
  logic [9:0]  match_source;

  assign short_match = entry_distance < 10'd8;

  always_comb begin
    case (entry_distance[2:0])
      3'd3: repeat_distance = 4'd9;
      3'd5: repeat_distance = 4'd10;
      3'd6: repeat_distance = 4'd12;
      3'd7: repeat_distance = 4'd14;
      default: repeat_distance = 4'd8;
    endcase
  end

  assign match_source = entry_match_start[9:0] - entry_distance;

  logic error_push;
  assign error_push = active && parsed && failed && !more_words && op_room;

  assign op_push = (go && entry_push && !step_fail) || error_push;
  assign op_error = error_push;
  assign op_parity = parity;
  assign op_literal_end = entry_literal_end;
  assign op_literal_data = aligned_literals;
  assign op_has_match = entry_match;
  assign op_match_end = entry_match ? entry_match_start + entry_match_length : entry_literal_end;
  assign op_far = entry_distance >= 10'd64;
  assign op_short = short_match;
  assign op_source = short_match ? entry_match_start[5:0] - 6'd8 : match_source[5:0];
  assign op_distance = short_match ? {2'd0, repeat_distance} : entry_distance[5:0];
  assign op_short_distance = entry_distance[2:0];

  assign far_push = go && entry_push && entry_match && !step_fail && op_far;
  assign far_first_word = match_source[9:3];
  assign far_last_word = 7'((match_source + entry_match_length[9:0] - 10'd1) >> 3);

  // chunk start and finish
  logic        chunk_start;

  assign chunk_start = !active && chunk_ready;
  assign chunk_finish = active && parsed && !more_words && (!failed || op_room);

  always_ff @(posedge clk) begin
    if (reset) begin
      active <= 1'b0;
      parsed <= 1'b0;
      failed <= 1'b0;
      parity <= 1'b0;
      state <= TOKEN;
      read_position <= 14'd0;
      fill <= 14'd0;
      chunk_end <= 14'd0;
      chunk_words <= 11'd0;
      words_taken <= 11'd0;
      buffer_taken <= '0;
      load_pending <= 1'b0;
      load_slot <= 2'd0;
      literal_count <= 11'd0;
      match_code <= 4'd0;
      match_length <= 11'd0;
      saved_distance <= 10'd0;
      position <= 11'd0;
      in_release <= 1'b0;
    end else begin
      in_release <= word_take && (words_taken[1:0] == 2'd3);
      load_pending <= buffer_read;
      load_slot <= words_taken[1:0];
      if (word_take) begin
        buffer_taken <= buffer_taken + (ADDRESS_BITS + 1)'(1);
        words_taken <= words_taken + 11'd1;
      end
      if (load_pending) begin
        fill <= fill + 14'd8;
      end

      if (chunk_start) begin
        active <= 1'b1;
        parsed <= 1'b0;
        failed <= 1'b0;
        state <= chunk_raw ? LITERALS : TOKEN;
        literal_count <= CHUNK_BYTES;
        read_position <= {9'd0, chunk_skip};
        fill <= 14'd0;
        chunk_end <= {9'd0, chunk_skip} + {1'b0, chunk_length};
        chunk_words <= 11'((({9'd0, chunk_skip} + {1'b0, chunk_length} + 14'd31) >> 5) << 2);
        words_taken <= 11'd0;
        position <= 11'd0;
      end else if (chunk_finish) begin
        active <= 1'b0;
        parity <= !parity;
      end else if (go) begin
        read_position <= read_position + {10'd0, consume};
        state <= next_state;
        literal_count <= next_literal_count;
        match_length <= next_match_length;
        position <= next_position;
        if (token_state) begin
          match_code <= view[0][3:0];
        end
        if (state != MATCH_EXTENSION) begin
          saved_distance <= distance;
        end
        if (step_fail || step_done) begin
          parsed <= 1'b1;
          failed <= step_fail;
        end
      end
    end
  end

  // window fill, no reset needed
  always_ff @(posedge clk) begin
    if (load_pending) begin
      for (int i = 0; i < 8; i++) begin
        window[{load_slot, 3'(i)}] <= buffer_data[8 * i +: 8];
      end
    end
  end

endmodule
