// ---------------------------------------------------------------------------
// crc8_jc.sv : CRC-8 over the JC1 and JC2 bytes
// ---------------------------------------------------------------------------
module crc8_jc (
  input  logic [7:0] jc1,
  input  logic [7:0] jc2,
  output logic [7:0] crc
);

  // x^8 + x^3 + x^2 + 1, starting at 0, most significant bit first
  localparam logic [7:0] POLYNOMIAL = 8'h0D;

  logic [15:0] message;

  assign message = {jc1, jc2};

  always_comb begin
    crc = 8'd0;
    for (int i = 15; i >= 0; i--) begin
      if (crc[7] ^ message[i]) begin
        crc = {crc[6:0], 1'b0} ^ POLYNOMIAL;
      end else begin
        crc = {crc[6:0], 1'b0};
      end
    end
  end

endmodule
