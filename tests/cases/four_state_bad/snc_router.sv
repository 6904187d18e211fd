// Router shell whose AHB-Lite ready comes from a register that no reset reaches.
module snc_router (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        req0_valid,
  output logic        req0_ready,
  input  logic [51:0] req0_addr,
  input  logic [4:0]  req0_core,
  input  logic [3:0]  req0_opcode,
  input  logic        req1_valid,
  output logic        req1_ready,
  input  logic [51:0] req1_addr,
  input  logic [4:0]  req1_core,
  input  logic [3:0]  req1_opcode,
  output logic        dec0_valid,
  input  logic        dec0_ready,
  output logic [4:0]  dec0_slice,
  output logic [2:0]  dec0_chgrp,
  output logic [3:0]  dec0_snoop,
  output logic [51:0] dec0_addr,
  output logic [4:0]  dec0_core,
  output logic [3:0]  dec0_opcode,
  output logic        dec1_valid,
  input  logic        dec1_ready,
  output logic [4:0]  dec1_slice,
  output logic [2:0]  dec1_chgrp,
  output logic [3:0]  dec1_snoop,
  output logic [51:0] dec1_addr,
  output logic [4:0]  dec1_core,
  output logic [3:0]  dec1_opcode,
  input  logic [31:0] crd_valid,
  output logic        rcl_valid,
  input  logic        rcl_ready,
  output logic [51:0] rcl_addr,
  output logic [3:0]  rcl_owners,
  output logic [1:0]  rcl_cause,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [2:0]  hburst,
  input  logic [3:0]  hprot,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [23:0] scan_in,
  output logic [23:0] scan_out
);

  logic transfer_pending;

  // Missing reset: the register holds X until a transfer arrives.
  always_ff @(posedge hclk)
    if (hsel && htrans[1])
      transfer_pending <= 1'b1;

  assign hreadyout = !transfer_pending;
  assign hresp = 1'b0;
  assign hrdata = '0;
  assign req0_ready = rst_n;
  assign req1_ready = rst_n;
  assign dec0_valid = 1'b0;
  assign dec1_valid = 1'b0;
  assign rcl_valid = 1'b0;
  assign {dec0_slice, dec0_chgrp, dec0_snoop, dec0_addr, dec0_core, dec0_opcode} = '0;
  assign {dec1_slice, dec1_chgrp, dec1_snoop, dec1_addr, dec1_core, dec1_opcode} = '0;
  assign {rcl_addr, rcl_owners, rcl_cause} = '0;
  assign scan_out = '0;

endmodule
