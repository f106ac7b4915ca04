// ----------------------------------------------------------------------
// sre_bucket_four_state_tb.sv    Partition control outputs after reset
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module sre_bucket_four_state_tb;

  localparam int  RESET_CYCLES = 16;
  localparam int  IDLE_CYCLES  = 64;
  localparam real CORE_HALF    = 0.4545;

  logic        clk_core;
  logic        rst_core_n;
  logic        drn_result_valid;
  logic        drn_retired;
  logic [3:0]  bist_fail;
  logic [63:0] drn_result;
  logic [3:0]  scan_out;

  int checked;
  int errors;

  // Every input is held at 0 but the reset
  sre_bucket dut (
    .clk_core         (clk_core),
    .rst_core_n       (rst_core_n),
    .scan_en          (1'b0),
    .test_mode        (1'b0),
    .scan_in          (4'b0),
    .scan_out         (scan_out),
    .elem_valid       (1'b0),
    .elem_op          (2'b0),
    .elem_format      (4'b0),
    .elem_base        (7'b0),
    .elem_mask        (4'b0),
    .elem_data        (128'b0),
    .drn_valid        (1'b0),
    .drn_init         (1'b0),
    .drn_bucket       (7'b0),
    .drn_op           (2'b0),
    .drn_format       (4'b0),
    .drn_result_valid (drn_result_valid),
    .drn_result       (drn_result),
    .drn_retired      (drn_retired),
    .bist_en          (1'b0),
    .bist_write       (1'b0),
    .bist_read        (1'b0),
    .bist_addr        (7'b0),
    .bist_invert      (1'b0),
    .bist_checker     (1'b0),
    .bist_clear       (1'b0),
    .bist_fail        (bist_fail)
  );

  // Control outputs
  task automatic check(input string phase, input int cycle);
    logic [5:0] control;
    control = {drn_result_valid, drn_retired, bist_fail};
    checked++;
    if ($isunknown(control)) begin
      if (errors < 8)
        $display("UNKNOWN %s cycle %0d: drn_result_valid %b drn_retired %b bist_fail %b",
                 phase, cycle, drn_result_valid, drn_retired, bist_fail);
      errors++;
    end
  endtask

  // Outputs take their reset values at the first edge after the pin falls,
  // so they are checked from the second edge on.
  initial begin
    clk_core   = 1'b0;
    rst_core_n = 1'b0;
    checked    = 0;
    errors     = 0;

    @(posedge clk_core);
    for (int n = 1; n < RESET_CYCLES; n++) begin
      @(negedge clk_core);
      check("in reset", n);
    end
    rst_core_n = 1'b1;
    for (int n = 0; n < IDLE_CYCLES; n++) begin
      @(negedge clk_core);
      check("after reset", n);
    end

    $display("FIGURE four_state_checks %0d", checked);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d samples with an unknown control output", errors);
    $finish;
  end

  always #(CORE_HALF) clk_core = ~clk_core;

endmodule
