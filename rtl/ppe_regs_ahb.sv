// AHB-Lite register front end

module ppe_regs_ahb #(
  parameter logic [31:0] ID_VALUE = 32'h5050_4501
) (
  input  logic        hclk,
  input  logic        hreset_n,

  input  logic        ahb_sel,
  input  logic [7:0]  ahb_addr,
  // The slave treats BUSY as IDLE and SEQ as NONSEQ, so ahb_trans[0] is unread.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  ahb_trans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        ahb_write,
  input  logic [2:0]  ahb_size,
  input  logic [31:0] ahb_wdata,
  input  logic        ahb_ready,
  output logic        ahb_readyout,
  output logic        ahb_resp,
  output logic [31:0] ahb_rdata,

  output logic        request,
  output logic        request_write,
  output logic [3:0]  request_address,
  output logic [31:0] request_data,
  input  logic        acknowledge,
  input  logic        acknowledge_error,
  input  logic [31:0] acknowledge_data
);

  typedef enum logic [2:0] {
    IDLE,
    LOAD,
    START,
    WAIT,
    ERROR_FIRST,
    ERROR_LAST
  } state_t;

  state_t      state;
  logic        sel_q;
  logic        transfer_q;
  logic        ready_q;
  logic [7:0]  addr_q;
  logic        write_q;
  logic [2:0]  size_q;
  logic [31:0] wdata_q;
  logic        acknowledged;
  logic        address_phase;
  logic        accept;
  logic        bad_access;
  logic        id_access;
  logic        core_access;

  // register the address and data phase pins
  always_ff @(posedge hclk) begin
    if (!hreset_n) begin
      sel_q      <= 1'b0;
      transfer_q <= 1'b0;
      ready_q    <= 1'b0;
    end else begin
      sel_q      <= ahb_sel;
      transfer_q <= ahb_trans[1];
      ready_q    <= ahb_ready;
    end
    addr_q  <= ahb_addr;
    write_q <= ahb_write;
    size_q  <= ahb_size;
    wdata_q <= ahb_wdata;
  end

  // see the acknowledge in hclk
  ppe_sync #(
    .WIDTH (1)
  ) sync (
    .clk      (hclk),
    .reset    (1'b0),
    .data_in  (acknowledge),
    .data_out (acknowledged)
  );

  // decode the registered address phase
  assign address_phase = sel_q && transfer_q && ready_q;
  assign bad_access    = (size_q != 3'd2) || (addr_q[1:0] != 2'd0);
  assign id_access     = (addr_q[7:2] == 6'd0);
  assign core_access   = (addr_q[7:2] >= 6'd1) && (addr_q[7:2] <= 6'd11);

  // The ready output is loaded from the address phase pins, because a
  // registered slave must insert its first wait state in the cycle after
  // the address phase. Every other input only feeds its own flop.
  assign accept = ahb_sel && ahb_trans[1] && ahb_ready;

  // transfer sequence
  always_ff @(posedge hclk) begin
    if (!hreset_n) begin
      state        <= IDLE;
      request      <= 1'b0;
      ahb_readyout <= 1'b1;
      ahb_resp     <= 1'b0;
      ahb_rdata    <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (address_phase) begin
            if (bad_access) begin
              ahb_resp <= 1'b1;
              state    <= ERROR_FIRST;
            end else if (core_access) begin
              request_write   <= write_q;
              request_address <= addr_q[5:2];
              state           <= LOAD;
            end else if (id_access) begin
              ahb_rdata    <= ID_VALUE;
              ahb_readyout <= 1'b1;
            end else begin
              ahb_rdata    <= '0;
              ahb_readyout <= 1'b1;
            end
          end
        end

        LOAD: begin
          request_data <= wdata_q;
          state        <= START;
        end

        // wait for the previous acknowledge to fall before a new request
        START: begin
          if (!acknowledged) begin
            request <= 1'b1;
            state   <= WAIT;
          end
        end

        // The acknowledge data and error are held until the request falls.
        WAIT: begin
          if (acknowledged) begin
            request <= 1'b0;
            if (acknowledge_error) begin
              ahb_resp <= 1'b1;
              state    <= ERROR_FIRST;
            end else begin
              ahb_rdata    <= acknowledge_data;
              ahb_readyout <= 1'b1;
              state        <= IDLE;
            end
          end
        end

        ERROR_FIRST: begin
          ahb_readyout <= 1'b1;
          state        <= ERROR_LAST;
        end

        ERROR_LAST: begin
          ahb_resp <= 1'b0;
          state    <= IDLE;
        end

        default: begin
          state <= IDLE;
        end
      endcase

      // insert the first wait state of a new transfer
      if (accept) begin
        ahb_readyout <= 1'b0;
      end
    end
  end

endmodule
