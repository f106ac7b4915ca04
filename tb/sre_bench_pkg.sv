// ----------------------------------------------------------------------
// sre_bench_pkg.sv    Testbench runs of the engine top
// ----------------------------------------------------------------------

package sre_bench_pkg;
  import sre_ref_pkg::*;
  import sre_ahb_pkg::*;
  import sre_slice_pkg::*;

  // A fault-free MBIST run of this design takes 2,581 core cycles from the
  // MBIST_CTRL write to the done toggle: 2 in the request's synchronizer,
  // 3 to check and clear, the 2,560 March cycles and a fixed wait of 16 for
  // the fail bits. The toggle shows in EVENT at the fourth clk_fabric edge,
  // which is 4 or 5 core cycles later, depending on phase.
  localparam longint MBIST_CYCLES = 2581 + 4;

  // A synchronizer that resolves late adds a cycle of its own clock: one
  // core cycle on the request and up to two on the done toggle's fabric edge.
  localparam longint MBIST_LATE_CYCLES = 3;

  class sre_bench;

    virtual sre_core_if core;
    virtual sre_ahb_if  fabric;
    sre_slice           slice;
    sre_ahb_master      ahb;
    string              run_name;
    real                fabric_period;

    int                 starts_ran;
    int                 starts_cancelled;
    int                 sweep_runs;
    int                 sweep_streams;
    int                 sweep_dropped;
    int                 pairs_close;
    int                 pairs_apart;
    int                 region_count;
    int                 result_areas;
    longint             mbist_shortest;
    longint             mbist_longest;
    int                 mbist_runs;
    bit                 late_sync;

    function new(virtual sre_core_if core_handle, virtual sre_ahb_if fabric_handle, sre_slice slice_handle,
                 sre_ahb_master ahb_handle, string name, real period);
      core          = core_handle;
      fabric        = fabric_handle;
      slice         = slice_handle;
      ahb           = ahb_handle;
      run_name      = name;
      fabric_period = period;
      region_count  = 0;
      result_areas  = 0;
      late_sync     = $test$plusargs("late_sync=");
    endfunction

    function void fail(string message);
      $display("BENCH FAIL %s, core cycle %0d: %s", run_name, slice.cycle, message);
      $finish;
    endfunction

    // Counters that a loop with waits updates are cleared through a method.
    // The simulator's lifetime pass otherwise takes the constant cleared value as
    // their final value.
    function void clear_start_counts();
      starts_ran       = 0;
      starts_cancelled = 0;
    endfunction

    function void clear_mbist_times();
      mbist_shortest = 0;
      mbist_longest  = 0;
      mbist_runs     = 0;
    endfunction

    function void clear_sweep_counts();
      sweep_runs    = 0;
      sweep_streams = 0;
      sweep_dropped = 0;
    endfunction

    function void clear_pair_counts();
      pairs_close = 0;
      pairs_apart = 0;
    endfunction

    // ----------------------------------------------------------------------
    // Resets
    // ----------------------------------------------------------------------

    task release_core();
      @(posedge core.clk_core);
      #(0.2);
      core.rst_core_n = 1'b1;
    endtask

    // Core reset pulse, with STATUS read in every fabric cycle until the
    // fabric shows it
    task pulse_core_reset(real width);
      core.rst_core_n = 1'b0;
      fork
        begin
          #(width);
          release_core();
        end
        check_core_reset_rise();
      join
    endtask

    // Mid-run core reset, then wait for the fresh credits and the status
    task core_reset(real width);
      pulse_core_reset(width);
      wait_credits(60);
      ahb.wait_value(STATUS, 32'h200, 32'h0, 200, "STATUS.core_reset after a core reset");
    endtask

    task wait_credits(longint limit);
      longint start;
      start = slice.cycle;
      while (!slice.live || slice.credits != CREDITS) begin
        if (slice.cycle - start > limit)
          fail($sformatf("slice holds %0d credits %0d core cycles after reset, expected %0d", slice.credits, limit,
                         CREDITS));
        @(posedge core.clk_core);
      end
    endtask

    // Both pins start high and fall, so the reset synchronizers see an edge
    // whatever state the flip-flops start in
    task begin_run();
      bit [31:0] status;
      #(0.1);
      core.rst_core_n     = 1'b0;
      fabric.rst_fabric_n = 1'b0;
      repeat (12)
        @(posedge core.clk_core);
      release_core();
      ahb.release_reset(status);
      wait_credits(80);
      ahb.wait_value(STATUS, 32'h200, 32'h0, 200, "STATUS.core_reset after the first reset");
      ahb.check(STATUS, 32'h0, 32'hffff_ffff, "STATUS after reset");
      ahb.check(EVENT, 32'h0, 32'hffff_ffff, "EVENT after reset");
    endtask

    // STATUS.core_reset rises in the cycle that clears busy, pending and
    // mbist_busy, so the read in the cycle before still shows what was active.
    // Callers reset the core while a stream or an MBIST run is active.
    task check_core_reset_rise();
      longint    found;
      bit [31:0] status;
      ahb.poll(STATUS, 32'h200, 40, found, status);
      if (ahb.poll_reads < 2)
        fail($sformatf("STATUS 0x%08h: core_reset already set at the first read after rst_core_n fell", status));
      if (status[8:0] != 0)
        fail($sformatf("STATUS 0x%08h in the cycle in which core_reset rose: busy, pending or mbist_busy still set",
                       status));
      if (ahb.poll_before[8:0] == 0)
        fail($sformatf("STATUS 0x%08h in the cycle before core_reset rose: busy, pending and mbist_busy already clear",
                       ahb.poll_before));
    endtask

    // START written while STATUS.core_reset falls, each write followed
    // directly by a STATUS read. A write is ignored exactly while the read
    // behind it shows core_reset, so pending[s] must show the opposite.
    task start_as_core_reset_falls(int s);
      bit [31:0] status;
      ahb.write_read_pairs(stream_register(s, START), 32'd1, STATUS, 32'(1) << (4 + s), 40);
      foreach (ahb.pair_reads[i]) begin
        status = ahb.pair_reads[i];
        if (status[4 + s] == status[9])
          fail($sformatf("STATUS 0x%08h in the transfer directly after START of stream %0d, pair %0d: pending must be %b",
                         status, s, i, !status[9]));
      end
      if (ahb.pair_reads[0][9] != 1'b1)
        fail($sformatf("STATUS 0x%08h: core_reset already clear at the first START after the release", ahb.pair_reads[0]));
      if (ahb.pair_reads[ahb.pair_reads.size() - 1][4 + s] != 1'b1)
        fail($sformatf("no START of stream %0d taken in %0d writes after STATUS.core_reset fell", s,
                       ahb.pair_reads.size()));
    endtask

    task wait_core(int cycles);
      repeat (cycles)
        @(posedge core.clk_core);
    endtask

    // ----------------------------------------------------------------------
    // Streams
    // ----------------------------------------------------------------------

    function address_t new_region();
      region_count++;
      return 40'h10_0000_0000 + 40'(region_count) * 40'h100_0000 + 40'h80_0000;
    endfunction

    function address_t new_result();
      result_areas++;
      return 40'h80_0000_0000 + 40'(result_areas) * 40'h1_0000;
    endfunction

    function stream_t make_stream(bit [1:0] op, bit [3:0] format, bit [6:0] bucket_base, int count0, int count1,
                                  int stride0);
      stream_t d;
      d.base        = new_region();
      d.stride0     = 32'(stride0);
      d.stride1     = 32'(count0 * stride0);
      d.count0      = 16'(count0);
      d.count1      = 16'(count1);
      d.op          = op;
      d.format      = format;
      d.bucket_base = bucket_base;
      d.result      = new_result();
      d.mask        = 16'hffff;
      return d;
    endfunction

    task prepare(input int s, input stream_t d, input int after, output int job);
      job = slice.add_job(s, d, after, 0);
      ahb.program_stream(s, d);
    endtask

    task launch(input int s, input stream_t d, input int after, output int job);
      prepare(s, d, after, job);
      ahb.start_stream(s);
    endtask

    task wait_job(int job, longint limit);
      longint start;
      start = slice.cycle;
      while (!slice.job_finished(job)) begin
        if (slice.cycle - start > limit)
          fail($sformatf("stream %0d (job %0d) not done after %0d core cycles: %0d of %0d lines requested, %0d result lines",
                         slice.job_stream[job], job, limit, slice.job_next[job], slice.job_lines[job],
                         slice.job_results[job]));
        @(posedge core.clk_core);
      end
    endtask

    task wait_started(int job, longint limit);
      longint start;
      start = slice.cycle;
      while (!slice.job_started(job)) begin
        if (slice.cycle - start > limit)
          fail($sformatf("stream %0d (job %0d) has not started after %0d core cycles", slice.job_stream[job], job, limit));
        @(posedge core.clk_core);
      end
    endtask

    // Software view: EVENT.done means every result line is in the slice
    task wait_done_event(int s, int job, longint limit);
      longint    start;
      bit [31:0] data;
      start = slice.cycle;
      forever begin
        ahb.read(EVENT, data);
        if (data[s]) begin
          if (!slice.job_finished(job))
            fail($sformatf("EVENT.done[%0d] set before the last result line of job %0d was accepted", s, job));
          ahb.write(EVENT, 32'(1) << s);
          return;
        end
        if (slice.cycle - start > limit)
          fail($sformatf("EVENT.done[%0d] not set after %0d core cycles (job %0d: %0d of %0d lines requested, %0d results)",
                         s, limit, job, slice.job_next[job], slice.job_lines[job], slice.job_results[job]));
      end
    endtask

    task settle(string where);
      int snoop_percent;
      snoop_percent = slice.random_snoop_percent;
      slice.random_snoop_percent = 0;
      wait_core(40);
      slice.check_idle(where);
      slice.random_snoop_percent = snoop_percent;
    endtask

    // ----------------------------------------------------------------------
    // Memory contents written by tests
    // ----------------------------------------------------------------------

    function void write_constant(stream_t d, bit [31:0] element);
      line_t lines [$];
      data_t data;
      stream_lines(d, lines);
      for (int e = 0; e < 16; e++)
        data[32*e +: 32] = element;
      foreach (lines[i])
        memory_write(lines[i], data);
    endfunction

    // The first lines carry boundary values in every lane
    function void write_extremes(stream_t d, int lines_written);
      bit [31:0] values [12] = '{32'h0000_0000, 32'h0000_0001, 32'h7fff_ffff, 32'h8000_0000,
                                 32'hffff_ffff, 32'h0000_7fff, 32'h0000_8000, 32'h0000_ffff,
                                 32'h8000_7fff, 32'h7fff_8000, 32'hffff_0001, 32'h0001_ffff};
      line_t lines [$];
      data_t data;
      stream_lines(d, lines);
      for (int n = 0; n < lines_written && n < lines.size(); n++) begin
        for (int e = 0; e < 16; e++)
          data[32*e +: 32] = values[random_below(12)];
        memory_write(lines[n], data);
      end
    endfunction

    // Keyed lines in which bucket 0 of every lane recurs at distances 1 to 4
    function void write_distances(stream_t d);
      line_t       lines [$];
      int unsigned offset [];
      int unsigned k;
      int unsigned n;
      int unsigned distance;
      data_t       data [];
      stream_lines(d, lines);
      k = key_width(d);
      data   = new[lines.size()];
      offset = new[lines.size()];
      for (int e = 0; e < 16; e++) begin
        n = 0;
        while (n < lines.size()) begin
          distance = (n / 4 + e) % 4 + 1;
          if (random_percent(30))
            distance = random_range(1, 4);
          offset[n] = 0;
          for (int unsigned m = 1; m < distance && n + m < lines.size(); m++)
            offset[n + m] = random_range(1, (1 << k) - 1);
          n = n + distance;
        end
        foreach (lines[i]) begin
          bit [15:0] key;
          key = 16'(random64());
          key = (key & ~16'((1 << k) - 1)) | 16'(offset[i]);
          data[i][32*e +: 32] = {key, 16'(random64())};
        end
      end
      foreach (lines[i])
        memory_write(lines[i], data[i]);
    endfunction

    // Keyed lines in which the bucket of every lane takes one of the
    // sequences, one value at each distance. Lane e follows sequence
    // (e + rotation) mod 3 and uses keys e, e + 16, e + 32 and e + 48 in turn.
    function void write_sequences(stream_t d, int distance, bit [15:0] sequences [3][5], int rotation);
      line_t lines [$];
      data_t data;
      stream_lines(d, lines);
      foreach (lines[n]) begin
        for (int e = 0; e < 16; e++)
          data[32*e +: 32] = {16'(e + 16 * (n % distance)), sequences[(e + rotation) % 3][n / distance]};
        memory_write(lines[n], data);
      end
    endfunction

    // ----------------------------------------------------------------------
    // Run: workload
    // ----------------------------------------------------------------------

    task test_workload();
      stream_t d [4];
      int      job [4];
      longint  credits_before;
      longint  returns_before;
      longint  hits_before;
      longint  window_credits;
      longint  window_returns;
      real     window_start;
      real     window_end;

      slice.latency_min          = 8;
      slice.latency_max          = 14;
      slice.random_snoop_percent = 10;

      d[0] = make_stream(OP_ADD, SIGNED | 4'd0, 7'd0,   32, 25, 64);
      d[1] = make_stream(OP_MAX, SIGNED | 4'd4, 7'd16, 800,  1, -64);
      d[2] = make_stream(OP_MIN, 4'd3,          7'd40,  40, 20, 128);
      d[3] = make_stream(OP_ADD, 4'd5,          7'd64, 800,  1, 192);
      for (int s = 0; s < 4; s++)
        prepare(s, d[s], -1, job[s]);
      for (int s = 0; s < 4; s++)
        ahb.start_stream(s);
      for (int s = 0; s < 4; s++)
        wait_started(job[s], 400);
      wait_core(200);

      // Steady state: every stream fetching, no init, drain or snoop hit
      credits_before = slice.credits_received;
      returns_before = slice.returns_sent;
      hits_before    = slice.snoop_hits;
      window_start   = $realtime;
      wait_core(2000);
      window_end     = $realtime;
      window_credits = slice.credits_received - credits_before;
      window_returns = slice.returns_sent - returns_before;
      for (int s = 0; s < 4; s++)
        if (slice.job_next[job[s]] >= slice.job_lines[job[s]])
          fail($sformatf("stream %0d ran out of lines inside the measurement window", s));
      if (slice.snoop_hits != hits_before)
        fail("snoop hit inside the measurement window");
      $display("FIGURE lines_per_kcycle %0d", window_credits * 1000 / 2000);
      $display("FIGURE steady_start_ns %0d", $rtoi(window_start));
      $display("FIGURE steady_end_ns %0d", $rtoi(window_end));
      $display("workload: %0d credit pulses and %0d returns in 2000 core cycles", window_credits, window_returns);

      for (int s = 0; s < 4; s++)
        wait_done_event(s, job[s], 6000);
      settle("after the workload");
    endtask

    // ----------------------------------------------------------------------
    // Run: ops
    // ----------------------------------------------------------------------

    task run_batch(stream_t d [4], bit [3:0] used, string name);
      int job [4];
      for (int s = 0; s < 4; s++)
        if (used[s])
          prepare(s, d[s], -1, job[s]);
      for (int s = 0; s < 4; s++)
        if (used[s])
          ahb.start_stream(s);
      for (int s = 0; s < 4; s++)
        if (used[s])
          wait_done_event(s, job[s], 8000);
      settle(name);
    endtask

    task test_ops();
      stream_t d [4];

      slice.latency_min    = 2;
      slice.latency_max    = 30;
      slice.ready_mode     = READY_PERCENT;
      slice.ready_percent  = 70;
      slice.result_mode    = READY_PERCENT;
      slice.result_percent = 60;
      slice.return_gap_percent = 15;

      // Add and max, signed and unsigned, whole elements
      d[0] = make_stream(OP_ADD, SIGNED | 4'd0, 7'd0, 5, 4, 64);
      d[0].stride1 = -32'd1024;
      d[1] = make_stream(OP_ADD, 4'd0, 7'd1, 12, 2, 128);
      d[1].mask = 16'h8421;
      d[2] = make_stream(OP_MAX, SIGNED | 4'd0, 7'd2, 20, 1, -64);
      d[3] = make_stream(OP_MAX, 4'd0, 7'd3, 7, 3, 64);
      d[3].stride1 = -32'd4096;
      for (int s = 0; s < 4; s++)
        write_extremes(d[s], 4);
      run_batch(d, 4'b1111, "ops batch 1");

      // Min and count, and a keyed add
      d[0] = make_stream(OP_MIN, SIGNED | 4'd0, 7'd10, 16, 1, 64);
      d[1] = make_stream(OP_MIN, 4'd0, 7'd11, 4, 4, -192);
      d[2] = make_stream(OP_COUNT, 4'd0, 7'd12, 9, 2, 64);
      d[2].mask = 16'(random64());
      d[3] = make_stream(OP_ADD, SIGNED | 4'd1, 7'd14, 18, 1, 64);
      for (int s = 0; s < 4; s++)
        write_extremes(d[s], 4);
      run_batch(d, 4'b1111, "ops batch 2");

      // Keyed histograms K = 2 to 5
      d[0] = make_stream(OP_MAX, SIGNED | 4'd2, 7'd0, 24, 1, 64);
      d[1] = make_stream(OP_MIN, 4'd3, 7'd8, 6, 4, 256);
      d[2] = make_stream(OP_ADD, SIGNED | 4'd4, 7'd24, 30, 1, -128);
      d[3] = make_stream(OP_COUNT, SIGNED | 4'd5, 7'd48, 5, 5, 64);
      d[3].mask = 16'h0ff0;
      for (int s = 0; s < 4; s++)
        write_extremes(d[s], 3);
      run_batch(d, 4'b1111, "ops batch 3");

      // K = 6 wrapping past bucket 127, next to zero-line streams
      d[0] = make_stream(OP_ADD, 4'd6, 7'd100, 40, 1, 64);
      d[1] = make_stream(OP_MIN, SIGNED | 4'd3, 7'd40, 10, 2, 64);
      d[2] = make_stream(OP_MAX, SIGNED | 4'd2, 7'd60, 0, 7, 64);
      d[3] = make_stream(OP_MIN, SIGNED | 4'd1, 7'd70, 5, 0, 64);
      write_extremes(d[0], 4);
      run_batch(d, 4'b1111, "ops batch 4");

      // K = 7 covers every bucket and runs alone
      d[0] = make_stream(OP_MAX, SIGNED | 4'd7, 7'd77, 8, 6, -64);
      d[0].stride1 = 32'd4096;
      run_batch(d, 4'b0001, "ops batch 5");
      d[1] = make_stream(OP_MIN, 4'd7, 7'd0, 30, 1, 64);
      d[1].mask = 16'hf00f;
      run_batch(d, 4'b0010, "ops batch 6");

      // Masks, repeated lines and sub-line strides, unaligned base and result
      d[0] = make_stream(OP_ADD, SIGNED | 4'd3, 7'd0, 10, 1, 64);
      d[0].mask = 16'h0000;
      d[1] = make_stream(OP_COUNT, 4'd0, 7'd8, 10, 2, 0);
      d[1].stride1 = 32'd64;
      d[2] = make_stream(OP_ADD, 4'd0, 7'd9, 12, 1, 32);
      d[2].mask = 16'h0001;
      d[3] = make_stream(OP_MAX, 4'd2, 7'd12, 6, 3, 192);
      d[3].base   = d[3].base | 40'h2c;
      d[3].result = d[3].result | 40'h1f;
      run_batch(d, 4'b1111, "ops batch 7");

      // Addresses wrap at 2^40, through line address 0, and result lines
      // carry into the high half of the line address
      d[0] = make_stream(OP_ADD, SIGNED | 4'd0, 7'd0, 6, 1, 64);
      d[0].base = 40'hff_ffff_ff40;
      d[1] = make_stream(OP_MIN, 4'd0, 7'd1, 5, 1, -64);
      d[2] = make_stream(OP_COUNT, 4'd5, 7'd64, 4, 1, 64);
      d[2].result = 40'hff_ffff_ff80;
      d[3] = make_stream(OP_MAX, 4'd4, 7'd32, 3, 1, 64);
      d[3].result = 40'h12_347f_ffc0;
      run_batch(d, 4'b1111, "ops batch 8");

      // Base bits 5:0 are not used, also with a stride shorter than a line
      d[0] = make_stream(OP_ADD, 4'd0, 7'd0, 12, 2, 32);
      d[0].base = d[0].base | 40'h30;
      run_batch(d, 4'b0001, "ops batch 9");
    endtask

    // ----------------------------------------------------------------------
    // Run: distance
    // ----------------------------------------------------------------------

    task test_distance();
      stream_t d [4];
      stream_t pattern;
      int      job [4];
      bit [1:0]    ops [4]     = '{OP_ADD, OP_MAX, OP_MIN, OP_COUNT};
      bit [3:0]    formats [4] = '{SIGNED | 4'd2, 4'd2, SIGNED | 4'd2, 4'd2};
      int unsigned gaps [4]    = '{0, 40, 0, 25};

      slice.latency_min = 6;
      slice.latency_max = 6;

      // One stream, keyed buckets recurring at distances 1 to 4, with and without gaps
      pattern = make_stream(OP_ADD, SIGNED | 4'd2, 7'd40, 96, 1, 64);
      write_distances(pattern);
      for (int i = 0; i < 4; i++) begin
        d[0]        = pattern;
        d[0].op     = ops[i];
        d[0].format = formats[i];
        d[0].result = new_result();
        slice.return_gap_percent = gaps[i];
        launch(0, d[0], -1, job[0]);
        wait_done_event(0, job[0], 3000);
      end
      for (int i = 0; i < 2; i++) begin
        d[0] = make_stream(i == 0 ? OP_ADD : OP_MAX, SIGNED | 4'd0, 7'd33, 64, 1, 64);
        slice.return_gap_percent = i == 0 ? 0 : 50;
        launch(0, d[0], -1, job[0]);
        wait_done_event(0, job[0], 3000);
      end
      slice.return_gap_percent = 0;
      settle("distance, one stream");

      // Two round-robin streams summing ones
      d[0] = make_stream(OP_ADD, 4'd0, 7'd5, 250, 1, 64);
      d[1] = make_stream(OP_ADD, 4'd0, 7'd9, 250, 1, 64);
      write_constant(d[0], 32'd1);
      write_constant(d[1], 32'd1);
      run_batch(d, 4'b0011, "distance, two streams");

      // Three round-robin streams summing ones, then mixed keyed streams
      d[0] = make_stream(OP_ADD, 4'd0, 7'd20, 170, 1, 64);
      d[1] = make_stream(OP_ADD, 4'd0, 7'd30, 170, 1, 64);
      d[2] = make_stream(OP_ADD, 4'd0, 7'd40, 170, 1, 64);
      for (int s = 0; s < 3; s++)
        write_constant(d[s], 32'd1);
      run_batch(d, 4'b0111, "distance, three streams");

      d[0] = make_stream(OP_MAX, SIGNED | 4'd1, 7'd60, 120, 1, 64);
      d[1] = make_stream(OP_MIN, 4'd1, 7'd70, 120, 1, 64);
      d[2] = make_stream(OP_ADD, SIGNED | 4'd1, 7'd80, 120, 1, 64);
      d[3] = make_stream(OP_COUNT, 4'd0, 7'd90, 120, 1, 64);
      run_batch(d, 4'b1111, "distance, four streams");

      // Max and min at distances 1, 2 and 4, with rising, falling and zigzag
      // values around the sign and with small steps
      slice.latency_min = 6;
      slice.latency_max = 6;
      for (int k = 0; k < 36; k++) begin
        bit        is_signed;
        int        distance;
        bit [15:0] sequences [3][5];
        is_signed = (k / 3) % 2;
        distance  = 1 << ((k / 6) % 3);
        if (is_signed)
          sequences = '{'{16'h8000, 16'hfff6, 16'hfffb, 16'h0003, 16'h7fff},
                        '{16'h7fff, 16'h0003, 16'hfffb, 16'hfff6, 16'h8000},
                        '{16'hfff6, 16'hfff5, 16'hfffb, 16'hfffa, 16'h0003}};
        else
          sequences = '{'{16'h0001, 16'h7ffe, 16'h7fff, 16'h8000, 16'hffff},
                        '{16'hffff, 16'h8000, 16'h7fff, 16'h7ffe, 16'h0001},
                        '{16'h7fff, 16'h7ffe, 16'h8001, 16'h8000, 16'hffff}};
        d[0] = make_stream(k < 18 ? OP_MAX : OP_MIN, (is_signed ? SIGNED : 4'd0) | 4'(4 + (k / 6) % 3), 7'd64,
                           5 * distance, 1, 64);
        write_sequences(d[0], distance, sequences, k % 3);
        launch(0, d[0], -1, job[0]);
        wait_done_event(0, job[0], 2000);
      end
      settle("distance, max and min sequences");
    endtask

    // ----------------------------------------------------------------------
    // Run: snoop
    // ----------------------------------------------------------------------

    task check_count(string what, longint seen, longint expected);
      if (seen != expected)
        fail($sformatf("%s: %0d, expected %0d", what, seen, expected));
    endtask

    task test_snoop();
      stream_t d;
      stream_t other;
      int      job;
      int      job_other;
      longint  hits;
      longint  reissues;
      longint  drops;
      longint  sampled;

      slice.exact_dispatch = 1'b1;

      // Offsets -3 to +3 from the request handshake
      slice.ready_mode      = READY_SPACED;
      slice.request_spacing = 14;
      slice.latency_min     = 9;
      slice.latency_max     = 9;
      d = make_stream(OP_ADD, SIGNED | 4'd0, 7'd0, 14, 1, 320);
      for (int i = 0; i < 14; i++)
        slice.plan_snoop(line_of(d, i), 1'b0, -3 + i % 7);
      hits     = slice.snoop_hits;
      reissues = slice.requests_reissued;
      launch(0, d, -1, job);
      wait_done_event(0, job, 3000);
      check_count("snoop hits at handshake offsets -3..3", slice.snoop_hits - hits, 10);
      check_count("reissues after handshake offsets", slice.requests_reissued - reissues, 10);

      // Offsets -3 to +5 from the return, so also around the commit at R + 2
      slice.request_spacing = 16;
      slice.latency_min     = 8;
      slice.latency_max     = 8;
      d = make_stream(OP_MAX, 4'd0, 7'd1, 18, 1, 64);
      for (int i = 0; i < 18; i++)
        slice.plan_snoop(line_of(d, i), 1'b1, -3 + i % 9);
      hits     = slice.snoop_hits;
      reissues = slice.requests_reissued;
      drops    = slice.dropped_on_arrival;
      launch(1, d, -1, job);
      wait_done_event(1, job, 3000);
      check_count("snoop hits at return offsets -3..5", slice.snoop_hits - hits, 8);
      check_count("reissues after return offsets", slice.requests_reissued - reissues, 8);
      check_count("returns dropped on arrival", slice.dropped_on_arrival - drops, 8);

      // Snoops on an entry waiting for its reissue and on the reissued request
      slice.request_spacing = 20;
      d = make_stream(OP_ADD, 4'd0, 7'd2, 4, 1, 64);
      for (int i = 0; i < 4; i++) begin
        slice.plan_snoop(line_of(d, i), 1'b1, -1);
        slice.plan_snoop(line_of(d, i), 1'b1, 1);
        slice.plan_snoop(line_of(d, i), 1'b1, 12);
        slice.plan_snoop(line_of(d, i), 1'b1, 14);
      end
      hits = slice.snoop_hits;
      launch(2, d, -1, job);
      wait_done_event(2, job, 3000);
      check_count("snoop hits on reissue states", slice.snoop_hits - hits, 16);
      settle("snoop offsets");

      // Every tag in flight while the returns are held back, then more hits
      // on issued tags than there are credits
      slice.ready_mode   = READY_ALWAYS;
      slice.latency_min  = 3;
      slice.latency_max  = 5;
      slice.hold_returns = 1'b1;
      d = make_stream(OP_ADD, 4'd0, 7'd3, 40, 1, 64);
      drops    = slice.dropped_on_arrival;
      reissues = slice.requests_reissued;
      launch(3, d, -1, job);
      wait_started(job, 400);
      wait_core(80);
      check_count("requests accepted with every return held back", slice.job_next[job], 32);
      check_count("tags in flight with every return held back", slice.tags_in_flight(), 32);
      sampled = slice.cycle + 4;
      for (int i = 0; i < 32; i++)
        slice.schedule_snoop(sampled + i, line_of(d, i));
      wait_core(40);
      slice.hold_returns = 1'b0;
      wait_done_event(3, job, 3000);
      check_count("returns dropped on arrival after hits on issued tags", slice.dropped_on_arrival - drops, 32);
      check_count("reissues after hits on issued tags", slice.requests_reissued - reissues, 32);

      // Several entries on one line (stride 0)
      slice.snoop_changes_data = 1'b0;
      slice.hold_returns       = 1'b1;
      d = make_stream(OP_ADD, 4'd0, 7'd4, 6, 2, 0);
      d.stride1 = 32'd64;
      reissues = slice.requests_reissued;
      launch(0, d, -1, job);
      while (slice.job_next[job] < 12)
        @(posedge core.clk_core);
      sampled = slice.cycle + 4;
      slice.schedule_snoop(sampled, line_of(d, 0));
      slice.schedule_snoop(sampled + 5, line_of(d, 6));
      wait_core(20);
      slice.hold_returns = 1'b0;
      wait_done_event(0, job, 3000);
      check_count("reissues of entries sharing a line", slice.requests_reissued - reissues, 12);
      slice.snoop_changes_data = 1'b1;
      settle("snoop credits and shared lines");

      // Lines held in the buffer while another stream initializes
      slice.exact_dispatch         = 1'b0;
      slice.latency_min            = 3;
      slice.latency_max            = 3;
      slice.random_snoop_percent   = 60;
      slice.inflight_snoop_percent = 100;
      d     = make_stream(OP_ADD, SIGNED | 4'd0, 7'd0, 48, 1, 64);
      other = make_stream(OP_MIN, 4'd6, 7'd64, 2, 1, 64);
      prepare(0, d, -1, job);
      prepare(1, other, -1, job_other);
      ahb.start_stream(0);
      while (slice.job_next[job] < 6)
        @(posedge core.clk_core);
      ahb.start_stream(1);
      wait_done_event(0, job, 4000);
      wait_done_event(1, job_other, 4000);
      $display("snoop: %0d hits and %0d misses on returned lines whose commit cycle the slice cannot see",
               slice.buffered_hits, slice.buffered_misses);

      // Random snoops under traffic, then a snoop in every cycle
      slice.ready_mode             = READY_PERCENT;
      slice.ready_percent          = 75;
      slice.latency_min            = 2;
      slice.latency_max            = 20;
      slice.random_snoop_percent   = 40;
      slice.inflight_snoop_percent = 70;
      d = make_stream(OP_MAX, SIGNED | 4'd3, 7'd8, 80, 1, 64);
      launch(2, d, -1, job);
      wait_done_event(2, job, 6000);
      slice.random_snoop_percent   = 100;
      slice.inflight_snoop_percent = 0;
      wait_core(40);
      slice.random_snoop_percent   = 0;
      settle("random snoops");
      $display("snoop: %0d snoops, %0d hits, %0d returns dropped on arrival, %0d reissues",
               slice.snoops_sent, slice.snoop_hits, slice.dropped_on_arrival, slice.requests_reissued);
    endtask

    // ----------------------------------------------------------------------
    // Run: drain
    // ----------------------------------------------------------------------

    task test_drain();
      stream_t     d [4];
      stream_t     restart;
      int          job [4];
      int          job_restart;
      int unsigned latencies [4] = '{2, 3, 7, 25};
      bit [31:0]   data;

      // Drains at the wrap of the beat count. This block runs first after
      // the reset, so the beats and init commands dispatched are counted from
      // zero, and a K = 0 stream adds one init command and one beat a line.
      // Stream s asks for its drains at counts 256 (s + 1) - 1, 256 (s + 1)
      // and 256 (s + 1) + 1, where an 8-bit retired count wraps: 254 lines
      // for stream 0, 253 for the others, then two streams with no lines.
      slice.latency_min = 3;
      slice.latency_max = 3;
      for (int s = 0; s < 4; s++) begin
        d[s] = make_stream(OP_ADD, 4'd0, 7'(16 * s), s == 0 ? 254 : 253, 1, 64);
        for (int i = 0; i < 3; i++) begin
          launch(s, d[s], -1, job[s]);
          wait_done_event(s, job[s], 2000);
          d[s] = make_stream(OP_ADD, 4'd0, 7'(16 * s), 0, 1, 64);
        end
      end
      settle("drains at the wrap of the beat count");

      // One-line streams, alone and four at once
      for (int i = 0; i < 4; i++) begin
        slice.latency_min = latencies[i];
        slice.latency_max = latencies[i];
        d[0] = make_stream((i % 2) != 0 ? OP_MAX : OP_ADD, 4'(i), 7'd0, 1, 1, 64);
        launch(0, d[0], -1, job[0]);
        wait_done_event(0, job[0], 2000);
      end
      slice.latency_min = 2;
      slice.latency_max = 2;
      for (int s = 0; s < 4; s++)
        d[s] = make_stream((s % 2) != 0 ? OP_MIN : OP_ADD, SIGNED | 4'(s), 7'(16 * s), 1, 1, 64);
      run_batch(d, 4'b1111, "one-line streams");

      // Stragglers: the last line, the first line, and two lines late
      slice.latency_min = 3;
      slice.latency_max = 3;
      d[0] = make_stream(OP_ADD, SIGNED | 4'd0, 7'd0, 24, 1, 64);
      slice.line_delay[line_of(d[0], 23)] = 70;
      launch(0, d[0], -1, job[0]);
      wait_done_event(0, job[0], 2000);
      d[0] = make_stream(OP_MAX, SIGNED | 4'd2, 7'd0, 24, 1, 64);
      slice.line_delay[line_of(d[0], 0)] = 50;
      launch(0, d[0], -1, job[0]);
      wait_done_event(0, job[0], 2000);
      d[0] = make_stream(OP_COUNT, 4'd4, 7'd0, 30, 1, 64);
      slice.line_delay[line_of(d[0], 28)] = 40;
      slice.line_delay[line_of(d[0], 29)] = 60;
      launch(0, d[0], -1, job[0]);
      wait_done_event(0, job[0], 2000);
      settle("stragglers");

      // Result back-pressure
      slice.latency_max    = 12;
      slice.result_mode    = READY_PERCENT;
      slice.result_percent = 35;
      d[0] = make_stream(OP_ADD, SIGNED | 4'd7, 7'd5, 40, 1, 64);
      launch(0, d[0], -1, job[0]);
      wait_done_event(0, job[0], 3000);
      slice.result_mode = READY_HOLD;
      d[1] = make_stream(OP_MIN, SIGNED | 4'd5, 7'd96, 20, 1, 64);
      launch(1, d[1], -1, job[1]);
      while (slice.job_next[job[1]] < 20)
        @(posedge core.clk_core);
      wait_core(100);
      slice.result_mode = READY_ALWAYS;
      wait_done_event(1, job[1], 2000);
      settle("result back-pressure");

      // Overlapping bucket ranges: the second start waits for the first stream
      slice.latency_min = 20;
      slice.latency_max = 24;
      d[0] = make_stream(OP_ADD, 4'd4, 7'd120, 60, 1, 64);
      d[1] = make_stream(OP_MAX, SIGNED | 4'd0, 7'd3, 8, 1, 64);
      d[2] = make_stream(OP_MIN, 4'd2, 7'd10, 40, 1, 64);
      launch(0, d[0], -1, job[0]);
      wait_started(job[0], 400);
      prepare(1, d[1], job[0], job[1]);
      prepare(2, d[2], -1, job[2]);
      ahb.start_stream(1);
      ahb.start_stream(2);
      wait_core(20);
      ahb.check(STATUS, 32'h0000_0021, 32'h0000_0023, "overlapping start not pending while the first stream runs");
      wait_done_event(0, job[0], 4000);
      wait_done_event(2, job[2], 4000);
      wait_done_event(1, job[1], 4000);

      // Two overlapping starts together: either order, never both at once
      d[0] = make_stream(OP_ADD, 4'd3, 7'd0, 20, 1, 64);
      d[1] = make_stream(OP_MIN, SIGNED | 4'd2, 7'd4, 10, 1, 64);
      prepare(0, d[0], -1, job[0]);
      prepare(1, d[1], -1, job[1]);
      ahb.start_stream(0);
      ahb.start_stream(1);
      wait_done_event(0, job[0], 4000);
      wait_done_event(1, job[1], 4000);
      settle("overlapping ranges");

      // Start of a busy stream waits, and leaves the running copy alone
      slice.latency_min = 15;
      slice.latency_max = 20;
      d[3] = make_stream(OP_ADD, SIGNED | 4'd1, 7'd50, 80, 1, 64);
      launch(3, d[3], -1, job[3]);
      wait_started(job[3], 400);
      restart = make_stream(OP_MIN, SIGNED | 4'd2, 7'd52, 12, 1, -64);
      prepare(3, restart, job[3], job_restart);
      ahb.check(stream_register(3, BASE_LO), restart.base[31:0], 32'hffff_ffff, "descriptor write to a busy stream");
      ahb.start_stream(3);
      wait_core(20);
      ahb.check(STATUS, 32'h0000_0088, 32'h0000_0088, "start of a busy stream not pending");
      ahb.start_stream(3);
      ahb.write(stream_register(3, BASE_LO), 32'hdead_beef);
      ahb.write(stream_register(3, COUNT), 32'h0001_0001);
      ahb.check(stream_register(3, BASE_LO), restart.base[31:0], 32'hffff_ffff, "descriptor write while pending not ignored");
      ahb.check(stream_register(3, COUNT), {restart.count1, restart.count0}, 32'hffff_ffff,
                 "descriptor write while pending not ignored");
      wait_done_event(3, job[3], 4000);
      wait_done_event(3, job_restart, 4000);
      settle("restart of a busy stream");
    endtask

    // ----------------------------------------------------------------------
    // Run: core_reset
    // ----------------------------------------------------------------------

    task test_core_reset();
      stream_t   d [4];
      int        job [4];
      bit [31:0] data;
      longint    found;

      // Mid-traffic with snoops
      slice.latency_min            = 5;
      slice.latency_max            = 25;
      slice.ready_mode             = READY_PERCENT;
      slice.ready_percent          = 90;
      slice.random_snoop_percent   = 20;
      slice.inflight_snoop_percent = 80;
      ahb.write(IRQ_ENABLE, 32'h0000_0010);
      d[0] = make_stream(OP_ADD, SIGNED | 4'd0, 7'd0, 300, 1, 64);
      d[1] = make_stream(OP_MAX, 4'd3, 7'd8, 300, 1, 64);
      d[2] = make_stream(OP_COUNT, 4'd1, 7'd20, 300, 1, 64);
      for (int s = 0; s < 3; s++)
        prepare(s, d[s], -1, job[s]);
      for (int s = 0; s < 3; s++)
        ahb.start_stream(s);

      // Stream 3 is programmed, and its START while STATUS.core_reset is 1
      // must be ignored. Its job is added only after the release, when the
      // first START that the fabric takes starts it.
      d[3] = make_stream(OP_ADD, 4'd0, 7'd60, 4, 1, 64);
      ahb.program_stream(3, d[3]);
      while (slice.requests_new < 150)
        @(posedge core.clk_core);
      #(0.37);
      core.rst_core_n = 1'b0;
      check_core_reset_rise();
      ahb.start_stream(3);
      ahb.write(MBIST_CTRL, 32'd1);
      #(3.0);
      release_core();
      job[3] = slice.add_job(3, d[3], -1, 0);
      start_as_core_reset_falls(3);
      wait_done_event(3, job[3], 2000);
      wait_credits(60);
      ahb.check(EVENT, 32'h0000_0070, 32'hffff_ffff, "EVENT.aborted after a core reset in mid-traffic");
      ahb.check(stream_register(0, BASE_LO), d[0].base[31:0], 32'hffff_ffff, "BASE_LO after a core reset");
      ahb.check(stream_register(2, OPERATION), {17'd0, d[2].bucket_base, d[2].format, 2'd0, d[2].op}, 32'hffff_ffff,
                "OPERATION after a core reset");
      ahb.check(IRQ_ENABLE, 32'h10, 32'hffff_ffff, "IRQ_ENABLE after a core reset");
      if (fabric.irq !== 1'b1)
        fail("ahb_irq not raised by EVENT.aborted[0]");
      ahb.write(EVENT, 32'h0000_0070);
      ahb.wait_value(STATUS, 32'hfff, 32'h0, 20, "STATUS after a core reset");
      if (fabric.irq !== 1'b0)
        fail("ahb_irq still high after EVENT.aborted was cleared");
      ahb.write(IRQ_ENABLE, 32'h0);
      wait_core(60);
      slice.random_snoop_percent = 0;
      settle("after a core reset in mid-traffic");

      // New streams on the same numbers run normally
      slice.random_snoop_percent = 20;
      for (int s = 0; s < 3; s++)
        d[s] = make_stream(s == 1 ? OP_MIN : OP_ADD, SIGNED | 4'(s), 7'(32 * s), 40, 1, 64);
      run_batch(d, 4'b0111, "streams after a core reset");
      slice.random_snoop_percent = 0;

      // Core reset in the middle of a drain: no result line after it
      slice.random_snoop_percent = 0;
      slice.latency_min          = 3;
      slice.latency_max          = 6;
      d[0] = make_stream(OP_ADD, SIGNED | 4'd7, 7'd0, 6, 1, 64);
      launch(0, d[0], -1, job[0]);
      while (slice.job_results[job[0]] < 3)
        @(posedge core.clk_core);
      slice.result_mode = READY_HOLD;
      wait_core(4);
      core_reset(5.5);
      ahb.check(EVENT, 32'h0000_0010, 32'hffff_ffff, "EVENT after a core reset during a drain");
      ahb.write(EVENT, 32'h10);
      slice.result_mode = READY_ALWAYS;
      settle("after a core reset during a drain");

      // Core reset at each point of a start handshake, with stream 2 started
      // each time as STATUS.core_reset falls
      slice.ready_mode  = READY_ALWAYS;
      slice.latency_min = 10;
      slice.latency_max = 10;
      for (int delay = 0; delay < 24; delay++) begin
        d[2] = make_stream(OP_ADD, 4'd0, 7'd64, 3, 1, 64);
        ahb.program_stream(2, d[2]);
        d[1] = make_stream(OP_ADD, 4'd0, 7'd1, 8, 1, 64);
        prepare(1, d[1], -1, job[1]);
        ahb.start_stream(1);
        wait_core(delay);
        #(0.13 * (delay % 7));
        pulse_core_reset(5.5);
        job[2] = slice.add_job(2, d[2], -1, 0);
        start_as_core_reset_falls(2);
        wait_done_event(2, job[2], 2000);
        wait_credits(60);
        ahb.wait_value(STATUS, 32'h200, 32'h0, 200, "STATUS.core_reset after a core reset");
        wait_core(40);
        ahb.check(EVENT, 32'h0000_0020, 32'hffff_ffff,
                   $sformatf("EVENT after a core reset %0d core cycles into a start", delay));
        ahb.check(STATUS, 32'h0, 32'hfff, "STATUS after a core reset during a start");
        ahb.write(EVENT, 32'h0000_0020);
        d[1] = make_stream(OP_MAX, SIGNED | 4'd0, 7'd1, 2, 1, 64);
        launch(1, d[1], -1, job[1]);
        wait_done_event(1, job[1], 2000);
      end
      settle("core reset during starts");

      // Core reset during an MBIST run
      ahb.write(MBIST_CTRL, 32'd1);
      wait_core(300);
      ahb.check(STATUS, 32'h100, 32'h100, "STATUS.mbist_busy during MBIST");
      core_reset(5.5);
      ahb.check(EVENT, 32'h0000_0200, 32'hffff_ffff, "EVENT after a core reset during MBIST");
      ahb.check(STATUS, 32'h0, 32'hfff, "STATUS after a core reset during MBIST");
      wait_core(2800);
      ahb.check(EVENT, 32'h0000_0200, 32'hffff_ffff, "EVENT long after a core reset during MBIST");
      ahb.write(EVENT, 32'h200);
      d[0] = make_stream(OP_MIN, SIGNED | 4'd3, 7'd0, 20, 1, 64);
      launch(0, d[0], -1, job[0]);
      wait_done_event(0, job[0], 2000);
      settle("after a core reset during MBIST");
    endtask

    // ----------------------------------------------------------------------
    // Run: fabric_reset
    // ----------------------------------------------------------------------

    task test_fabric_reset();
      stream_t   d;
      stream_t   restart;
      int        job;
      int        job_restart;
      int        s;
      bit [31:0] status;
      real       delay;

      clear_start_counts();
      slice.latency_min = 40;
      slice.latency_max = 40;

      // Fabric reset at each point of a start handshake
      for (int i = 0; i < 48; i++) begin
        s     = i % 4;
        delay = -1.2 + 0.37 * i;
        d     = make_stream(OP_ADD, SIGNED | 4'd0, 7'(s), 3, 1, 64);
        prepare(s, d, -1, job);

        // START with the reset placed against its data-phase edge
        ahb.start_with_reset(s, delay, 6.0 * fabric_period, status);

        // Busy reloaded by E3 + 4
        if (status[7:4] != 0 || status[8])
          fail($sformatf("STATUS 0x%08h after a fabric reset: pending or mbist_busy not cleared", status));

        wait_core(150);
        if (slice.job_started(job)) begin
          starts_ran++;
          if (!status[s])
            fail($sformatf("STATUS.busy[%0d] not reloaded after a fabric reset at %.2f ns into a start, while the stream ran",
                           s, delay));
          wait_done_event(s, job, 2000);
        end
        else begin
          starts_cancelled++;
          if (status[s])
            fail($sformatf("STATUS.busy[%0d] set after a fabric reset at %.2f ns, but the stream never ran", s, delay));
          slice.cancel_job(job);
          ahb.check(EVENT, 32'h0, 32'hffff_ffff, "EVENT after a cancelled start");
          d = make_stream(OP_MIN, 4'd0, 7'(s), 1, 1, 64);
          slice.latency_min = 3;
          slice.latency_max = 3;
          launch(s, d, -1, job);
          wait_done_event(s, job, 2000);
          slice.latency_min = 40;
          slice.latency_max = 40;
        end
      end
      $display("fabric_reset: %0d starts ran, %0d were cancelled", starts_ran, starts_cancelled);
      // Late synchronizers move the sweep's points against the crossings, so
      // its reach is then printed and not required
      if (!late_sync && (starts_ran == 0 || starts_cancelled == 0))
        fail("the sweep did not reach both outcomes of a fabric reset during a start");
      settle("fabric reset during starts");

      // Mid-stream: busy reloads, and a restart waits for the running stream
      slice.latency_min = 20;
      slice.latency_max = 30;
      d = make_stream(OP_ADD, 4'd2, 7'd0, 150, 1, 64);
      launch(0, d, -1, job);
      while (slice.job_next[job] < 40)
        @(posedge core.clk_core);
      ahb.reset(7.5, status);
      if (status != 32'h0000_0001)
        fail($sformatf("STATUS 0x%08h at fabric E3 + 5 with stream 0 running, expected busy[0] alone", status));
      ahb.check(EVENT, 32'h0, 32'hffff_ffff, "EVENT after a fabric reset");
      ahb.check(stream_register(0, BASE_LO), 32'h0, 32'hffff_ffff, "BASE_LO after a fabric reset");
      ahb.check(stream_register(0, ELEM_MASK), 32'hffff, 32'hffff_ffff, "ELEM_MASK after a fabric reset");
      restart = make_stream(OP_MAX, SIGNED | 4'd1, 7'd20, 10, 1, 64);
      prepare(0, restart, job, job_restart);
      ahb.start_stream(0);
      wait_core(20);
      ahb.check(STATUS, 32'h0000_0011, 32'h0000_0011, "restart after a fabric reset not pending");
      wait_done_event(0, job, 6000);
      wait_done_event(0, job_restart, 3000);
      settle("restart after a fabric reset");
    endtask

    // ----------------------------------------------------------------------
    // Run: mbist
    // ----------------------------------------------------------------------

    function void check_mbist_cycles(longint cycles);
      longint longest;
      longest = MBIST_CYCLES + 1 + (late_sync ? MBIST_LATE_CYCLES : 0);
      if (cycles < MBIST_CYCLES || cycles > longest)
        fail($sformatf("MBIST run of %0d core cycles, expected %0d to %0d", cycles, MBIST_CYCLES, longest));
      if (mbist_shortest == 0 || cycles < mbist_shortest)
        mbist_shortest = cycles;
      if (cycles > mbist_longest)
        mbist_longest = cycles;
    endfunction

    task run_mbist(output longint cycles, output bit [31:0] result);
      longint    start;
      longint    found;
      bit [31:0] value;

      // Start phase against clk_core, varied run by run and not by the seed
      mbist_runs++;
      ahb.cycles(mbist_runs % 8);
      ahb.write(MBIST_CTRL, 32'd1);
      start = ahb.write_effect_cycle;
      ahb.check(STATUS, 32'h100, 32'h100, "STATUS.mbist_busy after the MBIST request");
      ahb.check(MBIST_RESULT, 32'h0, 32'hffff_ffff, "MBIST_RESULT not cleared by the MBIST request");
      ahb.poll(EVENT, 32'h100, 4000, found, value);
      cycles = found - start;
      check_mbist_cycles(cycles);
      ahb.read(MBIST_RESULT, result);
      ahb.check(STATUS, 32'h0, 32'h100, "STATUS.mbist_busy after MBIST done");
      ahb.write(EVENT, 32'h100);
    endtask

    task test_mbist();
      longint    cycles;
      bit [31:0] result;
      longint    found;
      bit [31:0] value;
      stream_t   d;
      int        job;
      longint    effect;

      // Fault-free run
      ahb.write(IRQ_ENABLE, 32'h100);
      ahb.write(MBIST_CTRL, 32'd1);
      effect = ahb.write_effect_cycle;
      ahb.check(STATUS, 32'h100, 32'h100, "STATUS.mbist_busy after the MBIST request");
      ahb.write(MBIST_CTRL, 32'd1);
      ahb.poll(EVENT, 32'h300, 4000, found, value);
      if (value != 32'h100)
        fail($sformatf("EVENT 0x%08h at the end of MBIST, expected mbist_done only", value));
      cycles = found - effect;
      $display("FIGURE mbist_cycles %0d", cycles);
      check_mbist_cycles(cycles);
      ahb.check(MBIST_RESULT, 32'h0, 32'hffff_ffff, "MBIST_RESULT of a fault-free run");
      ahb.check(STATUS, 32'h0, 32'hfff, "STATUS after MBIST");
      if (fabric.irq !== 1'b1)
        fail("ahb_irq not raised by EVENT.mbist_done");
      ahb.write(EVENT, 32'h100);
      repeat (2)
        @(posedge fabric.clk_fabric);
      if (fabric.irq !== 1'b0)
        fail("ahb_irq still high after EVENT.mbist_done was cleared");
      ahb.write(IRQ_ENABLE, 32'h0);

      // Refused while a stream runs
      slice.latency_min = 10;
      slice.latency_max = 14;
      d = make_stream(OP_ADD, SIGNED | 4'd3, 7'd0, 200, 1, 64);
      launch(0, d, -1, job);
      wait_started(job, 400);
      ahb.write(MBIST_CTRL, 32'd1);
      ahb.wait_value(EVENT, 32'h300, 32'h200, 100, "EVENT.mbist_refused while a stream runs");
      ahb.check(STATUS, 32'h0, 32'h100, "STATUS.mbist_busy after a refused request");
      ahb.check(MBIST_RESULT, 32'h0, 32'hffff_ffff, "MBIST_RESULT after a refused request");
      ahb.write(EVENT, 32'h200);
      wait_done_event(0, job, 4000);
      ahb.check(EVENT, 32'h0, 32'hffff_ffff, "EVENT after a refused MBIST request");

      // A start waits while MBIST runs
      ahb.write(MBIST_CTRL, 32'd1);
      effect = ahb.write_effect_cycle;
      wait_core(50);
      d = make_stream(OP_MIN, SIGNED | 4'd4, 7'd40, 30, 1, 64);
      job = slice.add_job(2, d, -1, effect + MBIST_CYCLES - 4);
      ahb.program_stream(2, d);
      ahb.start_stream(2);
      wait_core(10);
      ahb.check(STATUS, 32'h0000_0140, 32'h0000_0144, "start during MBIST not pending");
      ahb.poll(EVENT, 32'h300, 4000, found, value);
      if (value[9])
        fail("MBIST refused because of a start written after it");
      ahb.check(MBIST_RESULT, 32'h0, 32'hffff_ffff, "MBIST_RESULT of a fault-free run");
      ahb.write(EVENT, 32'h100);
      wait_done_event(2, job, 4000);
      settle("after MBIST");

      mbist_after_start();
      settle("after MBIST requests right behind a start");

      mbist_reset_sweep();
      settle("after MBIST requests cut by fabric resets");
    endtask

    task started_within(input int job, input longint limit, output bit started);
      longint start;
      start = slice.cycle;
      while (!slice.job_started(job) && slice.cycle - start < limit)
        @(posedge core.clk_core);
      started = slice.job_started(job);
    endtask

    // START and MBIST_CTRL in consecutive transfers. The start request reaches
    // the core's synchronizer output no later than the MBIST request, so the
    // MBIST request is refused and the stream runs. With one clk_core edge
    // between the writes, the MBIST request is checked before the core has
    // taken the start, and only the pending request holds the test off.
    task mbist_after_start();
      stream_t d;
      int      job;
      int      s;
      longint  edges;
      realtime edge_time;

      clear_pair_counts();
      slice.latency_min = 10;
      slice.latency_max = 14;
      for (int i = 0; i < 8; i++) begin
        s = i % 4;
        d = make_stream(OP_ADD, 4'd0, 7'(16 * s), 2, 1, 64);
        prepare(s, d, -1, job);
        ahb.cycles(i % 3);
        ahb.write_pair(stream_register(s, START), 32'd1, MBIST_CTRL, 32'd1, edges);
        if (edges <= 1)
          pairs_close++;
        else
          pairs_apart++;
        ahb.wait_value(EVENT, 32'h300, 32'h200, 100,
                       $sformatf("EVENT.mbist_refused for MBIST_CTRL written right after START, %0d core edges apart",
                                 edges));
        ahb.check(STATUS, 32'h0, 32'h100, "STATUS.mbist_busy after a request refused for a pending start");
        ahb.check(MBIST_RESULT, 32'h0, 32'hffff_ffff, "MBIST_RESULT after a request refused for a pending start");
        ahb.write(EVENT, 32'h200);
        wait_done_event(s, job, 2000);
        ahb.check(EVENT, 32'h0, 32'h3ff, "EVENT after a stream whose start refused an MBIST request");
      end
      $display("mbist: MBIST_CTRL right after START, %0d pairs at most 1 core edge apart, %0d pairs further apart",
               pairs_close, pairs_apart);

      // A core period under half the fabric period puts 2 edges between any pair
      @(posedge core.clk_core);
      edge_time = $realtime;
      @(posedge core.clk_core);
      if (pairs_close == 0 && 2.0 * ($realtime - edge_time) > fabric_period)
        fail("no START and MBIST_CTRL pair had its writes at most 1 core edge apart");
    endtask

    // START and MBIST_CTRL written back to back, with a fabric reset from a
    // fraction of a cycle to several cycles after the MBIST_CTRL write. The
    // stream runs or is cancelled, and the MBIST request is dropped, refused
    // or run. A run that goes ahead holds the next start and must pass. The
    // later resets let the start reach the core first, so that both outcomes
    // of the stream occur.
    task mbist_reset_sweep();
      stream_t   d;
      int        job;
      int        s;
      bit        started;
      bit [31:0] status;
      bit [31:0] value;
      longint    found;

      clear_sweep_counts();
      slice.latency_min = 20;
      slice.latency_max = 20;
      for (int i = 0; i < 16; i++) begin
        s = 1 + i % 3;
        d = make_stream(OP_ADD, 4'd0, 7'(8 * s), 1, 1, 64);
        prepare(s, d, -1, job);
        ahb.cycles(i % 3);
        ahb.start_stream(s);
        ahb.write(MBIST_CTRL, 32'd1);
        #(0.03 + 0.04 * (i % 8) + (i < 12 ? 0.0 : 1.1 * (i - 11)));
        ahb.reset(6.0 * fabric_period, status);
        if (status[7:4] != 0 || status[8])
          fail($sformatf("STATUS 0x%08h after a fabric reset: pending or mbist_busy not cleared", status));

        wait_core(150);
        if (slice.job_started(job)) begin
          sweep_streams++;
          wait_done_event(s, job, 2000);
        end
        else begin
          slice.cancel_job(job);
          ahb.check(EVENT, 32'h0, 32'h1ff, "EVENT after a start cancelled by a fabric reset");
        end

        // A run in progress holds the next start until it ends
        d = make_stream(OP_MIN, 4'd0, 7'(8 * s), 1, 1, 64);
        launch(s, d, -1, job);
        started_within(job, 300, started);
        if (started) begin
          sweep_dropped++;
          ahb.check(EVENT, 32'h0, 32'h100, "EVENT.mbist_done without an MBIST run");
        end
        else begin
          sweep_runs++;
          ahb.poll(EVENT, 32'h100, 3000, found, value);
          ahb.check(MBIST_RESULT, 32'h0, 32'hffff_ffff,
                    $sformatf("MBIST_RESULT of a run requested next to a fabric reset, attempt %0d", i));
        end
        wait_done_event(s, job, 4000);
        ahb.write(EVENT, 32'h300);
      end
      $display("mbist: fabric reset after START and MBIST_CTRL, %0d MBIST runs, %0d streams ran, %0d requests dropped or refused",
               sweep_runs, sweep_streams, sweep_dropped);
      if (!late_sync && (sweep_runs == 0 || sweep_dropped == 0 || sweep_streams == 0 || sweep_streams == 16))
        fail("the sweep did not reach a run and a dropped MBIST request, and a stream that ran and one that was cancelled, next to a fabric reset");
    endtask

    // ----------------------------------------------------------------------
    // Run: mbist_fault
    // ----------------------------------------------------------------------

    function void set_stuck_fault(int sram);
      sre_sram_fault_pkg::fault_on       = 1'b1;
      sre_sram_fault_pkg::fault_kind     = sre_sram_fault_pkg::STUCK;
      sre_sram_fault_pkg::fault_instance = sram;
      sre_sram_fault_pkg::fault_address  = random_below(128);
      sre_sram_fault_pkg::fault_bit      = random_below(64);
      sre_sram_fault_pkg::fault_value    = 1'(random64());
    endfunction

    function void check_fault_result(bit [31:0] result, int sram);
      if (result != (32'd1 << sram))
        fail($sformatf("MBIST_RESULT 0x%04h for a %s fault at word %0d bit %0d of SRAM %0d, expected 0x%04h", result,
                       sre_sram_fault_pkg::fault_kind == sre_sram_fault_pkg::STUCK ? "stuck-at" : "coupling",
                       sre_sram_fault_pkg::fault_address, sre_sram_fault_pkg::fault_bit, sram, 32'd1 << sram));
    endfunction

    function void set_neighbourhood_fault(bit [15:0] instances, int unsigned address);
      sre_sram_fault_pkg::fault_on      = 1'b1;
      sre_sram_fault_pkg::fault_kind    = sre_sram_fault_pkg::NEIGHBOURHOOD;
      sre_sram_fault_pkg::fault_set     = instances;
      sre_sram_fault_pkg::fault_address = address;
      sre_sram_fault_pkg::fault_bit     = random_range(1, 62);
    endfunction

    function void check_neighbourhood_result(bit [31:0] result);
      if (result != {16'd0, sre_sram_fault_pkg::fault_set})
        fail($sformatf("MBIST_RESULT 0x%04h for a neighbourhood fault at word %0d bit %0d of SRAMs 0x%04h", result,
                       sre_sram_fault_pkg::fault_address, sre_sram_fault_pkg::fault_bit, sre_sram_fault_pkg::fault_set));
    endfunction

    task test_mbist_fault();
      longint    cycles;
      bit [31:0] result;
      longint    found;
      bit [31:0] value;
      stream_t   d;
      int        job;

      clear_mbist_times();

      // A stuck bit in each SRAM, reported in exactly its own bit
      for (int sram = 0; sram < 16; sram++) begin
        set_stuck_fault(sram);
        run_mbist(cycles, result);
        check_fault_result(result, sram);
      end

      // Coupling: a rising bit b of word i sets bit b + 1 of word i + 1
      sre_sram_fault_pkg::fault_on       = 1'b1;
      sre_sram_fault_pkg::fault_kind     = sre_sram_fault_pkg::COUPLING;
      sre_sram_fault_pkg::fault_instance = random_below(16);
      sre_sram_fault_pkg::fault_address  = random_below(127);
      sre_sram_fault_pkg::fault_bit      = random_below(63);
      run_mbist(cycles, result);
      check_fault_result(result, int'(sre_sram_fault_pkg::fault_instance));

      // Neighbourhood faults, which only the checkerboard background finds.
      // Only the last March element finds them, so at word 126 the failing
      // read is the last but one of the run.
      set_neighbourhood_fault(16'hffff, 126);
      run_mbist(cycles, result);
      check_neighbourhood_result(result);
      set_neighbourhood_fault(16'(random64()), random_range(1, 125));
      run_mbist(cycles, result);
      check_neighbourhood_result(result);

      // The runs above start at several phases and must show both lengths,
      // so that a run one cycle longer or shorter leaves the window
      $display("mbist_fault: runs of %0d to %0d core cycles", mbist_shortest, mbist_longest);
      if (!late_sync && (mbist_shortest != MBIST_CYCLES || mbist_longest != MBIST_CYCLES + 1))
        fail("the MBIST runs did not reach both lengths that the done toggle's crossing allows");

      // The last stuck bit, in a run that continues through a fabric reset
      set_stuck_fault(15);
      ahb.write(MBIST_CTRL, 32'd1);
      wait_core(1000);
      ahb.reset(7.5, value);
      if (value != 32'h0)
        fail($sformatf("STATUS 0x%08h after a fabric reset during MBIST, expected 0", value));

      // A new request meets the run in progress and is refused
      ahb.write(MBIST_CTRL, 32'd1);
      ahb.wait_value(EVENT, 32'h300, 32'h200, 100, "EVENT.mbist_refused for a request during a run");
      ahb.check(STATUS, 32'h0, 32'h100, "STATUS.mbist_busy after a refused request");
      ahb.write(EVENT, 32'h200);
      ahb.poll(EVENT, 32'h100, 3000, found, value);
      ahb.read(MBIST_RESULT, result);
      ahb.write(EVENT, 32'h100);
      check_fault_result(result, 15);
      sre_sram_fault_pkg::fault_on = 1'b0;

      // The engine still reduces correctly after the runs
      d = make_stream(OP_ADD, SIGNED | 4'd7, 7'd0, 20, 1, 64);
      launch(0, d, -1, job);
      wait_done_event(0, job, 3000);
      settle("after MBIST faults");
    endtask

    // ----------------------------------------------------------------------
    // Run: ahb
    // ----------------------------------------------------------------------

    task check_write_read(bit [11:0] target, bit [31:0] data, bit [31:0] expected, string what);
      bit [31:0] seen;
      ahb.write_read(target, data, seen);
      if (seen !== expected)
        fail($sformatf("%s: read of 0x%03h directly after a write of 0x%08h returned 0x%08h, expected 0x%08h", what,
                       target, data, seen, expected));
    endtask

    task test_ahb();
      bit [31:0] masks [10] = '{32'hffff_ffff, 32'h0000_00ff, 32'hffff_ffff, 32'hffff_ffff, 32'hffff_ffff,
                                32'h0000_7ff3, 32'hffff_ffff, 32'h0000_00ff, 32'h0000_ffff, 32'h0000_0000};
      bit [31:0] resets [10] = '{0, 0, 0, 0, 0, 0, 0, 0, 32'hffff, 0};
      bit [11:0] unmapped [12] = '{12'h01c, 12'h020, 12'h0fc, 12'h0f0, 12'h128, 12'h13c, 12'h1e8, 12'h200,
                                   12'h3fc, 12'h800, 12'hffc, 12'h0ac};
      bit [31:0] values [4][10];
      bit [31:0] data;
      bit        error;
      stream_t   d;
      int        job;

      // Reset values
      ahb.check(ID, ID_VALUE, 32'hffff_ffff, "ID");
      ahb.check(CONFIG, CONFIG_VALUE, 32'hffff_ffff, "CONFIG");
      ahb.check(STATUS, 32'h0, 32'hffff_ffff, "STATUS reset value");
      ahb.check(EVENT, 32'h0, 32'hffff_ffff, "EVENT reset value");
      ahb.check(IRQ_ENABLE, 32'h0, 32'hffff_ffff, "IRQ_ENABLE reset value");
      ahb.check(MBIST_CTRL, 32'h0, 32'hffff_ffff, "MBIST_CTRL read");
      ahb.check(MBIST_RESULT, 32'h0, 32'hffff_ffff, "MBIST_RESULT reset value");
      for (int s = 0; s < 4; s++)
        for (int r = 0; r < 10; r++)
          ahb.check(stream_register(s, 12'(4 * r)), resets[r], 32'hffff_ffff, $sformatf("stream %0d register %0d reset value", s, r));

      // Read-write fields and unlisted bits
      ahb.write(IRQ_ENABLE, 32'hffff_ffff);
      ahb.check(IRQ_ENABLE, 32'h0000_03ff, 32'hffff_ffff, "IRQ_ENABLE fields");
      for (int s = 0; s < 4; s++)
        for (int r = 0; r < 9; r++) begin
          ahb.write(stream_register(s, 12'(4 * r)), 32'hffff_ffff);
          ahb.check(stream_register(s, 12'(4 * r)), masks[r], 32'hffff_ffff, $sformatf("stream %0d register %0d fields", s, r));
        end
      for (int s = 0; s < 4; s++)
        for (int r = 0; r < 9; r++) begin
          values[s][r] = 32'(random64());
          ahb.write(stream_register(s, 12'(4 * r)), values[s][r]);
        end
      for (int s = 0; s < 4; s++)
        for (int r = 0; r < 9; r++)
          ahb.check(stream_register(s, 12'(4 * r)), values[s][r] & masks[r], 32'hffff_ffff,
                     $sformatf("stream %0d register %0d after random writes", s, r));
      ahb.write(stream_register(2, START), 32'h0);
      ahb.write(stream_register(2, START), 32'hffff_fffe);
      ahb.write(MBIST_CTRL, 32'hffff_fffe);
      ahb.check(STATUS, 32'h0, 32'hffff_ffff, "STATUS after writes of 0 to START and MBIST_CTRL");

      // Read-only registers ignore writes
      ahb.write(ID, 32'h0);
      ahb.write(CONFIG, 32'h0);
      ahb.write(STATUS, 32'hffff_ffff);
      ahb.write(MBIST_RESULT, 32'hffff_ffff);
      ahb.write(EVENT, 32'hffff_ffff);
      ahb.check(ID, ID_VALUE, 32'hffff_ffff, "ID after a write");
      ahb.check(CONFIG, CONFIG_VALUE, 32'hffff_ffff, "CONFIG after a write");
      ahb.check(STATUS, 32'h0, 32'hffff_ffff, "STATUS after a write");
      ahb.check(MBIST_RESULT, 32'h0, 32'hffff_ffff, "MBIST_RESULT after a write");
      ahb.check(EVENT, 32'h0, 32'hffff_ffff, "EVENT after a write of ones");

      // ERROR responses change nothing
      ahb.write(IRQ_ENABLE, 32'h0000_0155);
      foreach (unmapped[j]) begin
        ahb.expect_error(1'b1, unmapped[j], 3'd2);
        ahb.expect_error(1'b0, unmapped[j], 3'd2);
      end
      ahb.expect_error(1'b1, IRQ_ENABLE, 3'd0);
      ahb.expect_error(1'b1, IRQ_ENABLE, 3'd1);
      ahb.expect_error(1'b1, IRQ_ENABLE, 3'd3);
      ahb.expect_error(1'b1, IRQ_ENABLE | 12'h1, 3'd2);
      ahb.expect_error(1'b1, IRQ_ENABLE | 12'h2, 3'd2);
      ahb.expect_error(1'b0, ID, 3'd1);
      ahb.expect_error(1'b0, ID | 12'h3, 3'd2);
      ahb.expect_error(1'b1, stream_register(1, BASE_LO) | 12'h2, 3'd2);
      ahb.expect_error(1'b1, stream_register(1, START), 3'd0);
      ahb.expect_error(1'b1, MBIST_CTRL, 3'd0);
      ahb.check(IRQ_ENABLE, 32'h0000_0155, 32'hffff_ffff, "IRQ_ENABLE after ERROR transfers");
      ahb.check(stream_register(1, BASE_LO), values[1][0], 32'hffff_ffff, "BASE_LO after an ERROR transfer");
      ahb.check(STATUS, 32'h0, 32'hffff_ffff, "STATUS after ERROR transfers to START and MBIST_CTRL");

      // Transfers that are not taken: IDLE, BUSY, hsel low, hready low
      ahb.not_taken(IRQ_ENABLE, 32'h3ff);
      ahb.check(IRQ_ENABLE, 32'h0000_0155, 32'hffff_ffff, "IRQ_ENABLE after transfers that are not taken");

      // Back-to-back: a read directly after a write returns the written value
      ahb.back_to_back(IRQ_ENABLE, 32'h0000_02aa, stream_register(0, STRIDE0), 32'h1234_5678);
      ahb.write(IRQ_ENABLE, 32'h0);

      // A read in the transfer directly after a write to the same register
      data = 32'(random64());
      check_write_read(IRQ_ENABLE, data, data & 32'h3ff, "IRQ_ENABLE");
      for (int s = 0; s < 4; s++)
        for (int r = 0; r < 9; r++) begin
          data = 32'(random64());
          check_write_read(stream_register(s, 12'(4 * r)), data, data & masks[r],
                           $sformatf("stream %0d register %0d", s, r));
        end
      check_write_read(ID, 32'h0, ID_VALUE, "ID");
      check_write_read(STATUS, 32'hffff_ffff, 32'h0, "STATUS");
      check_write_read(MBIST_CTRL, 32'h0, 32'h0, "MBIST_CTRL");
      check_write_read(stream_register(1, START), 32'h0, 32'h0, "START");
      ahb.write(IRQ_ENABLE, 32'h0);

      // Done events, W1C and the interrupt
      for (int s = 0; s < 4; s++) begin
        d = make_stream((s % 2) != 0 ? OP_MAX : OP_ADD, 4'(s), 7'(8 * s), 0, 1, 64);
        launch(s, d, -1, job);
        wait_job(job, 1000);
      end
      ahb.wait_value(EVENT, 32'hf, 32'hf, 50, "EVENT.done of four zero-line streams");
      ahb.check(EVENT, 32'hf, 32'hffff_ffff, "EVENT after four zero-line streams");
      if (fabric.irq !== 1'b0)
        fail("ahb_irq high with every interrupt disabled");
      ahb.write(IRQ_ENABLE, 32'h4);
      repeat (2)
        @(posedge fabric.clk_fabric);
      if (fabric.irq !== 1'b1)
        fail("ahb_irq not raised one cycle after enabling a set event");
      ahb.write(EVENT, 32'h0);
      check_write_read(EVENT, 32'h3, 32'hc, "EVENT after W1C of done[1:0]");
      if (fabric.irq !== 1'b1)
        fail("ahb_irq dropped while its event is still set");
      ahb.write(EVENT, 32'h4);
      repeat (2)
        @(posedge fabric.clk_fabric);
      if (fabric.irq !== 1'b0)
        fail("ahb_irq still high one cycle after its event was cleared");
      ahb.check(EVENT, 32'h8, 32'hffff_ffff, "EVENT after W1C of done[2]");
      ahb.write(IRQ_ENABLE, 32'h8);
      repeat (2)
        @(posedge fabric.clk_fabric);
      if (fabric.irq !== 1'b1)
        fail("ahb_irq not raised for EVENT.done[3]");
      ahb.write(IRQ_ENABLE, 32'h0);
      repeat (2)
        @(posedge fabric.clk_fabric);
      if (fabric.irq !== 1'b0)
        fail("ahb_irq still high one cycle after its enable was cleared");
      ahb.write(EVENT, 32'h8);

      // Refused MBIST raises its event and interrupt
      slice.latency_min = 10;
      slice.latency_max = 10;
      ahb.write(IRQ_ENABLE, 32'h200);
      d = make_stream(OP_ADD, 4'd0, 7'd0, 60, 1, 64);
      launch(0, d, -1, job);
      wait_started(job, 400);
      ahb.write(MBIST_CTRL, 32'd1);
      ahb.wait_value(EVENT, 32'h200, 32'h200, 100, "EVENT.mbist_refused");
      repeat (2)
        @(posedge fabric.clk_fabric);
      if (fabric.irq !== 1'b1)
        fail("ahb_irq not raised by EVENT.mbist_refused");
      ahb.write(EVENT, 32'h200);
      repeat (2)
        @(posedge fabric.clk_fabric);
      if (fabric.irq !== 1'b0)
        fail("ahb_irq still high after EVENT.mbist_refused was cleared");
      ahb.write(IRQ_ENABLE, 32'h0);
      wait_done_event(0, job, 3000);
      settle("register tests");
    endtask

    // ----------------------------------------------------------------------
    // Run selection
    // ----------------------------------------------------------------------

    task run();
      begin_run();
      case (run_name)
        "workload":     test_workload();
        "ops":          test_ops();
        "distance":     test_distance();
        "snoop":        test_snoop();
        "drain":        test_drain();
        "core_reset":   test_core_reset();
        "fabric_reset": test_fabric_reset();
        "mbist":        test_mbist();
        "mbist_fault":  test_mbist_fault();
        "ahb":          test_ahb();
        default:        fail("unknown run");
      endcase
      $display("%s: %0d core cycles, %0d lines requested, %0d reissued, %0d result lines, %0d snoops",
               run_name, slice.cycle, slice.requests_new, slice.requests_reissued, slice.results_accepted,
               slice.snoops_sent);
    endtask

  endclass

endpackage
