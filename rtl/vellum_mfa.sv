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

  // core side
  logic                     core_sync_n;
  logic                     core_reset_n;
  logic                     apb_reset_n;

  // bridge crossing
  logic                     bridge_req;
  logic                     bridge_write;
  logic [APB_ADDR_BITS-3:0] bridge_addr;
  logic [31:0]              bridge_wdata;
  logic                     bridge_flag_ack;
  logic                     bridge_ack;
  logic                     bridge_flag;
  logic [31:0]              bridge_rdata;

  // register access
  logic                     reg_req;
  logic                     port_req;
  logic [2:0]               port_select;
  logic                     access_write;
  logic [TOP_REG_BITS-1:0]  access_addr;
  logic [31:0]              access_wdata;
  logic                     reg_done;
  logic [31:0]              reg_rdata;
  logic                     port_done;
  logic [31:0]              port_rdata;

  // configuration bus to the feeds
  logic [PORTS-1:0]         cfg_req;
  logic                     cfg_write;
  logic [CFG_ADDR_BITS-1:0] cfg_addr;
  logic [31:0]              cfg_wdata;
  logic [PORTS-1:0]         cfg_ack;
  logic [PORTS*32-1:0]      cfg_rdata;

  // system timing
  logic [FP_COUNT_BITS-1:0] window_min;
  logic [FP_COUNT_BITS-1:0] window_max;
  logic                     swap_req;
  logic                     swap_sent;
  logic                     running;
  logic                     aligned;
  logic                     fp_missing;
  logic                     fp_misplaced;
  logic                     mfp_missing;
  logic                     mfp_misplaced;
  logic                     dist_fp;
  logic                     dist_mfp;
  logic                     dist_swap;

  // port control and status
  logic [PORTS-1:0]         port_en;
  logic [PORTS-1:0]         alm_summary;
  logic                     mbist_request;
  logic                     mbist_start;
  logic [PORTS-1:0]         mbist_done;
  logic [PORTS-1:0]         mbist_fail;
  logic [PORTS-1:0]         status_done;
  logic [PORTS-1:0]         status_fail;

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------
  reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .rst_out_n (core_sync_n)
  );

  // First stage of the core reset pipeline. Every block and every port feed
  // adds exactly one more, so the top logic and all eight partitions leave
  // reset in the same cycle.
  always_ff @(posedge core_clk) begin
    if (!core_sync_n) begin
      core_reset_n <= 1'b0;
    end else begin
      core_reset_n <= 1'b1;
    end
  end

  reset_sync u_apb_reset_sync (
    .clk       (pclk),
    .rst_in_n  (presetn),
    .rst_out_n (apb_reset_n)
  );

  // ---------------------------------------------------------------------------
  // APB slave and bridge
  // ---------------------------------------------------------------------------
  apb_slave u_apb_slave (
    .pclk         (pclk),
    .reset_n      (apb_reset_n),
    .scan_en      (scan_en),
    .psel         (apb_psel),
    .penable      (apb_penable),
    .pwrite       (apb_pwrite),
    .paddr        (apb_paddr),
    .pwdata       (apb_pwdata),
    .prdata       (apb_prdata),
    .pready       (apb_pready),
    .pslverr      (apb_pslverr),
    .bridge_req   (bridge_req),
    .bridge_write (bridge_write),
    .bridge_addr  (bridge_addr),
    .bridge_wdata (bridge_wdata),
    .flag_ack     (bridge_flag_ack),
    .core_ack     (bridge_ack),
    .core_flag    (bridge_flag),
    .core_rdata   (bridge_rdata)
  );

  apb_bridge_core u_bridge_core (
    .core_clk     (core_clk),
    .core_reset_n (core_reset_n),
    .scan_en      (scan_en),
    .apb_req      (bridge_req),
    .apb_write    (bridge_write),
    .apb_addr     (bridge_addr),
    .apb_wdata    (bridge_wdata),
    .apb_flag_ack (bridge_flag_ack),
    .core_ack     (bridge_ack),
    .core_flag    (bridge_flag),
    .core_rdata   (bridge_rdata),
    .reg_req      (reg_req),
    .port_req     (port_req),
    .port_select  (port_select),
    .access_write (access_write),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .reg_done     (reg_done),
    .reg_rdata    (reg_rdata),
    .port_done    (port_done),
    .port_rdata   (port_rdata)
  );

  // ---------------------------------------------------------------------------
  // Top registers, system timing and MBIST
  // ---------------------------------------------------------------------------
  top_regs u_top_regs (
    .core_clk      (core_clk),
    .core_reset_n  (core_reset_n),
    .scan_en       (scan_en),
    .reg_req       (reg_req),
    .reg_write     (access_write),
    .reg_addr      (access_addr),
    .reg_wdata     (access_wdata),
    .reg_done      (reg_done),
    .reg_rdata     (reg_rdata),
    .window_min    (window_min),
    .window_max    (window_max),
    .swap_req      (swap_req),
    .swap_sent     (swap_sent),
    .running       (running),
    .aligned       (aligned),
    .fp_missing    (fp_missing),
    .fp_misplaced  (fp_misplaced),
    .mfp_missing   (mfp_missing),
    .mfp_misplaced (mfp_misplaced),
    .port_en       (port_en),
    .alm_summary   (alm_summary),
    .mbist_start   (mbist_request),
    .mbist_done    (status_done),
    .mbist_fail    (status_fail),
    .irq           (irq)
  );

  sys_timing u_sys_timing (
    .core_clk      (core_clk),
    .core_reset_n  (core_reset_n),
    .scan_en       (scan_en),
    .sys_fp        (sys_fp),
    .sys_mfp       (sys_mfp),
    .window_min    (window_min),
    .window_max    (window_max),
    .swap_req      (swap_req),
    .dist_fp       (dist_fp),
    .dist_mfp      (dist_mfp),
    .dist_swap     (dist_swap),
    .swap_sent     (swap_sent),
    .running       (running),
    .aligned       (aligned),
    .fp_missing    (fp_missing),
    .fp_misplaced  (fp_misplaced),
    .mfp_missing   (mfp_missing),
    .mfp_misplaced (mfp_misplaced)
  );

  mbist_seq u_mbist_seq (
    .core_clk     (core_clk),
    .core_reset_n (core_reset_n),
    .scan_en      (scan_en),
    .start        (mbist_request),
    .port_start   (mbist_start),
    .port_done    (mbist_done),
    .port_fail    (mbist_fail),
    .status_done  (status_done),
    .status_fail  (status_fail)
  );

  // ---------------------------------------------------------------------------
  // Configuration router
  // ---------------------------------------------------------------------------
  config_router u_config_router (
    .core_clk     (core_clk),
    .core_reset_n (core_reset_n),
    .scan_en      (scan_en),
    .port_req     (port_req),
    .port_select  (port_select),
    .access_write (access_write),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .port_done    (port_done),
    .port_rdata   (port_rdata),
    .cfg_req      (cfg_req),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_ack      (cfg_ack),
    .cfg_rdata    (cfg_rdata)
  );

  // ---------------------------------------------------------------------------
  // Partitions and their feeds
  // ---------------------------------------------------------------------------
  for (genvar p = 0; p < PORTS; p++) begin : g_port
    logic [PORT_SCAN_CHAINS-1:0] port_scan_in;
    logic [PORT_SCAN_CHAINS-1:0] port_scan_out;
    logic                     relay_rst_n;
    logic                     relay_sys_fp;
    logic                     relay_sys_mfp;
    logic                     relay_sys_swap;
    logic                     relay_cfg_req;
    logic                     relay_cfg_write;
    logic [CFG_ADDR_BITS-1:0] relay_cfg_addr;
    logic [31:0]              relay_cfg_wdata;
    logic                     relay_port_en;
    logic                     relay_mbist_start;
    logic [31:0]              relay_cfg_rdata;
    logic                     relay_cfg_ack;
    logic                     relay_alm_summary;
    logic                     relay_mbist_done;
    logic                     relay_mbist_fail;
    logic                     port_rst_n;
    logic                     port_sys_fp;
    logic                     port_sys_mfp;
    logic                     port_sys_swap;
    logic                     port_cfg_req;
    logic                     port_cfg_write;
    logic [CFG_ADDR_BITS-1:0] port_cfg_addr;
    logic [31:0]              port_cfg_wdata;
    logic [31:0]              port_cfg_rdata;
    logic                     port_cfg_ack;
    logic                     port_alm_summary;
    logic                     port_port_en;
    logic                     port_mbist_start;
    logic                     port_mbist_done;
    logic                     port_mbist_fail;

    // Relay half way up the column. The run from the south strip to a high
    // partition is about 850 um, too long for one cycle, so every signal to
    // and from a partition is registered twice: here and in its feed.
    port_feed u_relay (
      .core_clk         (core_clk),
      .core_reset_n     (core_reset_n),
      .scan_en          (scan_en),
      .top_sys_fp       (dist_fp),
      .top_sys_mfp      (dist_mfp),
      .top_sys_swap     (dist_swap),
      .top_cfg_req      (cfg_req[p]),
      .top_cfg_write    (cfg_write),
      .top_cfg_addr     (cfg_addr),
      .top_cfg_wdata    (cfg_wdata),
      .top_port_en      (port_en[p]),
      .top_mbist_start  (mbist_start),
      .port_rst_n       (relay_rst_n),
      .port_sys_fp      (relay_sys_fp),
      .port_sys_mfp     (relay_sys_mfp),
      .port_sys_swap    (relay_sys_swap),
      .port_cfg_req     (relay_cfg_req),
      .port_cfg_write   (relay_cfg_write),
      .port_cfg_addr    (relay_cfg_addr),
      .port_cfg_wdata   (relay_cfg_wdata),
      .port_port_en     (relay_port_en),
      .port_mbist_start (relay_mbist_start),
      .port_cfg_rdata   (relay_cfg_rdata),
      .port_cfg_ack     (relay_cfg_ack),
      .port_alm_summary (relay_alm_summary),
      .port_mbist_done  (relay_mbist_done),
      .port_mbist_fail  (relay_mbist_fail),
      .top_cfg_rdata    (cfg_rdata[32*p +: 32]),
      .top_cfg_ack      (cfg_ack[p]),
      .top_alm_summary  (alm_summary[p]),
      .top_mbist_done   (mbist_done[p]),
      .top_mbist_fail   (mbist_fail[p])
    );

    port_feed u_feed (
      .core_clk         (core_clk),
      .core_reset_n     (relay_rst_n),
      .scan_en          (scan_en),
      .top_sys_fp       (relay_sys_fp),
      .top_sys_mfp      (relay_sys_mfp),
      .top_sys_swap     (relay_sys_swap),
      .top_cfg_req      (relay_cfg_req),
      .top_cfg_write    (relay_cfg_write),
      .top_cfg_addr     (relay_cfg_addr),
      .top_cfg_wdata    (relay_cfg_wdata),
      .top_port_en      (relay_port_en),
      .top_mbist_start  (relay_mbist_start),
      .port_rst_n       (port_rst_n),
      .port_sys_fp      (port_sys_fp),
      .port_sys_mfp     (port_sys_mfp),
      .port_sys_swap    (port_sys_swap),
      .port_cfg_req     (port_cfg_req),
      .port_cfg_write   (port_cfg_write),
      .port_cfg_addr    (port_cfg_addr),
      .port_cfg_wdata   (port_cfg_wdata),
      .port_port_en     (port_port_en),
      .port_mbist_start (port_mbist_start),
      .port_cfg_rdata   (port_cfg_rdata),
      .port_cfg_ack     (port_cfg_ack),
      .port_alm_summary (port_alm_summary),
      .port_mbist_done  (port_mbist_done),
      .port_mbist_fail  (port_mbist_fail),
      .top_cfg_rdata    (relay_cfg_rdata),
      .top_cfg_ack      (relay_cfg_ack),
      .top_alm_summary  (relay_alm_summary),
      .top_mbist_done   (relay_mbist_done),
      .top_mbist_fail   (relay_mbist_fail)
    );

    mfa_port u_port (
      .core_clk     (core_clk),
      .core_rst_n   (port_rst_n),
      .line_data    (line_data[WORD_BITS*p +: WORD_BITS]),
      .line_valid   (line_valid[p]),
      .line_sof     (line_sof[p]),
      .tdm_data     (tdm_data[WORD_BITS*p +: WORD_BITS]),
      .tdm_valid    (tdm_valid[p]),
      .tdm_sof      (tdm_sof[p]),
      .tdm_slot     (tdm_slot[LANES*SLOT_BITS*p +: LANES*SLOT_BITS]),
      .tdm_trib     (tdm_trib[LANES*TRIB_BITS*p +: LANES*TRIB_BITS]),
      .tdm_class    (tdm_class[LANES*CLASS_BITS*p +: LANES*CLASS_BITS]),
      .tdm_jc_valid (tdm_jc_valid[p]),
      .tdm_jc_slot  (tdm_jc_slot[SLOT_BITS*p +: SLOT_BITS]),
      .tdm_jc_trib  (tdm_jc_trib[TRIB_BITS*p +: TRIB_BITS]),
      .tdm_jc_cm    (tdm_jc_cm[CM_BITS*p +: CM_BITS]),
      .tdm_jc_err   (tdm_jc_err[p]),
      .sys_fp       (port_sys_fp),
      .sys_mfp      (port_sys_mfp),
      .sys_swap     (port_sys_swap),
      .cfg_req      (port_cfg_req),
      .cfg_write    (port_cfg_write),
      .cfg_addr     (port_cfg_addr),
      .cfg_wdata    (port_cfg_wdata),
      .cfg_rdata    (port_cfg_rdata),
      .cfg_ack      (port_cfg_ack),
      .alm_summary  (port_alm_summary),
      .port_en      (port_port_en),
      .mbist_start  (port_mbist_start),
      .mbist_done   (port_mbist_done),
      .mbist_fail   (port_mbist_fail),
      .test_mode    (test_mode),
      .scan_en      (scan_en),
      .scan_in      (port_scan_in),
      .scan_out     (port_scan_out)
    );

    // Scan data crosses the whole column in one cycle, so it is held off
    // outside shift to keep it out of functional timing.
    assign port_scan_in = scan_in[PORT_SCAN_CHAINS*p +: PORT_SCAN_CHAINS] & {PORT_SCAN_CHAINS{scan_en}};
    assign scan_out[PORT_SCAN_CHAINS*p +: PORT_SCAN_CHAINS] = port_scan_out & {PORT_SCAN_CHAINS{scan_en}};
  end

  // ---------------------------------------------------------------------------
  // Top scan chains
  // ---------------------------------------------------------------------------
  // The top's own chains are stitched after placement. Their outputs are tied
  // low here and their inputs are left for the stitch.
  assign scan_out[TOP_SCAN_CHAINS-1:PORTS*PORT_SCAN_CHAINS] = '0;

endmodule
