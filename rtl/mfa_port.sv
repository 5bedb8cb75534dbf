// ---------------------------------------------------------------------------
// mfa_port.sv : one line-port partition
// ---------------------------------------------------------------------------
module mfa_port
  import mfa_pkg::*;
(
  // clock and reset
  input  logic                            core_clk,
  input  logic                            core_rst_n,

  // west edge: line side
  input  logic [WORD_BITS-1:0]            line_data,
  input  logic                            line_valid,
  input  logic                            line_sof,

  // east edge: slot switch side
  output logic [WORD_BITS-1:0]            tdm_data,
  output logic                            tdm_valid,
  output logic                            tdm_sof,
  output logic [LANES*SLOT_BITS-1:0]      tdm_slot,
  output logic [LANES*TRIB_BITS-1:0]      tdm_trib,
  output logic [LANES*CLASS_BITS-1:0]     tdm_class,
  output logic                            tdm_jc_valid,
  output logic [SLOT_BITS-1:0]            tdm_jc_slot,
  output logic [TRIB_BITS-1:0]            tdm_jc_trib,
  output logic [CM_BITS-1:0]              tdm_jc_cm,
  output logic                            tdm_jc_err,

  // north edge: system timing
  input  logic                            sys_fp,
  input  logic                            sys_mfp,
  input  logic                            sys_swap,

  // north edge: configuration
  input  logic                            cfg_req,
  input  logic                            cfg_write,
  input  logic [CFG_ADDR_BITS-1:0]        cfg_addr,
  input  logic [31:0]                     cfg_wdata,
  output logic [31:0]                     cfg_rdata,
  output logic                            cfg_ack,

  // north edge: alarms, enable, MBIST
  output logic                            alm_summary,
  input  logic                            port_en,
  input  logic                            mbist_start,
  output logic                            mbist_done,
  output logic                            mbist_fail,

  // north edge: test
  input  logic                            test_mode,
  input  logic                            scan_en,
  input  logic [PORT_SCAN_CHAINS-1:0]     scan_in,
  output logic [PORT_SCAN_CHAINS-1:0]     scan_out
);

endmodule
