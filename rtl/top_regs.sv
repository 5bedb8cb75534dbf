// ---------------------------------------------------------------------------
// top_regs.sv : top-level registers and interrupt
// ---------------------------------------------------------------------------
module top_regs
  import mfa_pkg::*;
(
  input  logic                     core_clk,
  input  logic                     core_reset_n,
  input  logic                     scan_en,

  // from the access engine
  input  logic                     reg_req,
  input  logic                     reg_write,
  input  logic [TOP_REG_BITS-1:0]  reg_addr,
  input  logic [31:0]              reg_wdata,
  output logic                     reg_done,
  output logic [31:0]              reg_rdata,

  // system timing
  output logic [FP_COUNT_BITS-1:0] window_min,
  output logic [FP_COUNT_BITS-1:0] window_max,
  output logic                     swap_req,
  input  logic                     swap_sent,
  input  logic                     running,
  input  logic                     aligned,
  input  logic                     fp_missing,
  input  logic                     fp_misplaced,
  input  logic                     mfp_missing,
  input  logic                     mfp_misplaced,

  // ports
  output logic [PORTS-1:0]         port_en,
  input  logic [PORTS-1:0]         alm_summary,

  // MBIST
  output logic                     mbist_start,
  input  logic [PORTS-1:0]         mbist_done,
  input  logic [PORTS-1:0]         mbist_fail,

  output logic                     irq
);

  // register word addresses
  localparam logic [TOP_REG_BITS-1:0] ADDR_TOP_ID       = 10'h000;
  localparam logic [TOP_REG_BITS-1:0] ADDR_PORT_EN      = 10'h001;
  localparam logic [TOP_REG_BITS-1:0] ADDR_SWAP_REQ     = 10'h002;
  localparam logic [TOP_REG_BITS-1:0] ADDR_FP_WINDOW    = 10'h003;
  localparam logic [TOP_REG_BITS-1:0] ADDR_SYS_STATUS   = 10'h004;
  localparam logic [TOP_REG_BITS-1:0] ADDR_SYS_ALARM    = 10'h005;
  localparam logic [TOP_REG_BITS-1:0] ADDR_IRQ_STATUS   = 10'h006;
  localparam logic [TOP_REG_BITS-1:0] ADDR_IRQ_MASK     = 10'h007;
  localparam logic [TOP_REG_BITS-1:0] ADDR_MBIST_CTRL   = 10'h008;
  localparam logic [TOP_REG_BITS-1:0] ADDR_MBIST_STATUS = 10'h009;

  logic        reset_n;
  logic        write;
  logic        config_clk;
  logic        alarm_clk;
  logic        response_clk;
  logic        status_clk;
  logic        config_write;
  logic        alarm_update;
  logic        swap_set;
  logic        status_change;
  logic [3:0]  sys_alarm;
  logic [3:0]  alarm_event;
  logic [3:0]  alarm_clear;
  logic [8:0]  irq_mask;
  logic [8:0]  irq_status;
  logic [PORTS-1:0] alm_seen;
  logic [31:0] read_data;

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

  assign write = reg_req && reg_write;

  // ---------------------------------------------------------------------------
  // Configuration registers
  // ---------------------------------------------------------------------------
  assign config_write = write && ((reg_addr == ADDR_PORT_EN) ||
                                  (reg_addr == ADDR_FP_WINDOW) ||
                                  (reg_addr == ADDR_IRQ_MASK));

  clock_gate u_config_gate (
    .clk         (core_clk),
    .enable      (config_write || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (!reset_n) begin
      port_en    <= '0;
      window_min <= FP_COUNT_BITS'(FP_WINDOW_MIN);
      window_max <= FP_COUNT_BITS'(FP_WINDOW_MAX);
      irq_mask   <= '0;
    end else begin
      if (reg_addr == ADDR_PORT_EN) begin
        port_en <= reg_wdata[PORTS-1:0];
      end
      if (reg_addr == ADDR_FP_WINDOW) begin
        window_min <= reg_wdata[FP_COUNT_BITS-1:0];
        window_max <= reg_wdata[16 +: FP_COUNT_BITS];
      end
      if (reg_addr == ADDR_IRQ_MASK) begin
        irq_mask <= reg_wdata[8:0];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Swap request and system alarms
  // ---------------------------------------------------------------------------
  // A request written in the cycle in which the previous swap is sent stays
  // pending, and an alarm event wins over a clear in the same cycle.
  assign swap_set    = write && (reg_addr == ADDR_SWAP_REQ) && reg_wdata[0];
  assign alarm_event = {mfp_misplaced, mfp_missing, fp_misplaced, fp_missing};
  assign alarm_clear = (write && (reg_addr == ADDR_SYS_ALARM)) ? reg_wdata[3:0] : 4'd0;
  assign alarm_update = swap_set || swap_sent || (|alarm_event) || (|alarm_clear);

  clock_gate u_alarm_gate (
    .clk         (core_clk),
    .enable      (alarm_update || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (alarm_clk)
  );

  always_ff @(posedge alarm_clk) begin
    if (!reset_n) begin
      swap_req  <= 1'b0;
      sys_alarm <= '0;
    end else begin
      swap_req  <= swap_set || (swap_req && !swap_sent);
      sys_alarm <= (sys_alarm & ~alarm_clear) | alarm_event;
    end
  end

  // ---------------------------------------------------------------------------
  // Interrupt
  // ---------------------------------------------------------------------------
  assign status_change = (alm_summary != alm_seen);
  assign irq_status    = {|sys_alarm, alm_seen};

  clock_gate u_status_gate (
    .clk         (core_clk),
    .enable      (status_change || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (status_clk)
  );

  always_ff @(posedge status_clk) begin
    if (!reset_n) begin
      alm_seen <= '0;
    end else begin
      alm_seen <= alm_summary;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      irq <= 1'b0;
    end else begin
      irq <= |(irq_status & irq_mask);
    end
  end

  // ---------------------------------------------------------------------------
  // MBIST start
  // ---------------------------------------------------------------------------
  assign mbist_start = write && (reg_addr == ADDR_MBIST_CTRL) && reg_wdata[0];

  // ---------------------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------------------
  always_comb begin
    read_data = '0;
    if (!reg_write) begin
      case (reg_addr)
        ADDR_TOP_ID:       read_data = TOP_ID_VALUE;
        ADDR_PORT_EN:      read_data[PORTS-1:0] = port_en;
        ADDR_SWAP_REQ:     read_data[0] = swap_req;
        ADDR_FP_WINDOW:    read_data = {5'd0, window_max, 5'd0, window_min};
        ADDR_SYS_STATUS:   read_data[1:0] = {aligned, running};
        ADDR_SYS_ALARM:    read_data[3:0] = sys_alarm;
        ADDR_IRQ_STATUS:   read_data[8:0] = irq_status;
        ADDR_IRQ_MASK:     read_data[8:0] = irq_mask;
        ADDR_MBIST_STATUS: read_data[15:0] = {mbist_fail, mbist_done};
        default:           read_data = '0;
      endcase
    end
  end

  clock_gate u_response_gate (
    .clk         (core_clk),
    .enable      (reg_req || reg_done || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (!reset_n) begin
      reg_done  <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_done  <= reg_req;
      reg_rdata <= reg_req ? read_data : '0;
    end
  end

endmodule
