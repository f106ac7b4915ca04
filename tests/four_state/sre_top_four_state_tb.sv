// ----------------------------------------------------------------------
// sre_top_four_state_tb.sv    Engine control outputs after reset
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module sre_top_four_state_tb;

  localparam int  RESET_CYCLES = 16;
  localparam int  IDLE_CYCLES  = 64;
  localparam real CORE_HALF    = 0.4545;
  localparam real FABRIC_HALF  = 0.625;

  logic         clk_core;
  logic         clk_fabric;
  logic         rst_core_n;
  logic         rst_fabric_n;
  logic         core_done;
  logic         fabric_done;

  logic         req_valid;
  logic [39:0]  req_addr;
  logic [4:0]   req_tag;
  logic         ret_credit;
  logic         snp_resp_valid;
  logic         snp_resp_hit;
  logic         res_valid;
  logic [39:0]  res_addr;
  logic [511:0] res_data;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic         ahb_irq;
  logic [15:0]  scan_out;

  int checked;
  int errors;

  // The slice and the fabric stay idle: no request taken, no return, no
  // snoop, no result taken, and the AHB bus idle with HREADY high.
  sre_top dut (
    .clk_core       (clk_core),
    .clk_fabric     (clk_fabric),
    .rst_core_n     (rst_core_n),
    .rst_fabric_n   (rst_fabric_n),
    .req_valid      (req_valid),
    .req_ready      (1'b0),
    .req_addr       (req_addr),
    .req_tag        (req_tag),
    .ret_valid      (1'b0),
    .ret_tag        (5'b0),
    .ret_data       (512'b0),
    .ret_credit     (ret_credit),
    .snp_valid      (1'b0),
    .snp_addr       (40'b0),
    .snp_resp_valid (snp_resp_valid),
    .snp_resp_hit   (snp_resp_hit),
    .res_valid      (res_valid),
    .res_ready      (1'b0),
    .res_addr       (res_addr),
    .res_data       (res_data),
    .ahb_hsel       (1'b0),
    .ahb_haddr      (12'b0),
    .ahb_htrans     (2'b0),
    .ahb_hwrite     (1'b0),
    .ahb_hsize      (3'b0),
    .ahb_hburst     (3'b0),
    .ahb_hprot      (4'b0),
    .ahb_hmastlock  (1'b0),
    .ahb_hready     (1'b1),
    .ahb_hwdata     (32'b0),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_irq        (ahb_irq),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (16'b0),
    .scan_out       (scan_out)
  );

  // Control outputs of each domain
  task automatic check_core(input string phase, input int cycle);
    logic [3:0] control;
    control = {req_valid, ret_credit, snp_resp_valid, res_valid};
    checked++;
    if ($isunknown(control)) begin
      if (errors < 8)
        $display("UNKNOWN %s clk_core cycle %0d: req_valid %b ret_credit %b snp_resp_valid %b res_valid %b",
                 phase, cycle, req_valid, ret_credit, snp_resp_valid, res_valid);
      errors++;
    end
  endtask

  task automatic check_fabric(input string phase, input int cycle);
    logic [2:0] control;
    control = {ahb_hreadyout, ahb_hresp, ahb_irq};
    checked++;
    if ($isunknown(control)) begin
      if (errors < 8)
        $display("UNKNOWN %s clk_fabric cycle %0d: ahb_hreadyout %b ahb_hresp %b ahb_irq %b",
                 phase, cycle, ahb_hreadyout, ahb_hresp, ahb_irq);
      errors++;
    end
  endtask

  // Both resets fall at once and rise together after RESET_CYCLES core
  // cycles. Outputs take their reset values at the first edge after the pin
  // falls, so each domain is checked from its second edge on.
  initial begin
    clk_core     = 1'b0;
    clk_fabric   = 1'b0;
    rst_core_n   = 1'b0;
    rst_fabric_n = 1'b0;
    core_done    = 1'b0;
    fabric_done  = 1'b0;
    checked      = 0;
    errors       = 0;

    repeat (RESET_CYCLES) @(posedge clk_core);
    rst_core_n   = 1'b1;
    rst_fabric_n = 1'b1;
    wait (core_done && fabric_done);

    $display("FIGURE four_state_checks %0d", checked);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d samples with an unknown control output", errors);
    $finish;
  end

  initial begin
    @(posedge clk_core);
    for (int n = 1; rst_core_n !== 1'b1; n++) begin
      @(negedge clk_core);
      check_core("in reset", n);
    end
    for (int n = 0; n < IDLE_CYCLES; n++) begin
      @(negedge clk_core);
      check_core("after reset", n);
    end
    core_done = 1'b1;
  end

  initial begin
    @(posedge clk_fabric);
    for (int n = 1; rst_fabric_n !== 1'b1; n++) begin
      @(negedge clk_fabric);
      check_fabric("in reset", n);
    end
    for (int n = 0; n < IDLE_CYCLES; n++) begin
      @(negedge clk_fabric);
      check_fabric("after reset", n);
    end
    fabric_done = 1'b1;
  end

  always #(CORE_HALF) clk_core = ~clk_core;
  always #(FABRIC_HALF) clk_fabric = ~clk_fabric;

endmodule
