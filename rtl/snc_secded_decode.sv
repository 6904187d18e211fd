// Hsiao (64,57) SEC-DED decoder that corrects single errors and flags double errors.
module snc_secded_decode (
  input  logic [63:0] codeword,
  output logic [56:0] data,
  output logic        single_error,
  output logic        double_error
);

  // Same columns as the encoder
  function automatic logic [56:0][6:0] columns();
    logic [56:0][6:0] table_out;
    int found;
    int ones;
    found = 0;
    for (int weight = 3; weight <= 5; weight += 2) begin
      for (int pattern = 0; pattern < 128; pattern++) begin
        ones = 0;
        for (int b = 0; b < 7; b++) begin
          ones += (pattern >> b) & 1;
        end
        if (ones == weight) begin
          table_out[found] = 7'(pattern);
          found++;
        end
      end
    end
    table_out[56] = 7'h7f;
    return table_out;
  endfunction

  function automatic logic [6:0][56:0] check_masks(input logic [56:0][6:0] column);
    logic [6:0][56:0] mask;
    for (int j = 0; j < 7; j++) begin
      for (int i = 0; i < 57; i++) begin
        mask[j][i] = column[i][j];
      end
    end
    return mask;
  endfunction

  localparam logic [56:0][6:0] COLUMN = columns();
  localparam logic [6:0][56:0] CHECK_MASK = check_masks(COLUMN);

  logic [56:0] stored_data;
  logic [6:0]  syndrome;
  logic [56:0] flip;

  assign stored_data = codeword[56:0];

  // SYNDROME
  always_comb begin
    for (int j = 0; j < 7; j++) begin
      syndrome[j] = codeword[57+j] ^ (^(stored_data & CHECK_MASK[j]));
    end
  end

  // CORRECTION
  always_comb begin
    for (int i = 0; i < 57; i++) begin
      flip[i] = (syndrome == COLUMN[i]);
    end
  end

  // Every odd-weight syndrome is a data column or a check bit, so its parity
  // alone tells a single error from a double one.
  assign data         = stored_data ^ flip;
  assign single_error = ^syndrome;
  assign double_error = (syndrome != 7'd0) & ~single_error;

endmodule
