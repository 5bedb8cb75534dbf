// ---------------------------------------------------------------------------
// config_router.sv : partition configuration requests and responses
// ---------------------------------------------------------------------------
module config_router
  import mfa_pkg::*;
(
  input  logic                     core_clk,
  input  logic                     core_reset_n,
  input  logic                     scan_en,

  // from the access engine
  input  logic                     port_req,
  input  logic [2:0]               port_select,
  input  logic                     access_write,
  input  logic [CFG_ADDR_BITS-1:0] access_addr,
  input  logic [31:0]              access_wdata,
  output logic                     port_done,
  output logic [31:0]              port_rdata,

  // toward the port feeds
  output logic [PORTS-1:0]         cfg_req,
  output logic                     cfg_write,
  output logic [CFG_ADDR_BITS-1:0] cfg_addr,
  output logic [31:0]              cfg_wdata,

  // from the port feeds, read data zero outside the acknowledge
  input  logic [PORTS-1:0]         cfg_ack,
  input  logic [PORTS*32-1:0]      cfg_rdata
);

  logic        reset_n;
  logic        request_clk;
  logic        response_clk;
  logic        ack_any;
  logic [31:0] rdata_any;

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
  // Request
  // ---------------------------------------------------------------------------
  clock_gate u_request_gate (
    .clk         (core_clk),
    .enable      (port_req || (|cfg_req) || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    if (!reset_n) begin
      cfg_req   <= '0;
      cfg_write <= 1'b0;
      cfg_addr  <= '0;
      cfg_wdata <= '0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        cfg_req[p] <= port_req && (port_select == 3'(p));
      end
      cfg_write <= access_write;
      cfg_addr  <= access_addr;
      cfg_wdata <= access_wdata;
    end
  end

  // ---------------------------------------------------------------------------
  // Response
  // ---------------------------------------------------------------------------
  // Only the addressed port acknowledges, and every feed returns zero read
  // data outside its acknowledge, so an OR collects the response.
  always_comb begin
    rdata_any = '0;
    for (int p = 0; p < PORTS; p++) begin
      rdata_any = rdata_any | cfg_rdata[32*p +: 32];
    end
  end

  assign ack_any = |cfg_ack;

  clock_gate u_response_gate (
    .clk         (core_clk),
    .enable      (ack_any || port_done || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (!reset_n) begin
      port_done  <= 1'b0;
      port_rdata <= '0;
    end else begin
      port_done  <= ack_any;
      port_rdata <= rdata_any;
    end
  end

endmodule
