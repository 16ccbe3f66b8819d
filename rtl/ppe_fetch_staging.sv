// Read beat staging for one lane

module ppe_fetch_staging (
  input  logic         clk,
  // The checks also wait for rst_n, because reset is random after power-up until the synchronizer has filled.
  input  logic         rst_n,
  input  logic         reset,

  input  logic         beat_write,
  input  logic [255:0] beat_data,
  input  logic         room,
  output logic         beat_start,
  output logic [4:0]   words,

  output logic         in_write,
  output logic [63:0]  in_data
);

  logic [3:0][63:0] slot [4];
  logic [3:0][63:0] head;
  logic [1:0]       write_slot;
  logic [1:0]       read_slot;
  logic [1:0]       read_word;
  logic             drain;

  // An empty staging passes word 0 of an arriving beat straight on, which
  // keeps a lane at one word a cycle. A new beat starts only while the input
  // buffer has a free beat, so the staging can wait for the lane.
  assign drain = ((words != 5'd0) || beat_write) && ((read_word != 2'd0) || room);
  assign beat_start = drain && (read_word == 2'd0);

  // store incoming beats
  always_ff @(posedge clk) begin
    if (beat_write) begin
      slot[write_slot] <= beat_data;
    end
  end

  // advance the ring pointers and the word count
  always_ff @(posedge clk) begin
    if (reset) begin
      write_slot <= 2'd0;
      read_slot <= 2'd0;
      read_word <= 2'd0;
      words <= 5'd0;
    end else begin
      if (beat_write) begin
        write_slot <= write_slot + 2'd1;
      end
      if (drain) begin
        read_word <= read_word + 2'd1;
        if (read_word == 2'd3) begin
          read_slot <= read_slot + 2'd1;
        end
      end
      words <= words + (beat_write ? 5'd4 : 5'd0) - (drain ? 5'd1 : 5'd0);
    end
  end

  // drain one word a cycle into the input buffer
  always_ff @(posedge clk) begin
    if (reset) begin
      in_write <= 1'b0;
    end else begin
      in_write <= drain;
    end
  end

  // select the oldest beat
  always_comb begin
    head = slot[read_slot];
  end

  always_ff @(posedge clk) begin
    in_data <= (words == 5'd0) ? beat_data[63:0] : head[read_word];
  end

  // check that the read pacing never overfills the staging
  always_ff @(posedge clk) begin
    if (rst_n && !reset && beat_write) begin
      assert (words + 5'd4 - (drain ? 5'd1 : 5'd0) <= 5'd16)
        else $error("staging overflow with %0d words held", words);
    end
  end

endmodule
