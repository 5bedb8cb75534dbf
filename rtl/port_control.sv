// ---------------------------------------------------------------------------
// port_control.sv : resets, system pulses and the port gate
// ---------------------------------------------------------------------------
module port_control
  import mfa_pkg::*;
(
  input  logic clk,
  input  logic test_enable,
  input  logic core_rst_n,

  // north port
  input  logic port_en,
  input  logic sys_fp,
  input  logic sys_mfp,
  input  logic sys_swap,
  input  logic mbist_running,

  // core reset, one register copy a group
  output logic regs_reset,
  output logic map_reset,
  output logic state_reset,
  output logic mbist_reset,

  // system pulse port registers
  output logic frame_pulse,
  output logic multiframe_pulse,
  output logic swap_pulse,

  // data path
  output logic data_clk,
  output logic line_reset,
  output logic buffer_reset,
  output logic read_reset,
  output logic tag_reset,
  output logic running
);

  // ---------------------------------------------------------------------------
  // Reset and port registers
  // ---------------------------------------------------------------------------
  logic reset_port;
  logic control_reset;
  logic enable_port;

  always_ff @(posedge clk) begin
    reset_port    <= ~core_rst_n;
    regs_reset    <= reset_port;
    map_reset     <= reset_port;
    state_reset   <= reset_port;
    mbist_reset   <= reset_port;
    control_reset <= reset_port;
  end

  always_ff @(posedge clk) begin
    if (control_reset) begin
      enable_port      <= 1'b0;
      frame_pulse      <= 1'b0;
      multiframe_pulse <= 1'b0;
      swap_pulse       <= 1'b0;
    end else begin
      enable_port      <= port_en;
      frame_pulse      <= sys_fp;
      multiframe_pulse <= sys_mfp;
      swap_pulse       <= sys_swap;
    end
  end

  // ---------------------------------------------------------------------------
  // Enable sequence
  // ---------------------------------------------------------------------------
  typedef enum logic [1:0] {
    PORT_OFF  = 2'd0,
    PORT_WAIT = 2'd1,
    PORT_RUN  = 2'd2,
    PORT_HOLD = 2'd3
  } port_state_t;

  localparam int DISABLE_HOLD_LAST = DISABLE_HOLD - 1;

  port_state_t state;
  port_state_t state_next;
  logic [2:0]  hold_count;
  logic        release_now;

  assign release_now = (state == PORT_WAIT) & enable_port & frame_pulse & ~mbist_running;

  always_comb begin
    state_next = state;
    case (state)
      PORT_OFF: begin
        if (enable_port) begin
          state_next = PORT_WAIT;
        end
      end
      PORT_WAIT: begin
        if (~enable_port) begin
          state_next = PORT_HOLD;
        end else if (release_now) begin
          state_next = PORT_RUN;
        end
      end
      PORT_RUN: begin
        if (~enable_port) begin
          state_next = PORT_HOLD;
        end else if (mbist_running) begin
          state_next = PORT_WAIT;
        end
      end
      default: begin
        if (hold_count == 3'(DISABLE_HOLD_LAST)) begin
          state_next = enable_port ? PORT_WAIT : PORT_OFF;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (control_reset) begin
      state      <= PORT_OFF;
      hold_count <= 3'd0;
    end else begin
      state <= state_next;
      if (state == PORT_HOLD) begin
        hold_count <= hold_count + 1'b1;
      end else begin
        hold_count <= 3'd0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Data path reset copies
  // ---------------------------------------------------------------------------
  // The read side leaves reset in the cycle of the releasing pulse, so that
  // it starts that frame with the same latency as every other port.
  logic data_reset_next;
  logic read_reset_held;

  assign data_reset_next = control_reset | (state_next != PORT_RUN) | mbist_running;

  always_ff @(posedge clk) begin
    line_reset      <= data_reset_next;
    buffer_reset    <= data_reset_next;
    read_reset_held <= data_reset_next;
    tag_reset       <= data_reset_next;
  end

  assign read_reset = read_reset_held & ~release_now;
  assign running    = (state == PORT_RUN);

  // ---------------------------------------------------------------------------
  // Port gate
  // ---------------------------------------------------------------------------
  logic gate_enable;

  always_ff @(posedge clk) begin
    gate_enable <= reset_port | control_reset | (state_next != PORT_OFF) | mbist_running;
  end

  clock_gate u_port_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (test_enable),
    .gated_clk   (data_clk)
  );

endmodule
