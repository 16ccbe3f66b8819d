// Core register file

module ppe_regs_file (
  input  logic        clk,
  input  logic        reset,

  input  logic        hreset_n,
  input  logic        request,
  input  logic        request_write,
  input  logic [3:0]  request_address,
  input  logic [31:0] request_data,
  output logic        acknowledge,
  output logic        acknowledge_error,
  output logic [31:0] acknowledge_data,

  output logic        enable,
  output logic [43:6] region_base,
  input  logic [3:0]  pages_in_flight,
  input  logic [3:0]  frames_held,
  input  logic [8:0]  free_count,
  input  logic [6:0]  reclaim_count,
  input  logic        completed_ok,
  input  logic        completed_failed,
  input  logic [1:0]  failed_status,
  input  logic [31:0] failed_host_page,
  output logic        reclaim_pop,
  input  logic        reclaim_head_valid,
  input  logic [27:0] reclaim_head
);

  localparam logic [3:0] CONTROL         = 4'd1;
  localparam logic [3:0] REGION_BASE_LO  = 4'd2;
  localparam logic [3:0] REGION_BASE_HI  = 4'd3;
  localparam logic [3:0] STATUS          = 4'd4;
  localparam logic [3:0] FRAME_STATUS    = 4'd5;
  localparam logic [3:0] RECLAIM_STATUS  = 4'd6;
  localparam logic [3:0] RECLAIM_POP     = 4'd7;
  localparam logic [3:0] PAGES_DONE      = 4'd8;
  localparam logic [3:0] PAGES_FAILED    = 4'd9;
  localparam logic [3:0] LAST_ERROR      = 4'd10;
  localparam logic [3:0] LAST_ERROR_PAGE = 4'd11;

  logic        requested;
  logic        ahb_running;
  logic        ahb_reset;
  logic        head_pending;
  logic        start;
  logic        write_access;
  logic        read_access;
  logic [31:0] read_value;
  logic [31:0] pages_done;
  logic [31:0] pages_failed;
  logic [1:0]  last_error;
  logic [31:0] last_error_page;

  // see the request and the AHB reset in clk
  ppe_sync #(
    .WIDTH (2)
  ) sync (
    .clk      (clk),
    .reset    (1'b0),
    .data_in  ({request, hreset_n}),
    .data_out ({requested, ahb_running})
  );

  assign ahb_reset = !ahb_running;

  // The reclaim queue refills its head a few cycles after a push or pop,
  // so hold a RECLAIM_POP read until the head of a nonempty queue is valid.
  assign head_pending = !request_write && (request_address == RECLAIM_POP)
                     && (reclaim_count != 7'd0) && !reclaim_head_valid;

  // take each request once
  assign start        = requested && !acknowledge && !ahb_reset && !head_pending;
  assign write_access = start && request_write;
  assign read_access  = start && !request_write;

  // The bridge answers with an error while the core is in reset, so its
  // own flops follow the AHB reset and not the core reset.
  always_ff @(posedge clk) begin
    if (ahb_reset) begin
      acknowledge <= 1'b0;
    end else if (start) begin
      acknowledge <= 1'b1;
    end else if (!requested) begin
      acknowledge <= 1'b0;
    end
  end

  // writable registers
  always_ff @(posedge clk) begin
    if (reset) begin
      enable      <= 1'b0;
      region_base <= '0;
    end else if (write_access) begin
      case (request_address)
        CONTROL:        enable             <= request_data[0];
        REGION_BASE_LO: region_base[31:6]  <= request_data[31:6];
        REGION_BASE_HI: region_base[43:32] <= request_data[11:0];
        default: ;
      endcase
    end
  end

  // completion counters and last error
  always_ff @(posedge clk) begin
    if (reset) begin
      pages_done      <= '0;
      pages_failed    <= '0;
      last_error      <= '0;
      last_error_page <= '0;
    end else begin
      if (completed_ok) begin
        pages_done <= pages_done + 32'd1;
      end
      if (completed_failed) begin
        pages_failed    <= pages_failed + 32'd1;
        last_error      <= failed_status;
        last_error_page <= failed_host_page;
      end
    end
  end

  // pop the reclaim queue in the cycle that its head is read
  assign reclaim_pop = read_access && (request_address == RECLAIM_POP) && reclaim_head_valid;

  // read multiplexer
  always_comb begin
    read_value = '0;
    case (request_address)
      CONTROL:         read_value[0]     = enable;
      REGION_BASE_LO:  read_value[31:6]  = region_base[31:6];
      REGION_BASE_HI:  read_value[11:0]  = region_base[43:32];
      STATUS:          read_value[3:0]   = pages_in_flight;
      FRAME_STATUS:    read_value        = {12'd0, frames_held, 7'd0, free_count};
      RECLAIM_STATUS:  read_value[6:0]   = reclaim_count;
      RECLAIM_POP:     read_value        = reclaim_head_valid ? {1'b1, 3'd0, reclaim_head} : 32'd0;
      PAGES_DONE:      read_value        = pages_done;
      PAGES_FAILED:    read_value        = pages_failed;
      LAST_ERROR:      read_value[1:0]   = last_error;
      LAST_ERROR_PAGE: read_value        = last_error_page;
      default: ;
    endcase
  end

  // capture the answer, held until the next request
  always_ff @(posedge clk) begin
    if (start) begin
      acknowledge_error <= reset;
      acknowledge_data  <= read_value;
    end
  end

endmodule
