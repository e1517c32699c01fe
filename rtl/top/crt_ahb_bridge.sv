// ------------------------------------------------------------------
// crt_ahb_bridge.sv
// Sample-domain end of the AHB request handshake
// ------------------------------------------------------------------
module crt_ahb_bridge (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hresetn_sync,
  input  logic        req,
  input  logic        req_write,
  input  logic [11:2] req_addr,
  input  logic [31:0] req_wdata,
  output logic        ack,
  output logic [31:0] ack_rdata,
  output logic        ra_req,
  output logic        ra_write,
  output logic [11:2] ra_addr,
  output logic [31:0] ra_wdata,
  input  logic        ra_ack,
  input  logic [31:0] ra_rdata
);

  typedef enum logic [1:0] {
    IDLE,
    ISSUED,
    ACKED
  } state_t;

  state_t state;
  logic   req_sync;

  crt_sync u_req_sync (
    .clk (clk),
    .d   (req),
    .q   (req_sync)
  );

  // ------------------------------------------------------------------
  // Handshake
  // ------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n || !hresetn_sync) begin
      state  <= IDLE;
      ra_req <= 1'b0;
      ack    <= 1'b0;
    end else begin
      ra_req <= 1'b0;
      case (state)
        IDLE: begin
          if (req_sync) begin
            state  <= ISSUED;
            ra_req <= 1'b1;
          end
        end

        ISSUED: begin
          if (ra_ack) begin
            state <= ACKED;
            ack   <= 1'b1;
          end
        end

        ACKED: begin
          if (!req_sync) begin
            state <= IDLE;
            ack   <= 1'b0;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // ------------------------------------------------------------------
  // Held data
  // ------------------------------------------------------------------
  // The request fields have been stable since req rose, so they are
  // captured once the synchronized req is seen.
  always_ff @(posedge clk) begin
    if (state == IDLE && req_sync) begin
      ra_write <= req_write;
      ra_addr  <= req_addr;
      ra_wdata <= req_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (state == ISSUED && ra_ack) begin
      ack_rdata <= ra_rdata;
    end
  end

endmodule
