// ----------------------------------------------------------------------
// sre_agen.sv    Stream lifecycle and affine line address generator
// ----------------------------------------------------------------------

module sre_agen
  import sre_pkg::*;
(
  input  logic                                   clk_core,
  input  logic                                   rst_n,

  // Start crossing
  input  logic [STREAMS-1:0]                     start_request_sync,
  input  logic                                   fabric_reset_sync,
  input  logic [STREAMS*$bits(descriptor_t)-1:0] descriptor,
  output logic [STREAMS-1:0]                     start_acknowledge_core,
  output logic [STREAMS-1:0]                     busy,
  output logic [STREAMS-1:0]                     done_toggle,
  output logic                                   any_busy,
  input  logic                                   mbist_busy,

  // Init and drain
  output logic [STREAMS-1:0]                     init_request,
  input  logic [STREAMS-1:0]                     init_done,
  output logic [STREAMS-1:0]                     drain_request,
  input  logic [STREAMS-1:0]                     drain_done,

  // Line requests to the tracker
  output logic                                   line_valid,
  output logic [LINE_W-1:0]                      line_address,
  output logic [1:0]                             line_stream,
  input  logic                                   line_ready,

  // Commits from dispatch
  input  logic                                   commit_valid,
  input  logic [1:0]                             commit_stream,

  // Active descriptor fields
  output logic [STREAMS*2-1:0]                   stream_op,
  output logic [STREAMS*4-1:0]                   stream_format,
  output logic [STREAMS*BUCKET_W-1:0]            stream_base,
  output logic [STREAMS*ELEMS-1:0]               stream_mask,
  output logic [STREAMS*ADDR_W-1:0]              stream_result
);

  localparam int DESC_W   = $bits(descriptor_t);
  localparam int FLIGHT_W = 6;

  typedef enum logic [2:0] {
    IDLE   = 3'd0,
    WAIT   = 3'd1,
    INIT   = 3'd2,
    FETCH  = 3'd3,
    COMMIT = 3'd4,
    DRAIN  = 3'd5
  } stream_state_t;

  stream_state_t         state        [STREAMS];
  logic [2:0]            wait_count   [STREAMS];
  logic [STREAMS-1:0]    armed;
  logic [STREAMS-1:0]    staged_valid;
  logic [STREAMS-1:0]    settled;
  logic [BUCKET_W-1:0]   staged_base  [STREAMS];
  logic [2:0]            staged_keys  [STREAMS];
  descriptor_t           offered      [STREAMS];
  descriptor_t           active       [STREAMS];
  logic [ADDR_W-1:0]     address      [STREAMS];
  logic [ADDR_W-1:0]     row_address  [STREAMS];
  logic [ADDR_W-1:0]     next_column  [STREAMS];
  logic [ADDR_W-1:0]     next_row     [STREAMS];
  logic [15:0]           inner_left   [STREAMS];
  logic [15:0]           outer_left   [STREAMS];
  logic [STREAMS-1:0]    row_end;
  logic [STREAMS-1:0]    last_line;
  logic [STREAMS-1:0]    empty;
  logic [FLIGHT_W-1:0]   in_flight    [STREAMS];
  logic [STREAMS-1:0]    overlap;
  logic [STREAMS-1:0]    overlap_held;
  logic                  accepted_last;
  logic [STREAMS-1:0]    eligible;
  logic [STREAMS-1:0]    accept;
  logic [STREAMS-1:0]    cancel;
  logic [STREAMS-1:0]    fetching;
  logic [STREAMS-1:0]    grant;
  logic [STREAMS-1:0]    issued;
  logic [STREAMS-1:0]    committed;
  logic [1:0]            grant_index;
  logic [1:0]            last_grant;
  logic                  issue;

  // ----------------------------------------------------------------------
  // Descriptor fields
  // ----------------------------------------------------------------------

  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      offered[s] = descriptor[s*DESC_W +: DESC_W];
    end
  end

  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      stream_op[s*2 +: 2]                 = active[s].op;
      stream_format[s*4 +: 4]             = active[s].format;
      stream_base[s*BUCKET_W +: BUCKET_W] = active[s].bucket_base;
      stream_mask[s*ELEMS +: ELEMS]       = active[s].mask;
      stream_result[s*ADDR_W +: ADDR_W]   = active[s].result;
    end
  end

  // ----------------------------------------------------------------------
  // Start acceptance
  // ----------------------------------------------------------------------

  // Bucket range of a requested start, staged so that the overlap check
  // reads core flops only. The descriptor is stable while the request is
  // high, and a fabric reset that clears it cancels the start below.
  always_ff @(posedge clk_core) begin
    for (int s = 0; s < STREAMS; s++) begin
      if (start_request_sync[s]) begin
        staged_base[s] <= offered[s].bucket_base;
        staged_keys[s] <= offered[s].format[2:0];
      end
    end
  end

  // Circular ranges [base, base + 2^K) modulo 128
  function automatic logic ranges_overlap(input logic [BUCKET_W-1:0] base_a,
                                          input logic [2:0]          keys_a,
                                          input logic [BUCKET_W-1:0] base_b,
                                          input logic [2:0]          keys_b);
    logic [BUCKET_W-1:0] a_to_b;
    logic [BUCKET_W-1:0] b_to_a;
    logic [BUCKET_W:0]   size_a;
    logic [BUCKET_W:0]   size_b;
    a_to_b = base_b - base_a;
    b_to_a = base_a - base_b;
    size_a = 8'd1 << keys_a;
    size_b = 8'd1 << keys_b;
    return ({1'b0, a_to_b} < size_a) || ({1'b0, b_to_a} < size_b);
  endfunction

  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      overlap[s] = 1'b0;
      for (int t = 0; t < STREAMS; t++) begin
        if (t != s && busy[t] &&
            ranges_overlap(staged_base[s], staged_keys[s], active[t].bucket_base, active[t].format[2:0]))
          overlap[s] = 1'b1;
      end
    end
  end

  // The registered overlap misses a start taken in the previous cycle, so
  // starts are taken at most every other cycle. The request must also have
  // been high for three cycles, so that the staged range and the registered
  // result both belong to it.
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      overlap_held  <= '0;
      accepted_last <= 1'b0;
    end else begin
      overlap_held  <= overlap;
      accepted_last <= (accept != '0);
    end
  end

  assign eligible = armed & settled & start_request_sync & ~busy & ~overlap_held;

  // Lowest stream first
  always_comb begin
    accept = '0;
    if (!mbist_busy && !fabric_reset_sync && !accepted_last) begin
      for (int s = STREAMS - 1; s >= 0; s--) begin
        if (eligible[s])
          accept = STREAMS'(1) << s;
      end
    end
  end

  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      cancel[s] = (state[s] == WAIT) && (fabric_reset_sync || !start_request_sync[s]);
    end
  end

  // ----------------------------------------------------------------------
  // Stream state
  // ----------------------------------------------------------------------

  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      committed[s]     = commit_valid && (commit_stream == 2'(s));
      init_request[s]  = (state[s] == INIT);
      drain_request[s] = (state[s] == DRAIN);
      fetching[s]      = (state[s] == FETCH);
    end
  end

  assign any_busy = |(busy | (armed & start_request_sync));

  always_ff @(posedge clk_core) begin
    for (int s = 0; s < STREAMS; s++) begin
      if (!rst_n) begin
        state[s]                  <= IDLE;
        wait_count[s]             <= '0;
        busy[s]                   <= 1'b0;
        armed[s]                  <= 1'b0;
        staged_valid[s]           <= 1'b0;
        settled[s]                <= 1'b0;
        start_acknowledge_core[s] <= 1'b0;
        done_toggle[s]            <= 1'b0;
        in_flight[s]              <= '0;
      end else begin
        staged_valid[s] <= start_request_sync[s];
        settled[s]      <= staged_valid[s] && start_request_sync[s];

        if (!start_request_sync[s])
          armed[s] <= 1'b1;
        else if (accept[s])
          armed[s] <= 1'b0;

        if (!start_request_sync[s])
          start_acknowledge_core[s] <= 1'b0;
        else if (state[s] == WAIT && !cancel[s] && wait_count[s] == 3'(START_WAIT - 1))
          start_acknowledge_core[s] <= 1'b1;

        in_flight[s] <= in_flight[s] + FLIGHT_W'(issued[s]) - FLIGHT_W'(committed[s]);

        unique case (state[s])
          IDLE: begin
            if (accept[s]) begin
              state[s]      <= WAIT;
              busy[s]       <= 1'b1;
              wait_count[s] <= '0;
            end
          end
          WAIT: begin
            if (cancel[s]) begin
              state[s] <= IDLE;
              busy[s]  <= 1'b0;
            end else if (wait_count[s] == 3'(START_WAIT - 1)) begin
              state[s] <= INIT;
            end else begin
              wait_count[s] <= wait_count[s] + 3'd1;
            end
          end
          INIT: begin
            if (init_done[s])
              state[s] <= empty[s] ? COMMIT : FETCH;
          end
          FETCH: begin
            if (issued[s] && last_line[s])
              state[s] <= COMMIT;
          end
          COMMIT: begin
            if (in_flight[s] == '0)
              state[s] <= DRAIN;
          end
          DRAIN: begin
            if (drain_done[s]) begin
              state[s]       <= IDLE;
              busy[s]        <= 1'b0;
              done_toggle[s] <= ~done_toggle[s];
            end
          end
        endcase
      end
    end
  end

  // ----------------------------------------------------------------------
  // Descriptor copy and 2-D counters
  // ----------------------------------------------------------------------

  // Both candidate addresses come straight from flops, so the stream
  // select only gates the load and never sits in front of the add.
  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      next_column[s] = address[s] + ADDR_W'($signed(active[s].stride0));
      next_row[s]    = row_address[s] + ADDR_W'($signed(active[s].stride1));
      row_end[s]     = (inner_left[s] == '0);
      last_line[s]   = row_end[s] && (outer_left[s] == '0);
    end
  end

  // The copy takes the raw fabric flops, which are held stable while the
  // request is pending. A fabric reset that clears them during the copy is
  // seen within the wait and cancels the start.
  always_ff @(posedge clk_core) begin
    for (int s = 0; s < STREAMS; s++) begin
      if (accept[s])
        active[s] <= offered[s];

      // Bits 5:0 of the base are stored by the register unit and not used
      if (state[s] == WAIT) begin
        address[s]     <= {active[s].base[ADDR_W-1:6], 6'd0};
        row_address[s] <= {active[s].base[ADDR_W-1:6], 6'd0};
      end else if (issued[s]) begin
        if (row_end[s]) begin
          address[s]     <= next_row[s];
          row_address[s] <= next_row[s];
        end else begin
          address[s] <= next_column[s];
        end
      end
    end
  end

  always_ff @(posedge clk_core) begin
    for (int s = 0; s < STREAMS; s++) begin
      if (!rst_n) begin
        inner_left[s] <= '0;
        outer_left[s] <= '0;
        empty[s]      <= 1'b0;
      end else if (state[s] == WAIT) begin
        inner_left[s] <= active[s].count0 - 16'd1;
        outer_left[s] <= active[s].count1 - 16'd1;
        empty[s]      <= (active[s].count0 == '0) || (active[s].count1 == '0);
      end else if (issued[s] && row_end[s]) begin
        inner_left[s] <= active[s].count0 - 16'd1;
        outer_left[s] <= outer_left[s] - 16'd1;
      end else if (issued[s]) begin
        inner_left[s] <= inner_left[s] - 16'd1;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Round-robin issue
  // ----------------------------------------------------------------------

  always_comb begin
    grant       = '0;
    grant_index = last_grant;
    for (int k = STREAMS; k >= 1; k--) begin
      if (fetching[2'(last_grant + 2'(k))]) begin
        grant       = STREAMS'(1) << 2'(last_grant + 2'(k));
        grant_index = 2'(last_grant + 2'(k));
      end
    end
  end

  assign issue  = (!line_valid || line_ready) && (fetching != '0);
  assign issued = issue ? grant : '0;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      line_valid <= 1'b0;
      last_grant <= 2'(STREAMS - 1);
    end else if (issue) begin
      line_valid <= 1'b1;
      last_grant <= grant_index;
    end else if (line_ready) begin
      line_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      line_stream <= '0;
    end else if (issue) begin
      line_stream <= grant_index;
    end
  end

  always_ff @(posedge clk_core) begin
    if (issue)
      line_address <= address[grant_index][ADDR_W-1:ADDR_W-LINE_W];
  end

endmodule
