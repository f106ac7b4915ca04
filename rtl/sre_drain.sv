// ----------------------------------------------------------------------
// sre_drain.sv    Bucket init, drain ordering and partition merge
// ----------------------------------------------------------------------

module sre_drain
  import sre_pkg::*;
(
  input  logic                        clk_core,
  input  logic                        rst_n,

  // Requests from the address generator
  input  logic [STREAMS-1:0]          init_request,
  output logic [STREAMS-1:0]          init_done,
  input  logic [STREAMS-1:0]          drain_request,
  output logic [STREAMS-1:0]          drain_done,
  input  logic [STREAMS*2-1:0]        stream_op,
  input  logic [STREAMS*4-1:0]        stream_format,
  input  logic [STREAMS*BUCKET_W-1:0] stream_base,
  input  logic [STREAMS*ADDR_W-1:0]   stream_result,

  // Commands to dispatch
  output logic                        command_valid,
  output logic                        command_init,
  output logic [BUCKET_W-1:0]         command_bucket,
  output logic [1:0]                  command_op,
  output logic [3:0]                  command_format,
  input  logic                        element_dispatched,

  // Partition results
  input  logic [PARTS-1:0]            drn_result_valid,
  input  logic [PARTS*ACC_W-1:0]      drn_result,
  input  logic [PARTS-1:0]            drn_retired,

  // Result write port
  output logic                        res_valid,
  output logic [ADDR_W-1:0]           res_addr,
  output logic [8*ACC_W-1:0]          res_data,
  input  logic                        res_ready
);

  localparam int COUNT_W = 8;
  localparam int SLOTS   = 1 << SLOT_W;

  typedef enum logic [1:0] {
    IDLE   = 2'd0,
    INIT   = 2'd1,
    DRAIN  = 2'd2
  } job_state_t;

  // Half-way result of a combine, in 16-bit chunks. For an add, pick_a
  // holds each chunk's sum with a carry in and pick_b the sum without, with
  // both carry outs. For max and min they hold the operands a and b, with
  // the chunk compares.
  localparam int CHUNK  = 16;
  localparam int CHUNKS = ACC_W / CHUNK;

  typedef struct packed {
    logic [ACC_W-1:0]  pick_a;
    logic [ACC_W-1:0]  pick_b;
    logic [CHUNKS-1:0] carry_plain;
    logic [CHUNKS-1:0] carry_plus;
    logic [CHUNKS-1:0] below;
    logic [CHUNKS-1:0] equal;
  } partial_t;

  job_state_t                 state;
  logic [1:0]                 job_stream;
  logic [1:0]                 job_op;
  logic                       job_signed;
  logic [2:0]                 job_keys;
  logic [BUCKET_W-1:0]        job_base;
  logic [BUCKET_W-1:0]        issue_index;
  logic                       issue_finished;
  logic [BUCKET_W-1:0]        last_index;
  logic [4:0]                 issue_line;
  logic [4:0]                 lines_accepted;
  logic [4:0]                 lines_total;
  logic                       read_allowed;
  logic                       issue_now;

  logic [COUNT_W-1:0]         dispatched;
  logic [COUNT_W-1:0]         dispatched_next;
  logic [COUNT_W-1:0]         retired       [PARTS];
  logic [COUNT_W-1:0]         snapshot      [STREAMS];
  logic [COUNT_W-1:0]         retire_margin [STREAMS][PARTS];
  logic [PARTS-1:0]           ordered       [STREAMS];
  logic [STREAMS-1:0]         drain_seen;
  logic [STREAMS-1:0]         drain_rise;
  logic [STREAMS-1:0]         drain_ready;
  logic [STREAMS-1:0]         served;
  logic [STREAMS-1:0]         wanted;
  logic [1:0]                 choice;
  logic                       choice_found;
  logic [1:0]                 last_choice;

  logic [PARTS-1:0]           retired_in;
  logic                       result_in_valid;
  logic [ACC_W-1:0]           result_in     [PARTS];
  logic [2:0]                 stage_valid;
  partial_t                   pair_partial  [2];
  logic [ACC_W-1:0]           pair          [2];
  partial_t                   merged_partial;
  logic                       merged_valid;
  logic [ACC_W-1:0]           merged;

  logic [BUCKET_W-1:0]        receive_index;
  logic                       line_complete;
  logic [ACC_W-1:0]           assembly      [SLOTS];
  logic                       assembly_full;
  logic [LINE_W-1:0]          assembly_line;
  logic [LINE_W-1:0]          following_line;
  logic [LINE_W/2:0]          following_low;
  logic [LINE_W/2-1:0]        following_high;
  logic                       move;
  logic                       accept;
  logic                       accept_delayed;
  logic                       last_line;

  // ----------------------------------------------------------------------
  // Drain ordering
  // ----------------------------------------------------------------------

  // Every partition receives every element beat and every init command,
  // so one dispatched count serves all four retired counts.
  assign dispatched_next = dispatched
                         + COUNT_W'(element_dispatched)
                         + COUNT_W'(command_valid && command_init);

  assign drain_rise = drain_request & ~drain_seen;

  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      for (int p = 0; p < PARTS; p++) begin
        retire_margin[s][p] = retired[p] - snapshot[s];
      end
    end
  end

  // A partition is marked as caught up once its signed margin reaches zero.
  // The mark is sticky, because the counters may wrap while the stream waits
  // for another stream's drain.
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      dispatched <= '0;
      drain_seen <= '0;
      for (int p = 0; p < PARTS; p++) begin
        retired[p] <= '0;
      end
      for (int s = 0; s < STREAMS; s++) begin
        ordered[s] <= '0;
      end
    end else begin
      dispatched <= dispatched_next;
      drain_seen <= drain_request;
      for (int p = 0; p < PARTS; p++) begin
        retired[p] <= retired[p] + COUNT_W'(retired_in[p]);
      end
      for (int s = 0; s < STREAMS; s++) begin
        for (int p = 0; p < PARTS; p++) begin
          ordered[s][p] <= drain_seen[s] && drain_request[s] &&
                           (ordered[s][p] || !retire_margin[s][p][COUNT_W-1]);
        end
      end
    end
  end

  always_ff @(posedge clk_core) begin
    for (int s = 0; s < STREAMS; s++) begin
      if (drain_rise[s])
        snapshot[s] <= dispatched_next;
    end
  end

  // ----------------------------------------------------------------------
  // Job selection
  // ----------------------------------------------------------------------

  // A request stays high for one cycle after its done pulse, so the stream
  // that was just served is masked for that cycle.
  assign served = init_done | drain_done;

  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      drain_ready[s] = drain_request[s] && (ordered[s] == '1);
    end
  end

  assign wanted = (init_request | drain_ready) & ~served;

  always_comb begin
    choice       = last_choice;
    choice_found = 1'b0;
    for (int k = STREAMS; k >= 1; k--) begin
      if (wanted[2'(last_choice + 2'(k))]) begin
        choice       = 2'(last_choice + 2'(k));
        choice_found = 1'b1;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Command issue
  // ----------------------------------------------------------------------

  // Read index i goes to line i / 8 and slot i mod 8. Reads of a line start
  // only while at most one older line is unaccepted, so the assembly line
  // and the output register, a two-entry queue, can always absorb every
  // result in flight.
  assign issue_line   = {1'b0, issue_index[BUCKET_W-1:3]};
  assign read_allowed = (issue_line - lines_accepted) < 5'd2;
  assign issue_now    = !issue_finished && ((state == INIT) || (state == DRAIN && read_allowed));

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      state          <= IDLE;
      last_choice    <= 2'(STREAMS - 1);
      issue_finished <= 1'b0;
      init_done      <= '0;
      command_valid  <= 1'b0;
    end else begin
      init_done     <= '0;
      command_valid <= issue_now;

      unique case (state)
        IDLE: begin
          if (choice_found) begin
            state          <= init_request[choice] ? INIT : DRAIN;
            last_choice    <= choice;
            issue_finished <= 1'b0;
          end
        end
        INIT: begin
          if (issue_index == last_index) begin
            state                 <= IDLE;
            issue_finished        <= 1'b1;
            init_done[job_stream] <= 1'b1;
          end
        end
        DRAIN: begin
          if (issue_now && issue_index == last_index)
            issue_finished <= 1'b1;
          if (accept_delayed && last_line)
            state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      job_stream  <= '0;
      job_op      <= '0;
      job_signed  <= 1'b0;
      job_keys    <= '0;
      job_base    <= '0;
      last_index  <= '0;
      lines_total <= '0;
      issue_index <= '0;
    end else if (state == IDLE && choice_found) begin
      job_stream  <= choice;
      job_op      <= stream_op[choice*2 +: 2];
      job_signed  <= stream_format[choice*4 + 3];
      job_keys    <= stream_format[choice*4 +: 3];
      job_base    <= stream_base[choice*BUCKET_W +: BUCKET_W];
      last_index  <= BUCKET_W'((8'd1 << stream_format[choice*4 +: 3]) - 8'd1);
      lines_total <= (stream_format[choice*4 +: 3] < 3'd3) ? 5'd1 : 5'(8'd1 << (stream_format[choice*4 +: 3] - 3'd3));
      issue_index <= '0;
    end else if (issue_now) begin
      issue_index <= issue_index + 1'b1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      command_init   <= 1'b0;
      command_bucket <= '0;
      command_op     <= '0;
      command_format <= '0;
    end else if (issue_now) begin
      command_init   <= (state == INIT);
      command_bucket <= job_base + issue_index;
      command_op     <= job_op;
      command_format <= {job_signed, job_keys};
    end
  end

  // ----------------------------------------------------------------------
  // Partition merge
  // ----------------------------------------------------------------------

  // Each combine takes two stages, chunk sums and compares first, then the
  // carry select and the max or min select. A whole 64-bit add or compare
  // with its select does not fit one cycle. The sum with carry in is one
  // adder with a forced low carry, so that synthesis does not chain it
  // behind the plain sum.
  function automatic partial_t combine_first(input logic [1:0]       op,
                                             input logic             signed_values,
                                             input logic [ACC_W-1:0] a,
                                             input logic [ACC_W-1:0] b);
    partial_t           result;
    logic [CHUNK:0]     plain;
    logic [CHUNK+1:0]   plus;
    logic [CHUNK-1:0]   a_chunk;
    logic [CHUNK-1:0]   b_chunk;
    for (int k = 0; k < CHUNKS; k++) begin
      a_chunk = a[k*CHUNK +: CHUNK];
      b_chunk = b[k*CHUNK +: CHUNK];
      plain   = {1'b0, a_chunk} + {1'b0, b_chunk};
      plus    = {1'b0, a_chunk, 1'b1} + {1'b0, b_chunk, 1'b1};
      if (k == CHUNKS - 1) begin
        a_chunk[CHUNK-1] = a_chunk[CHUNK-1] ^ signed_values;
        b_chunk[CHUNK-1] = b_chunk[CHUNK-1] ^ signed_values;
      end
      result.carry_plain[k] = plain[CHUNK];
      result.carry_plus[k]  = plus[CHUNK+1];
      result.below[k]       = a_chunk < b_chunk;
      result.equal[k]       = a_chunk == b_chunk;
      if (op == OP_MAX || op == OP_MIN) begin
        result.pick_a[k*CHUNK +: CHUNK] = a[k*CHUNK +: CHUNK];
        result.pick_b[k*CHUNK +: CHUNK] = b[k*CHUNK +: CHUNK];
      end else begin
        result.pick_a[k*CHUNK +: CHUNK] = plus[CHUNK:1];
        result.pick_b[k*CHUNK +: CHUNK] = plain[CHUNK-1:0];
      end
    end
    return result;
  endfunction

  function automatic logic [ACC_W-1:0] combine_second(input logic [1:0] op,
                                                      input partial_t   partial);
    logic [ACC_W-1:0]   sum;
    logic               carry;
    logic               a_below;
    carry   = 1'b0;
    a_below = 1'b0;
    for (int k = 0; k < CHUNKS; k++) begin
      sum[k*CHUNK +: CHUNK] = carry ? partial.pick_a[k*CHUNK +: CHUNK] : partial.pick_b[k*CHUNK +: CHUNK];
      carry                 = carry ? partial.carry_plus[k] : partial.carry_plain[k];
      a_below               = partial.below[k] || (partial.equal[k] && a_below);
    end
    case (op)
      OP_MAX:  return a_below ? partial.pick_b : partial.pick_a;
      OP_MIN:  return a_below ? partial.pick_a : partial.pick_b;
      default: return sum;
    endcase
  endfunction

  // Port registers, then four stages of the two-level tree
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      retired_in      <= '0;
      result_in_valid <= 1'b0;
      stage_valid     <= '0;
      merged_valid    <= 1'b0;
    end else begin
      retired_in      <= drn_retired;
      result_in_valid <= &drn_result_valid;
      stage_valid     <= {stage_valid[1:0], result_in_valid};
      merged_valid    <= stage_valid[2];
    end
  end

  always_ff @(posedge clk_core) begin
    for (int p = 0; p < PARTS; p++) begin
      result_in[p] <= drn_result[p*ACC_W +: ACC_W];
    end
    pair_partial[0] <= combine_first(job_op, job_signed, result_in[0], result_in[1]);
    pair_partial[1] <= combine_first(job_op, job_signed, result_in[2], result_in[3]);
    pair[0]         <= combine_second(job_op, pair_partial[0]);
    pair[1]         <= combine_second(job_op, pair_partial[1]);
    merged_partial  <= combine_first(job_op, job_signed, pair[0], pair[1]);
    merged          <= combine_second(job_op, merged_partial);
  end

  // ----------------------------------------------------------------------
  // Line assembly and result port
  // ----------------------------------------------------------------------

  // The output register takes a line only while it is empty, so res_ready
  // reaches res_valid and one delay flop but none of the 552 port flops.
  // The line count, the done pulse and the end of the job follow one cycle
  // after the acceptance, and a line waiting behind an accepted one goes
  // out one cycle later.
  assign line_complete = merged_valid && ((receive_index[2:0] == 3'd7) || (receive_index == last_index));
  assign accept        = res_valid && res_ready;
  assign move          = assembly_full && !res_valid;
  assign last_line     = (lines_accepted == lines_total - 5'd1);

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      assembly_full  <= 1'b0;
      res_valid      <= 1'b0;
      accept_delayed <= 1'b0;
      drain_done     <= '0;
    end else begin
      accept_delayed <= accept;
      drain_done     <= '0;

      if (line_complete)
        assembly_full <= 1'b1;
      else if (move)
        assembly_full <= 1'b0;

      if (move)
        res_valid <= 1'b1;
      else if (accept)
        res_valid <= 1'b0;

      if (accept_delayed && last_line)
        drain_done[job_stream] <= 1'b1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n || state == IDLE) begin
      receive_index  <= '0;
      lines_accepted <= '0;
    end else begin
      if (merged_valid)
        receive_index <= receive_index + 1'b1;
      if (accept_delayed)
        lines_accepted <= lines_accepted + 5'd1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (state == IDLE) begin
      assembly_line <= stream_result[choice*ADDR_W + 6 +: LINE_W];
    end else if (move) begin
      assembly_line <= following_line;
    end
  end

  // Lines move at most every eighth cycle, so the increment is registered
  // ahead in two halves and kept off the move path.
  always_ff @(posedge clk_core) begin
    following_low  <= {1'b0, assembly_line[LINE_W/2-1:0]} + 1'b1;
    following_high <= assembly_line[LINE_W-1:LINE_W/2] + 1'b1;
  end

  assign following_line[LINE_W/2-1:0]      = following_low[LINE_W/2-1:0];
  assign following_line[LINE_W-1:LINE_W/2] = following_low[LINE_W/2] ? following_high : assembly_line[LINE_W-1:LINE_W/2];

  // Slots that the stream's range does not reach stay zero. Only a
  // one-line drain has such slots, so clearing between jobs is enough.
  always_ff @(posedge clk_core) begin
    for (int k = 0; k < SLOTS; k++) begin
      if (merged_valid && receive_index[2:0] == 3'(k))
        assembly[k] <= merged;
      else if (state == IDLE)
        assembly[k] <= '0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (move) begin
      res_addr <= {assembly_line, 6'b0};
      for (int k = 0; k < SLOTS; k++) begin
        res_data[k*ACC_W +: ACC_W] <= assembly[k];
      end
    end
  end

endmodule
