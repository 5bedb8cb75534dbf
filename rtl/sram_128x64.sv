// ---------------------------------------------------------------------------
// sram_128x64.sv : state SRAM wrapper with MBIST access
// ---------------------------------------------------------------------------
module sram_128x64 (
  input  logic         clk,
  input  logic         test_enable,

  // functional port
  input  logic         ce,
  input  logic         we,
  input  logic [6:0]   addr,
  input  logic [63:0]  wdata,
  output logic [63:0]  rdata,

  // MBIST port
  input  logic         mbist_mode,
  input  logic         mbist_ce,
  input  logic         mbist_we,
  input  logic [6:0]   mbist_addr,
  input  logic         mbist_bit,
  input  logic         mbist_check,
  input  logic         mbist_expect,
  output logic         mbist_error
);

  logic         ram_ce;
  logic         ram_we;
  logic [6:0]   ram_addr;
  logic [63:0]  ram_wdata;
  logic         ram_clk;

  assign ram_ce    = mbist_mode ? mbist_ce : ce;
  assign ram_we    = mbist_mode ? mbist_we : we;
  assign ram_addr  = mbist_mode ? mbist_addr : addr;
  assign ram_wdata = mbist_mode ? {64{mbist_bit}} : wdata;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (ram_ce),
    .test_enable (test_enable),
    .gated_clk   (ram_clk)
  );

  fakeram7_128x64 u_ram (
    .clk     (ram_clk),
    .ce_in   (ram_ce),
    .we_in   (ram_we),
    .addr_in (ram_addr),
    .wd_in   (ram_wdata),
    .rd_out  (rdata)
  );

  // March patterns are solid, so a word either matches the expected bit everywhere or fails
  assign mbist_error = mbist_check & (rdata != {64{mbist_expect}});

endmodule
