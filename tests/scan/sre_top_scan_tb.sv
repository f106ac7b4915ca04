// ----------------------------------------------------------------------
// sre_top_scan_tb.sv    Scan shift through every top chain
// ----------------------------------------------------------------------

module sre_top_scan_tb;

  localparam int CHAINS = 16;
  localparam int EXTRA  = 256;
  localparam int LIMIT  = 4096;

  logic              clk;
  logic              scan_en;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  int lengths [CHAINS];
  int longest;
  int cycles;
  int errors;

  // Both clocks come from the tester's scan clock, the resets are held
  // inactive, and the other inputs stay low, since shift ignores them.
  sre_top dut (
    .clk_core      (clk),
    .clk_fabric    (clk),
    .rst_core_n    (1'b1),
    .rst_fabric_n  (1'b1),
    .req_ready     (1'b0),
    .ret_valid     (1'b0),
    .ret_tag       ('0),
    .ret_data      ('0),
    .snp_valid     (1'b0),
    .snp_addr      ('0),
    .res_ready     (1'b0),
    .ahb_hsel      (1'b0),
    .ahb_haddr     ('0),
    .ahb_htrans    ('0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     ('0),
    .ahb_hburst    ('0),
    .ahb_hprot     ('0),
    .ahb_hmastlock (1'b0),
    .ahb_hready    (1'b1),
    .ahb_hwdata    ('0),
    .scan_en       (scan_en),
    .test_mode     (1'b0),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Pattern bits by chain and cycle
  // Each chain shifts its own 16-bit LFSR sequence, so a chain that is
  // shorter, longer, crossed with another or stuck shows as a mismatch.
  logic pattern [CHAINS][LIMIT];

  initial begin
    clk     = 1'b0;
    scan_en = 1'b1;
    scan_in = '0;
    errors  = 0;
    longest = 0;

    for (int k = 0; k < CHAINS; k++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", k), lengths[k])) begin
        $display("BENCH FAIL no +length%0d", k);
        $finish;
      end
      if (lengths[k] > longest)
        longest = lengths[k];
    end
    cycles = longest + EXTRA;
    if (cycles > LIMIT) begin
      $display("BENCH FAIL a chain of %0d is longer than the bench holds", longest);
      $finish;
    end

    for (int k = 0; k < CHAINS; k++) begin
      logic [15:0] lfsr;
      lfsr = 16'hACE1 ^ 16'(k * 16'h1F35);
      for (int n = 0; n < cycles; n++) begin
        pattern[k][n] = lfsr[0];
        lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
      end
    end

    // At falling edge n the outputs are sampled and bit n goes in, which
    // the next rising edge takes. Every SDFH stage inverts, so bit n comes
    // out at falling edge n + L inverted L times.
    for (int n = 0; n < cycles; n++) begin
      @(negedge clk);
      for (int k = 0; k < CHAINS; k++) begin
        if (n >= lengths[k]) begin
          logic expected;
          expected = pattern[k][n - lengths[k]] ^ lengths[k][0];
          if (scan_out[k] !== expected) begin
            if (errors < 8)
              $display("SCAN MISMATCH chain %0d cycle %0d: scan_out %b, expected %b", k, n, scan_out[k], expected);
            errors++;
          end
        end
        scan_in[k] = pattern[k][n];
      end
    end

    for (int k = 0; k < CHAINS; k++)
      $display("FIGURE scan_chain%0d_length %0d", k, lengths[k]);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d mismatches", errors);
    $finish;
  end

  always #2.5 clk = ~clk;

endmodule
