// Lane history reads for far matches

module ppe_lane_history (
  input  logic        clk,
  input  logic        reset,

  // words of each far match, in operation order
  input  logic        request_push,
  input  logic [6:0]  request_first,
  input  logic [6:0]  request_last,
  input  logic        request_parity,

  // copy stage progress
  input  logic [7:0]  words_written,
  input  logic        copy_parity,
  input  logic [1:0]  pop,

  // history RAM read port
  output logic        ram_read,
  output logic [6:0]  ram_address,
  input  logic [63:0] ram_data,

  // two oldest words
  output logic [63:0] first,
  output logic [63:0] second,
  output logic        first_valid,
  output logic        second_valid
);

  // far match requests
  logic [6:0]  request_first_word [4];
  logic [6:0]  request_last_word [4];
  logic        request_chunk [4];
  logic [1:0]  request_write;
  logic [1:0]  request_read;
  logic [2:0]  request_count;

  // word buffer
  logic [63:0] words [4];
  logic [1:0]  word_write;
  logic [1:0]  word_read;
  logic [2:0]  word_count;
  logic        data_stage;

  // read issue
  logic        started;
  logic [6:0]  next_word;
  logic [6:0]  word;
  logic        last_word;
  logic [3:0]  occupancy;
  logic        issue;

  assign word = started ? next_word : request_first_word[request_read];
  assign last_word = word == request_last_word[request_read];
  assign occupancy = {1'b0, word_count} + {3'd0, ram_read} + {3'd0, data_stage} - {2'd0, pop};
  assign issue = (request_count != 3'd0) && (request_chunk[request_read] == copy_parity) && ({1'b0, word} < words_written) && (occupancy < 4'd4);

  always_ff @(posedge clk) begin
    if (reset) begin
      request_write <= 2'd0;
      request_read <= 2'd0;
      request_count <= 3'd0;
      started <= 1'b0;
      next_word <= 7'd0;
      ram_read <= 1'b0;
      data_stage <= 1'b0;
      word_write <= 2'd0;
      word_read <= 2'd0;
      word_count <= 3'd0;
    end else begin
      if (request_push) begin
        request_write <= request_write + 2'd1;
      end
      if (issue && last_word) begin
        request_read <= request_read + 2'd1;
        started <= 1'b0;
      end else if (issue) begin
        started <= 1'b1;
        next_word <= word + 7'd1;
      end
      request_count <= request_count + 3'(request_push) - 3'(issue && last_word);
      ram_read <= issue;
      data_stage <= ram_read;
      if (data_stage) begin
        word_write <= word_write + 2'd1;
      end
      word_read <= word_read + pop;
      word_count <= word_count + 3'(data_stage) - 3'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (request_push) begin
      request_first_word[request_write] <= request_first;
      request_last_word[request_write] <= request_last;
      request_chunk[request_write] <= request_parity;
    end
    if (issue) begin
      ram_address <= word;
    end
    if (data_stage) begin
      words[word_write] <= ram_data;
    end
  end

  assign first = words[word_read];
  assign second = words[word_read + 2'd1];
  assign first_valid = word_count != 3'd0;
  assign second_valid = word_count >= 3'd2;

endmodule
