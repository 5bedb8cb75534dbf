// ---------------------------------------------------------------------------
// vellum_mfa.sv : eight line ports and the shared top logic
// ---------------------------------------------------------------------------
module vellum_mfa
  import mfa_pkg::*;
(
  // clocks and resets
  input  logic                                  core_clk,
  input  logic                                  core_rst_n,
  input  logic                                  pclk,
  input  logic                                  presetn,

  // west edge: line side, port p in bits of slice p
  input  logic [PORTS*WORD_BITS-1:0]            line_data,
  input  logic [PORTS-1:0]                      line_valid,
  input  logic [PORTS-1:0]                      line_sof,

  // east edge: slot switch side
  output logic [PORTS*WORD_BITS-1:0]            tdm_data,
  output logic [PORTS-1:0]                      tdm_valid,
  output logic [PORTS-1:0]                      tdm_sof,
  output logic [PORTS*LANES*SLOT_BITS-1:0]      tdm_slot,
  output logic [PORTS*LANES*TRIB_BITS-1:0]      tdm_trib,
  output logic [PORTS*LANES*CLASS_BITS-1:0]     tdm_class,
  output logic [PORTS-1:0]                      tdm_jc_valid,
  output logic [PORTS*SLOT_BITS-1:0]            tdm_jc_slot,
  output logic [PORTS*TRIB_BITS-1:0]            tdm_jc_trib,
  output logic [PORTS*CM_BITS-1:0]              tdm_jc_cm,
  output logic [PORTS-1:0]                      tdm_jc_err,

  // south edge: system references
  input  logic                                  sys_fp,
  input  logic                                  sys_mfp,

  // south edge: APB3 slave
  input  logic                                  apb_psel,
  input  logic                                  apb_penable,
  input  logic                                  apb_pwrite,
  input  logic [15:0]                           apb_paddr,
  input  logic [31:0]                           apb_pwdata,
  output logic [31:0]                           apb_prdata,
  output logic                                  apb_pready,
  output logic                                  apb_pslverr,
  output logic                                  irq,

  // south edge: test
  input  logic                                  test_mode,
  input  logic                                  scan_en,
  input  logic [TOP_SCAN_CHAINS-1:0]            scan_in,
  output logic [TOP_SCAN_CHAINS-1:0]            scan_out
);

endmodule
