// ----------------------------------------------------------------------
// sre_ahb_if.sv    Register port signals and fabric reset
// ----------------------------------------------------------------------

interface sre_ahb_if (
  input logic clk_fabric,
  input logic clk_core
);

  logic        rst_fabric_n = 1'b1;
  logic        hsel         = 1'b0;
  logic [11:0] haddr        = '0;
  logic [1:0]  htrans       = 2'b00;
  logic        hwrite       = 1'b0;
  logic [2:0]  hsize        = 3'd2;
  logic [2:0]  hburst       = '0;
  logic [3:0]  hprot        = '0;
  logic        hmastlock    = 1'b0;
  logic [31:0] hwdata       = '0;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;
  logic        irq;
  logic        bus_wait     = 1'b0;
  longint      core_cycle   = 0;

  always @(posedge clk_core)
    core_cycle = core_cycle + 1;

endinterface
