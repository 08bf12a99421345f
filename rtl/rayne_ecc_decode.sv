// ============================================================================
// rayne_ecc_decode.sv  Hsiao (64,56) SEC-DED decoder and corrector
// ============================================================================

module rayne_ecc_decode (
  input  logic [63:0] codeword,
  output logic [55:0] data,
  output logic        corrected,
  output logic        uncorrectable,
  output logic [7:0]  syndrome
);

  localparam logic [7:0] COLUMN [56] = '{
    8'h07, 8'h0B, 8'h0D, 8'h0E, 8'h13, 8'h15, 8'h16, 8'h19,
    8'h1A, 8'h1C, 8'h23, 8'h25, 8'h26, 8'h29, 8'h2A, 8'h2C,
    8'h31, 8'h32, 8'h34, 8'h38, 8'h43, 8'h45, 8'h46, 8'h49,
    8'h4A, 8'h4C, 8'h51, 8'h52, 8'h54, 8'h58, 8'h61, 8'h62,
    8'h64, 8'h68, 8'h70, 8'h83, 8'h85, 8'h86, 8'h89, 8'h8A,
    8'h8C, 8'h91, 8'h92, 8'h94, 8'h98, 8'hA1, 8'hA2, 8'hA4,
    8'hA8, 8'hB0, 8'hC1, 8'hC2, 8'hC4, 8'hC8, 8'hD0, 8'hE0
  };

  logic [55:0] flip;

  // Syndrome trees, 22 inputs each
  for (genvar j = 0; j < 8; j++) begin : g_syndrome
    logic [55:0] covered;

    for (genvar i = 0; i < 56; i++) begin : g_bit
      assign covered[i] = COLUMN[i][j] & codeword[i];
    end

    assign syndrome[j] = (^covered) ^ codeword[56 + j];
  end

  // Column match
  for (genvar i = 0; i < 56; i++) begin : g_flip
    assign flip[i] = (syndrome == COLUMN[i]);
  end

  assign data = codeword[55:0] ^ flip;

  // Flags from the syndrome weight, taken as the one-hot weight (0 to 3) of
  // each nibble. This costs two levels after the syndrome where an OR of the
  // 56 matches would cost four.
  function automatic logic [3:0] nibble_weight(logic [3:0] nibble);
    logic [3:0] weight;
    weight = '0;
    case (nibble)
      4'b0000:                                              weight[0] = 1'b1;
      4'b0001, 4'b0010, 4'b0100, 4'b1000:                   weight[1] = 1'b1;
      4'b0011, 4'b0101, 4'b0110, 4'b1001, 4'b1010, 4'b1100: weight[2] = 1'b1;
      4'b0111, 4'b1011, 4'b1101, 4'b1110:                   weight[3] = 1'b1;
      default:                                              weight    = '0;
    endcase
    return weight;
  endfunction

  logic [3:0] low_weight;
  logic [3:0] high_weight;

  assign low_weight  = nibble_weight(syndrome[3:0]);
  assign high_weight = nibble_weight(syndrome[7:4]);

  // Every weight-three syndrome is a data column and every weight-one
  // syndrome a check column, so any other non-zero value is uncorrectable.
  assign corrected = (low_weight[0] & high_weight[1]) | (low_weight[1] & high_weight[0])
                   | (low_weight[0] & high_weight[3]) | (low_weight[1] & high_weight[2])
                   | (low_weight[2] & high_weight[1]) | (low_weight[3] & high_weight[0]);

  assign uncorrectable = (|syndrome) & ~corrected;

endmodule
