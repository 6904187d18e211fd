// Hsiao (64,57) SEC-DED encoder for shadow entries.
module snc_secded_encode (
  input  logic [56:0] data,
  output logic [63:0] codeword
);

  // Column of data bit i: the weight-3 patterns in increasing order, then the
  // weight-5 patterns, then all ones.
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

  logic [6:0] check;

  always_comb begin
    for (int j = 0; j < 7; j++) begin
      check[j] = ^(data & CHECK_MASK[j]);
    end
  end

  assign codeword = {check, data};

endmodule
