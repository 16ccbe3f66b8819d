// Write packing for one lane

module ppe_write_pack (
  input  logic             clk,
  // The checks also wait for rst_n, because reset is random after power-up until the synchronizer has filled.
  input  logic             rst_n,
  input  logic             reset,
  input  logic             scan_en,

  // lane output words
  input  logic             out_valid,
  output logic             out_ready,
  input  logic             out_has_data,
  input  logic [63:0]      out_data,
  input  logic [6:0]       out_word,
  input  logic [2:0]       out_page,
  input  logic [1:0]       out_chunk,
  input  logic             out_end,
  input  logic             out_error,

  // chunk end to the tracker
  output logic             chunk_done,
  output logic [2:0]       chunk_done_page,
  output logic [1:0]       chunk_done_chunk,
  output logic             chunk_done_error,

  // buffers for the pending flags
  output logic [1:0]       buffer_full,
  output logic [1:0][2:0]  buffer_page,

  // oldest full buffer to the arbiter
  output logic             drain_full,
  output logic [2:0]       drain_page,
  output logic [1:0]       drain_chunk,
  output logic [4:0]       drain_group,
  output logic [255:0]     drain_data,
  input  logic             drain_grant
);

  logic             fill_select;
  logic             drain_select;
  logic             take;
  logic             take_word;
  logic             word_last;
  logic [1:0]       buffer_load;
  logic [1:0]       buffer_clock;
  logic [1:0][255:0] buffer_data;
  logic [1:0][1:0]  buffer_chunk;
  logic [1:0][4:0]  buffer_group;

  assign out_ready = !buffer_full[fill_select];
  assign take = out_valid && out_ready;
  assign take_word = take && out_has_data && !out_error;
  assign word_last = out_word[1:0] == 2'd3;

  // Words enter each buffer by shifting from the top, so a whole buffer
  // loads on every word and needs only its clock gate, not a select per
  // word. Word 0 of a group ends in bits 63:0.
  for (genvar b = 0; b < 2; b++) begin : buffer
    assign buffer_load[b] = take_word && (fill_select == 1'(b));

    ppe_clock_gate gate (
      .clk         (clk),
      .enable      (buffer_load[b] || reset),
      .test_enable (scan_en),
      .gated_clock (buffer_clock[b])
    );

    logic [255:0] data;
    logic [2:0]   page;
    logic [1:0]   chunk;
    logic [4:0]   group;

    always_ff @(posedge buffer_clock[b]) begin
      data <= {out_data, data[255:64]};
      page <= out_page;
      chunk <= out_chunk;
      group <= out_word[6:2];
    end

    assign buffer_data[b] = data;
    assign buffer_page[b] = page;
    assign buffer_chunk[b] = chunk;
    assign buffer_group[b] = group;
  end

  // fill and drain in alternation
  always_ff @(posedge clk) begin
    if (reset) begin
      buffer_full <= 2'b00;
      fill_select <= 1'b0;
      drain_select <= 1'b0;
    end else begin
      if (take_word && word_last) begin
        buffer_full[fill_select] <= 1'b1;
        fill_select <= !fill_select;
      end
      if (drain_grant) begin
        buffer_full[drain_select] <= 1'b0;
        drain_select <= !drain_select;
      end
    end
  end

  assign drain_full = buffer_full[drain_select];
  assign drain_page = buffer_page[drain_select];
  assign drain_chunk = buffer_chunk[drain_select];
  assign drain_group = buffer_group[drain_select];
  assign drain_data = buffer_data[drain_select];

  // report the chunk once its last item is packed
  always_ff @(posedge clk) begin
    if (reset) begin
      chunk_done <= 1'b0;
    end else begin
      chunk_done <= take && out_end;
    end
  end

  always_ff @(posedge clk) begin
    if (take && out_end) begin
      chunk_done_page <= out_page;
      chunk_done_chunk <= out_chunk;
      chunk_done_error <= out_error;
    end
  end

  // checks on the lane's word order
  logic [7:0] word_expected;

  always_ff @(posedge clk) begin
    if (reset) begin
      word_expected <= 8'd0;
    end else if (take) begin
      word_expected <= out_end ? 8'd0 : word_expected + (take_word ? 8'd1 : 8'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && !reset) begin
      assert (!(take_word && {1'b0, out_word} != word_expected))
        else $error("word %0d packed where word %0d was due", out_word, word_expected);
      assert (!(take && out_end && !out_error && (out_has_data ? (word_expected != 8'd127) : (word_expected != 8'd128))))
        else $error("clean chunk ended after %0d words", word_expected + (out_has_data ? 8'd1 : 8'd0));
      assert (!(drain_grant && !drain_full))
        else $error("grant of an empty packing buffer");
    end
  end

endmodule
