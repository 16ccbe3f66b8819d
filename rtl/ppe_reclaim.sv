// Reclaim queue

module ppe_reclaim (
  input  logic        clk,
  input  logic        reset,

  // Tracker
  input  logic        reclaim_push,
  input  logic [27:0] reclaim_push_slot,
  output logic        reclaim_room,

  // Registers
  input  logic        reclaim_pop,
  output logic        reclaim_head_valid,
  output logic [27:0] reclaim_head,
  output logic [6:0]  reclaim_count
);

  // Occupancy
  logic       pop;
  logic [6:0] count;
  logic [6:0] count_next;
  logic       head_valid;

  assign pop = reclaim_pop & head_valid;
  assign count_next = count + {6'd0, reclaim_push} - {6'd0, pop};

  // Room is registered, which is exact because pushes are at least two cycles apart
  always_ff @(posedge clk) begin
    if (reset) begin
      count <= 7'd0;
      reclaim_room <= 1'b0;
    end else begin
      count <= count_next;
      reclaim_room <= count_next < 7'd64;
    end
  end

  assign reclaim_count = count;

  // Staging in front of the RAM
  logic [27:0] staging [2];
  logic        staging_head;
  logic        staging_tail;
  logic [1:0]  staging_count;
  logic        dequeue;

  always_ff @(posedge clk) begin
    if (reclaim_push) begin
      staging[staging_tail] <= reclaim_push_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      staging_head <= 1'b0;
      staging_tail <= 1'b0;
      staging_count <= 2'd0;
    end else begin
      staging_head <= staging_head ^ dequeue;
      staging_tail <= staging_tail ^ reclaim_push;
      staging_count <= staging_count + {1'b0, reclaim_push} - {1'b0, dequeue};
    end
  end

  // RAM port: refill the head first, else drain the staging in order
  logic [27:0] head;
  logic        head_free;
  logic        reading;
  logic        read_start;
  logic        bypass;
  logic        ram_write;
  logic [5:0]  read_pointer;
  logic [5:0]  write_pointer;
  logic [6:0]  ram_count;
  logic [27:0] read_data;

  assign head_free = !head_valid | pop;
  assign read_start = head_free & !reading & (ram_count != 7'd0);
  assign bypass = head_free & !reading & (ram_count == 7'd0) & (staging_count != 2'd0);
  assign ram_write = !read_start & !bypass & (staging_count != 2'd0);
  assign dequeue = bypass | ram_write;

  ppe_ram_1p_64x28 u_ram (
    .clk        (clk),
    .enable     ((read_start | ram_write) & !reset),
    .write      (ram_write),
    .address    (ram_write ? write_pointer : read_pointer),
    .write_data (staging[staging_head]),
    .read_data  (read_data)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      reading <= 1'b0;
      read_pointer <= 6'd0;
      write_pointer <= 6'd0;
      ram_count <= 7'd0;
    end else begin
      reading <= read_start;
      read_pointer <= read_pointer + {5'd0, read_start};
      write_pointer <= write_pointer + {5'd0, ram_write};
      ram_count <= ram_count + {6'd0, ram_write} - {6'd0, read_start};
    end
  end

  // Prefetched head
  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
    end else if (reading | bypass) begin
      head_valid <= 1'b1;
    end else if (pop) begin
      head_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reading) begin
      head <= read_data;
    end else if (bypass) begin
      head <= staging[staging_head];
    end
  end

  assign reclaim_head_valid = head_valid;
  assign reclaim_head = head;

endmodule
