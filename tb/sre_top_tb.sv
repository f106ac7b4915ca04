// ----------------------------------------------------------------------
// sre_top_tb.sv    Self-checking testbench of the engine top
// ----------------------------------------------------------------------

module sre_top_tb;
  import sre_ref_pkg::*;
  import sre_ahb_pkg::*;
  import sre_slice_pkg::*;
  import sre_bench_pkg::*;

  // ----------------------------------------------------------------------
  // Clocks and resets
  // ----------------------------------------------------------------------

  real    core_period   = 0.909;
  real    fabric_period = 1.25;
  logic   clk_core      = 1'b0;
  logic   clk_fabric    = 1'b0;
  string  test          = "workload";
  longint watchdog      = 400000;

  initial begin
    real high;
    void'($value$plusargs("period_ns=%f", core_period));
    high = $floor(core_period * 500.0) / 1000.0;
    forever begin
      #(core_period - high) clk_core = 1'b1;
      #(high) clk_core = 1'b0;
    end
  end

  initial begin
    #(0.31);
    forever begin
      #(fabric_period / 2.0) clk_fabric = 1'b1;
      #(fabric_period / 2.0) clk_fabric = 1'b0;
    end
  end

  // ----------------------------------------------------------------------
  // Engine and its ports
  // ----------------------------------------------------------------------

  logic [15:0] scan_out;

  sre_core_if u_core (
    .clk_core (clk_core)
  );

  sre_ahb_if u_ahb (
    .clk_fabric (clk_fabric),
    .clk_core   (clk_core)
  );

  // Engine inputs
  logic         rst_core_n;
  logic         req_ready;
  logic         ret_valid;
  logic [4:0]   ret_tag;
  logic [511:0] ret_data;
  logic         snp_valid;
  logic [39:0]  snp_addr;
  logic         res_ready;
  logic         rst_fabric_n;
  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [2:0]   ahb_hburst;
  logic [3:0]   ahb_hprot;
  logic         ahb_hmastlock;
  logic [31:0]  ahb_hwdata;
  logic         bus_wait;

  // The classes drive the interfaces, and these processes copy every engine
  // input from them in the same time step. Verilator 5.046 evaluates a
  // continuous assignment whose only inputs are written through a virtual
  // interface at time zero alone, and netlists are made of such assignments.
  // A copy in always_comb or in always @(signal) is merged back into them, so
  // each process copies first and then waits on its event control.
  initial forever begin
    rst_core_n = u_core.rst_core_n;
    sre_sram_fault_pkg::core_reset_low = (u_core.rst_core_n !== 1'b1);
    req_ready  = u_core.req_ready;
    ret_valid  = u_core.ret_valid;
    ret_tag    = u_core.ret_tag;
    ret_data   = u_core.ret_data;
    snp_valid  = u_core.snp_valid;
    snp_addr   = u_core.snp_addr;
    res_ready  = u_core.res_ready;
    @(u_core.rst_core_n, u_core.req_ready, u_core.ret_valid, u_core.ret_tag, u_core.ret_data, u_core.snp_valid,
      u_core.snp_addr, u_core.res_ready);
  end

  initial forever begin
    rst_fabric_n  = u_ahb.rst_fabric_n;
    ahb_hsel      = u_ahb.hsel;
    ahb_haddr     = u_ahb.haddr;
    ahb_htrans    = u_ahb.htrans;
    ahb_hwrite    = u_ahb.hwrite;
    ahb_hsize     = u_ahb.hsize;
    ahb_hburst    = u_ahb.hburst;
    ahb_hprot     = u_ahb.hprot;
    ahb_hmastlock = u_ahb.hmastlock;
    ahb_hwdata    = u_ahb.hwdata;
    bus_wait      = u_ahb.bus_wait;
    @(u_ahb.rst_fabric_n, u_ahb.hsel, u_ahb.haddr, u_ahb.htrans, u_ahb.hwrite, u_ahb.hsize, u_ahb.hburst, u_ahb.hprot,
      u_ahb.hmastlock, u_ahb.hwdata, u_ahb.bus_wait);
  end

  sre_top dut (
    .clk_core       (clk_core),
    .clk_fabric     (clk_fabric),
    .rst_core_n     (rst_core_n),
    .rst_fabric_n   (rst_fabric_n),
    .req_valid      (u_core.req_valid),
    .req_ready      (req_ready),
    .req_addr       (u_core.req_addr),
    .req_tag        (u_core.req_tag),
    .ret_valid      (ret_valid),
    .ret_tag        (ret_tag),
    .ret_data       (ret_data),
    .ret_credit     (u_core.ret_credit),
    .snp_valid      (snp_valid),
    .snp_addr       (snp_addr),
    .snp_resp_valid (u_core.snp_resp_valid),
    .snp_resp_hit   (u_core.snp_resp_hit),
    .res_valid      (u_core.res_valid),
    .res_ready      (res_ready),
    .res_addr       (u_core.res_addr),
    .res_data       (u_core.res_data),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hburst     (ahb_hburst),
    .ahb_hprot      (ahb_hprot),
    .ahb_hmastlock  (ahb_hmastlock),
    .ahb_hready     (u_ahb.hreadyout && !bus_wait),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hreadyout  (u_ahb.hreadyout),
    .ahb_hresp      (u_ahb.hresp),
    .ahb_hrdata     (u_ahb.hrdata),
    .ahb_irq        (u_ahb.irq),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (16'd0),
    .scan_out       (scan_out)
  );

  // ----------------------------------------------------------------------
  // Failure and watchdog
  // ----------------------------------------------------------------------

  sre_slice      slice;
  sre_ahb_master ahb;
  sre_bench      bench;

  function automatic void fail(string message);
    $display("BENCH FAIL %s: %s", test, message);
    $finish;
  endfunction

  always @(posedge clk_core)
    if (slice != null && slice.cycle > watchdog)
      fail($sformatf("watchdog: run not finished after %0d core cycles", watchdog));

  // ----------------------------------------------------------------------
  // Register-file clocks during a core reset
  // ----------------------------------------------------------------------

  // Clock gates are enabled while the core reset is asserted, so every
  // register file sees its clock at each core edge with the pin low. The
  // first edge may fall before the gate opens.
  int reset_edges = 0;
  int slow_file   = -1;

  always @(posedge clk_core) begin
    if (rst_core_n !== 1'b1)
      reset_edges++;
    else if (reset_edges > 0) begin
      slow_file = -1;
      for (int i = 15; i >= 0; i--)
        if (sre_sram_fault_pkg::reset_ticks[i] + 1 < reset_edges)
          slow_file = i;
      if (slow_file >= 0)
        fail($sformatf("register file %0d clocked %0d times in a core reset of %0d edges", slow_file,
                       sre_sram_fault_pkg::reset_ticks[slow_file], reset_edges));
      for (int i = 0; i < 16; i++)
        sre_sram_fault_pkg::reset_ticks[i] = 0;
      reset_edges = 0;
    end
  end

  // ----------------------------------------------------------------------
  // Register port during and after a fabric reset
  // ----------------------------------------------------------------------

  bit fabric_reset_seen = 1'b0;
  int fabric_low_edges  = 0;
  int fabric_high_edges = 0;

  always @(posedge clk_fabric) begin
    if (u_ahb.rst_fabric_n !== 1'b1) begin
      if (!fabric_reset_seen || fabric_high_edges > 0)
        fabric_low_edges = 0;
      fabric_low_edges++;
      fabric_high_edges = 0;
      fabric_reset_seen = 1'b1;
    end
    else if (fabric_reset_seen)
      fabric_high_edges++;
    if (fabric_reset_seen && ((u_ahb.rst_fabric_n !== 1'b1 && fabric_low_edges >= 2) ||
                              (u_ahb.rst_fabric_n === 1'b1 && fabric_high_edges <= 3)))
      assert (u_ahb.hreadyout === 1'b1 && u_ahb.hresp === 1'b0 && u_ahb.hrdata === 32'd0 && u_ahb.irq === 1'b0)
        else fail($sformatf("register port not at reset values in fabric reset (hreadyout %b, hresp %b, hrdata %h, irq %b)",
                            u_ahb.hreadyout, u_ahb.hresp, u_ahb.hrdata, u_ahb.irq));
  end

  // ----------------------------------------------------------------------
  // Run selection
  // ----------------------------------------------------------------------

  initial begin
    bit [63:0] seed;
    seed = 64'd1;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    random_seed(seed ^ 64'(test.len()) ^ {56'd0, 8'(test[0])});

    case (test)
      "workload":     watchdog = 9000;
      "ops":          watchdog = 12000;
      "distance":     watchdog = 20000;
      "snoop":        watchdog = 12000;
      "drain":        watchdog = 12000;
      "core_reset":   watchdog = 20000;
      "fabric_reset": watchdog = 20000;
      "mbist":        watchdog = 45000;
      "mbist_fault":  watchdog = 60000;
      "ahb":          watchdog = 8000;
      default:        fail("unknown run");
    endcase

    sre_sram_fault_pkg::clock_check = 1'b1;
    slice = new(u_core);
    ahb   = new(u_ahb, test);
    bench = new(u_core, u_ahb, slice, ahb, test, fabric_period);
    fork
      slice.run();
    join_none
    bench.run();
    $display("BENCH PASS");
    $finish;
  end

endmodule
