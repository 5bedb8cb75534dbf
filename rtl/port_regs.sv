// ---------------------------------------------------------------------------
// port_regs.sv : configuration slave, registers and alarms
// ---------------------------------------------------------------------------
module port_regs
  import mfa_pkg::*;
(
  input  logic                         clk,
  input  logic                         regs_clk,
  input  logic                         rst,

  // configuration bus
  input  logic                         cfg_req,
  input  logic                         cfg_write,
  input  logic [CFG_ADDR_BITS-1:0]     cfg_addr,
  input  logic [16:0]                  cfg_wdata,
  output logic [31:0]                  cfg_rdata,
  output logic                         cfg_ack,
  output logic                         alm_summary,

  // configuration
  output logic [15:0]                  rate_fraction,
  output logic                         rate_full,
  output logic [1:0]                   msi_accept,

  // status
  input  logic                         frame_lock,
  input  logic                         mfas_lock,
  input  logic                         omfi_lock,
  input  logic                         running,
  input  logic                         mbist_running,
  input  logic                         mbist_done,
  input  logic [MBIST_SRAMS-1:0]       mbist_fault,
  input  logic                         pulse_strobe,
  input  logic [FILL_BITS-1:0]         pulse_fill,
  input  logic [7:0]                   read_mfas,
  input  logic [6:0]                   read_omfi,
  input  logic                         read_omfi_valid,
  input  logic [ALARM_BITS-1:0]        alarm_events,

  // slot maps
  input  logic [SLOTS-1:0][7:0]        standby_map,
  input  logic [SLOTS-1:0][7:0]        active_map,
  output logic                         standby_write,
  output logic [SLOT_BITS-1:0]         standby_slot,
  output logic [7:0]                   standby_data,

  // SRAM state reads
  output logic                         slot_state_read,
  output logic                         jc_state_read,
  output logic [SLOT_BITS-1:0]         state_slot,
  input  logic                         slot_state_done,
  input  logic [8:0]                   slot_state_data,
  input  logic                         jc_state_done,
  input  logic [22:0]                  jc_state_data,

  // tributary status
  input  logic [TRIBUTARIES-1:0]       trib_mismatch,
  input  logic                         jc_sideband_valid,
  input  logic                         jc_sideband_error,
  input  logic [TRIB_BITS-1:0]         jc_sideband_trib,

  output logic                         wake
);

  // ---------------------------------------------------------------------------
  // Request port registers
  // ---------------------------------------------------------------------------
  logic                     request;
  logic                     request_write;
  logic [CFG_ADDR_BITS-1:0] request_addr;
  logic [16:0]              request_wdata;

  always_ff @(posedge clk) begin
    if (rst) begin
      request <= 1'b0;
    end else begin
      request <= cfg_req;
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_req) begin
      request_write <= cfg_write;
      request_addr  <= cfg_addr;
      request_wdata <= cfg_wdata;
    end
  end

  // ---------------------------------------------------------------------------
  // Decode
  // ---------------------------------------------------------------------------
  localparam int TRIB_INDEX_BITS = $clog2(TRIBUTARIES);

  logic [2:0] region;
  logic [6:0] offset;
  logic       slot_in_range;
  logic       trib_in_range;
  logic       write_hit;
  logic       read_hit;
  logic       state_read;

  assign region        = request_addr[9:7];
  assign offset        = request_addr[6:0];
  assign slot_in_range = (offset < 7'(SLOTS));
  assign trib_in_range = (offset < 7'(TRIBUTARIES));
  assign write_hit     = request & request_write;
  assign read_hit      = request & ~request_write;

  // SRAM reads wait for their unit, except during MBIST, when they read 0
  assign state_read      = read_hit & slot_in_range & ~mbist_running & ((region == REGION_SLOT_STATE) | (region == REGION_JC_STATE));
  assign slot_state_read = state_read & (region == REGION_SLOT_STATE);
  assign jc_state_read   = state_read & (region == REGION_JC_STATE);
  assign state_slot      = offset;

  assign standby_write = write_hit & (region == REGION_STANDBY) & slot_in_range;
  assign standby_slot  = offset;
  assign standby_data  = request_wdata[7:0];

  logic write_rate;
  logic write_alarm;
  logic write_mask;
  logic write_accept;
  logic write_trib;

  assign write_rate   = write_hit & (request_addr == REG_RATE);
  assign write_alarm  = write_hit & (request_addr == REG_ALARM);
  assign write_mask   = write_hit & (request_addr == REG_ALARM_MASK);
  assign write_accept = write_hit & (request_addr == REG_MSI_ACCEPT);
  assign write_trib   = write_hit & (region == REGION_TRIB_STATUS) & trib_in_range & request_wdata[1];

  // ---------------------------------------------------------------------------
  // Configuration registers
  // ---------------------------------------------------------------------------
  logic [ALARM_BITS-1:0] alarm_mask;

  always_ff @(posedge regs_clk) begin
    if (rst) begin
      rate_fraction <= RATE_FRACTION_RESET;
      rate_full     <= 1'b0;
    end else if (write_rate) begin
      rate_fraction <= request_wdata[15:0];
      rate_full     <= request_wdata[16];
    end
  end

  always_ff @(posedge regs_clk) begin
    if (rst) begin
      alarm_mask <= '0;
    end else if (write_mask) begin
      alarm_mask <= request_wdata[ALARM_BITS-1:0];
    end
  end

  always_ff @(posedge regs_clk) begin
    if (rst) begin
      msi_accept <= MSI_ACCEPT_RESET;
    end else if (write_accept) begin
      msi_accept <= request_wdata[1:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Alarms
  // ---------------------------------------------------------------------------
  // An event in the cycle of the clearing write keeps its bit set.
  logic [ALARM_BITS-1:0] alarm;
  logic [ALARM_BITS-1:0] alarm_next;
  logic [ALARM_BITS-1:0] alarm_clear;
  logic [ALARM_BITS-1:0] mask_next;
  logic                  alarm_change;

  assign alarm_clear  = write_alarm ? request_wdata[ALARM_BITS-1:0] : '0;
  assign alarm_next   = alarm_events | (alarm & ~alarm_clear);
  assign mask_next    = write_mask ? request_wdata[ALARM_BITS-1:0] : alarm_mask;
  assign alarm_change = (|alarm_events) | write_alarm | write_mask;

  always_ff @(posedge regs_clk) begin
    if (rst) begin
      alarm       <= '0;
      alm_summary <= 1'b0;
    end else if (alarm_change) begin
      alarm       <= alarm_next;
      alm_summary <= |(alarm_next & mask_next);
    end
  end

  // ---------------------------------------------------------------------------
  // Slip counters and frame status
  // ---------------------------------------------------------------------------
  logic [15:0]          slip_inserts;
  logic [15:0]          slip_deletes;
  logic [FILL_BITS-1:0] status_fill;
  logic [7:0]           frame_mfas;
  logic [6:0]           frame_omfi;
  logic                 frame_omfi_valid;

  always_ff @(posedge regs_clk) begin
    if (rst) begin
      slip_inserts <= '0;
    end else if (alarm_events[ALARM_SLIP_INSERT] & ~&slip_inserts) begin
      slip_inserts <= slip_inserts + 1'b1;
    end
  end

  always_ff @(posedge regs_clk) begin
    if (rst) begin
      slip_deletes <= '0;
    end else if (alarm_events[ALARM_SLIP_DELETE] & ~&slip_deletes) begin
      slip_deletes <= slip_deletes + 1'b1;
    end
  end

  always_ff @(posedge regs_clk) begin
    if (rst) begin
      status_fill      <= '0;
      frame_mfas       <= '0;
      frame_omfi       <= '0;
      frame_omfi_valid <= 1'b0;
    end else if (pulse_strobe) begin
      status_fill      <= pulse_fill;
      frame_mfas       <= read_mfas;
      frame_omfi       <= read_omfi;
      frame_omfi_valid <= read_omfi_valid;
    end
  end

  // ---------------------------------------------------------------------------
  // Tributary JC error flags
  // ---------------------------------------------------------------------------
  logic [TRIBUTARIES-1:0] trib_jc_error;
  logic                   jc_event;

  assign jc_event = jc_sideband_valid & jc_sideband_error;

  for (genvar t = 0; t < TRIBUTARIES; t++) begin : g_trib
    logic set;
    logic clear;

    assign set   = jc_event & (jc_sideband_trib == TRIB_BITS'(t));
    assign clear = write_trib & (offset == 7'(t));

    always_ff @(posedge regs_clk) begin
      if (rst) begin
        trib_jc_error[t] <= 1'b0;
      end else if (set | clear) begin
        trib_jc_error[t] <= set;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------------------
  logic [31:0] control_value;
  logic [31:0] read_value;
  logic [31:0] read_stage;
  logic        read_pending;

  always_comb begin
    case (request_addr)
      REG_PORT_ID:    control_value = {PORT_ID_CODE, 8'd0, 8'(TRIBUTARIES)};
      REG_RATE:       control_value = {15'd0, rate_full, rate_fraction};
      REG_STATUS:     control_value = {5'd0, status_fill, 11'd0, mbist_running, running, omfi_lock, mfas_lock, frame_lock};
      REG_ALARM:      control_value = {21'd0, alarm};
      REG_ALARM_MASK: control_value = {21'd0, alarm_mask};
      REG_SLIPS:      control_value = {slip_deletes, slip_inserts};
      REG_READ_FRAME: control_value = {16'd0, frame_omfi_valid, frame_omfi, frame_mfas};
      REG_MSI_ACCEPT: control_value = {30'd0, msi_accept};
      REG_MBIST:      control_value = {23'd0, mbist_done, 2'd0, mbist_fault};
      default:        control_value = '0;
    endcase
  end

  always_comb begin
    read_value = '0;
    case (region)
      REGION_CONTROL: begin
        read_value = control_value;
      end
      REGION_STANDBY: begin
        if (slot_in_range) begin
          read_value[7:0] = standby_map[offset];
        end
      end
      REGION_ACTIVE: begin
        if (slot_in_range) begin
          read_value[7:0] = active_map[offset];
        end
      end
      REGION_TRIB_STATUS: begin
        if (trib_in_range) begin
          read_value[1:0] = {trib_jc_error[offset[TRIB_INDEX_BITS-1:0]], trib_mismatch[offset[TRIB_INDEX_BITS-1:0]]};
        end
      end
      default: begin
        read_value = '0;
      end
    endcase
  end

  always_ff @(posedge regs_clk) begin
    if (rst) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= request & ~state_read;
    end
  end

  always_ff @(posedge regs_clk) begin
    if (read_hit & ~state_read) begin
      read_stage <= read_value;
    end else if (write_hit) begin
      read_stage <= '0;
    end
  end

  // ---------------------------------------------------------------------------
  // Acknowledge
  // ---------------------------------------------------------------------------
  logic        ack_next;
  logic [31:0] rdata_next;

  assign ack_next = read_pending | slot_state_done | jc_state_done;

  always_comb begin
    if (slot_state_done) begin
      rdata_next = {23'd0, slot_state_data};
    end else if (jc_state_done) begin
      rdata_next = {8'd0, jc_state_data[22:15], 1'b0, jc_state_data[14:0]};
    end else if (read_pending) begin
      rdata_next = read_stage;
    end else begin
      rdata_next = '0;
    end
  end

  always_ff @(posedge regs_clk) begin
    if (rst) begin
      cfg_ack   <= 1'b0;
      cfg_rdata <= '0;
    end else if (ack_next | cfg_ack) begin
      cfg_ack   <= ack_next;
      cfg_rdata <= rdata_next;
    end
  end

  assign wake = rst | request | read_pending | cfg_ack | slot_state_done | jc_state_done | (|alarm_events) | pulse_strobe | jc_event;

endmodule
