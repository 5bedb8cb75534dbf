// ---------------------------------------------------------------------------
// apb_slave.sv : APB3 slave and pclk side of the bridge
// ---------------------------------------------------------------------------
module apb_slave
  import mfa_pkg::*;
(
  input  logic                     pclk,
  input  logic                     reset_n,
  input  logic                     scan_en,

  // APB3
  input  logic                     psel,
  input  logic                     penable,
  input  logic                     pwrite,
  input  logic [APB_ADDR_BITS-1:0] paddr,
  input  logic [31:0]              pwdata,
  output logic [31:0]              prdata,
  output logic                     pready,
  output logic                     pslverr,

  // toward the core domain
  output logic                     bridge_req,
  output logic                     bridge_write,
  output logic [APB_ADDR_BITS-3:0] bridge_addr,
  output logic [31:0]              bridge_wdata,
  output logic                     flag_ack,

  // from the core domain
  input  logic                     core_ack,
  input  logic                     core_flag,
  input  logic [31:0]              core_rdata
);

  typedef enum logic [1:0] {
    IDLE,
    REQUEST,
    WAIT,
    RESPOND
  } state_t;

  state_t state;
  logic   ack_sync;
  logic   flag_sync;
  logic   core_down;
  logic   hold_load;
  logic   hold_clk;
  logic   response_load;
  logic   response_error;
  logic   response_clk;

  // ---------------------------------------------------------------------------
  // Core handshake synchronizers
  // ---------------------------------------------------------------------------
  sync_cell u_ack_sync (
    .clk      (pclk),
    .rst_n    (reset_n),
    .data_in  (core_ack),
    .data_out (ack_sync)
  );

  sync_cell u_flag_sync (
    .clk      (pclk),
    .rst_n    (reset_n),
    .data_in  (core_flag),
    .data_out (flag_sync)
  );

  // The core clears its reset flag once it sees this acknowledge. The core
  // counts as down until the cycle after the flag has been seen low, so every
  // transfer that starts before then ends with an error.
  always_ff @(posedge pclk) begin
    if (!reset_n) begin
      flag_ack <= 1'b0;
    end else begin
      flag_ack <= flag_sync;
    end
  end

  assign core_down = flag_sync | flag_ack;

  // ---------------------------------------------------------------------------
  // Transfer state machine
  // ---------------------------------------------------------------------------
  always_ff @(posedge pclk) begin
    if (!reset_n) begin
      state      <= IDLE;
      bridge_req <= 1'b0;
      pready     <= 1'b0;
      pslverr    <= 1'b0;
    end else begin
      case (state)
        // A transfer whose setup phase fell in the synchronized reset is
        // first seen in its access phase, so either phase starts one.
        IDLE: begin
          if (psel) begin
            state <= REQUEST;
          end
        end
        // pready rises only in an access phase
        REQUEST: begin
          if (core_down) begin
            if (penable) begin
              pready  <= 1'b1;
              pslverr <= 1'b1;
              state   <= RESPOND;
            end
          end else if (!ack_sync) begin
            bridge_req <= 1'b1;
            state      <= WAIT;
          end
        end
        WAIT: begin
          if ((flag_sync || ack_sync) && penable) begin
            bridge_req <= 1'b0;
            pready     <= 1'b1;
            pslverr    <= flag_sync;
            state      <= RESPOND;
          end
        end
        RESPOND: begin
          pready  <= 1'b0;
          pslverr <= 1'b0;
          state   <= IDLE;
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Request hold registers
  // ---------------------------------------------------------------------------
  // Loaded in the first phase seen, one pclk before the request rises, and
  // held until the next transfer. They have no reset on purpose: an APB reset
  // must not change them while the core side may be taking them.
  assign hold_load = (state == IDLE) && psel;

  clock_gate u_hold_gate (
    .clk         (pclk),
    .enable      (hold_load),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    bridge_write <= pwrite;
    bridge_addr  <= paddr[APB_ADDR_BITS-1:2];
    bridge_wdata <= pwdata;
  end

  // ---------------------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------------------
  // core_rdata is stable while core_ack is high, so it is taken on the
  // synchronized acknowledge.
  assign response_error = penable && (((state == REQUEST) && core_down) || ((state == WAIT) && flag_sync));
  assign response_load  = response_error || (penable && (state == WAIT) && ack_sync);

  clock_gate u_response_gate (
    .clk         (pclk),
    .enable      (response_load || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (!reset_n || response_error) begin
      prdata <= '0;
    end else begin
      prdata <= core_rdata;
    end
  end

endmodule
