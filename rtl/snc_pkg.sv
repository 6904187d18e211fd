// Widths, fold hashes and bank operation codes shared by the router core.
package snc_pkg;

  // ADDRESS FIELDS
  localparam int ADDR_WIDTH = 52;
  localparam int LINE_WIDTH = 46;
  localparam int TAG_WIDTH = 38;
  localparam int SET_WIDTH = 8;

  // SHADOW ENTRY
  localparam int ENTRY_WIDTH = 57;
  localparam int CODE_WIDTH = 64;
  localparam int OWNERS_LSB = 38;
  localparam int STATE_LSB = 42;
  localparam int FB_LSB = 44;
  localparam int LOST_BIT = 47;

  localparam logic [1:0] STATE_INVALID = 2'd0;
  localparam logic [1:0] STATE_SHARED = 2'd1;
  localparam logic [1:0] STATE_UNIQUE = 2'd2;

  // RECALL CAUSES
  localparam logic [1:0] CAUSE_MODE = 2'd0;
  localparam logic [1:0] CAUSE_FALLBACK = 2'd1;
  localparam logic [1:0] CAUSE_DISPLACEMENT = 2'd2;

  // BANK OPERATIONS
  localparam logic [2:0] KIND_PORT0 = 3'd0;
  localparam logic [2:0] KIND_PORT1 = 3'd1;
  localparam logic [2:0] KIND_WALK = 3'd2;
  localparam logic [2:0] KIND_DIAG_READ = 3'd3;
  localparam logic [2:0] KIND_DIAG_WRITE = 3'd4;
  localparam logic [2:0] KIND_INIT = 3'd5;

  // FOLD HASHES
  function automatic logic [2:0] fold3(input logic [LINE_WIDTH-1:0] line);
    logic [47:0] padded;
    padded = {2'b00, line};
    fold3 = '0;
    for (int i = 0; i < 16; i++) begin
      fold3 = fold3 ^ padded[3*i +: 3];
    end
  endfunction

  function automatic logic [4:0] fold5(input logic [LINE_WIDTH-1:0] line);
    logic [49:0] padded;
    padded = {4'b0000, line};
    fold5 = '0;
    for (int i = 0; i < 10; i++) begin
      fold5 = fold5 ^ padded[5*i +: 5];
    end
  endfunction

  function automatic logic [5:0] fold6(input logic [LINE_WIDTH-1:0] line);
    logic [47:0] padded;
    padded = {2'b00, line};
    fold6 = '0;
    for (int i = 0; i < 8; i++) begin
      fold6 = fold6 ^ padded[6*i +: 6];
    end
  endfunction

endpackage
