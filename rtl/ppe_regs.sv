// Register unit

module ppe_regs (
  input  logic        hclk,
  input  logic        hreset_n,
  input  logic        clk,
  input  logic        reset,

  input  logic        ahb_sel,
  input  logic [7:0]  ahb_addr,
  input  logic [1:0]  ahb_trans,
  input  logic        ahb_write,
  input  logic [2:0]  ahb_size,
  input  logic [31:0] ahb_wdata,
  input  logic        ahb_ready,
  output logic        ahb_readyout,
  output logic        ahb_resp,
  output logic [31:0] ahb_rdata,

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

  logic        request;
  logic        request_write;
  logic [3:0]  request_address;
  logic [31:0] request_data;
  logic        acknowledge;
  logic        acknowledge_error;
  logic [31:0] acknowledge_data;

  ppe_regs_ahb front (
    .hclk              (hclk),
    .hreset_n          (hreset_n),
    .ahb_sel           (ahb_sel),
    .ahb_addr          (ahb_addr),
    .ahb_trans         (ahb_trans),
    .ahb_write         (ahb_write),
    .ahb_size          (ahb_size),
    .ahb_wdata         (ahb_wdata),
    .ahb_ready         (ahb_ready),
    .ahb_readyout      (ahb_readyout),
    .ahb_resp          (ahb_resp),
    .ahb_rdata         (ahb_rdata),
    .request           (request),
    .request_write     (request_write),
    .request_address   (request_address),
    .request_data      (request_data),
    .acknowledge       (acknowledge),
    .acknowledge_error (acknowledge_error),
    .acknowledge_data  (acknowledge_data)
  );

  ppe_regs_file registers (
    .clk                (clk),
    .reset              (reset),
    .hreset_n           (hreset_n),
    .request            (request),
    .request_write      (request_write),
    .request_address    (request_address),
    .request_data       (request_data),
    .acknowledge        (acknowledge),
    .acknowledge_error  (acknowledge_error),
    .acknowledge_data   (acknowledge_data),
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

endmodule
