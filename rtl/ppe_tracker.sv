// Page tracker

module ppe_tracker #(
  parameter int LANES = 4
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 port_reset,

  // Command port
  input  logic                 cmd_valid,
  input  logic [31:0]          cmd_host_page,
  input  logic [27:0]          cmd_slot,
  input  logic [12:0]          cmd_length,
  input  logic [47:0]          cmd_chunk_offset,
  input  logic [3:0]           cmd_chunk_raw,
  output logic                 cmd_ready,

  // Completion port
  output logic                 cpl_valid,
  output logic [31:0]          cpl_host_page,
  output logic [1:0]           cpl_status,
  input  logic                 cpl_ready,

  // Remap port
  output logic                 remap_valid,
  output logic [63:0]          remap_data,
  input  logic                 remap_ready,

  // Registers
  input  logic                 enable,
  input  logic [43:6]          region_base,
  output logic [3:0]           pages_in_flight,
  output logic [3:0]           frames_held,
  output logic                 completed_ok,
  output logic                 completed_failed,
  output logic [1:0]           failed_status,
  output logic [31:0]          failed_host_page,

  // Chunk dispatch to the fetch unit
  output logic                 dispatch_valid,
  output logic [2:0]           dispatch_lane,
  output logic [2:0]           dispatch_page,
  output logic [1:0]           dispatch_chunk,
  output logic [43:0]          dispatch_address,
  output logic [12:0]          dispatch_length,
  output logic                 dispatch_raw,
  input  logic [LANES-1:0]     dispatch_ready,
  input  logic                 read_error_valid,
  input  logic [2:0]           read_error_page,

  // Write unit
  input  logic                 write_accepted,
  input  logic [2:0]           write_accepted_page,
  input  logic [LANES-1:0]     chunk_done,
  input  logic [3*LANES-1:0]   chunk_done_page,
  input  logic [2*LANES-1:0]   chunk_done_chunk,
  input  logic [LANES-1:0]     chunk_done_error,
  input  logic [7:0]           write_pending,
  output logic [8*32-1:0]      page_frame,
  output logic [7:0]           page_start,
  output logic [7:0]           page_release,

  // Free-frame cache
  input  logic                 frame_available,
  input  logic [31:0]          frame_head,
  output logic                 frame_pop,
  output logic                 frame_return,
  output logic [31:0]          frame_return_value,

  // Reclaim queue
  output logic                 reclaim_push,
  output logic [27:0]          reclaim_push_slot,
  input  logic                 reclaim_room
);

  localparam logic [1:0] STATUS_OK = 2'd0;
  localparam logic [1:0] STATUS_DECODE_ERROR = 2'd1;
  localparam logic [1:0] STATUS_COMMAND_ERROR = 2'd2;
  localparam logic [1:0] STATUS_READ_ERROR = 2'd3;

  // Command input registers
  logic        command_valid;
  logic        ready_was;
  logic [31:0] command_host_page;
  logic [27:0] command_slot;
  logic [12:0] command_length;
  logic [47:0] command_offset;
  logic [3:0]  command_raw;
  logic        command_taken;
  logic        cmd_ready_next;

  always_ff @(posedge clk) begin
    if (port_reset) begin
      command_valid <= 1'b0;
      ready_was <= 1'b0;
      cmd_ready <= 1'b0;
    end else begin
      command_valid <= cmd_valid;
      ready_was <= cmd_ready;
      cmd_ready <= cmd_ready_next;
    end
  end

  always_ff @(posedge clk) begin
    command_host_page <= cmd_host_page;
    command_slot <= cmd_slot;
    command_length <= cmd_length;
    command_offset <= cmd_chunk_offset;
    command_raw <= cmd_chunk_raw;
  end

  assign command_taken = command_valid & ready_was;

  // Command checks
  logic [11:0] offset [4];
  logic [12:0] size [4];
  logic        offsets_increase;
  logic        offsets_inside;
  logic [3:0]  raw_size_wrong;
  logic        command_error;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      offset[i] = command_offset[12*i +: 12];
    end
    for (int i = 0; i < 3; i++) begin
      size[i] = {1'b0, offset[i+1]} - {1'b0, offset[i]};
    end
    size[3] = command_length - {1'b0, offset[3]};
    for (int i = 0; i < 4; i++) begin
      raw_size_wrong[i] = command_raw[i] & (size[i] != 13'd1024);
    end
  end

  assign offsets_increase = (offset[0] < offset[1]) & (offset[1] < offset[2]) & (offset[2] < offset[3]);
  assign offsets_inside = {1'b0, offset[3]} < command_length;
  assign command_error = !offsets_increase | !offsets_inside | (raw_size_wrong != 4'd0);

  // Checked command, waiting for a page entry and the dispatch register
  logic        checked_valid;
  logic        checked_error;
  logic [31:0] checked_host_page;
  logic [27:0] checked_slot;
  logic [43:6] checked_base;
  logic [47:0] checked_offset;
  logic [51:0] checked_size;
  logic [3:0]  checked_raw;
  logic        allocate;

  always_ff @(posedge clk) begin
    if (reset) begin
      checked_valid <= 1'b0;
    end else if (command_taken) begin
      checked_valid <= 1'b1;
    end else if (allocate) begin
      checked_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (command_taken) begin
      checked_error <= command_error;
      checked_host_page <= command_host_page;
      checked_slot <= command_slot;
      checked_base <= region_base + {10'd0, command_slot};
      checked_offset <= command_offset;
      checked_size <= {size[3], size[2], size[1], size[0]};
      checked_raw <= command_raw;
    end
  end

  // Page table
  logic        entry_valid [8];
  logic        entry_command_error [8];
  logic [31:0] entry_host_page [8];
  logic [27:0] entry_slot [8];
  logic [31:0] entry_frame [8];
  logic [3:0]  entry_chunk_done [8];
  logic        entry_decode_error [8];
  logic        entry_read_error [8];
  logic [7:0]  entry_writes [8];
  logic        entry_release [8];
  logic        entry_remap_loaded [8];
  logic        entry_passed [8];

  logic [2:0]  head;
  logic [2:0]  tail;
  logic [2:0]  remap_pointer;
  logic [3:0]  in_flight;
  logic [3:0]  held;
  logic        cpl_valid_was;
  logic        cpl_ready_was;
  logic        completed;

  // Dispatch register, one command's chunks at a time
  logic        source_valid;
  logic [2:0]  source_page;
  logic [1:0]  source_chunk;
  logic [43:6] source_base;
  logic [47:0] source_offset;
  logic [51:0] source_size;
  logic [3:0]  source_raw;
  logic [2:0]  lane_pointer;
  logic        dispatch_take;
  logic        dispatch_load;

  assign allocate = checked_valid & (checked_error | (!source_valid & frame_available));
  assign frame_pop = allocate & !checked_error;

  always_ff @(posedge clk) begin
    if (reset) begin
      page_start <= 8'd0;
    end else begin
      page_start <= allocate ? (8'd1 << tail) : 8'd0;
    end
  end

  // Accept a command only when nothing else is in the intake
  assign cmd_ready_next = enable & !cmd_ready & !command_taken & !checked_valid
                          & (in_flight != 4'd8) & frame_available;

  // Chunk dispatch in command order, lanes in rotation
  logic [7:0] lane_ready;

  assign lane_ready = 8'(dispatch_ready);
  assign dispatch_take = dispatch_valid & lane_ready[dispatch_lane];
  assign dispatch_load = source_valid & (!dispatch_valid | dispatch_take);

  always_ff @(posedge clk) begin
    if (reset) begin
      source_valid <= 1'b0;
      source_chunk <= 2'd0;
    end else if (allocate & !checked_error) begin
      source_valid <= 1'b1;
      source_chunk <= 2'd0;
    end else if (dispatch_load) begin
      source_valid <= source_chunk != 2'd3;
      source_chunk <= source_chunk + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (allocate & !checked_error) begin
      source_page <= tail;
      source_base <= checked_base;
      source_offset <= checked_offset;
      source_size <= checked_size;
      source_raw <= checked_raw;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      dispatch_valid <= 1'b0;
      lane_pointer <= 3'd0;
    end else if (dispatch_load) begin
      dispatch_valid <= 1'b1;
      lane_pointer <= (lane_pointer == 3'(LANES - 1)) ? 3'd0 : lane_pointer + 3'd1;
    end else if (dispatch_take) begin
      dispatch_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (dispatch_load) begin
      dispatch_lane <= lane_pointer;
      dispatch_page <= source_page;
      dispatch_chunk <= source_chunk;
      dispatch_address <= {source_base, 6'd0} + {32'd0, source_offset[12*source_chunk +: 12]};
      dispatch_length <= source_size[13*source_chunk +: 13];
      dispatch_raw <= source_raw[source_chunk];
    end
  end

  // Inputs from the fetch and write units, registered at the tracker
  logic                 accepted_in;
  logic [2:0]           accepted_page_in;
  logic [LANES-1:0]     done_in;
  logic [3*LANES-1:0]   done_page_in;
  logic [2*LANES-1:0]   done_chunk_in;
  logic [LANES-1:0]     done_error_in;
  logic                 read_error_in;
  logic [2:0]           read_error_page_in;
  logic [7:0]           pending_in;

  always_ff @(posedge clk) begin
    if (reset) begin
      accepted_in <= 1'b0;
      done_in <= '0;
      read_error_in <= 1'b0;
      pending_in <= 8'd0;
    end else begin
      accepted_in <= write_accepted;
      done_in <= chunk_done;
      read_error_in <= read_error_valid;
      pending_in <= write_pending;
    end
  end

  always_ff @(posedge clk) begin
    accepted_page_in <= write_accepted_page;
    done_page_in <= chunk_done_page;
    done_chunk_in <= chunk_done_chunk;
    done_error_in <= chunk_done_error;
    read_error_page_in <= read_error_page;
  end

  // Remap stage at the oldest page without a remap
  logic remap_taken;
  logic remap_valid_was;
  logic remap_ready_was;
  logic remap_active;
  logic remap_failed;
  logic remap_clean;
  logic remap_pass;
  logic remap_release;
  logic remap_load;

  assign remap_taken = remap_valid_was & remap_ready_was;
  assign remap_active = entry_valid[remap_pointer] & !entry_passed[remap_pointer];
  assign remap_failed = entry_command_error[remap_pointer] | entry_decode_error[remap_pointer]
                        | entry_read_error[remap_pointer];
  assign remap_clean = (entry_chunk_done[remap_pointer] == 4'hf) & !remap_failed;
  assign remap_pass = remap_active & (remap_failed | (entry_remap_loaded[remap_pointer] & remap_taken));
  assign remap_release = remap_active & remap_clean & !entry_remap_loaded[remap_pointer]
                         & !entry_release[remap_pointer];
  logic remap_last_write;

  // Load the remap on the 128th write, counted or arriving now, to save a cycle
  assign remap_last_write = entry_writes[remap_pointer][7]
                            | ((entry_writes[remap_pointer] == 8'd127) & accepted_in
                               & (accepted_page_in == remap_pointer));
  assign remap_load = remap_active & remap_clean & !entry_remap_loaded[remap_pointer]
                      & entry_release[remap_pointer] & remap_last_write;

  // Retirement at the head, one completion in the port at a time
  logic       retire;
  logic       retire_failed;
  logic       retire_clean;
  logic [1:0] retire_status;

  assign retire_failed = entry_decode_error[head] | entry_read_error[head];
  assign retire_clean = !entry_command_error[head] & !retire_failed;

  always_comb begin
    retire = 1'b0;
    if (entry_valid[head] & entry_passed[head] & !cpl_valid) begin
      if (entry_command_error[head]) begin
        retire = 1'b1;
      end else if (retire_failed) begin
        retire = (entry_chunk_done[head] == 4'hf) & !pending_in[head];
      end else begin
        retire = reclaim_room;
      end
    end
  end

  always_comb begin
    if (entry_command_error[head]) begin
      retire_status = STATUS_COMMAND_ERROR;
    end else if (entry_read_error[head]) begin
      retire_status = STATUS_READ_ERROR;
    end else if (entry_decode_error[head]) begin
      retire_status = STATUS_DECODE_ERROR;
    end else begin
      retire_status = STATUS_OK;
    end
  end

  // Page table updates
  always_ff @(posedge clk) begin
    if (reset) begin
      for (int p = 0; p < 8; p++) begin
        entry_valid[p] <= 1'b0;
      end
    end else begin
      for (int p = 0; p < 8; p++) begin
        if (allocate & (tail == 3'(p))) begin
          entry_valid[p] <= 1'b1;
        end else if (retire & (head == 3'(p))) begin
          entry_valid[p] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 8; p++) begin
      if (allocate & (tail == 3'(p))) begin
        entry_command_error[p] <= checked_error;
        entry_host_page[p] <= checked_host_page;
        entry_slot[p] <= checked_slot;
        entry_frame[p] <= frame_head;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 8; p++) begin
      if (allocate & (tail == 3'(p))) begin
        entry_chunk_done[p] <= checked_error ? 4'hf : 4'h0;
        entry_decode_error[p] <= 1'b0;
        entry_read_error[p] <= 1'b0;
        entry_writes[p] <= 8'd0;
        entry_release[p] <= 1'b0;
        entry_remap_loaded[p] <= 1'b0;
        entry_passed[p] <= 1'b0;
      end else begin
        for (int l = 0; l < LANES; l++) begin
          if (done_in[l] & (done_page_in[3*l +: 3] == 3'(p))) begin
            entry_chunk_done[p][done_chunk_in[2*l +: 2]] <= 1'b1;
            if (done_error_in[l]) begin
              entry_decode_error[p] <= 1'b1;
            end
          end
        end
        if (read_error_in & (read_error_page_in == 3'(p))) begin
          entry_read_error[p] <= 1'b1;
        end
        if (accepted_in & (accepted_page_in == 3'(p))) begin
          entry_writes[p] <= entry_writes[p] + 8'd1;
        end
        // A failed page lets its held write go at once
        if (entry_valid[p] & (entry_decode_error[p] | entry_read_error[p])) begin
          entry_release[p] <= 1'b1;
        end else if (remap_release & (remap_pointer == 3'(p))) begin
          entry_release[p] <= 1'b1;
        end
        if (remap_load & (remap_pointer == 3'(p))) begin
          entry_remap_loaded[p] <= 1'b1;
        end
        if (remap_pass & (remap_pointer == 3'(p))) begin
          entry_passed[p] <= 1'b1;
        end
      end
    end
  end

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      page_frame[32*p +: 32] = entry_frame[p];
      page_release[p] = entry_release[p];
    end
  end

  // Pointers and counts
  // A page stays in flight until the manager accepts its completion, so the
  // completion register never holds a ninth page.
  always_ff @(posedge clk) begin
    if (reset) begin
      head <= 3'd0;
      tail <= 3'd0;
      remap_pointer <= 3'd0;
      in_flight <= 4'd0;
      held <= 4'd0;
    end else begin
      head <= head + {2'd0, retire};
      tail <= tail + {2'd0, allocate};
      remap_pointer <= remap_pointer + {2'd0, remap_pass};
      in_flight <= in_flight + {3'd0, allocate} - {3'd0, completed};
      held <= held + {3'd0, frame_pop} - {3'd0, retire & !entry_command_error[head]};
    end
  end

  assign pages_in_flight = in_flight;
  assign frames_held = held;

  // Frame return and reclaim push, one cycle after retirement
  always_ff @(posedge clk) begin
    if (reset) begin
      frame_return <= 1'b0;
      reclaim_push <= 1'b0;
    end else begin
      frame_return <= retire & retire_failed & !entry_command_error[head];
      reclaim_push <= retire & retire_clean;
    end
  end

  always_ff @(posedge clk) begin
    if (retire) begin
      frame_return_value <= entry_frame[head];
      reclaim_push_slot <= entry_slot[head];
    end
  end

  // Remap output register, loaded by remap_ready
  always_ff @(posedge clk) begin
    if (port_reset) begin
      remap_valid <= 1'b0;
      remap_valid_was <= 1'b0;
      remap_ready_was <= 1'b0;
      remap_data <= 64'd0;
    end else begin
      remap_valid_was <= remap_valid;
      remap_ready_was <= remap_ready;
      if (remap_valid) begin
        remap_valid <= !remap_ready;
      end else begin
        remap_valid <= remap_load;
      end
      if (remap_load) begin
        remap_data <= {entry_host_page[remap_pointer], entry_frame[remap_pointer]};
      end
    end
  end

  // Completion output register, loaded by cpl_ready
  always_ff @(posedge clk) begin
    if (port_reset) begin
      cpl_valid <= 1'b0;
      cpl_valid_was <= 1'b0;
      cpl_ready_was <= 1'b0;
      cpl_host_page <= 32'd0;
      cpl_status <= 2'd0;
    end else begin
      cpl_valid_was <= cpl_valid;
      cpl_ready_was <= cpl_ready;
      if (cpl_valid) begin
        cpl_valid <= !cpl_ready;
      end else begin
        cpl_valid <= retire;
      end
      if (retire) begin
        cpl_host_page <= entry_host_page[head];
        cpl_status <= retire_status;
      end
    end
  end

  // Completion counters see the handshake a cycle late, while the register still holds it
  assign completed = cpl_valid_was & cpl_ready_was;
  assign completed_ok = completed & (cpl_status == STATUS_OK);
  assign completed_failed = completed & (cpl_status != STATUS_OK);
  assign failed_status = cpl_status;
  assign failed_host_page = cpl_host_page;

endmodule
