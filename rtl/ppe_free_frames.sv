// Free-frame cache

module ppe_free_frames (
  input  logic        clk,
  input  logic        reset,
  input  logic        port_reset,

  // Free-frame push port
  input  logic        free_valid,
  input  logic [31:0] free_frame,
  output logic        free_ready,

  // Tracker
  output logic        frame_available,
  output logic [31:0] frame_head,
  input  logic        frame_pop,
  input  logic        frame_return,
  input  logic [31:0] frame_return_value,
  input  logic [3:0]  frames_held,

  // Registers
  output logic [8:0]  free_count
);

  localparam int STAGING = 4;

  // Port registers
  logic        push_valid;
  logic [31:0] push_frame;
  logic        ready_was;
  logic        push;
  logic        free_ready_next;

  always_ff @(posedge clk) begin
    if (port_reset) begin
      push_valid <= 1'b0;
      ready_was <= 1'b0;
      free_ready <= 1'b0;
    end else begin
      push_valid <= free_valid;
      ready_was <= free_ready;
      free_ready <= free_ready_next;
    end
  end

  always_ff @(posedge clk) begin
    push_frame <= free_frame;
  end

  assign push = push_valid & ready_was;

  // Occupancy and the push rule
  // Ready rises for one cycle at a time, and only while every frame that is
  // held, staged or on its way back still fits, so a return always has room.
  logic [8:0] count;
  logic [9:0] committed;
  logic [2:0] staging_count;

  assign committed = {1'b0, count} + {9'd0, push} + {9'd0, frame_return} + {6'd0, frames_held};
  assign free_ready_next = !free_ready & (committed < 10'd256) & (staging_count < 3'd2);

  always_ff @(posedge clk) begin
    if (reset) begin
      count <= 9'd0;
    end else begin
      count <= count + {8'd0, push} + {8'd0, frame_return} - {8'd0, frame_pop};
    end
  end

  assign free_count = count;

  // Staging in front of the RAM, two entries a cycle at most
  logic [31:0] staging [STAGING];
  logic [1:0]  staging_head;
  logic [1:0]  staging_tail;
  logic [1:0]  enqueue_count;
  logic        dequeue;

  assign enqueue_count = {1'b0, push} + {1'b0, frame_return};

  always_ff @(posedge clk) begin
    if (push) begin
      staging[staging_tail] <= push_frame;
    end
    if (frame_return) begin
      staging[staging_tail + {1'b0, push}] <= frame_return_value;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      staging_head <= 2'd0;
      staging_tail <= 2'd0;
      staging_count <= 3'd0;
    end else begin
      staging_head <= staging_head + {1'b0, dequeue};
      staging_tail <= staging_tail + enqueue_count;
      staging_count <= staging_count + {1'b0, enqueue_count} - {2'd0, dequeue};
    end
  end

  // RAM port: refill the head first, else drain the staging
  logic        head_valid;
  logic [31:0] head;
  logic        head_free;
  logic        reading;
  logic        read_start;
  logic        bypass;
  logic        ram_write;
  logic [7:0]  read_pointer;
  logic [7:0]  write_pointer;
  logic [8:0]  ram_count;
  logic [31:0] read_data;

  assign head_free = !head_valid | frame_pop;
  assign read_start = head_free & !reading & (ram_count != 9'd0);
  assign bypass = head_free & !reading & (ram_count == 9'd0) & (staging_count != 3'd0);
  assign ram_write = !read_start & !bypass & (staging_count != 3'd0);
  assign dequeue = bypass | ram_write;

  ppe_ram_1p_256x32 u_ram (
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
      read_pointer <= 8'd0;
      write_pointer <= 8'd0;
      ram_count <= 9'd0;
    end else begin
      reading <= read_start;
      read_pointer <= read_pointer + {7'd0, read_start};
      write_pointer <= write_pointer + {7'd0, ram_write};
      ram_count <= ram_count + {8'd0, ram_write} - {8'd0, read_start};
    end
  end

  // Prefetched head
  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
    end else if (reading | bypass) begin
      head_valid <= 1'b1;
    end else if (frame_pop) begin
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

  assign frame_available = head_valid;
  assign frame_head = head;

endmodule
