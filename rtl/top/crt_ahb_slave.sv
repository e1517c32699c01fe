// ------------------------------------------------------------------
// crt_ahb_slave.sv
// AHB-Lite register slave with sample-domain request handshake
// ------------------------------------------------------------------
module crt_ahb_slave (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,
  output logic        req,
  output logic        req_write,
  output logic [11:2] req_addr,
  output logic [31:0] req_wdata,
  input  logic        ack,
  input  logic [31:0] ack_rdata,
  input  logic        ready
);

  localparam logic [31:0] ID_VALUE = 32'h4354_0001;

  typedef enum logic [2:0] {
    IDLE,
    WRITE_DATA,
    ACK_LOW,
    HANDSHAKE,
    DONE,
    ERROR,
    ERROR_END
  } state_t;

  state_t state;
  logic   ack_sync;
  logic   ready_sync;

  crt_sync u_ack_sync (
    .clk (hclk),
    .d   (ack),
    .q   (ack_sync)
  );

  crt_sync u_ready_sync (
    .clk (hclk),
    .d   (ready),
    .q   (ready_sync)
  );

  // ------------------------------------------------------------------
  // Address phase decode
  // ------------------------------------------------------------------
  logic transfer;
  logic legal;
  logic global_space;
  logic lane_space;
  logic identity;

  assign transfer     = hsel && hready && htrans[1];
  assign global_space = haddr[11:5] == 7'd0;
  assign lane_space   = haddr[11:10] == 2'b00 && haddr[9] != haddr[8] && haddr[5:2] != 4'hF;
  assign legal        = hsize == 3'd2 && haddr[1:0] == 2'b00 && (global_space || lane_space);
  assign identity     = haddr[11:2] == 10'd0;

  // ------------------------------------------------------------------
  // Data phase
  // ------------------------------------------------------------------
  // A new request is raised only after the acknowledge of the previous
  // one has fallen, which can be late after an abort or an hresetn.
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      state <= IDLE;
      req   <= 1'b0;
    end else begin
      case (state)
        IDLE, DONE, ERROR_END: begin
          state <= IDLE;
          if (transfer && !legal) begin
            state <= ERROR;
          end else if (transfer && !identity && hwrite) begin
            state <= WRITE_DATA;
          end else if (transfer && !identity && !ready_sync) begin
            state <= ERROR;
          end else if (transfer && !identity && ack_sync) begin
            state <= ACK_LOW;
          end else if (transfer && !identity) begin
            state <= HANDSHAKE;
            req   <= 1'b1;
          end
        end

        WRITE_DATA, ACK_LOW: begin
          if (!ready_sync) begin
            state <= ERROR;
          end else if (ack_sync) begin
            state <= ACK_LOW;
          end else begin
            state <= HANDSHAKE;
            req   <= 1'b1;
          end
        end

        HANDSHAKE: begin
          if (!ready_sync) begin
            state <= ERROR;
            req   <= 1'b0;
          end else if (ack_sync) begin
            state <= DONE;
            req   <= 1'b0;
          end
        end

        ERROR: begin
          state <= ERROR_END;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // ------------------------------------------------------------------
  // Held request and read data
  // ------------------------------------------------------------------
  always_ff @(posedge hclk) begin
    if ((state == IDLE || state == DONE || state == ERROR_END) && transfer) begin
      req_write <= hwrite;
      req_addr  <= haddr[11:2];
    end
  end

  always_ff @(posedge hclk) begin
    if (state == WRITE_DATA) begin
      req_wdata <= hwdata;
    end
  end

  always_ff @(posedge hclk) begin
    if ((state == IDLE || state == DONE || state == ERROR_END) && transfer && identity) begin
      hrdata <= ID_VALUE;
    end else if (state == HANDSHAKE && ack_sync) begin
      hrdata <= ack_rdata;
    end
  end

  assign hreadyout = state == IDLE || state == DONE || state == ERROR_END;
  assign hresp     = state == ERROR || state == ERROR_END;

endmodule
