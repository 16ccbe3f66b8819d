// Lane copy and pack stages

module ppe_lane_copy (
  input  logic        clk,
  input  logic        reset,

  // operations
  output logic        op_room,
  input  logic        op_push,
  input  logic        op_error,
  input  logic        op_parity,
  input  logic [10:0] op_literal_end,
  input  logic [63:0] op_literal_data,
  input  logic        op_has_match,
  input  logic [10:0] op_match_end,
  input  logic        op_far,
  input  logic        op_short,
  input  logic [5:0]  op_source,
  input  logic [5:0]  op_distance,
  input  logic [2:0]  op_short_distance,

  // history words of far matches
  input  logic [63:0] history_first,
  input  logic [63:0] history_second,
  input  logic        history_first_valid,
  input  logic        history_second_valid,
  output logic [1:0]  history_pop,
  output logic [7:0]  words_written,
  output logic        copy_parity,

  // history RAM write
  output logic        history_write,
  output logic [6:0]  history_write_address,
  output logic [63:0] history_write_data,

  // chunk tags
  input  logic [2:0]  chunk_page,
  input  logic [1:0]  chunk_index,
  output logic        chunk_output_done,

  // output words
  output logic        out_valid,
  input  logic        out_ready,
  output logic        out_has_data,
  output logic [63:0] out_data,
  output logic [6:0]  out_word,
  output logic [2:0]  out_page,
  output logic [1:0]  out_chunk,
  output logic        out_end,
  output logic        out_error
);

  localparam int DEPTH = 4;

  typedef struct packed {
    logic        error;
    logic        parity;
    logic [10:0] literal_end;
    logic [63:0] literal_data;
    logic        has_match;
    logic [10:0] match_end;
    logic        far_match;
    logic        short_match;
    logic [5:0]  source;
    logic [5:0]  distance;
    logic [2:0]  short_distance;
  } operation_t;

  operation_t  queue [DEPTH];
  logic [2:0]  queue_count;
  operation_t  incoming;
  operation_t  current;

  assign incoming.error = op_error;
  assign incoming.parity = op_parity;
  assign incoming.literal_end = op_literal_end;
  assign incoming.literal_data = op_literal_data;
  assign incoming.has_match = op_has_match;
  assign incoming.match_end = op_match_end;
  assign incoming.far_match = op_far;
  assign incoming.short_match = op_short;
  assign incoming.source = op_source;
  assign incoming.distance = op_distance;
  assign incoming.short_distance = op_short_distance;

  assign current = queue[0];
  assign op_room = queue_count != 3'(DEPTH);

  logic        current_valid;
  logic        following_valid;
  logic [1:0]  out_count;
  logic        run;

  assign current_valid = queue_count != 3'd0;
  assign following_valid = queue_count >= 3'd2;
  assign run = current_valid && (out_count <= 2'd1);

  logic [10:0] position;
  logic [5:0]  source_register;
  logic        match_active;
  logic [7:0][7:0] partial;
  logic [7:0][7:0][7:0] window;

  // segment boundaries in lanes from the output position
  logic [11:0] literal_ahead;
  logic [10:0] end_ahead;
  logic [10:0] following_ahead;
  logic [3:0]  literal_lanes;
  logic [3:0]  end_lanes;
  logic [3:0]  following_lanes;

  assign literal_ahead = {1'b0, current.literal_end} - {1'b0, position};
  assign end_ahead = current.match_end - position;
  assign following_ahead = queue[1].literal_end - position;
  assign literal_lanes = literal_ahead[11] ? 4'd0 : ((literal_ahead[10:0] >= 11'd8) ? 4'd8 : literal_ahead[3:0]);
  assign end_lanes = (end_ahead[10:0] >= 11'd8) ? 4'd8 : end_ahead[3:0];
  assign following_lanes = (following_ahead[10:0] >= 11'd8) ? 4'd8 : following_ahead[3:0];

  // match extent in this cycle
  logic [5:0]  source;
  logic [2:0]  head;
  logic [3:0]  far_lanes;
  logic [4:0]  far_limit;
  logic        match_allowed;
  logic [3:0]  match_lanes;
  logic        current_done;
  logic        join_following;
  logic [3:0]  lanes;

  assign source = match_active ? source_register : current.source;
  assign head = source[2:0];
  assign far_lanes = history_second_valid ? 4'd8 : (4'd8 - {1'b0, head});
  assign far_limit = {1'b0, literal_lanes} + {1'b0, far_lanes};
  assign match_allowed = current.has_match && (literal_lanes != 4'd8) && ((literal_lanes == 4'd0) || !current.short_match) && (!current.far_match || history_first_valid);

  always_comb begin
    if (!match_allowed) begin
      match_lanes = literal_lanes;
    end else if (current.far_match && (far_limit < {1'b0, end_lanes})) begin
      match_lanes = far_limit[3:0];
    end else begin
      match_lanes = end_lanes;
    end
  end

  assign current_done = (end_ahead[10:4] == 7'd0) && (match_lanes == end_ahead[3:0]);

  // join the literals of the next operation, only when they do not finish it
  assign join_following = current_done && (match_lanes != 4'd8) && ((literal_lanes == 4'd0) || !current.has_match) && following_valid && !queue[1].error && (queue[1].parity == current.parity) && (queue[1].literal_end != current.match_end) && (queue[1].has_match || (following_ahead[10:0] > 11'd8));
  assign lanes = join_following ? following_lanes : match_lanes;

  // gather the source bytes of the match by source lane
  logic [7:0][7:0] gathered;
  logic [7:0][7:0] match_byte;
  logic        replicate;
  logic [7:0][2:0] repeat_select;

  assign replicate = current.short_match && !match_active;

  always_comb begin
    for (int l = 0; l < 8; l++) begin
      if (current.far_match) begin
        gathered[l] = (3'(l) < head) ? history_second[8 * l +: 8] : history_first[8 * l +: 8];
      end else begin
        gathered[l] = window[3'(source[5:3] + ((3'(l) < head) ? 3'd1 : 3'd0))][l];
      end
    end
  end

  // distances under 8 repeat the last bytes in their first cycle
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      logic [2:0] offset_in_cycle;
      logic [2:0] period;
      offset_in_cycle = 3'(j) - position[2:0];
      period = (current.short_distance == 3'd0) ? 3'd1 : current.short_distance;
      repeat_select[j] = position[2:0] - current.short_distance + (offset_in_cycle % period);
    end
  end

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      logic [2:0] select;
      select = replicate ? repeat_select[j] : (3'(j) - current.distance[2:0]);
      match_byte[j] = gathered[select];
    end
  end

  // output lanes
  logic [7:0][7:0] lane_byte;
  logic [7:0]  lane_valid;
  logic [7:0][7:0] word_byte;
  logic        word_complete;
  logic [7:0][3:0] lane_offset;

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      lane_offset[j] = {1'b0, 3'(j) - position[2:0]};
      lane_valid[j] = run && !current.error && (lane_offset[j] < lanes);
      if (lane_offset[j] < literal_lanes) begin
        lane_byte[j] = current.literal_data[8 * j +: 8];
      end else if (lane_offset[j] < match_lanes) begin
        lane_byte[j] = match_byte[j];
      end else begin
        lane_byte[j] = queue[1].literal_data[8 * j +: 8];
      end
      word_byte[j] = (3'(j) >= position[2:0]) ? lane_byte[j] : partial[j];
    end
  end

  assign word_complete = run && !current.error && ({1'b0, position[2:0]} + lanes >= 4'd8);

  // far match words consumed in this cycle
  logic [3:0] far_count;
  logic [3:0] far_reach;

  assign far_count = match_lanes - literal_lanes;
  assign far_reach = {1'b0, head} + far_count;
  assign history_pop = (run && !current.error && match_allowed && current.far_match) ? (2'(far_reach[3]) + 2'(current_done && (far_reach[2:0] != 3'd0))) : 2'd0;

  // next output position
  logic [10:0] position_next;
  logic        chunk_end;
  logic        error_item;
  logic        pop;

  assign position_next = position + {7'd0, lanes};
  assign chunk_end = word_complete && (position[9:3] == 7'd127);
  assign error_item = run && current.error;
  assign pop = run && (current.error || current_done);
  assign words_written = {1'b0, position[9:3]};
  assign chunk_output_done = chunk_end || error_item;

  // operation queue
  always_ff @(posedge clk) begin
    if (reset) begin
      queue_count <= 3'd0;
    end else begin
      queue_count <= queue_count + 3'(op_push) - 3'(pop);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH - 1; i++) begin
      if (op_push && (3'(i) == queue_count - 3'(pop))) begin
        queue[i] <= incoming;
      end else if (pop) begin
        queue[i] <= queue[i + 1];
      end
    end
    if (op_push && (3'(DEPTH - 1) == queue_count - 3'(pop))) begin
      queue[DEPTH - 1] <= incoming;
    end
  end

  // copy state
  always_ff @(posedge clk) begin
    if (reset) begin
      position <= 11'd0;
      match_active <= 1'b0;
      copy_parity <= 1'b0;
    end else if (run) begin
      if (error_item || chunk_end) begin
        position <= 11'd0;
        match_active <= 1'b0;
        copy_parity <= !copy_parity;
      end else begin
        position <= position_next;
        match_active <= !current_done && (match_active || (match_lanes != literal_lanes));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (run) begin
      source_register <= position_next[5:0] - current.distance;
    end
  end

  // recent-byte window and partial word
  always_ff @(posedge clk) begin
    for (int j = 0; j < 8; j++) begin
      if (lane_valid[j]) begin
        partial[j] <= lane_byte[j];
      end
    end
    for (int s = 0; s < 8; s++) begin
      for (int j = 0; j < 8; j++) begin
        if (lane_valid[j] && (3'(s) == 3'(position[5:3] + ((3'(j) < position[2:0]) ? 3'd1 : 3'd0)))) begin
          window[s][j] <= lane_byte[j];
        end
      end
    end
  end

  // history RAM write of each finished word
  always_ff @(posedge clk) begin
    if (reset) begin
      history_write <= 1'b0;
    end else begin
      history_write <= word_complete;
    end
  end

  always_ff @(posedge clk) begin
    if (word_complete) begin
      history_write_address <= position[9:3];
      for (int j = 0; j < 8; j++) begin
        history_write_data[8 * j +: 8] <= word_byte[j];
      end
    end
  end

  // output queue
  typedef struct packed {
    logic        has_data;
    logic [63:0] data;
    logic [6:0]  word;
    logic [2:0]  page;
    logic [1:0]  chunk;
    logic        last;
    logic        error;
  } item_t;

  item_t       items [2];
  item_t       item_new;
  logic        item_write;
  logic        item_read;
  logic        item_push;
  logic        item_pop;

  always_comb begin
    item_new.has_data = !error_item;
    for (int j = 0; j < 8; j++) begin
      item_new.data[8 * j +: 8] = word_byte[j];
    end
    item_new.word = position[9:3];
    item_new.page = chunk_page;
    item_new.chunk = chunk_index;
    item_new.last = chunk_end || error_item;
    item_new.error = error_item;
  end

  assign item_push = word_complete || error_item;
  assign item_pop = out_valid && out_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      out_count <= 2'd0;
      item_write <= 1'b0;
      item_read <= 1'b0;
    end else begin
      out_count <= out_count + 2'(item_push) - 2'(item_pop);
      if (item_push) begin
        item_write <= !item_write;
      end
      if (item_pop) begin
        item_read <= !item_read;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (item_push) begin
      items[item_write] <= item_new;
    end
  end

  assign out_valid = out_count != 2'd0;
  assign out_has_data = items[item_read].has_data;
  assign out_data = items[item_read].data;
  assign out_word = items[item_read].word;
  assign out_page = items[item_read].page;
  assign out_chunk = items[item_read].chunk;
  assign out_end = items[item_read].last;
  assign out_error = items[item_read].error;

endmodule
