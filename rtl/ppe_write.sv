// Write assembler

module ppe_write #(
  parameter int LANES = 4
) (
  input  logic                   clk,
  // The checks also wait for rst_n, because reset is random after power-up until the synchronizer has filled.
  input  logic                   rst_n,
  input  logic                   reset,
  input  logic                   port_reset,
  input  logic                   scan_en,

  // write port
  output logic                   wr_valid,
  output logic [43:5]            wr_addr,
  output logic [255:0]           wr_data,
  input  logic                   wr_ready,

  // lane output words
  input  logic [LANES-1:0]       out_valid,
  output logic [LANES-1:0]       out_ready,
  input  logic [LANES-1:0]       out_has_data,
  input  logic [LANES-1:0][63:0] out_data,
  input  logic [LANES-1:0][6:0]  out_word,
  input  logic [LANES-1:0][2:0]  out_page,
  input  logic [LANES-1:0][1:0]  out_chunk,
  input  logic [LANES-1:0]       out_end,
  input  logic [LANES-1:0]       out_error,

  // write and chunk progress to the tracker
  output logic                   write_accepted,
  output logic [2:0]             write_accepted_page,
  output logic [LANES-1:0]       chunk_done,
  output logic [LANES-1:0][2:0]  chunk_done_page,
  output logic [LANES-1:0][1:0]  chunk_done_chunk,
  output logic [LANES-1:0]       chunk_done_error,
  output logic [7:0]             write_pending,

  // page table from the tracker
  input  logic [7:0][31:0]       page_frame,
  input  logic [7:0]             page_start,
  input  logic [7:0]             page_release
);

  localparam int PAGE_WRITES = 128;

  // packing buffers
  logic [LANES-1:0][1:0]      buffer_full;
  logic [LANES-1:0][1:0][2:0] buffer_page;
  logic [LANES-1:0]           drain_full;
  logic [LANES-1:0][2:0]      drain_page;
  logic [LANES-1:0][1:0]      drain_chunk;
  logic [LANES-1:0][4:0]      drain_group;
  logic [LANES-1:0][255:0]    drain_data;
  logic [LANES-1:0]           grant;

  for (genvar l = 0; l < LANES; l++) begin : lane
    ppe_write_pack pack (
      .clk              (clk),
      .rst_n            (rst_n),
      .reset            (reset),
      .scan_en          (scan_en),
      .out_valid        (out_valid[l]),
      .out_ready        (out_ready[l]),
      .out_has_data     (out_has_data[l]),
      .out_data         (out_data[l]),
      .out_word         (out_word[l]),
      .out_page         (out_page[l]),
      .out_chunk        (out_chunk[l]),
      .out_end          (out_end[l]),
      .out_error        (out_error[l]),
      .chunk_done       (chunk_done[l]),
      .chunk_done_page  (chunk_done_page[l]),
      .chunk_done_chunk (chunk_done_chunk[l]),
      .chunk_done_error (chunk_done_error[l]),
      .buffer_full      (buffer_full[l]),
      .buffer_page      (buffer_page[l]),
      .drain_full       (drain_full[l]),
      .drain_page       (drain_page[l]),
      .drain_chunk      (drain_chunk[l]),
      .drain_group      (drain_group[l]),
      .drain_data       (drain_data[l]),
      .drain_grant      (grant[l])
    );
  end

  // writes handed to the port, per page
  logic [7:0][7:0] page_count;
  logic [7:0]      page_final;

  // rotate among full buffers, holding each page's final write
  logic [LANES-1:0] eligible;
  logic [LANES-1:0] masked;
  logic [LANES-1:0] candidates;
  logic [LANES-1:0] priority_mask;
  logic [LANES-1:0] grant_above;
  logic             issue_room;
  logic             issue;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      eligible[l] = drain_full[l] && !(page_final[drain_page[l]] && !page_release[drain_page[l]]);
    end
  end

  assign masked = eligible & priority_mask;
  assign candidates = (masked != '0) ? masked : eligible;
  assign grant = issue_room ? (candidates & (~candidates + LANES'(1))) : '0;
  assign issue = grant != '0;

  always_comb begin
    grant_above = '0;
    for (int l = 1; l < LANES; l++) begin
      grant_above[l] = grant_above[l - 1] || grant[l - 1];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      priority_mask <= '1;
    end else if (issue) begin
      priority_mask <= grant_above;
    end
  end

  logic [2:0]   issue_page;
  logic [1:0]   issue_chunk;
  logic [4:0]   issue_group;
  logic [255:0] issue_data;

  always_comb begin
    issue_page = 3'd0;
    issue_chunk = 2'd0;
    issue_group = 5'd0;
    issue_data = '0;
    for (int l = 0; l < LANES; l++) begin
      if (grant[l]) begin
        issue_page = drain_page[l];
        issue_chunk = drain_chunk[l];
        issue_group = drain_group[l];
        issue_data = drain_data[l];
      end
    end
  end

  // count the writes of each page and flag the one before the last
  always_ff @(posedge clk) begin
    if (reset) begin
      page_count <= '0;
      page_final <= '0;
    end else begin
      for (int p = 0; p < 8; p++) begin
        if (page_start[p]) begin
          page_count[p] <= 8'd0;
          page_final[p] <= 1'b0;
        end else if (issue && issue_page == 3'(p)) begin
          page_count[p] <= page_count[p] + 8'd1;
          page_final[p] <= page_count[p] == 8'(PAGE_WRITES - 2);
        end
      end
    end
  end

  // write queue and output register
  logic [1:0][255:0] queue_data;
  logic [1:0][2:0]   queue_page;
  logic [1:0][1:0]   queue_chunk;
  logic [1:0][4:0]   queue_group;
  logic [1:0]        queue_count;
  logic              queue_head;
  logic              queue_tail;
  logic              write_ready_copy;
  logic              write_valid_prior;
  logic              next_valid_prior;
  logic              loaded;
  logic [1:0]        waiting;
  logic              next_index;
  logic              next_valid;

  // Only wr_ready loads the output register. The rest sees its registered
  // copy one cycle later, and the queue keeps the following write ready
  // meanwhile, so the port can take a write every cycle.
  assign loaded = next_valid_prior && (!write_valid_prior || write_ready_copy);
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
      queue_data[queue_tail] <= issue_data;
      queue_page[queue_tail] <= issue_page;
      queue_chunk[queue_tail] <= issue_chunk;
      queue_group[queue_tail] <= issue_group;
    end
  end

  always_ff @(posedge clk) begin
    if (port_reset) begin
      write_ready_copy <= 1'b0;
      write_valid_prior <= 1'b0;
      next_valid_prior <= 1'b0;
    end else begin
      write_ready_copy <= wr_ready;
      write_valid_prior <= wr_valid;
      next_valid_prior <= next_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (port_reset) begin
      wr_valid <= 1'b0;
    end else if (!wr_valid || wr_ready) begin
      wr_valid <= next_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!wr_valid || wr_ready) begin
      wr_addr <= {page_frame[queue_page[next_index]], queue_chunk[next_index], queue_group[next_index]};
      wr_data <= queue_data[next_index];
    end
  end

  // Track the page of the output register from the queue, because loading
  // a copy of it with wr_ready would add to that input's load.
  logic [2:0] output_page;
  logic [2:0] output_page_prior;

  assign output_page = loaded ? queue_page[queue_head] : output_page_prior;

  always_ff @(posedge clk) begin
    output_page_prior <= output_page;
  end

  // acceptance, one cycle after the handshake
  assign write_accepted = write_valid_prior && write_ready_copy;
  assign write_accepted_page = output_page_prior;

  // pages with a write not yet accepted
  always_comb begin
    write_pending = '0;
    for (int l = 0; l < LANES; l++) begin
      for (int b = 0; b < 2; b++) begin
        if (buffer_full[l][b]) begin
          write_pending[buffer_page[l][b]] = 1'b1;
        end
      end
    end
    for (int q = 0; q < 2; q++) begin
      if (queue_count == 2'd2 || (queue_count == 2'd1 && queue_head == 1'(q))) begin
        write_pending[queue_page[q]] = 1'b1;
      end
    end
    if (wr_valid) begin
      write_pending[output_page] = 1'b1;
    end
  end

  // checks
  always_ff @(posedge clk) begin
    if (rst_n && !reset) begin
      assert (!(loaded && queue_count == 2'd0))
        else $error("write register loaded from an empty queue");
      assert (!(issue && page_count[issue_page] >= 8'(PAGE_WRITES)))
        else $error("page %0d given more than %0d writes", issue_page, PAGE_WRITES);
      assert (!(issue && page_start[issue_page]))
        else $error("write of page %0d in the cycle it starts", issue_page);
    end
  end

endmodule
