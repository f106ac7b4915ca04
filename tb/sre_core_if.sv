// ----------------------------------------------------------------------
// sre_core_if.sv    Slice port signals and core reset
// ----------------------------------------------------------------------

interface sre_core_if (
  input logic clk_core
);

  logic         rst_core_n = 1'b1;

  logic         req_valid;
  logic         req_ready  = 1'b0;
  logic [39:0]  req_addr;
  logic [4:0]   req_tag;

  logic         ret_valid  = 1'b0;
  logic [4:0]   ret_tag    = '0;
  logic [511:0] ret_data   = '0;
  logic         ret_credit;

  logic         snp_valid  = 1'b0;
  logic [39:0]  snp_addr   = '0;
  logic         snp_resp_valid;
  logic         snp_resp_hit;

  logic         res_valid;
  logic         res_ready  = 1'b0;
  logic [39:0]  res_addr;
  logic [511:0] res_data;

endinterface
