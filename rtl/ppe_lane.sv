// Decode lane

module ppe_lane #(
  parameter int INPUT_WORDS = 64
) (
  input  logic        clk,
  // The checks also wait for rst_n, because reset is random after power-up until the synchronizer has filled.
  input  logic        rst_n,
  input  logic        reset,
  input  logic        scan_en,

  // chunk dispatch
  input  logic        chunk_valid,
  input  logic [2:0]  chunk_page,
  input  logic [1:0]  chunk_index,
  input  logic [12:0] chunk_length,
  input  logic [4:0]  chunk_skip,
  input  logic        chunk_raw,
  output logic        chunk_room,

  // input buffer fill
  input  logic        in_write,
  input  logic [63:0] in_data,
  output logic        in_release,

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

  logic lane_clock;
  logic clock_enable;

  // chunk queue
  logic [2:0]  entry_page [2];
  logic [1:0]  entry_index [2];
  logic [12:0] entry_length [2];
  logic [4:0]  entry_skip [2];
  logic        entry_raw [2];
  logic [1:0]  entry_valid;
  logic [1:0]  input_done;
  logic [1:0]  output_done;
  logic        parse_select;
  logic        output_select;
  logic        chunk_finish;
  logic        chunk_output_done;
  logic [1:0]  input_done_next;
  logic [1:0]  output_done_next;
  logic        entry_pop;
  logic        push_select;

  assign chunk_room = !entry_valid[1];
  assign parse_select = input_done[0];
  assign output_select = output_done[0];

  always_comb begin
    input_done_next = input_done;
    output_done_next = output_done;
    if (chunk_finish) begin
      input_done_next[parse_select] = 1'b1;
    end
    if (chunk_output_done) begin
      output_done_next[output_select] = 1'b1;
    end
  end

  assign entry_pop = entry_valid[0] && input_done_next[0] && output_done_next[0];
  assign push_select = entry_pop ? 1'b0 : entry_valid[0];

  always_ff @(posedge lane_clock) begin
    if (reset) begin
      entry_valid <= 2'b00;
      input_done <= 2'b00;
      output_done <= 2'b00;
    end else begin
      if (entry_pop) begin
        entry_valid <= {1'b0, entry_valid[1]};
        input_done <= {1'b0, input_done_next[1]};
        output_done <= {1'b0, output_done_next[1]};
      end else begin
        input_done <= input_done_next;
        output_done <= output_done_next;
      end
      if (chunk_valid && chunk_room) begin
        entry_valid[push_select] <= 1'b1;
        input_done[push_select] <= 1'b0;
        output_done[push_select] <= 1'b0;
      end
    end
  end

  always_ff @(posedge lane_clock) begin
    if (entry_pop) begin
      entry_page[0] <= entry_page[1];
      entry_index[0] <= entry_index[1];
      entry_length[0] <= entry_length[1];
      entry_skip[0] <= entry_skip[1];
      entry_raw[0] <= entry_raw[1];
    end
    if (chunk_valid && chunk_room) begin
      entry_page[push_select] <= chunk_page;
      entry_index[push_select] <= chunk_index;
      entry_length[push_select] <= chunk_length;
      entry_skip[push_select] <= chunk_skip;
      entry_raw[push_select] <= chunk_raw;
    end
  end

  // input buffer, its write count one bit wider than its address
  localparam int ADDRESS_BITS = $clog2(INPUT_WORDS);
  logic [ADDRESS_BITS:0]   buffer_written;
  logic                    buffer_read;
  logic [ADDRESS_BITS-1:0] buffer_address;
  logic [63:0]             buffer_data;

  always_ff @(posedge lane_clock) begin
    if (reset) begin
      buffer_written <= '0;
    end else if (in_write) begin
      buffer_written <= buffer_written + (ADDRESS_BITS + 1)'(1);
    end
  end

  // The define that sets the top's depth picks the wrapper, so that the
  // instance keeps its name in both, and the 1.0 GHz parts' netlist stays
  // as it was without a generate block's name.
`ifdef PPE_INPUT_BUFFER_1K
  localparam int RAM_WORDS = 128;
  ppe_ram_2p_128x64 input_buffer (
`else
  localparam int RAM_WORDS = 64;
  ppe_ram_2p_64x64 input_buffer (
`endif
    .clk           (lane_clock),
    .write_enable  (in_write),
    .write_address (buffer_written[ADDRESS_BITS-1:0]),
    .write_data    (in_data),
    .read_enable   (buffer_read),
    .read_address  (buffer_address),
    .read_data     (buffer_data)
  );

  // the depth that the top passes is the wrapper's
  always_ff @(posedge lane_clock) begin
    if (rst_n && !reset) begin
      assert (INPUT_WORDS == RAM_WORDS)
        else $error("input buffer depth of %0d words on a %0d-word wrapper", INPUT_WORDS, RAM_WORDS);
    end
  end

  // parser
  logic        op_room;
  logic        op_push;
  logic        op_error;
  logic        op_parity;
  logic [10:0] op_literal_end;
  logic [63:0] op_literal_data;
  logic        op_has_match;
  logic [10:0] op_match_end;
  logic        op_far;
  logic        op_short;
  logic [5:0]  op_source;
  logic [5:0]  op_distance;
  logic [2:0]  op_short_distance;
  logic        far_push;
  logic [6:0]  far_first_word;
  logic [6:0]  far_last_word;
  logic        parse_chunk_ready;

  assign parse_chunk_ready = entry_valid[parse_select] && !input_done[parse_select];

  ppe_lane_parse #(
    .INPUT_WORDS (INPUT_WORDS)
  ) parse (
    .clk               (lane_clock),
    .reset             (reset),
    .chunk_ready       (parse_chunk_ready),
    .chunk_length      (entry_length[parse_select]),
    .chunk_skip        (entry_skip[parse_select]),
    .chunk_raw         (entry_raw[parse_select]),
    .chunk_finish      (chunk_finish),
    .buffer_written    (buffer_written),
    .buffer_read       (buffer_read),
    .buffer_address    (buffer_address),
    .buffer_data       (buffer_data),
    .in_release        (in_release),
    .op_room           (op_room),
    .op_push           (op_push),
    .op_error          (op_error),
    .op_parity         (op_parity),
    .op_literal_end    (op_literal_end),
    .op_literal_data   (op_literal_data),
    .op_has_match      (op_has_match),
    .op_match_end      (op_match_end),
    .op_far            (op_far),
    .op_short          (op_short),
    .op_source         (op_source),
    .op_distance       (op_distance),
    .op_short_distance (op_short_distance),
    .far_push          (far_push),
    .far_first_word    (far_first_word),
    .far_last_word     (far_last_word)
  );

  // history reads
  logic [7:0]  words_written;
  logic        copy_parity;
  logic [1:0]  history_pop;
  logic        history_read;
  logic [6:0]  history_read_address;
  logic [63:0] history_read_data;
  logic [63:0] history_first;
  logic [63:0] history_second;
  logic        history_first_valid;
  logic        history_second_valid;

  ppe_lane_history history (
    .clk            (lane_clock),
    .reset          (reset),
    .request_push   (far_push),
    .request_first  (far_first_word),
    .request_last   (far_last_word),
    .request_parity (op_parity),
    .words_written  (words_written),
    .copy_parity    (copy_parity),
    .pop            (history_pop),
    .ram_read       (history_read),
    .ram_address    (history_read_address),
    .ram_data       (history_read_data),
    .first          (history_first),
    .second         (history_second),
    .first_valid    (history_first_valid),
    .second_valid   (history_second_valid)
  );

  // copy and pack
  logic        history_write;
  logic [6:0]  history_write_address;
  logic [63:0] history_write_data;

  ppe_lane_copy copy (
    .clk                   (lane_clock),
    .reset                 (reset),
    .op_room               (op_room),
    .op_push               (op_push),
    .op_error              (op_error),
    .op_parity             (op_parity),
    .op_literal_end        (op_literal_end),
    .op_literal_data       (op_literal_data),
    .op_has_match          (op_has_match),
    .op_match_end          (op_match_end),
    .op_far                (op_far),
    .op_short              (op_short),
    .op_source             (op_source),
    .op_distance           (op_distance),
    .op_short_distance     (op_short_distance),
    .history_first         (history_first),
    .history_second        (history_second),
    .history_first_valid   (history_first_valid),
    .history_second_valid  (history_second_valid),
    .history_pop           (history_pop),
    .words_written         (words_written),
    .copy_parity           (copy_parity),
    .history_write         (history_write),
    .history_write_address (history_write_address),
    .history_write_data    (history_write_data),
    .chunk_page            (entry_page[output_select]),
    .chunk_index           (entry_index[output_select]),
    .chunk_output_done     (chunk_output_done),
    .out_valid             (out_valid),
    .out_ready             (out_ready),
    .out_has_data          (out_has_data),
    .out_data              (out_data),
    .out_word              (out_word),
    .out_page              (out_page),
    .out_chunk             (out_chunk),
    .out_end               (out_end),
    .out_error             (out_error)
  );

  ppe_ram_2p_128x64 history_buffer (
    .clk           (lane_clock),
    .write_enable  (history_write),
    .write_address (history_write_address),
    .write_data    (history_write_data),
    .read_enable   (history_read),
    .read_address  (history_read_address),
    .read_data     (history_read_data)
  );

  // history reads only words already written in this chunk
  always_ff @(posedge lane_clock) begin
    if (rst_n && !reset && history_read) begin
      assert ({1'b0, history_read_address} + {7'd0, history_write} < words_written)
        else $error("history read of word %0d before it was written", history_read_address);
    end
  end

  // clock gate, held open through reset
  assign clock_enable = reset || chunk_valid || in_write || entry_valid[0] || out_valid || in_release || history_write;

  ppe_clock_gate gate (
    .clk          (clk),
    .enable       (clock_enable),
    .test_enable  (scan_en),
    .gated_clock  (lane_clock)
  );

endmodule
