// ---------------------------------------------------------------------------
// apb_bridge_core.sv : core side of the APB bridge
// ---------------------------------------------------------------------------
module apb_bridge_core
  import mfa_pkg::*;
(
  input  logic                     core_clk,
  input  logic                     core_reset_n,
  input  logic                     scan_en,

  // from the pclk domain
  input  logic                     apb_req,
  input  logic                     apb_write,
  input  logic [APB_ADDR_BITS-3:0] apb_addr,
  input  logic [31:0]              apb_wdata,
  input  logic                     apb_flag_ack,

  // toward the pclk domain
  output logic                     core_ack,
  output logic                     core_flag,
  output logic [31:0]              core_rdata,

  // register targets
  output logic                     reg_req,
  output logic                     port_req,
  output logic [2:0]               port_select,
  output logic                     access_write,
  output logic [TOP_REG_BITS-1:0]  access_addr,
  output logic [31:0]              access_wdata,
  input  logic                     reg_done,
  input  logic [31:0]              reg_rdata,
  input  logic                     port_done,
  input  logic [31:0]              port_rdata
);

  typedef enum logic [1:0] {
    IDLE,
    ISSUE,
    BUSY,
    ACK
  } state_t;

  state_t     state;
  logic       reset_n;
  logic       req_sync;
  logic       flag_ack_sync;
  logic       armed;
  logic       accept;
  logic [3:0] region;
  logic       region_top;
  logic       region_port_hit;
  logic       finish;
  logic       capture_clk;
  logic       result_clk;
  logic [31:0] result;
  logic [APB_ADDR_BITS-3:0] capture_addr;

  // ---------------------------------------------------------------------------
  // Local reset stage
  // ---------------------------------------------------------------------------
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      reset_n <= 1'b0;
    end else begin
      reset_n <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // APB handshake synchronizers
  // ---------------------------------------------------------------------------
  sync_cell u_req_sync (
    .clk      (core_clk),
    .rst_n    (reset_n),
    .data_in  (apb_req),
    .data_out (req_sync)
  );

  sync_cell u_flag_ack_sync (
    .clk      (core_clk),
    .rst_n    (reset_n),
    .data_in  (apb_flag_ack),
    .data_out (flag_ack_sync)
  );

  // ---------------------------------------------------------------------------
  // Reset flag and request arming
  // ---------------------------------------------------------------------------
  // The flag is raised by every core reset and stays up until the APB side
  // has acknowledged it. A request is taken only after the flag has cleared
  // and the request line has then been seen low: a request still high from
  // before the reset was answered with an error and must not be carried out.
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      core_flag <= 1'b1;
    end else if (flag_ack_sync) begin
      core_flag <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      armed <= 1'b0;
    end else if (core_flag) begin
      armed <= 1'b0;
    end else if (!req_sync) begin
      armed <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Access state machine
  // ---------------------------------------------------------------------------
  assign accept = (state == IDLE) && armed && req_sync;

  assign region          = capture_addr[APB_ADDR_BITS-3 -: 4];
  assign region_top      = (region == 4'd0);
  assign region_port_hit = (region != 4'd0) && (region <= 4'(PORTS));

  assign reg_req     = (state == ISSUE) && region_top;
  assign port_req    = (state == ISSUE) && region_port_hit;
  assign port_select = 3'(region - 4'd1);

  // Unmapped regions finish at once and read 0.
  assign finish = ((state == ISSUE) && !region_top && !region_port_hit) ||
                  ((state == BUSY) && (reg_done || port_done));

  // An access finishes within 23 cycles, well inside the 30 ns for which an
  // APB reset holds the request low, so a request withdrawn by that reset is
  // finished without an acknowledge.
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      state    <= IDLE;
      core_ack <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (accept) begin
            state <= ISSUE;
          end
        end
        ISSUE: begin
          if (finish) begin
            core_ack <= req_sync;
            state    <= req_sync ? ACK : IDLE;
          end else begin
            state <= BUSY;
          end
        end
        BUSY: begin
          if (finish) begin
            core_ack <= req_sync;
            state    <= req_sync ? ACK : IDLE;
          end
        end
        ACK: begin
          if (!req_sync) begin
            core_ack <= 1'b0;
            state    <= IDLE;
          end
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Request capture
  // ---------------------------------------------------------------------------
  // The APB hold registers are stable from a pclk cycle before the request
  // rises, so they are taken on the synchronized request.
  clock_gate u_capture_gate (
    .clk         (core_clk),
    .enable      (accept || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    if (!reset_n) begin
      access_write <= 1'b0;
      capture_addr <= '0;
      access_wdata <= '0;
    end else begin
      access_write <= apb_write;
      capture_addr <= apb_addr;
      access_wdata <= apb_wdata;
    end
  end

  assign access_addr = capture_addr[TOP_REG_BITS-1:0];

  // ---------------------------------------------------------------------------
  // Result
  // ---------------------------------------------------------------------------
  // core_rdata has no reset on purpose: the APB side may be taking it when a
  // core reset asserts, so it changes only when an access finishes.
  assign result = ({32{reg_done}} & reg_rdata) | ({32{port_done}} & port_rdata);

  clock_gate u_result_gate (
    .clk         (core_clk),
    .enable      (finish),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    core_rdata <= result;
  end

endmodule
