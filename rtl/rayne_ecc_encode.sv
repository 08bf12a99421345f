// ============================================================================
// rayne_ecc_encode.sv  Hsiao (64,56) SEC-DED encoder
// ============================================================================

module rayne_ecc_encode (
  input  logic [55:0] data,
  output logic [63:0] codeword
);

  // Data columns of H: the weight-three bytes in ascending order
  localparam logic [7:0] COLUMN [56] = '{
    8'h07, 8'h0B, 8'h0D, 8'h0E, 8'h13, 8'h15, 8'h16, 8'h19,
    8'h1A, 8'h1C, 8'h23, 8'h25, 8'h26, 8'h29, 8'h2A, 8'h2C,
    8'h31, 8'h32, 8'h34, 8'h38, 8'h43, 8'h45, 8'h46, 8'h49,
    8'h4A, 8'h4C, 8'h51, 8'h52, 8'h54, 8'h58, 8'h61, 8'h62,
    8'h64, 8'h68, 8'h70, 8'h83, 8'h85, 8'h86, 8'h89, 8'h8A,
    8'h8C, 8'h91, 8'h92, 8'h94, 8'h98, 8'hA1, 8'hA2, 8'hA4,
    8'hA8, 8'hB0, 8'hC1, 8'hC2, 8'hC4, 8'hC8, 8'hD0, 8'hE0
  };

  logic [7:0] check;

  // Check bits, one 21-input XOR tree each
  for (genvar j = 0; j < 8; j++) begin : g_check
    logic [55:0] covered;

    for (genvar i = 0; i < 56; i++) begin : g_bit
      assign covered[i] = COLUMN[i][j] & data[i];
    end

    assign check[j] = ^covered;
  end

  assign codeword = {check, data};

endmodule
