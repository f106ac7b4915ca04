// ----------------------------------------------------------------------
// sre_ahb_pkg.sv    AHB-Lite master and target map for the testbench
// ----------------------------------------------------------------------

package sre_ahb_pkg;
  import sre_ref_pkg::*;

  // ----------------------------------------------------------------------
  // Register map
  // ----------------------------------------------------------------------

  localparam bit [11:0] ID           = 12'h000;
  localparam bit [11:0] CONFIG       = 12'h004;
  localparam bit [11:0] STATUS       = 12'h008;
  localparam bit [11:0] EVENT        = 12'h00c;
  localparam bit [11:0] IRQ_ENABLE   = 12'h010;
  localparam bit [11:0] MBIST_CTRL   = 12'h014;
  localparam bit [11:0] MBIST_RESULT = 12'h018;

  localparam bit [11:0] BASE_LO      = 12'h00;
  localparam bit [11:0] BASE_HI      = 12'h04;
  localparam bit [11:0] STRIDE0      = 12'h08;
  localparam bit [11:0] STRIDE1      = 12'h0c;
  localparam bit [11:0] COUNT        = 12'h10;
  localparam bit [11:0] OPERATION    = 12'h14;
  localparam bit [11:0] RESULT_LO    = 12'h18;
  localparam bit [11:0] RESULT_HI    = 12'h1c;
  localparam bit [11:0] ELEM_MASK    = 12'h20;
  localparam bit [11:0] START        = 12'h24;

  localparam bit [31:0] ID_VALUE     = 32'h5352_4501;
  localparam bit [31:0] CONFIG_VALUE = 32'h1008_2044;

  localparam bit [1:0]  IDLE         = 2'b00;
  localparam bit [1:0]  BUSY         = 2'b01;
  localparam bit [1:0]  NONSEQ       = 2'b10;

  function automatic bit [11:0] stream_register(int stream, bit [11:0] offset);
    return 12'h100 + 12'(stream) * 12'h40 + offset;
  endfunction

  // ----------------------------------------------------------------------
  // Master
  // ----------------------------------------------------------------------

  class sre_ahb_master;

    virtual sre_ahb_if bus;
    string             run;
    longint            write_effect_cycle;

    bit                poll_phase;
    longint            poll_address;
    int                poll_reads;
    bit [31:0]         poll_before;
    bit [31:0]         pair_reads [$];

    function new(virtual sre_ahb_if bus_handle, string run_name);
      bus                = bus_handle;
      run                = run_name;
      write_effect_cycle = 0;
    endfunction

    function void fail(string message);
      $display("BENCH FAIL %s, core cycle %0d: %s", run, bus.core_cycle, message);
      $finish;
    endfunction

    // Bus ready as the slave sees it; bus_wait models another slave's wait state
    function logic ready();
      return bus.hreadyout && !bus.bus_wait;
    endfunction

    task cycles(int count);
      repeat (count)
        @(posedge bus.clk_fabric);
    endtask

    // Idle and busy transfers between real ones, which must change nothing
    task noise();
      bus.hsel   <= 1'(random64());
      bus.htrans <= random_percent(70) ? IDLE : BUSY;
      bus.haddr  <= 12'(random64()) & 12'hffc;
      bus.hwrite <= 1'(random64());
      bus.hsize  <= 3'd2;
    endtask

    task address(bit write, bit [11:0] target, bit [2:0] size);
      bus.hsel      <= 1'b1;
      bus.htrans    <= NONSEQ;
      bus.haddr     <= target;
      bus.hwrite    <= write;
      bus.hsize     <= size;
      bus.hburst    <= 3'(random64());
      bus.hprot     <= 4'(random64());
      bus.hmastlock <= 1'(random64());
    endtask

    // One transfer: address phase, then a data phase of one or two cycles
    task transfer(input bit write, input bit [11:0] target, input bit [31:0] wdata,
                  input bit [2:0] size, output bit [31:0] rdata, output bit error);
      @(posedge bus.clk_fabric);
      address(write, target, size);
      @(posedge bus.clk_fabric);
      while (ready() !== 1'b1)
        @(posedge bus.clk_fabric);
      noise();
      bus.hwdata <= wdata;
      @(posedge bus.clk_fabric);
      write_effect_cycle = bus.core_cycle;
      error = 1'b0;
      if (bus.hreadyout !== 1'b1) begin
        if (bus.hresp !== 1'b1)
          fail($sformatf("AHB: wait state without ERROR at 0x%03h", target));
        @(posedge bus.clk_fabric);
        if (bus.hreadyout !== 1'b1 || bus.hresp !== 1'b1)
          fail($sformatf("AHB: second cycle of the ERROR response at 0x%03h missing", target));
        error = 1'b1;
      end
      else if (bus.hresp !== 1'b0)
        fail($sformatf("AHB: ERROR response at 0x%03h without its first cycle", target));
      rdata = bus.hrdata;
      bus.hwdata <= 32'(random64());
    endtask

    task write(bit [11:0] target, bit [31:0] data);
      bit [31:0] unused;
      bit        error;
      transfer(1'b1, target, data, 3'd2, unused, error);
      if (error)
        fail($sformatf("AHB write of 0x%08h to 0x%03h got ERROR", data, target));
    endtask

    task read(input bit [11:0] target, output bit [31:0] data);
      bit error;
      transfer(1'b0, target, 32'd0, 3'd2, data, error);
      if (error)
        fail($sformatf("AHB read of 0x%03h got ERROR", target));
    endtask

    task check(bit [11:0] target, bit [31:0] expected, bit [31:0] mask, string what);
      bit [31:0] data;
      read(target, data);
      if ((data & mask) !== (expected & mask))
        fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h (mask 0x%08h)", what, target, data,
                       expected, mask));
    endtask

    task expect_error(bit write, bit [11:0] target, bit [2:0] size);
      bit [31:0] data;
      bit        error;
      transfer(write, target, 32'hffff_ffff, size, data, error);
      if (!error)
        fail($sformatf("AHB %s of 0x%03h with size %0d got OKAY, expected ERROR", write ? "write" : "read",
                       target, size));
    endtask

    // Single reads until (value & mask) == expected
    task wait_value(bit [11:0] target, bit [31:0] mask, bit [31:0] expected, longint limit, string what);
      bit [31:0] data;
      longint    start;
      start = bus.core_cycle;
      forever begin
        read(target, data);
        if ((data & mask) == expected)
          return;
        if (bus.core_cycle - start > limit)
          fail($sformatf("%s: register 0x%03h reads 0x%08h after %0d core cycles, expected 0x%08h in mask 0x%08h",
                         what, target, data, limit, expected, mask));
      end
    endtask

    // Loop state that a loop with waits updates is cleared through a method.
    // The simulator's lifetime pass otherwise takes the constant cleared value as
    // its value inside and after the loop.
    function void clear_poll();
      poll_phase   = 1'b0;
      poll_address = 0;
      poll_reads   = 0;
      poll_before  = 0;
    endfunction

    // Back-to-back reads until a bit is set; found is the core cycle of the
    // address phase that saw it, poll_before the data of the read in the
    // cycle before and poll_reads the number of reads
    task poll(input bit [11:0] target, input bit [31:0] mask, input longint limit,
              output longint found, output bit [31:0] value);
      longint start;
      start = bus.core_cycle;
      clear_poll();
      @(posedge bus.clk_fabric);
      address(1'b0, target, 3'd2);
      forever begin
        @(posedge bus.clk_fabric);
        if (ready() === 1'b1) begin
          if (bus.hresp !== 1'b0)
            fail($sformatf("AHB: ERROR while polling 0x%03h", target));
          if (poll_phase) begin
            poll_reads++;
            if ((bus.hrdata & mask) != 0)
              break;
            poll_before = bus.hrdata;
          end
          poll_phase   = 1'b1;
          poll_address = bus.core_cycle;
        end
        if (bus.core_cycle - start > limit)
          fail($sformatf("register 0x%03h bits 0x%08h not set within %0d core cycles", target, mask, limit));
      end
      found = poll_address;
      value = bus.hrdata;
      noise();
      @(posedge bus.clk_fabric);
    endtask

    // ----------------------------------------------------------------------
    // Streams
    // ----------------------------------------------------------------------

    task program_stream(int stream, stream_t d);
      bit [31:0] values [9];
      values[0] = d.base[31:0];
      values[1] = {24'd0, d.base[39:32]};
      values[2] = d.stride0;
      values[3] = d.stride1;
      values[4] = {d.count1, d.count0};
      values[5] = {17'd0, d.bucket_base, d.format, 2'd0, d.op};
      values[6] = d.result[31:0];
      values[7] = {24'd0, d.result[39:32]};
      values[8] = {16'd0, d.mask};
      for (int r = 0; r < 9; r++)
        write(stream_register(stream, 12'(4 * r)), values[r]);
    endtask

    task start_stream(int stream);
      write(stream_register(stream, START), 32'd1);
    endtask

    // ----------------------------------------------------------------------
    // Fabric reset
    // ----------------------------------------------------------------------

    // Release: a write at E2 is ignored, a read at E3 is taken, and STATUS
    // is read with its address phase at E3 + 5
    task release_reset(output bit [31:0] status);
      @(posedge bus.clk_fabric);
      #(0.3);
      bus.rst_fabric_n = 1'b1;
      @(posedge bus.clk_fabric);
      address(1'b1, IRQ_ENABLE, 3'd2);
      @(posedge bus.clk_fabric);
      bus.hwdata <= 32'h0000_03ff;
      address(1'b0, ID, 3'd2);
      @(posedge bus.clk_fabric);
      noise();
      @(posedge bus.clk_fabric);
      if (bus.hrdata !== ID_VALUE || bus.hresp !== 1'b0 || bus.hreadyout !== 1'b1)
        fail($sformatf("read of ID with its address phase at fabric E3 returned 0x%08h", bus.hrdata));
      cycles(2);
      address(1'b0, STATUS, 3'd2);
      @(posedge bus.clk_fabric);
      if (ready() !== 1'b1)
        fail("register port not ready at fabric E3 + 5");
      noise();
      @(posedge bus.clk_fabric);
      status = bus.hrdata;
      check(IRQ_ENABLE, 32'd0, 32'hffff_ffff, "write with its address phase at fabric E2 was not ignored");
    endtask

    task reset(input real width, output bit [31:0] status);
      bus.rst_fabric_n = 1'b0;
      #(width);
      release_reset(status);
    endtask

    // START with the reset asserted delay ns after its data-phase edge,
    // or before that edge for a negative delay
    task start_with_reset(input int stream, input real delay, input real hold, output bit [31:0] status);
      real last;
      real period;
      @(posedge bus.clk_fabric);
      address(1'b1, stream_register(stream, START), 3'd2);
      last = $realtime;
      @(posedge bus.clk_fabric);
      period = $realtime - last;
      if (ready() !== 1'b1)
        fail("bench: register port busy before START");
      noise();
      bus.hwdata <= 32'd1;
      if (delay < 0.0) begin
        #(period + delay);
        bus.rst_fabric_n = 1'b0;
      end
      else begin
        @(posedge bus.clk_fabric);
        #(delay);
        bus.rst_fabric_n = 1'b0;
      end
      #(hold);
      release_reset(status);
    endtask

    // ----------------------------------------------------------------------
    // Register port sequences
    // ----------------------------------------------------------------------

    // IDLE, BUSY, hsel low and hready low: none of them is taken
    task not_taken(bit [11:0] target, bit [31:0] data);
      @(posedge bus.clk_fabric);
      address(1'b1, target, 3'd2);
      bus.htrans <= IDLE;
      @(posedge bus.clk_fabric);
      address(1'b1, target, 3'd2);
      bus.htrans <= BUSY;
      bus.hwdata <= data;
      @(posedge bus.clk_fabric);
      address(1'b1, target, 3'd2);
      bus.hsel   <= 1'b0;
      bus.hwdata <= data;
      @(posedge bus.clk_fabric);
      address(1'b1, target, 3'd2);
      bus.bus_wait <= 1'b1;
      bus.hwdata   <= data;
      @(posedge bus.clk_fabric);
      noise();
      bus.bus_wait <= 1'b0;
      bus.hwdata   <= data;
      @(posedge bus.clk_fabric);
    endtask

    // A write and, in the transfer directly after it, a read of the same register
    task write_read(input bit [11:0] target, input bit [31:0] data, output bit [31:0] rdata);
      @(posedge bus.clk_fabric);
      address(1'b1, target, 3'd2);
      @(posedge bus.clk_fabric);
      while (ready() !== 1'b1)
        @(posedge bus.clk_fabric);
      address(1'b0, target, 3'd2);
      bus.hwdata <= data;
      @(posedge bus.clk_fabric);
      write_effect_cycle = bus.core_cycle;
      if (bus.hreadyout !== 1'b1 || bus.hresp !== 1'b0)
        fail($sformatf("AHB write of 0x%08h to 0x%03h directly before a read did not complete with OKAY", data, target));
      noise();
      bus.hwdata <= 32'(random64());
      @(posedge bus.clk_fabric);
      if (bus.hreadyout !== 1'b1 || bus.hresp !== 1'b0)
        fail($sformatf("AHB read of 0x%03h directly after its write did not complete with OKAY", target));
      rdata = bus.hrdata;
    endtask

    // Two writes in consecutive transfers. Edges counts the clk_core edges
    // between the two clk_fabric edges at which the writes take effect.
    task write_pair(input bit [11:0] first, input bit [31:0] first_data, input bit [11:0] second,
                    input bit [31:0] second_data, output longint edges);
      longint first_effect;
      @(posedge bus.clk_fabric);
      address(1'b1, first, 3'd2);
      @(posedge bus.clk_fabric);
      while (ready() !== 1'b1)
        @(posedge bus.clk_fabric);
      address(1'b1, second, 3'd2);
      bus.hwdata <= first_data;
      @(posedge bus.clk_fabric);
      first_effect = bus.core_cycle;
      if (bus.hreadyout !== 1'b1 || bus.hresp !== 1'b0)
        fail($sformatf("AHB write of 0x%08h to 0x%03h directly before a write did not complete with OKAY", first_data,
                       first));
      noise();
      bus.hwdata <= second_data;
      @(posedge bus.clk_fabric);
      write_effect_cycle = bus.core_cycle;
      if (bus.hreadyout !== 1'b1 || bus.hresp !== 1'b0)
        fail($sformatf("AHB write of 0x%08h to 0x%03h directly after a write did not complete with OKAY", second_data,
                       second));
      edges = write_effect_cycle - first_effect;
      bus.hwdata <= 32'(random64());
    endtask

    // Pairs of a write and, directly after it, a read, in every other cycle
    // until a read has a bit of mask set. The write still in flight then
    // gets write data 0. Each read's data is kept in pair_reads.
    task write_read_pairs(bit [11:0] write_target, bit [31:0] data, bit [11:0] read_target, bit [31:0] mask,
                          int limit);
      pair_reads.delete();
      @(posedge bus.clk_fabric);
      address(1'b1, write_target, 3'd2);
      @(posedge bus.clk_fabric);
      if (ready() !== 1'b1)
        fail("AHB: register port busy before the write and read pairs");
      address(1'b0, read_target, 3'd2);
      bus.hwdata <= data;
      forever begin
        @(posedge bus.clk_fabric);
        if (bus.hreadyout !== 1'b1 || bus.hresp !== 1'b0)
          fail($sformatf("AHB write of 0x%03h in a write and read pair did not complete with OKAY", write_target));
        address(1'b1, write_target, 3'd2);
        @(posedge bus.clk_fabric);
        if (bus.hreadyout !== 1'b1 || bus.hresp !== 1'b0)
          fail($sformatf("AHB read of 0x%03h in a write and read pair did not complete with OKAY", read_target));
        pair_reads.push_back(bus.hrdata);
        if ((bus.hrdata & mask) != 0 || pair_reads.size() >= limit)
          break;
        address(1'b0, read_target, 3'd2);
        bus.hwdata <= data;
      end
      noise();
      bus.hwdata <= 32'd0;
      @(posedge bus.clk_fabric);
      if (bus.hreadyout !== 1'b1 || bus.hresp !== 1'b0)
        fail($sformatf("AHB write of 0x%03h after the last pair did not complete with OKAY", write_target));
      bus.hwdata <= 32'(random64());
    endtask

    // Two writes and two reads of the same registers, back to back
    task back_to_back(bit [11:0] first, bit [31:0] first_data, bit [11:0] second, bit [31:0] second_data);
      @(posedge bus.clk_fabric);
      address(1'b1, first, 3'd2);
      @(posedge bus.clk_fabric);
      address(1'b1, second, 3'd2);
      bus.hwdata <= first_data;
      @(posedge bus.clk_fabric);
      address(1'b0, first, 3'd2);
      bus.hwdata <= second_data;
      @(posedge bus.clk_fabric);
      address(1'b0, second, 3'd2);
      @(posedge bus.clk_fabric);
      if (bus.hrdata !== first_data || bus.hresp !== 1'b0 || ready() !== 1'b1)
        fail($sformatf("read of 0x%03h directly after its write returned 0x%08h, expected 0x%08h", first,
                       bus.hrdata, first_data));
      noise();
      @(posedge bus.clk_fabric);
      if (bus.hrdata !== second_data || bus.hresp !== 1'b0 || ready() !== 1'b1)
        fail($sformatf("read of 0x%03h after back-to-back writes returned 0x%08h, expected 0x%08h", second,
                       bus.hrdata, second_data));
    endtask

  endclass

endpackage
