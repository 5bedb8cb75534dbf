// ---------------------------------------------------------------------------
// partition_probe.sv : north inputs of one partition, each cycle
// ---------------------------------------------------------------------------
`timescale 1ns/1ps

module partition_probe (
  input logic        core_clk,
  input logic        core_rst_n,
  input logic        port_en,
  input logic        mbist_start,
  input logic        sys_fp,
  input logic        sys_mfp,
  input logic        sys_swap,
  input logic        cfg_req,
  input logic        cfg_write,
  input logic [9:0]  cfg_addr,
  input logic [31:0] cfg_wdata
);
  import sram_probe_pkg::*;

  int port;

  initial begin
    port = port_of($sformatf("%m"));
    if (port >= 0 && port < mfa_pkg::PORTS) probes[port][RAM_KINDS]++;
    else $display("partition_probe: cannot name the partition at %m");
  end

  // sampled in the middle of the cycle, where every input is settled
  always @(negedge core_clk) begin
    boundary_t entry;
    entry.port        = port;
    entry.edge_index  = edge_count;
    entry.core_rst_n  = core_rst_n;
    entry.port_en     = port_en;
    entry.mbist_start = mbist_start;
    entry.sys_fp      = sys_fp;
    entry.swap        = sys_fp & sys_mfp & sys_swap;
    entry.cfg_req     = cfg_req;
    entry.cfg_write   = cfg_write;
    entry.cfg_addr    = cfg_addr;
    entry.cfg_wdata   = cfg_wdata;
    boundary.push_back(entry);
  end

endmodule
