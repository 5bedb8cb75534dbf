// ---------------------------------------------------------------------------
// sram_256x128.sv : buffer bank wrapper with MBIST access
// ---------------------------------------------------------------------------
module sram_256x128 (
  input  logic         clk,
  input  logic         test_enable,

  // functional port
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata,

  // MBIST port
  input  logic         mbist_mode,
  input  logic         mbist_ce,
  input  logic         mbist_we,
  input  logic [7:0]   mbist_addr,
  input  logic         mbist_bit,
  input  logic         mbist_check,
  input  logic         mbist_expect,
  output logic         mbist_error
);

  logic         ram_ce;
  logic         ram_we;
  logic [7:0]   ram_addr;
  logic [127:0] ram_wdata;
  logic         ram_clk;

  assign ram_ce    = mbist_mode ? mbist_ce : ce;
  assign ram_we    = mbist_mode ? mbist_we : we;
  assign ram_addr  = mbist_mode ? mbist_addr : addr;
  assign ram_wdata = mbist_mode ? {128{mbist_bit}} : wdata;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (ram_ce),
    .test_enable (test_enable),
    .gated_clk   (ram_clk)
  );

  fakeram_256x128 u_ram (
    .clk     (ram_clk),
    .ce_in   (ram_ce),
    .we_in   (ram_we),
    .addr_in (ram_addr),
    .wd_in   (ram_wdata),
    .rd_out  (rdata)
  );

  // March patterns are solid, so a word either matches the expected bit everywhere or fails
  assign mbist_error = mbist_check & (rdata != {128{mbist_expect}});

endmodule
