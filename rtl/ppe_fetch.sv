// Read fetch unit

module ppe_fetch #(
  parameter int LANES = 4,
  parameter int INPUT_WORDS = 64
) (
  input  logic                   clk,
  // The checks also wait for rst_n, because reset is random after power-up until the synchronizer has filled.
  input  logic                   rst_n,
  input  logic                   reset,
  input  logic                   port_reset,

  // read request port
  output logic                   rd_req_valid,
  output logic [43:5]            rd_req_addr,
  output logic                   rd_req_len,
  output logic [2:0]             rd_req_tag,
  input  logic                   rd_req_ready,

  // read return port
  input  logic                   rd_rsp_valid,
  input  logic [255:0]           rd_rsp_data,
  input  logic [2:0]             rd_rsp_tag,
  input  logic                   rd_rsp_last,
  input  logic                   rd_rsp_error,
  output logic                   rd_rsp_ready,

  // chunk dispatch from the tracker
  input  logic                   dispatch_valid,
  input  logic [2:0]             dispatch_lane,
  input  logic [2:0]             dispatch_page,
  input  logic [1:0]             dispatch_chunk,
  input  logic [43:0]            dispatch_address,
  input  logic [12:0]            dispatch_length,
  input  logic                   dispatch_raw,
  output logic [LANES-1:0]       dispatch_ready,

  // chunk descriptors to the lanes
  output logic [LANES-1:0]       chunk_valid,
  output logic [LANES-1:0][2:0]  chunk_page,
  output logic [LANES-1:0][1:0]  chunk_index,
  output logic [LANES-1:0][12:0] chunk_length,
  output logic [LANES-1:0][4:0]  chunk_skip,
  output logic [LANES-1:0]       chunk_raw,
  input  logic [LANES-1:0]       chunk_room,

  // input buffer fill
  output logic [LANES-1:0]       in_write,
  output logic [LANES-1:0][63:0] in_data,
  input  logic [LANES-1:0]       in_release,

  // read errors to the tracker
  output logic                   read_error_valid,
  output logic [2:0]             read_error_page
);

  // Two credits beyond the input buffer let two beats wait in the staging
  // while the buffer is full. Any more would let a stalled staging hold
  // enough words to lower rd_rsp_ready for every lane.
  localparam int BUFFER_BEATS = INPUT_WORDS / 4;
  localparam int CREDITS = BUFFER_BEATS + 2;
  localparam int CREDIT_BITS = $clog2(CREDITS + 1);
  localparam int BEAT_BITS = $clog2(BUFFER_BEATS + 1);

  // chunk dispatch
  logic [LANES-1:0]      dispatch_take;
  logic [LANES-1:0]      lane_active;
  logic [LANES-1:0][1:0] flight_count;
  logic [13:0]           dispatch_span;
  logic [8:0]            dispatch_beats;

  assign dispatch_span = 14'(dispatch_address[4:0]) + 14'(dispatch_length);
  assign dispatch_beats = dispatch_span[13:5] + ((dispatch_span[4:0] != 5'd0) ? 9'd1 : 9'd0);

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      dispatch_ready[l] = !lane_active[l] && chunk_room[l] && (flight_count[l] != 2'd2);
      dispatch_take[l] = dispatch_valid && (dispatch_lane == 3'(l)) && dispatch_ready[l];
      chunk_valid[l] = dispatch_take[l];
      chunk_page[l] = dispatch_page;
      chunk_index[l] = dispatch_chunk;
      chunk_length[l] = dispatch_length;
      chunk_skip[l] = dispatch_address[4:0];
      chunk_raw[l] = dispatch_raw;
    end
  end

  // Requests are always one beat long. The order bound lets three requests
  // of one lane return back to back, and three beats fit in the staging
  // where three two-beat requests do not.
  logic [LANES-1:0][43:5] lane_block;
  logic [LANES-1:0][8:0]  lane_beats;
  logic [LANES-1:0][CREDIT_BITS-1:0] lane_credits;
  logic [LANES-1:0]       lane_eligible;
  logic [LANES-1:0]       priority_mask;
  logic [LANES-1:0]       masked;
  logic [LANES-1:0]       candidates;
  logic [LANES-1:0]       grant;
  logic [LANES-1:0]       grant_above;
  logic [LANES-1:0][1:0]  lane_spacing;
  logic                   issue_room;
  logic                   issue;
  logic [43:5]            issue_block;
  logic [2:0]             issue_tag;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_active[l] = lane_beats[l] != 9'd0;
      lane_eligible[l] = lane_active[l] && (lane_credits[l] != CREDIT_BITS'(0)) && (lane_spacing[l] == 2'd0);
    end
  end

  // A lane drains one beat in four cycles, so it is granted at most one
  // request in four. Closer requests could come back in a run that fills
  // its staging and holds rd_rsp_ready low for every other lane.
  always_ff @(posedge clk) begin
    if (reset) begin
      lane_spacing <= '0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        if (grant[l]) begin
          lane_spacing[l] <= 2'd3;
        end else if (lane_spacing[l] != 2'd0) begin
          lane_spacing[l] <= lane_spacing[l] - 2'd1;
        end
      end
    end
  end

  // pick the first eligible lane at or after the rotation pointer
  assign masked = lane_eligible & priority_mask;
  assign candidates = (masked != '0) ? masked : lane_eligible;
  assign grant = issue_room ? (candidates & (~candidates + LANES'(1))) : '0;

  assign issue = grant != '0;

  always_comb begin
    grant_above = '0;
    for (int l = 1; l < LANES; l++) begin
      grant_above[l] = grant_above[l - 1] || grant[l - 1];
    end
  end

  always_comb begin
    issue_block = '0;
    issue_tag = 3'd0;
    for (int l = 0; l < LANES; l++) begin
      if (grant[l]) begin
        issue_block = lane_block[l];
        issue_tag = 3'(l);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      priority_mask <= '1;
    end else if (issue) begin
      priority_mask <= grant_above;
    end
  end

  // per-lane fetch position and input buffer credits
  always_ff @(posedge clk) begin
    if (reset) begin
      for (int l = 0; l < LANES; l++) begin
        lane_beats[l] <= 9'd0;
        lane_credits[l] <= CREDIT_BITS'(CREDITS);
      end
    end else begin
      for (int l = 0; l < LANES; l++) begin
        if (dispatch_take[l]) begin
          lane_beats[l] <= dispatch_beats;
        end else if (grant[l]) begin
          lane_beats[l] <= lane_beats[l] - 9'd1;
        end
        lane_credits[l] <= lane_credits[l] - (grant[l] ? CREDIT_BITS'(1) : CREDIT_BITS'(0))
          + (in_release[l] ? CREDIT_BITS'(1) : CREDIT_BITS'(0));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (dispatch_take[l]) begin
        lane_block[l] <= dispatch_address[43:5];
      end else if (grant[l]) begin
        lane_block[l] <= lane_block[l] + 39'd1;
      end
    end
  end

  // Only rd_req_ready loads the output register. Everything else works from
  // its registered copy, so the queue keeps the next request ready while the
  // copy catches up, and a load is never repeated.
  logic [1:0][43:5] queue_block;
  logic [1:0][2:0]  queue_tag;
  logic [1:0]       queue_count;
  logic             queue_head;
  logic             queue_tail;
  logic             request_ready_copy;
  logic             request_valid_prior;
  logic             next_valid_prior;
  logic             loaded;
  logic [1:0]       waiting;
  logic             next_index;
  logic             next_valid;

  assign loaded = next_valid_prior && (!request_valid_prior || request_ready_copy);
  assign waiting = queue_count - (loaded ? 2'd1 : 2'd0);
  assign next_index = queue_head ^ loaded;
  assign next_valid = waiting != 2'd0;
  assign issue_room = waiting != 2'd2;
  assign queue_tail = queue_head ^ queue_count[0];

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_count <= 2'd0;
      queue_head <= 1'b0;
    end else begin
      queue_count <= waiting + (issue ? 2'd1 : 2'd0);
      queue_head <= next_index;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      queue_block[queue_tail] <= issue_block;
      queue_tag[queue_tail] <= issue_tag;
    end
  end

  // registered copies of the port handshake
  always_ff @(posedge clk) begin
    if (port_reset) begin
      request_ready_copy <= 1'b0;
      request_valid_prior <= 1'b0;
      next_valid_prior <= 1'b0;
    end else begin
      request_ready_copy <= rd_req_ready;
      request_valid_prior <= rd_req_valid;
      next_valid_prior <= next_valid;
    end
  end

  // output register, loaded by rd_req_ready alone
  always_ff @(posedge clk) begin
    if (port_reset) begin
      rd_req_valid <= 1'b0;
    end else if (!rd_req_valid || rd_req_ready) begin
      rd_req_valid <= next_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!rd_req_valid || rd_req_ready) begin
      rd_req_addr <= queue_block[next_index];
      rd_req_len <= 1'b0;
      rd_req_tag <= queue_tag[next_index];
    end
  end

  // read return
  logic         response_valid;
  logic [255:0] response_data;
  logic [2:0]   response_tag;
  logic         response_error;
  logic         response_last;
  logic         response_ready_prior;
  logic         beat_valid;

  // capture the pins every cycle, and qualify with the ready that was driven
  always_ff @(posedge clk) begin
    if (port_reset) begin
      response_valid <= 1'b0;
      response_ready_prior <= 1'b0;
    end else begin
      response_valid <= rd_rsp_valid;
      response_ready_prior <= rd_rsp_ready;
    end
  end

  always_ff @(posedge clk) begin
    response_data <= rd_rsp_data;
    response_tag <= rd_rsp_tag;
    response_error <= rd_rsp_error;
    response_last <= rd_rsp_last;
  end

  assign beat_valid = response_valid && response_ready_prior;

  // stage the beat for its lane
  logic [LANES-1:0]      beat_lane;
  logic [LANES-1:0][4:0] staged_words;
  logic [LANES-1:0]      lane_room;
  logic [LANES-1:0][BEAT_BITS-1:0] buffer_beats;
  logic [LANES-1:0]      buffer_room;
  logic [LANES-1:0]      beat_start;

  // count beats started into each input buffer and not yet released
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      buffer_room[l] = buffer_beats[l] != BEAT_BITS'(BUFFER_BEATS);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      buffer_beats <= '0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        buffer_beats[l] <= buffer_beats[l] + (beat_start[l] ? BEAT_BITS'(1) : BEAT_BITS'(0))
          - (in_release[l] ? BEAT_BITS'(1) : BEAT_BITS'(0));
      end
    end
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      beat_lane[l] = beat_valid && (response_tag == 3'(l));
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : staging
    ppe_fetch_staging lane_staging (
      .clk        (clk),
      .rst_n      (rst_n),
      .reset      (reset),
      .beat_write (beat_lane[l]),
      .beat_data  (response_data),
      .room       (buffer_room[l]),
      .beat_start (beat_start[l]),
      .words      (staged_words[l]),
      .in_write   (in_write[l]),
      .in_data    (in_data[l])
    );
  end

  // A lane's staging holds 16 words. Counting the beat in the pin register,
  // it holds W words, and it may still receive the beat that the present
  // ready admits and the beat that the next ready admits, while it drains
  // at least min(W, 3) words meanwhile. Ready is driven only when that
  // worst case fits in every lane.
  logic [LANES-1:0][4:0] held_words;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      held_words[l] = staged_words[l] + (beat_lane[l] ? 5'd4 : 5'd0);
      lane_room[l] = ((held_words[l] > 5'd3) ? held_words[l] - 5'd3 : 5'd0) + (rd_rsp_ready ? 5'd4 : 5'd0) <= 5'd12;
    end
  end

  always_ff @(posedge clk) begin
    if (port_reset) begin
      rd_rsp_ready <= 1'b0;
    end else begin
      rd_rsp_ready <= lane_room == '1;
    end
  end

  // chunks in flight, for the page of a read error
  logic [LANES-1:0][1:0][2:0] flight_page;
  logic [LANES-1:0][1:0][8:0] flight_beats;
  logic [LANES-1:0]           flight_head;
  logic [LANES-1:0][8:0]      flight_returned;
  logic [LANES-1:0]           flight_pop;
  logic [2:0]                 error_page;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      flight_pop[l] = beat_lane[l] && (flight_returned[l] + 9'd1 == flight_beats[l][flight_head[l]]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      flight_count <= '0;
      flight_head <= '0;
      flight_returned <= '0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        flight_count[l] <= flight_count[l] + (dispatch_take[l] ? 2'd1 : 2'd0) - (flight_pop[l] ? 2'd1 : 2'd0);
        if (flight_pop[l]) begin
          flight_head[l] <= !flight_head[l];
          flight_returned[l] <= 9'd0;
        end else if (beat_lane[l]) begin
          flight_returned[l] <= flight_returned[l] + 9'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (dispatch_take[l]) begin
        flight_page[l][flight_head[l] ^ flight_count[l][0]] <= dispatch_page;
        flight_beats[l][flight_head[l] ^ flight_count[l][0]] <= dispatch_beats;
      end
    end
  end

  always_comb begin
    error_page = 3'd0;
    for (int l = 0; l < LANES; l++) begin
      if (response_tag == 3'(l)) begin
        error_page = flight_page[l][flight_head[l]];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_error_valid <= 1'b0;
    end else begin
      read_error_valid <= beat_valid && response_error;
    end
  end

  always_ff @(posedge clk) begin
    read_error_page <= error_page;
  end

  // checks
  logic       request_open;
  logic [2:0] request_open_tag;

  // Beats of one request come back to back and those of one tag in request
  // order, so the tag alone places a beat and rd_rsp_last is only checked.
  always_ff @(posedge clk) begin
    if (reset) begin
      request_open <= 1'b0;
    end else if (beat_valid) begin
      request_open <= !response_last;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      request_open_tag <= response_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && !reset) begin
      for (int l = 0; l < LANES; l++) begin
        assert (lane_credits[l] <= CREDIT_BITS'(CREDITS))
          else $error("lane %0d has %0d credits", l, lane_credits[l]);
        assert (!(in_release[l] && lane_credits[l] == CREDIT_BITS'(CREDITS)))
          else $error("lane %0d released a beat it was never given", l);
        assert (buffer_beats[l] <= BEAT_BITS'(BUFFER_BEATS))
          else $error("lane %0d input buffer holds %0d beats", l, buffer_beats[l]);
        assert (!(in_release[l] && buffer_beats[l] == BEAT_BITS'(0)))
          else $error("lane %0d released a beat not in its input buffer", l);
        assert (32'(buffer_beats[l]) + 32'(lane_credits[l]) <= CREDITS)
          else $error("lane %0d input buffer holds a beat that was never requested", l);
        assert (!(beat_lane[l] && flight_count[l] == 2'd0))
          else $error("beat for lane %0d with no chunk in flight", l);
      end
      assert (!(beat_valid && response_tag >= 3'(LANES)))
        else $error("beat with tag %0d beyond the lanes", response_tag);
      assert (!(dispatch_valid && dispatch_lane >= 3'(LANES)))
        else $error("dispatch to lane %0d beyond the lanes", dispatch_lane);
      assert (!(beat_valid && request_open && response_tag != request_open_tag))
        else $error("beat of tag %0d inside a request of tag %0d", response_tag, request_open_tag);
      assert (!(loaded && queue_count == 2'd0))
        else $error("request register loaded from an empty queue");
    end
  end

endmodule
