// ---------------------------------------------------------------------------
// mbist_ctrl.sv : March C- over the six SRAMs
// ---------------------------------------------------------------------------
module mbist_ctrl
  import mfa_pkg::*;
(
  input  logic                    clk,
  input  logic                    mbist_clk,
  input  logic                    rst,

  // north port
  input  logic                    mbist_start,
  output logic                    mbist_done,
  output logic                    mbist_fail,
  output logic [MBIST_SRAMS-1:0]  fault,
  output logic                    running,
  output logic                    clear,

  // SRAM wrappers
  output logic                    bank_ce,
  output logic                    state_ce,
  output logic                    test_we,
  output logic [BANK_ROW_BITS-1:0] test_addr,
  output logic                    test_bit,
  output logic                    bank_check,
  output logic                    state_check,
  output logic                    test_expect,
  input  logic [MBIST_SRAMS-1:0]  error,

  output logic                    wake
);

  // ---------------------------------------------------------------------------
  // Start port register
  // ---------------------------------------------------------------------------
  logic start;

  always_ff @(posedge clk) begin
    if (rst) begin
      start <= 1'b0;
    end else begin
      start <= mbist_start;
    end
  end

  // ---------------------------------------------------------------------------
  // March sequence
  // ---------------------------------------------------------------------------
  // Elements: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0.
  // Elements 1 to 4 take a read and a write at each address.
  logic [2:0]               element;
  logic                     phase;
  logic                     finishing;
  logic                     read_op;
  logic                     last_op_here;
  logic                     descending;
  logic                     address_end;
  logic                     expect_bit;

  assign descending   = (element == 3'd3) | (element == 3'd4);
  assign read_op      = (element != 3'd0) & ~phase;
  assign last_op_here = (element == 3'd0) | (element == 3'd5) | phase;
  assign address_end  = descending ? (test_addr == '0) : (&test_addr);
  assign expect_bit   = (element == 3'd2) | (element == 3'd4);

  always_ff @(posedge mbist_clk) begin
    if (rst) begin
      running   <= 1'b0;
      finishing <= 1'b0;
      element   <= 3'd0;
      phase     <= 1'b0;
      test_addr <= '0;
    end else if (start & ~running) begin
      running   <= 1'b1;
      finishing <= 1'b0;
      element   <= 3'd0;
      phase     <= 1'b0;
      test_addr <= '0;
    end else if (finishing) begin
      running   <= 1'b0;
      finishing <= 1'b0;
    end else if (running) begin
      phase <= ~last_op_here;
      if (last_op_here) begin
        if (~address_end) begin
          test_addr <= descending ? test_addr - 1'b1 : test_addr + 1'b1;
        end else if (element == 3'd5) begin
          finishing <= 1'b1;
        end else begin
          element   <= element + 1'b1;
          test_addr <= ((element == 3'd2) | (element == 3'd3)) ? '1 : '0;
        end
      end
    end
  end

  // the 128-word SRAMs take part in the lower half of the addresses
  assign bank_ce     = running & ~finishing;
  assign state_ce    = bank_ce & ~test_addr[BANK_ROW_BITS-1];
  assign test_we     = ~read_op;
  assign test_bit    = (element == 3'd1) | (element == 3'd3);

  // ---------------------------------------------------------------------------
  // Compare, one cycle after each read
  // ---------------------------------------------------------------------------
  always_ff @(posedge mbist_clk) begin
    if (rst) begin
      bank_check  <= 1'b0;
      state_check <= 1'b0;
      test_expect <= 1'b0;
    end else begin
      bank_check  <= bank_ce & read_op;
      state_check <= state_ce & read_op;
      test_expect <= expect_bit;
    end
  end

  always_ff @(posedge mbist_clk) begin
    if (rst) begin
      fault      <= '0;
      mbist_done <= 1'b0;
      mbist_fail <= 1'b0;
      clear      <= 1'b0;
    end else begin
      clear <= start & ~running;
      if (start & ~running) begin
        fault      <= '0;
        mbist_done <= 1'b0;
        mbist_fail <= 1'b0;
      end else if (running) begin
        fault <= fault | error;
        if (finishing) begin
          mbist_done <= 1'b1;
          mbist_fail <= |(fault | error);
        end
      end
    end
  end

  assign wake = rst | start | running | clear | bank_check;

endmodule
