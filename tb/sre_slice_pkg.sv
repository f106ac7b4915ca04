// ----------------------------------------------------------------------
// sre_slice_pkg.sv    Slice side of the engine ports, with checks
// ----------------------------------------------------------------------

package sre_slice_pkg;
  import sre_ref_pkg::*;

  localparam int CREDITS = 8;
  localparam int TAGS    = 32;

  // Ready policies of the request and result ports
  localparam int READY_ALWAYS  = 0;
  localparam int READY_PERCENT = 1;
  localparam int READY_HOLD    = 2;
  localparam int READY_SPACED  = 3;

  // Tracker entries as the slice sees them
  localparam int FREE     = 0;   // never used, or committed
  localparam int ISSUED   = 1;   // accepted, return not sent
  localparam int MARKED   = 2;   // accepted, hit before its return
  localparam int RETURNED = 3;   // returned, buffered or committed
  localparam int REISSUE  = 4;   // hit, reissue owed
  localparam int QUERIED  = 5;   // returned, snoop outcome not known yet
  localparam int MAYBE    = 6;   // returned, may or may not be reissued

  // Jobs: streams that the tests expect to run
  localparam int JOB_WAITING   = 0;
  localparam int JOB_RUNNING   = 1;
  localparam int JOB_DONE      = 2;
  localparam int JOB_ABORTED   = 3;
  localparam int JOB_CANCELLED = 4;
  localparam int MAX_JOBS      = 512;

  // Snoop outcomes
  localparam int EXPECT_MISS   = 0;
  localparam int EXPECT_HIT    = 1;
  localparam int EXPECT_EITHER = 2;

  // Earliest first result line of a drain, in cycles after the edge R at
  // which the stream's last return was sampled, less min(2^K, 8) (the
  // specification, section 3): the last line is committed in cycle
  // D >= R + 2, every partition reports its last beat retired in cycle
  // D + 7, sre_drain counts it in cycle D + 9 and issues the first drain read
  // in cycle D + 12, and the first line is complete after min(2^K, 8) reads.
  // A drain that does not wait for the retired count reads from cycle D + 6.
  localparam int DRAIN_FIRST_LINE = 31;

  // Planned snoops, relative to a line's handshake or to its return
  typedef struct {
    line_t line;
    bit    from_return;
    int    offset;
  } plan_t;

  typedef struct {
    int     id;
    longint sampled;
    line_t  line;
    int     expect_hit;
    bit     sure;
    bit     reissued;
  } snoop_t;

  class sre_slice;

    virtual sre_core_if core;

    // ----------------------------------------------------------------------
    // Settings written by the tests
    // ----------------------------------------------------------------------

    int          ready_mode            = READY_ALWAYS;
    int          ready_percent         = 100;
    int          request_spacing       = 0;
    int          latency_min           = 4;
    int          latency_max           = 4;
    bit          hold_returns          = 1'b0;
    int          return_gap_percent    = 0;
    int          result_mode           = READY_ALWAYS;
    int          result_percent        = 100;
    bit          snoop_changes_data    = 1'b1;
    bit          exact_dispatch        = 1'b0;
    int          random_snoop_percent  = 0;
    int          inflight_snoop_percent = 0;

    int          line_delay [line_t];
    plan_t       plans [$];

    // ----------------------------------------------------------------------
    // Counters visible to the tests
    // ----------------------------------------------------------------------

    longint      cycle              = 0;
    bit          live               = 1'b0;
    int          credits            = 0;
    longint      credits_received   = 0;
    longint      returns_sent       = 0;
    longint      requests_new       = 0;
    longint      requests_reissued  = 0;
    longint      results_accepted   = 0;
    longint      snoops_sent        = 0;
    longint      snoop_hits         = 0;
    longint      buffered_hits      = 0;
    longint      buffered_misses    = 0;
    longint      dropped_on_arrival = 0;

    // ----------------------------------------------------------------------
    // Tracker entries
    // ----------------------------------------------------------------------

    int     entry_state     [TAGS];
    line_t  entry_line      [TAGS];
    int     entry_job       [TAGS];
    longint entry_handshake [TAGS];
    longint entry_returned  [TAGS];
    longint entry_due       [TAGS];
    longint entry_exact     [TAGS];
    longint entry_reissue   [TAGS];
    int     entry_query     [TAGS];

    // ----------------------------------------------------------------------
    // Jobs
    // ----------------------------------------------------------------------

    stream_t     job_stream_desc [MAX_JOBS];
    int          job_stream      [MAX_JOBS];
    int          job_state       [MAX_JOBS];
    int          job_after       [MAX_JOBS];
    longint      job_not_before  [MAX_JOBS];
    int unsigned job_lines       [MAX_JOBS];
    int unsigned job_next        [MAX_JOBS];
    int unsigned job_results     [MAX_JOBS];
    int unsigned job_skips       [MAX_JOBS];
    int unsigned served_since    [longint];
    longint      job_first       [MAX_JOBS];
    longint      job_last_return [MAX_JOBS];
    int          job_count = 0;
    int          jobs_active [$];
    int          jobs_stopped [$];
    int          draining_job = -1;
    data_t       draining_lines [$];

    // ----------------------------------------------------------------------
    // Snoops in flight
    // ----------------------------------------------------------------------

    snoop_t snoops [$];
    line_t  snoop_schedule [longint];
    int     snoop_id = 0;

    // ----------------------------------------------------------------------
    // Reset tracking and port history
    // ----------------------------------------------------------------------

    bit          reset_seen     = 1'b0;
    int          low_edges      = 0;
    int          high_edges     = 0;
    bit          request_stall  = 1'b0;
    logic [39:0] stall_address  = '0;
    logic [4:0]  stall_tag      = '0;
    bit          result_stall   = 1'b0;
    logic [39:0] stall_result_address = '0;
    logic [511:0] stall_result_data   = '0;
    bit          result_shown      = 1'b0;
    longint      result_shown_edge = 0;
    longint      planned_handshake = -1;
    longint      spaced_next       = 0;
    longint      planned_return [line_t];

    function new(virtual sre_core_if core_handle);
      core = core_handle;
      for (int t = 0; t < TAGS; t++)
        entry_state[t] = FREE;
    endfunction

    // ----------------------------------------------------------------------
    // Failure report
    // ----------------------------------------------------------------------

    // The calling process runs on to its next wait after $finish, so the
    // model stops itself
    bit failed = 1'b0;

    function void fail(string message);
      if (!failed)
        $display("BENCH FAIL core cycle %0d: %s", cycle, message);
      failed = 1'b1;
      $finish;
    endfunction

    function string describe_job(int job);
      return $sformatf("stream %0d (job %0d, base 0x%010h)", job_stream[job], job, job_stream_desc[job].base);
    endfunction

    // ----------------------------------------------------------------------
    // Job interface for the tests
    // ----------------------------------------------------------------------

    function int add_job(int stream, stream_t desc, int after, longint not_before);
      int job;
      job = job_count;
      if (job >= MAX_JOBS)
        fail("bench: too many jobs");
      job_count            = job_count + 1;
      job_stream_desc[job] = desc;
      job_stream[job]      = stream;
      job_state[job]       = JOB_WAITING;
      job_after[job]       = after;
      job_not_before[job]  = not_before;
      job_lines[job]       = line_count(desc);
      job_next[job]        = 0;
      job_results[job]     = 0;
      job_skips[job]       = 0;
      job_first[job]       = -1;
      job_last_return[job] = -1;
      jobs_active.push_back(job);
      return job;
    endfunction

    function bit job_finished(int job);
      return job_state[job] == JOB_DONE;
    endfunction

    function bit job_started(int job);
      return job_first[job] >= 0;
    endfunction

    function void remove_active(int job);
      foreach (jobs_active[i])
        if (jobs_active[i] == job) begin
          jobs_active.delete(i);
          return;
        end
    endfunction

    // An optional job that never started is withdrawn
    function void cancel_job(int job);
      if (job_started(job))
        fail($sformatf("bench: cancel of %s, which has started", describe_job(job)));
      job_state[job] = JOB_CANCELLED;
      remove_active(job);
      jobs_stopped.push_back(job);
    endfunction

    function void abort_jobs();
      foreach (jobs_active[i]) begin
        job_state[jobs_active[i]] = JOB_ABORTED;
        jobs_stopped.push_back(jobs_active[i]);
      end
      jobs_active.delete();
      draining_job = -1;
    endfunction

    function void plan_snoop(line_t line, bit from_return, int offset);
      plan_t plan;
      plan.line        = line;
      plan.from_return = from_return;
      plan.offset      = offset;
      plans.push_back(plan);
    endfunction

    function void schedule_snoop(longint planned, line_t line);
      if (planned <= cycle)
        fail($sformatf("bench: snoop planned for edge %0d, which has passed", planned));
      if (snoop_schedule.exists(planned))
        fail($sformatf("bench: two snoops planned for edge %0d", planned));
      snoop_schedule[planned] = line;
    endfunction

    function int tags_in_flight();
      int count;
      count = 0;
      for (int t = 0; t < TAGS; t++)
        if (entry_state[t] == ISSUED || entry_state[t] == MARKED || entry_state[t] == REISSUE || entry_state[t] == QUERIED)
          count++;
      return count;
    endfunction

    // Engine idle: every credit back with the slice, nothing owed
    function void check_idle(string where);
      if (!live)
        fail($sformatf("%s: core port not live", where));
      if (credits != CREDITS)
        fail($sformatf("%s: slice holds %0d credits with the engine idle, expected %0d", where, credits, CREDITS));
      if (tags_in_flight() != 0)
        fail($sformatf("%s: %0d tags still in flight with the engine idle", where, tags_in_flight()));
      if (snoops.size() != 0)
        fail($sformatf("%s: %0d snoops unanswered", where, snoops.size()));
      if (draining_job >= 0)
        fail($sformatf("%s: %s has written %0d of %0d result lines", where, describe_job(draining_job),
                       job_results[draining_job], result_count(job_stream_desc[draining_job])));
      foreach (jobs_active[i])
        if (job_started(jobs_active[i]))
          fail($sformatf("%s: %s is still running", where, describe_job(jobs_active[i])));
    endfunction

    // ----------------------------------------------------------------------
    // Core reset: the slice forgets requests and credits
    // ----------------------------------------------------------------------

    function void forget();
      for (int t = 0; t < TAGS; t++)
        entry_state[t] = FREE;
      credits           = 0;
      request_stall     = 1'b0;
      result_stall      = 1'b0;
      planned_handshake = -1;
      spaced_next       = 0;
      snoops.delete();
      snoop_schedule.delete();
      planned_return.delete();
      draining_lines.delete();
      draining_job = -1;
      result_shown = 1'b0;
    endfunction

    function void check_outputs_idle(string phase);
      assert (core.req_valid === 1'b0 && core.ret_credit === 1'b0 && core.snp_resp_valid === 1'b0 && core.res_valid === 1'b0)
        else fail($sformatf("%s: outputs not at reset values (req_valid %b, ret_credit %b, snp_resp_valid %b, res_valid %b)",
                            phase, core.req_valid, core.ret_credit, core.snp_resp_valid, core.res_valid));
    endfunction

    // ----------------------------------------------------------------------
    // Requests
    // ----------------------------------------------------------------------

    function int draw_latency(line_t line);
      int latency;
      latency = random_range(latency_min, latency_max);
      if (line_delay.exists(line))
        latency = latency + line_delay[line];
      return latency;
    endfunction

    function int find_job(line_t line);
      foreach (jobs_active[i]) begin
        int job;
        job = jobs_active[i];
        if (job_next[job] < job_lines[job] && line_of(job_stream_desc[job], job_next[job]) == line)
          return job;
      end
      return -1;
    endfunction

    // A job becomes active at its first request or result line. No running
    // stream may share a bucket with it.
    function void activate(int job);
      foreach (jobs_active[i]) begin
        int other;
        other = jobs_active[i];
        if (other != job && job_state[other] == JOB_RUNNING && ranges_overlap(job_stream_desc[other], job_stream_desc[job]))
          fail($sformatf("%s runs while %s, whose bucket range overlaps, has not finished", describe_job(job),
                         describe_job(other)));
      end
      job_state[job] = JOB_RUNNING;
      job_first[job] = cycle;
    endfunction

    function void check_job_may_run(int job, string what);
      if (job_after[job] >= 0 && job_state[job_after[job]] != JOB_DONE)
        fail($sformatf("%s of %s before %s was done: the start was not held", what, describe_job(job),
                       describe_job(job_after[job])));
      if (cycle < job_not_before[job])
        fail($sformatf("%s of %s at core cycle %0d, before cycle %0d: the start was not held", what,
                       describe_job(job), cycle, job_not_before[job]));
    endfunction

    function void new_request(int tag, line_t line);
      int job;
      int running;
      job = find_job(line);
      if (job < 0) begin
        foreach (jobs_stopped[i]) begin
          int stopped;
          stopped = jobs_stopped[i];
          if (job_next[stopped] < job_lines[stopped] && line_of(job_stream_desc[stopped], job_next[stopped]) == line)
            fail($sformatf("request for line 0x%09h of %s, which was %s", line, describe_job(stopped),
                           job_state[stopped] == JOB_ABORTED ? "stopped by a core reset" : "never started"));
        end
        if (line == 0)
          fail("request to address 0, which no started stream reads");
        foreach (jobs_active[i])
          if (job_next[jobs_active[i]] < job_lines[jobs_active[i]])
            $display("  %s expects line %0d at 0x%010h next", describe_job(jobs_active[i]), job_next[jobs_active[i]],
                     {line_of(job_stream_desc[jobs_active[i]], job_next[jobs_active[i]]), 6'd0});
        fail($sformatf("request for line address 0x%010h (tag %0d), which no stream reads next", {line, 6'd0}, tag));
        return;
      end

      check_job_may_run(job, "request");
      if (job_state[job] == JOB_WAITING)
        activate(job);

      // Round-robin: no running stream is passed over twice
      running = 0;
      foreach (jobs_active[i])
        if (job_state[jobs_active[i]] == JOB_RUNNING && job_next[jobs_active[i]] < job_lines[jobs_active[i]])
          running++;
      foreach (jobs_active[i]) begin
        int other;
        other = jobs_active[i];
        if (other != job && job_state[other] == JOB_RUNNING && job_next[other] < job_lines[other]) begin
          job_skips[other]++;
          if (job_skips[other] > running)
            fail($sformatf("round-robin: %s passed over %0d times in a row with %0d streams running",
                           describe_job(other), job_skips[other], running));
        end
      end
      job_skips[job] = 0;

      // Round-robin by pairs: while a running stream waits, no other stream
      // is served twice
      foreach (jobs_active[i]) begin
        int    other;
        longint key;
        other = jobs_active[i];
        if (other != job && job_state[other] == JOB_RUNNING && job_next[other] < job_lines[other]) begin
          key = longint'(other) * MAX_JOBS + job;
          served_since[key] = served_since.exists(key) ? served_since[key] + 1 : 1;
          if (served_since[key] > 1)
            fail($sformatf("round-robin: %s served %0d times while %s waited", describe_job(job), served_since[key],
                           describe_job(other)));
        end
      end
      foreach (jobs_active[i])
        served_since.delete(longint'(job) * MAX_JOBS + jobs_active[i]);

      job_next[job]++;
      requests_new++;
      entry_state[tag]     = ISSUED;
      entry_line[tag]      = line;
      entry_job[tag]       = job;
      entry_handshake[tag] = cycle;
      entry_due[tag]       = cycle + draw_latency(line);
      entry_exact[tag]     = -1;
      if (planned_return.exists(line)) begin
        entry_exact[tag] = planned_return[line];
        planned_return.delete(line);
      end
    endfunction

    function void reissue_request(int tag);
      requests_reissued++;
      entry_state[tag]     = ISSUED;
      entry_handshake[tag] = cycle;
      entry_due[tag]       = cycle + draw_latency(entry_line[tag]);
      entry_exact[tag]     = -1;
    endfunction

    function void handle_request(int tag, logic [39:0] address);
      line_t line;
      line = address[39:6];
      assert (address[5:0] == 6'd0)
        else fail($sformatf("req_addr 0x%010h (tag %0d) has bits 5:0 set", address, tag));

      case (entry_state[tag])
        ISSUED, MARKED:
          fail($sformatf("tag %0d requested again (line 0x%09h) while its request of edge %0d is in flight",
                         tag, line, entry_handshake[tag]));
        REISSUE: begin
          if (entry_line[tag] != line)
            fail($sformatf("tag %0d used for line 0x%09h before its reissue of line 0x%09h", tag, line, entry_line[tag]));
          reissue_request(tag);
        end
        MAYBE: begin
          if (entry_line[tag] == line)
            reissue_request(tag);
          else
            new_request(tag, line);
        end
        QUERIED: begin
          foreach (snoops[i])
            if (snoops[i].id == entry_query[tag]) begin
              if (entry_line[tag] == line)
                snoops[i].reissued = 1'b1;
              else
                snoops[i].expect_hit = EXPECT_MISS;
            end
          if (entry_line[tag] == line)
            reissue_request(tag);
          else
            new_request(tag, line);
        end
        default: begin
          if (ready_mode == READY_ALWAYS)
            for (int t = 0; t < TAGS; t++)
              if (entry_state[t] == REISSUE && cycle - entry_reissue[t] > 8)
                fail($sformatf("new request for line 0x%09h ahead of the reissue of tag %0d, owed since edge %0d",
                               line, t, entry_reissue[t]));
          new_request(tag, line);
        end
      endcase
    endfunction

    // ----------------------------------------------------------------------
    // Snoops
    // ----------------------------------------------------------------------

    function void set_reissue(int tag);
      entry_state[tag]   = REISSUE;
      entry_reissue[tag] = cycle;
    endfunction

    // Outcome per entry for the snoop sampled at the previous edge
    function void classify(int index);
      snoop_t snoop;
      bit     sure;
      bit     either;
      snoop  = snoops[index];
      sure   = 1'b0;
      either = 1'b0;
      for (int t = 0; t < TAGS; t++) begin
        if (entry_state[t] != FREE && entry_line[t] == snoop.line) begin
          case (entry_state[t])
            ISSUED: begin
              sure           = 1'b1;
              entry_state[t] = MARKED;
            end
            MARKED, REISSUE:
              sure = 1'b1;
            RETURNED: begin
              if (entry_returned[t] >= snoop.sampled) begin
                sure = 1'b1;
                set_reissue(t);
                dropped_on_arrival++;
              end
              else if (exact_dispatch)
                // Committed at R + 2 with nothing older buffered, so a miss
                entry_state[t] = FREE;
              else begin
                either         = 1'b1;
                entry_state[t] = QUERIED;
                entry_query[t] = snoop.id;
              end
            end
            QUERIED, MAYBE: begin
              either         = 1'b1;
              entry_state[t] = QUERIED;
              entry_query[t] = snoop.id;
            end
            default: ;
          endcase
        end
      end
      snoops[index].sure       = sure;
      snoops[index].expect_hit = sure ? EXPECT_HIT : (either ? EXPECT_EITHER : EXPECT_MISS);
    endfunction

    function void resolve(snoop_t snoop, bit hit);
      int queried;
      if (snoop.expect_hit == EXPECT_HIT && !hit)
        fail($sformatf("snoop of line 0x%09h at edge %0d missed, but a request for it was accepted and not yet returned or committed",
                       snoop.line, snoop.sampled));
      if (snoop.expect_hit == EXPECT_MISS && hit)
        fail($sformatf("snoop of line 0x%09h at edge %0d hit, but no entry for it was in flight", snoop.line, snoop.sampled));

      queried = 0;
      for (int t = 0; t < TAGS; t++)
        if (entry_state[t] == QUERIED && entry_query[t] == snoop.id)
          queried++;

      if (hit) begin
        snoop_hits++;
        if (snoop_changes_data)
          memory_touch(snoop.line);
        if (!snoop.sure && queried > 0)
          buffered_hits++;
        for (int t = 0; t < TAGS; t++)
          if (entry_state[t] == QUERIED && entry_query[t] == snoop.id) begin
            if (!snoop.sure && queried == 1)
              set_reissue(t);
            else
              entry_state[t] = MAYBE;
          end
      end
      else begin
        if (snoop.reissued)
          fail($sformatf("line 0x%09h was requested again after a snoop at edge %0d that missed", snoop.line, snoop.sampled));
        if (queried > 0)
          buffered_misses++;
        for (int t = 0; t < TAGS; t++)
          if (entry_state[t] == QUERIED && entry_query[t] == snoop.id)
            entry_state[t] = FREE;
      end
    endfunction

    // ----------------------------------------------------------------------
    // Results
    // ----------------------------------------------------------------------

    // The first line of a drain is valid no earlier than the retired-beat
    // count allows. A stream with no lines has no return to count from.
    function void check_drain_start(int job);
      longint earliest;
      int     reads;
      if (job_last_return[job] < 0)
        return;
      reads    = bucket_count(job_stream_desc[job]) < 8 ? bucket_count(job_stream_desc[job]) : 8;
      earliest = job_last_return[job] + DRAIN_FIRST_LINE + reads;
      if (result_shown_edge < earliest)
        fail($sformatf("%s: first result line valid at edge %0d, %0d cycles after its last return at edge %0d; a drain that waits for the stream's beats to retire shows it at edge %0d or later",
                       describe_job(job), result_shown_edge, result_shown_edge - job_last_return[job],
                       job_last_return[job], earliest));
    endfunction

    function void first_result(int job);
      check_job_may_run(job, "result line");
      check_drain_start(job);
      if (job_next[job] != job_lines[job])
        fail($sformatf("%s writes results after requesting %0d of its %0d lines", describe_job(job), job_next[job], job_lines[job]));
      for (int t = 0; t < TAGS; t++) begin
        if (entry_job[t] == job) begin
          case (entry_state[t])
            ISSUED, MARKED:
              fail($sformatf("%s writes results while line 0x%09h (tag %0d) is not returned", describe_job(job), entry_line[t], t));
            REISSUE:
              fail($sformatf("%s writes results while line 0x%09h (tag %0d), hit by a snoop, is not requested again",
                             describe_job(job), entry_line[t], t));
            QUERIED: begin
              foreach (snoops[i])
                if (snoops[i].id == entry_query[t])
                  snoops[i].expect_hit = EXPECT_MISS;
              entry_state[t] = FREE;
            end
            RETURNED, MAYBE:
              entry_state[t] = FREE;
            default: ;
          endcase
        end
      end
      if (job_state[job] == JOB_WAITING)
        activate(job);
      stream_results(job_stream_desc[job], draining_lines);
      draining_job = job;
    endfunction

    function void handle_result(logic [39:0] address, logic [511:0] data);
      int          job;
      int unsigned n;
      data_t       expected;
      job = draining_job;
      if (job < 0) begin
        foreach (jobs_active[i])
          if (job < 0 && result_address(job_stream_desc[jobs_active[i]], 0) == address)
            job = jobs_active[i];
        if (job < 0) begin
          foreach (jobs_stopped[i])
            if (result_address(job_stream_desc[jobs_stopped[i]], 0) == address)
              fail($sformatf("result line at 0x%010h of %s, which was %s", address, describe_job(jobs_stopped[i]),
                             job_state[jobs_stopped[i]] == JOB_ABORTED ? "stopped by a core reset" : "never started"));
          if (address == 0)
            fail("result line written to address 0, which no started stream uses");
          fail($sformatf("result line at 0x%010h, which is not the next result line of any stream", address));
          return;
        end
        first_result(job);
      end

      n = job_results[job];
      if (address != result_address(job_stream_desc[job], n))
        fail($sformatf("%s: result line %0d at 0x%010h, expected 0x%010h (drains must not interleave)",
                       describe_job(job), n, address, result_address(job_stream_desc[job], n)));
      expected = draining_lines[n];
      if (data !== expected) begin
        for (int s = 0; s < 8; s++)
          if (data[64*s +: 64] !== expected[64*s +: 64])
            $display("  slot %0d (bucket %0d): expected 0x%016h, seen 0x%016h", s,
                     (int'(job_stream_desc[job].bucket_base) + 8 * n + s) % 128, expected[64*s +: 64], data[64*s +: 64]);
        fail($sformatf("%s: result line %0d at 0x%010h differs from the reference model (op %0d, format %b)",
                       describe_job(job), n, address, job_stream_desc[job].op, job_stream_desc[job].format));
      end
      results_accepted++;
      job_results[job]++;
      if (job_results[job] == result_count(job_stream_desc[job])) begin
        job_state[job]      = JOB_DONE;
        draining_job        = -1;
        remove_active(job);
      end
    endfunction

    // ----------------------------------------------------------------------
    // Sampled edge
    // ----------------------------------------------------------------------

    function void sample_edge();
      // Stability while stalled
      if (request_stall)
        assert (core.req_valid === 1'b1 && core.req_addr === stall_address && core.req_tag === stall_tag)
          else fail($sformatf("request changed while stalled (was tag %0d at 0x%010h, now valid %b tag %0d at 0x%010h)",
                              stall_tag, stall_address, core.req_valid, core.req_tag, core.req_addr));
      request_stall = core.req_valid && !core.req_ready;
      stall_address = core.req_addr;
      stall_tag     = core.req_tag;
      if (result_stall)
        assert (core.res_valid === 1'b1 && core.res_addr === stall_result_address && core.res_data === stall_result_data)
          else fail($sformatf("result line changed while stalled (was 0x%010h, now valid %b at 0x%010h)",
                              stall_result_address, core.res_valid, core.res_addr));
      result_stall         = core.res_valid && !core.res_ready;
      stall_result_address = core.res_addr;
      stall_result_data    = core.res_data;

      // Credits
      if (core.ret_credit === 1'b1) begin
        credits++;
        credits_received++;
        assert (credits <= CREDITS)
          else fail($sformatf("credit pulse leaves the slice with %0d credits, more than %0d outstanding", credits, CREDITS));
      end

      // Request handshake
      if (core.req_valid === 1'b1 && core.req_ready) begin
        handle_request(core.req_tag, core.req_addr);
        if (ready_mode == READY_SPACED) begin
          spaced_next       = cycle + request_spacing;
          planned_handshake = -1;
        end
      end

      // Return sampled at this edge
      if (core.ret_valid) begin
        entry_returned[core.ret_tag] = cycle;
        job_last_return[entry_job[core.ret_tag]] = cycle;
        if (entry_state[core.ret_tag] == MARKED) begin
          set_reissue(core.ret_tag);
          dropped_on_arrival++;
        end
        else
          entry_state[core.ret_tag] = RETURNED;
      end

      // Compare of the snoop sampled at the previous edge
      for (int i = snoops.size() - 1; i >= 0; i--)
        if (snoops[i].sampled == cycle - 1)
          classify(i);

      // Response three edges after the snoop
      if (snoops.size() > 0 && snoops[0].sampled == cycle - 3) begin
        assert (core.snp_resp_valid === 1'b1)
          else fail($sformatf("no snoop response 3 cycles after the snoop of line 0x%09h at edge %0d", snoops[0].line, snoops[0].sampled));
        resolve(snoops.pop_front(), core.snp_resp_hit);
      end
      else
        assert (core.snp_resp_valid === 1'b0)
          else fail("snoop response without a snoop 3 cycles earlier");

      // Result line, with the edge at which it was first valid
      if (core.res_valid === 1'b1 && !result_shown) begin
        result_shown      = 1'b1;
        result_shown_edge = cycle;
      end
      if (core.res_valid === 1'b1 && core.res_ready) begin
        handle_result(core.res_addr, core.res_data);
        result_shown = 1'b0;
      end
    endfunction

    // ----------------------------------------------------------------------
    // Drives for the next edge
    // ----------------------------------------------------------------------

    function void plan_spaced(line_t line);
      int     earliest;
      longint handshake;
      earliest = 0;
      foreach (plans[i])
        if (plans[i].line == line && !plans[i].from_return && plans[i].offset < earliest)
          earliest = plans[i].offset;
      handshake = cycle + 1 - earliest;
      for (int i = plans.size() - 1; i >= 0; i--) begin
        if (plans[i].line == line) begin
          if (plans[i].from_return) begin
            planned_return[line] = handshake + latency_min;
            schedule_snoop(handshake + latency_min + plans[i].offset, line);
          end
          else
            schedule_snoop(handshake + plans[i].offset, line);
          plans.delete(i);
        end
      end
      planned_handshake = handshake;
    endfunction

    function bit decide_ready();
      case (ready_mode)
        READY_ALWAYS:  return 1'b1;
        READY_PERCENT: return random_percent(ready_percent);
        READY_HOLD:    return 1'b0;
        default: begin
          if (planned_handshake < 0 && core.req_valid === 1'b1 && !core.req_ready && cycle >= spaced_next)
            plan_spaced(core.req_addr[39:6]);
          return planned_handshake == cycle + 1;
        end
      endcase
    endfunction

    function void decide_return();
      int     pick;
      longint best;
      pick = -1;
      best = 0;
      core.ret_valid <= 1'b0;
      for (int t = 0; t < TAGS; t++)
        if ((entry_state[t] == ISSUED || entry_state[t] == MARKED) && entry_exact[t] == cycle + 1)
          pick = t;
      if (pick >= 0) begin
        if (credits == 0)
          fail($sformatf("bench: no credit for the return of tag %0d planned at edge %0d", pick, cycle + 1));
      end
      else begin
        if (hold_returns || credits == 0 || random_percent(return_gap_percent))
          return;
        for (int t = 0; t < TAGS; t++)
          if ((entry_state[t] == ISSUED || entry_state[t] == MARKED) && entry_exact[t] < 0 && entry_due[t] <= cycle + 1)
            if (pick < 0 || entry_due[t] < best) begin
              pick = t;
              best = entry_due[t];
            end
        if (pick < 0)
          return;
      end
      credits--;
      returns_sent++;
      core.ret_valid <= 1'b1;
      core.ret_tag   <= 5'(pick);
      core.ret_data  <= memory_line(entry_line[pick]);
    endfunction

    function void send_snoop(line_t line, bit record);
      snoop_t snoop;
      core.snp_valid <= 1'b1;
      core.snp_addr  <= {line, 6'(random_below(64))};
      if (record) begin
        snoop.id         = snoop_id;
        snoop.sampled       = cycle + 1;
        snoop.line       = line;
        snoop.expect_hit = EXPECT_MISS;
        snoop.sure       = 1'b0;
        snoop.reissued   = 1'b0;
        snoop_id++;
        snoops_sent++;
        snoops.push_back(snoop);
      end
    endfunction

    function void decide_snoop();
      core.snp_valid <= 1'b0;
      if (snoop_schedule.exists(cycle + 1)) begin
        send_snoop(snoop_schedule[cycle + 1], 1'b1);
        snoop_schedule.delete(cycle + 1);
      end
      else if (random_percent(random_snoop_percent)) begin
        int tag;
        tag = int'(random_below(TAGS));
        if (random_percent(inflight_snoop_percent) && entry_state[tag] != FREE)
          send_snoop(entry_line[tag], 1'b1);
        else
          send_snoop({8'hf0, 26'(random64())}, 1'b1);
      end
    endfunction

    function void decide_result_ready();
      case (result_mode)
        READY_ALWAYS:  core.res_ready <= 1'b1;
        READY_PERCENT: core.res_ready <= random_percent(result_percent);
        default:       core.res_ready <= 1'b0;
      endcase
    endfunction

    function void drive_idle();
      core.req_ready <= 1'b0;
      core.ret_valid <= 1'b0;
      core.snp_valid <= 1'b0;
      core.res_ready <= 1'b0;
    endfunction

    // ----------------------------------------------------------------------
    // Clock edge
    // ----------------------------------------------------------------------

    function void step();
      if (failed)
        return;
      cycle = cycle + 1;
      if (core.rst_core_n !== 1'b1) begin
        if (!reset_seen || high_edges > 0)
          low_edges = 0;
        low_edges++;
        high_edges = 0;
        reset_seen = 1'b1;
        live       = 1'b0;
        if (low_edges == 1)
          abort_jobs();
        if (low_edges >= 2)
          check_outputs_idle("core reset");
        forget();
        drive_idle();
      end
      else if (!reset_seen)
        drive_idle();
      else begin
        high_edges++;
        if (high_edges <= 3)
          check_outputs_idle($sformatf("edge E%0d after core reset", high_edges));
        if (high_edges >= 3) begin
          live = 1'b1;
          sample_edge();
        end
        if (high_edges == 1) begin
          drive_idle();
          // A snoop at E2 is ignored, and one at E3 is answered
          send_snoop({8'hf1, 26'(random64())}, 1'b0);
          schedule_snoop(cycle + 2, {8'hf2, 26'(random64())});
        end
        else begin
          core.req_ready <= decide_ready();
          decide_return();
          decide_snoop();
          decide_result_ready();
        end
      end
    endfunction

    task run();
      forever begin
        @(posedge core.clk_core);
        step();
      end
    endtask

  endclass

endpackage
