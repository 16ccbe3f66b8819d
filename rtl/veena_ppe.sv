// Veena-PPE page promotion engine

// INPUT_WORDS follows PPE_INPUT_BUFFER_1K, which also picks each lane's
// input buffer macro, so set the depth by the define and not by the
// parameter alone.
module veena_ppe #(
  parameter int LANES = 4,
`ifdef PPE_INPUT_BUFFER_1K
  parameter int INPUT_WORDS = 128
`else
  parameter int INPUT_WORDS = 64
`endif
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk,
  input  logic         hreset_n,

  // scan
  input  logic         scan_en,
  input  logic         test_mode,
  // The scan inputs stay unread until the chains are stitched.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out,

  // read request
  output logic         rd_req_valid,
  output logic [43:5]  rd_req_addr,
  output logic         rd_req_len,
  output logic [2:0]   rd_req_tag,
  input  logic         rd_req_ready,

  // read return
  input  logic         rd_rsp_valid,
  input  logic [255:0] rd_rsp_data,
  input  logic [2:0]   rd_rsp_tag,
  input  logic         rd_rsp_last,
  input  logic         rd_rsp_error,
  output logic         rd_rsp_ready,

  // write
  output logic         wr_valid,
  output logic [43:5]  wr_addr,
  output logic [255:0] wr_data,
  input  logic         wr_ready,

  // command
  input  logic         cmd_valid,
  input  logic [31:0]  cmd_host_page,
  input  logic [27:0]  cmd_slot,
  input  logic [12:0]  cmd_length,
  input  logic [47:0]  cmd_chunk_offset,
  input  logic [3:0]   cmd_chunk_raw,
  output logic         cmd_ready,

  // completion
  output logic         cpl_valid,
  output logic [31:0]  cpl_host_page,
  output logic [1:0]   cpl_status,
  input  logic         cpl_ready,

  // remap
  output logic         remap_valid,
  output logic [63:0]  remap_data,
  input  logic         remap_ready,

  // free-frame push
  input  logic         free_valid,
  input  logic [31:0]  free_frame,
  output logic         free_ready,

  // AHB-Lite slave
  input  logic         ahb_sel,
  input  logic [7:0]   ahb_addr,
  input  logic [1:0]   ahb_trans,
  input  logic         ahb_write,
  input  logic [2:0]   ahb_size,
  input  logic [31:0]  ahb_wdata,
  input  logic         ahb_ready,
  output logic         ahb_readyout,
  output logic         ahb_resp,
  output logic [31:0]  ahb_rdata
);

  // resets
  logic reset;
  logic port_reset;

  // chunk dispatch
  logic                   dispatch_valid;
  logic [2:0]             dispatch_lane;
  logic [2:0]             dispatch_page;
  logic [1:0]             dispatch_chunk;
  logic [43:0]            dispatch_address;
  logic [12:0]            dispatch_length;
  logic                   dispatch_raw;
  logic [LANES-1:0]       dispatch_ready;

  // fetch to lanes
  logic [LANES-1:0]       chunk_valid;
  logic [LANES-1:0][2:0]  chunk_page;
  logic [LANES-1:0][1:0]  chunk_index;
  logic [LANES-1:0][12:0] chunk_length;
  logic [LANES-1:0][4:0]  chunk_skip;
  logic [LANES-1:0]       chunk_raw;
  logic [LANES-1:0]       chunk_room;
  logic [LANES-1:0]       in_write;
  logic [LANES-1:0][63:0] in_data;
  logic [LANES-1:0]       in_release;

  // read errors
  logic                   read_error_valid;
  logic [2:0]             read_error_page;

  // lanes to write
  logic [LANES-1:0]       out_valid;
  logic [LANES-1:0]       out_ready;
  logic [LANES-1:0]       out_has_data;
  logic [LANES-1:0][63:0] out_data;
  logic [LANES-1:0][6:0]  out_word;
  logic [LANES-1:0][2:0]  out_page;
  logic [LANES-1:0][1:0]  out_chunk;
  logic [LANES-1:0]       out_end;
  logic [LANES-1:0]       out_error;

  // write progress
  logic                   write_accepted;
  logic [2:0]             write_accepted_page;
  logic [LANES-1:0]       chunk_done;
  logic [LANES-1:0][2:0]  chunk_done_page;
  logic [LANES-1:0][1:0]  chunk_done_chunk;
  logic [LANES-1:0]       chunk_done_error;
  logic [7:0]             write_pending;

  // page table
  logic [7:0][31:0]       page_frame;
  logic [7:0]             page_start;
  logic [7:0]             page_release;

  // free-frame cache
  logic                   frame_available;
  logic [31:0]            frame_head;
  logic                   frame_pop;
  logic                   frame_return;
  logic [31:0]            frame_return_value;
  logic [3:0]             frames_held;
  logic [8:0]             free_count;

  // reclaim queue
  logic                   reclaim_push;
  logic [27:0]            reclaim_push_slot;
  logic                   reclaim_room;
  logic                   reclaim_pop;
  logic                   reclaim_head_valid;
  logic [27:0]            reclaim_head;
  logic [6:0]             reclaim_count;

  // registers
  logic                   enable;
  logic [43:6]            region_base;
  logic [3:0]             pages_in_flight;
  logic                   completed_ok;
  logic                   completed_failed;
  logic [1:0]             failed_status;
  logic [31:0]            failed_host_page;

  // hold the scan outputs low until the chains are stitched
  assign scan_out = '0;

  ppe_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .reset      (reset),
    .port_reset (port_reset)
  );

  ppe_regs u_regs (
    .hclk               (hclk),
    .hreset_n           (hreset_n),
    .clk                (clk),
    .reset              (reset),
    .ahb_sel            (ahb_sel),
    .ahb_addr           (ahb_addr),
    .ahb_trans          (ahb_trans),
    .ahb_write          (ahb_write),
    .ahb_size           (ahb_size),
    .ahb_wdata          (ahb_wdata),
    .ahb_ready          (ahb_ready),
    .ahb_readyout       (ahb_readyout),
    .ahb_resp           (ahb_resp),
    .ahb_rdata          (ahb_rdata),
    .enable             (enable),
    .region_base        (region_base),
    .pages_in_flight    (pages_in_flight),
    .frames_held        (frames_held),
    .free_count         (free_count),
    .reclaim_count      (reclaim_count),
    .completed_ok       (completed_ok),
    .completed_failed   (completed_failed),
    .failed_status      (failed_status),
    .failed_host_page   (failed_host_page),
    .reclaim_pop        (reclaim_pop),
    .reclaim_head_valid (reclaim_head_valid),
    .reclaim_head       (reclaim_head)
  );

  ppe_tracker #(
    .LANES (LANES)
  ) u_tracker (
    .clk                 (clk),
    .reset               (reset),
    .port_reset          (port_reset),
    .cmd_valid           (cmd_valid),
    .cmd_host_page       (cmd_host_page),
    .cmd_slot            (cmd_slot),
    .cmd_length          (cmd_length),
    .cmd_chunk_offset    (cmd_chunk_offset),
    .cmd_chunk_raw       (cmd_chunk_raw),
    .cmd_ready           (cmd_ready),
    .cpl_valid           (cpl_valid),
    .cpl_host_page       (cpl_host_page),
    .cpl_status          (cpl_status),
    .cpl_ready           (cpl_ready),
    .remap_valid         (remap_valid),
    .remap_data          (remap_data),
    .remap_ready         (remap_ready),
    .dispatch_valid      (dispatch_valid),
    .dispatch_lane       (dispatch_lane),
    .dispatch_page       (dispatch_page),
    .dispatch_chunk      (dispatch_chunk),
    .dispatch_address    (dispatch_address),
    .dispatch_length     (dispatch_length),
    .dispatch_raw        (dispatch_raw),
    .dispatch_ready      (dispatch_ready),
    .read_error_valid    (read_error_valid),
    .read_error_page     (read_error_page),
    .write_accepted      (write_accepted),
    .write_accepted_page (write_accepted_page),
    .chunk_done          (chunk_done),
    .chunk_done_page     (chunk_done_page),
    .chunk_done_chunk    (chunk_done_chunk),
    .chunk_done_error    (chunk_done_error),
    .write_pending       (write_pending),
    .page_frame          (page_frame),
    .page_start          (page_start),
    .page_release        (page_release),
    .frame_available     (frame_available),
    .frame_head          (frame_head),
    .frame_pop           (frame_pop),
    .frame_return        (frame_return),
    .frame_return_value  (frame_return_value),
    .frames_held         (frames_held),
    .reclaim_push        (reclaim_push),
    .reclaim_push_slot   (reclaim_push_slot),
    .reclaim_room        (reclaim_room),
    .enable              (enable),
    .region_base         (region_base),
    .pages_in_flight     (pages_in_flight),
    .completed_ok        (completed_ok),
    .completed_failed    (completed_failed),
    .failed_status       (failed_status),
    .failed_host_page    (failed_host_page)
  );

  ppe_fetch #(
    .LANES       (LANES),
    .INPUT_WORDS (INPUT_WORDS)
  ) u_fetch (
    .clk              (clk),
    .rst_n            (rst_n),
    .reset            (reset),
    .port_reset       (port_reset),
    .rd_req_valid     (rd_req_valid),
    .rd_req_addr      (rd_req_addr),
    .rd_req_len       (rd_req_len),
    .rd_req_tag       (rd_req_tag),
    .rd_req_ready     (rd_req_ready),
    .rd_rsp_valid     (rd_rsp_valid),
    .rd_rsp_data      (rd_rsp_data),
    .rd_rsp_tag       (rd_rsp_tag),
    .rd_rsp_last      (rd_rsp_last),
    .rd_rsp_error     (rd_rsp_error),
    .rd_rsp_ready     (rd_rsp_ready),
    .dispatch_valid   (dispatch_valid),
    .dispatch_lane    (dispatch_lane),
    .dispatch_page    (dispatch_page),
    .dispatch_chunk   (dispatch_chunk),
    .dispatch_address (dispatch_address),
    .dispatch_length  (dispatch_length),
    .dispatch_raw     (dispatch_raw),
    .dispatch_ready   (dispatch_ready),
    .chunk_valid      (chunk_valid),
    .chunk_page       (chunk_page),
    .chunk_index      (chunk_index),
    .chunk_length     (chunk_length),
    .chunk_skip       (chunk_skip),
    .chunk_raw        (chunk_raw),
    .chunk_room       (chunk_room),
    .in_write         (in_write),
    .in_data          (in_data),
    .in_release       (in_release),
    .read_error_valid (read_error_valid),
    .read_error_page  (read_error_page)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    ppe_lane #(
      .INPUT_WORDS (INPUT_WORDS)
    ) u_lane (
      .clk          (clk),
      .rst_n        (rst_n),
      .reset        (reset),
      .scan_en      (scan_en),
      .chunk_valid  (chunk_valid[lane]),
      .chunk_page   (chunk_page[lane]),
      .chunk_index  (chunk_index[lane]),
      .chunk_length (chunk_length[lane]),
      .chunk_skip   (chunk_skip[lane]),
      .chunk_raw    (chunk_raw[lane]),
      .chunk_room   (chunk_room[lane]),
      .in_write     (in_write[lane]),
      .in_data      (in_data[lane]),
      .in_release   (in_release[lane]),
      .out_valid    (out_valid[lane]),
      .out_ready    (out_ready[lane]),
      .out_has_data (out_has_data[lane]),
      .out_data     (out_data[lane]),
      .out_word     (out_word[lane]),
      .out_page     (out_page[lane]),
      .out_chunk    (out_chunk[lane]),
      .out_end      (out_end[lane]),
      .out_error    (out_error[lane])
    );
  end

  ppe_write #(
    .LANES (LANES)
  ) u_write (
    .clk                 (clk),
    .rst_n               (rst_n),
    .reset               (reset),
    .port_reset          (port_reset),
    .scan_en             (scan_en),
    .wr_valid            (wr_valid),
    .wr_addr             (wr_addr),
    .wr_data             (wr_data),
    .wr_ready            (wr_ready),
    .out_valid           (out_valid),
    .out_ready           (out_ready),
    .out_has_data        (out_has_data),
    .out_data            (out_data),
    .out_word            (out_word),
    .out_page            (out_page),
    .out_chunk           (out_chunk),
    .out_end             (out_end),
    .out_error           (out_error),
    .write_accepted      (write_accepted),
    .write_accepted_page (write_accepted_page),
    .chunk_done          (chunk_done),
    .chunk_done_page     (chunk_done_page),
    .chunk_done_chunk    (chunk_done_chunk),
    .chunk_done_error    (chunk_done_error),
    .write_pending       (write_pending),
    .page_frame          (page_frame),
    .page_start          (page_start),
    .page_release        (page_release)
  );

  ppe_free_frames u_free_frames (
    .clk                (clk),
    .reset              (reset),
    .port_reset         (port_reset),
    .free_valid         (free_valid),
    .free_frame         (free_frame),
    .free_ready         (free_ready),
    .frame_available    (frame_available),
    .frame_head         (frame_head),
    .frame_pop          (frame_pop),
    .frame_return       (frame_return),
    .frame_return_value (frame_return_value),
    .frames_held        (frames_held),
    .free_count         (free_count)
  );

  ppe_reclaim u_reclaim (
    .clk                (clk),
    .reset              (reset),
    .reclaim_push       (reclaim_push),
    .reclaim_push_slot  (reclaim_push_slot),
    .reclaim_room       (reclaim_room),
    .reclaim_pop        (reclaim_pop),
    .reclaim_head_valid (reclaim_head_valid),
    .reclaim_head       (reclaim_head),
    .reclaim_count      (reclaim_count)
  );

endmodule
