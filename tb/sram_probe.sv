// ---------------------------------------------------------------------------
// sram_probe.sv : SRAM and partition boundary probes
// ---------------------------------------------------------------------------
`timescale 1ns/1ps

package sram_probe_pkg;
  import mfa_pkg::PORTS;

  localparam int RAM_STATE   = 4;
  localparam int RAM_HISTORY = 5;
  localparam int RAM_KINDS   = 6;

  // one SRAM access, as the macro saw it at its clock edge
  typedef struct {
    int           port;
    int           ram;
    longint       edge_index;
    bit           write;
    logic [7:0]   address;
    logic [127:0] wdata;
    logic [127:0] rdata;
    bit           unknown;
  } access_t;

  // the partition's north inputs in one cycle
  typedef struct {
    int          port;
    longint      edge_index;
    logic        core_rst_n;
    logic        port_en;
    logic        mbist_start;
    logic        sys_fp;
    logic        swap;
    logic        cfg_req;
    logic        cfg_write;
    logic [9:0]  cfg_addr;
    logic [31:0] cfg_wdata;
  } boundary_t;

  access_t   accesses [$];
  boundary_t boundary [$];
  longint    edge_count;
  int        probes [PORTS][RAM_KINDS + 1];

  // Instance paths differ between the RTL and the netlists (escaped and
  // flattened names), so the port and the SRAM are taken from the path.
  function automatic int port_of(input string path);
    for (int i = 0; i + 5 < path.len(); i++) begin
      if (path.substr(i, i + 4) == "port[") return path.getc(i + 5) - "0";
    end
    return -1;
  endfunction

  function automatic int ram_of(input string path);
    for (int i = 0; i + 4 < path.len(); i++) begin
      if (path.substr(i, i + 3) == "bank") return path.getc(i + 4) - "0";
      if (path.substr(i, i + 4) == "state") return RAM_STATE;
      if (path.substr(i, i + 4) == "histo") return RAM_HISTORY;
    end
    return -1;
  endfunction

endpackage

module sram_probe #(
  parameter int ADDRESS_BITS = 8,
  parameter int DATA_BITS    = 128
) (
  input logic                    clk,
  input logic                    ce,
  input logic                    we,
  input logic [ADDRESS_BITS-1:0] address,
  input logic [DATA_BITS-1:0]    wdata,
  input logic [DATA_BITS-1:0]    rdata
);
  import sram_probe_pkg::*;

  int port;
  int ram;

  initial begin
    port = port_of($sformatf("%m"));
    ram  = ram_of($sformatf("%m"));
    if (port >= 0 && port < mfa_pkg::PORTS && ram >= 0) probes[port][ram]++;
    else $display("sram_probe: cannot name the SRAM at %m");
  end

  // The macro clock is gated by ce, so every rising edge with ce high is an
  // access. The read word is taken after the edge has settled.
  always @(posedge clk) begin
    access_t entry;
    if (ce !== 1'b0) begin
      entry.port       = port;
      entry.ram        = ram;
      entry.write      = we === 1'b1;
      entry.address    = 8'(address);
      entry.wdata      = 128'(wdata);
      entry.unknown    = (ce !== 1'b1) || (we !== 1'b0 && we !== 1'b1) || $isunknown(address);
      #0.1;
      entry.rdata      = 128'(rdata);
      entry.edge_index = edge_count;
      accesses.push_back(entry);
    end
  end

endmodule
