// ----------------------------------------------------------------------
// sre_tracker.sv    In-flight line tracker with request and snoop ports
// ----------------------------------------------------------------------

module sre_tracker
  import sre_pkg::*;
(
  input  logic                clk_core,
  input  logic                rst_n,

  // Address generator
  input  logic                line_valid,
  input  logic [LINE_W-1:0]   line_address,
  input  logic [1:0]          line_stream,
  output logic                line_ready,

  // Request port
  output logic                req_valid,
  output logic [ADDR_W-1:0]   req_addr,
  output logic [TAG_W-1:0]    req_tag,
  input  logic                req_ready,

  // Snoop port
  input  logic                snp_valid,
  input  logic [ADDR_W-1:6]   snp_addr,
  output logic                snp_resp_valid,
  output logic                snp_resp_hit,

  // Return buffer
  input  logic                arrival_valid,
  input  logic [TAG_W-1:0]    arrival_tag,
  output logic                arrival_drop,
  output logic [1:0]          arrival_stream,
  output logic [TAGS-1:0]     snoop_drop,

  // Dispatch
  input  logic                commit_valid,
  input  logic [TAG_W-1:0]    commit_tag
);

  // ----------------------------------------------------------------------
  // Entry table
  // ----------------------------------------------------------------------

  typedef enum logic [1:0] {
    FREE     = 2'd0,
    ISSUED   = 2'd1,
    RETURNED = 2'd2,
    REISSUE  = 2'd3
  } entry_state_t;

  entry_state_t      entry_state  [TAGS];
  logic [TAGS-1:0]   entry_marked;
  logic [LINE_W-1:0] entry_line   [TAGS];
  logic [1:0]        entry_stream [TAGS];

  entry_state_t      state_next   [TAGS];
  logic [TAGS-1:0]   marked_next;

  logic [TAGS-1:0]   is_free;
  logic [TAGS-1:0]   is_issued;
  logic [TAGS-1:0]   is_returned;
  logic [TAGS-1:0]   is_reissue;

  // Handshake of the last edge
  logic              launch_valid;
  logic [TAGS-1:0]   launch_held;
  logic [TAGS-1:0]   launched;

  always_comb begin
    for (int t = 0; t < TAGS; t++) begin
      is_free[t]     = entry_state[t] == FREE;
      is_issued[t]   = entry_state[t] == ISSUED;
      is_returned[t] = entry_state[t] == RETURNED;
      is_reissue[t]  = entry_state[t] == REISSUE;
    end
  end

  // ----------------------------------------------------------------------
  // New line queue
  // ----------------------------------------------------------------------

  // New lines wait here without a tag, so the address generator sees a
  // registered ready and req_ready never reaches its counters.
  localparam int QUEUE_DEPTH = 2;

  logic [LINE_W-1:0] queue_line   [QUEUE_DEPTH];
  logic [1:0]        queue_stream [QUEUE_DEPTH];
  logic [1:0]        queue_count;
  logic              queue_write;
  logic              queue_read;
  logic              queue_push;
  logic              offered_valid;
  logic [LINE_W-1:0] offered_line;
  logic [1:0]        offered_stream;
  logic              new_take;

  assign line_ready = queue_count != 2'(QUEUE_DEPTH);
  assign queue_push = line_valid & line_ready;

  always_ff @(posedge clk_core) begin
    if (queue_push) begin
      queue_line[queue_write]   <= line_address;
      queue_stream[queue_write] <= line_stream;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      queue_count <= '0;
      queue_write <= 1'b0;
      queue_read  <= 1'b0;
    end else begin
      queue_count <= queue_count + 2'(queue_push) - 2'(new_take);
      queue_write <= queue_write ^ queue_push;
      queue_read  <= queue_read ^ new_take;
    end
  end

  assign offered_valid  = queue_count != '0;
  assign offered_line   = queue_line[queue_read];
  assign offered_stream = queue_stream[queue_read];

  // ----------------------------------------------------------------------
  // Request register
  // ----------------------------------------------------------------------

  logic              request_load;
  logic [LINE_W-1:0] request_line;
  logic [TAGS-1:0]   request_held;
  logic              reissue_renew;
  logic              free_renew;

  // Candidates picked one cycle ahead
  logic              reissue_ready;
  logic [TAGS-1:0]   reissue_held;
  logic              free_ready;
  logic [TAGS-1:0]   free_held;
  logic [TAGS-1:0]   reissue_waiting;
  logic [TAGS-1:0]   free_waiting;
  logic [LINE_W-1:0] reissue_line;

  // Everything that req_ready selects is prepared from registers and kept
  // as a net, so that synthesis applies req_ready in the last gate before
  // each flop instead of folding it into the picks and the line mux.
  (* keep *) logic              next_valid;
  (* keep *) logic [TAG_W-1:0]  next_tag;
  (* keep *) logic [LINE_W-1:0] next_line;
  (* keep *) logic [TAGS-1:0]   next_held;
  (* keep *) logic              reissue_found;
  (* keep *) logic [TAGS-1:0]   reissue_pick;
  (* keep *) logic              free_found;
  (* keep *) logic [TAGS-1:0]   free_pick;

  function automatic logic [TAGS-1:0] lowest_one(input logic [TAGS-1:0] request);
    logic [TAGS-1:0] below;
    below = request << 1;
    for (int distance = 1; distance < TAGS; distance = distance * 2) begin
      below = below | (below << distance);
    end
    return request & ~below;
  endfunction

  function automatic logic [TAG_W-1:0] one_hot_index(input logic [TAGS-1:0] one_hot);
    logic [TAG_W-1:0] index;
    index = '0;
    for (int t = 0; t < TAGS; t++) begin
      index = index | ({TAG_W{one_hot[t]}} & TAG_W'(t));
    end
    return index;
  endfunction

  // Next request, reissues first
  assign next_valid = reissue_ready | (free_ready & offered_valid);
  assign next_tag   = one_hot_index(reissue_ready ? reissue_held : free_held);
  assign next_line  = reissue_ready ? reissue_line : offered_line;
  assign next_held  = reissue_ready ? reissue_held : (free_held & {TAGS{offered_valid}});

  assign request_load = ~req_valid | req_ready;
  assign new_take     = request_load & ~reissue_ready & free_ready & offered_valid;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      req_valid    <= 1'b0;
      req_tag      <= '0;
      request_line <= '0;
      request_held <= '0;
    end else if (request_load) begin
      req_valid    <= next_valid;
      req_tag      <= next_tag;
      request_line <= next_line;
      request_held <= next_held;
    end
  end

  assign req_addr = {request_line, 6'b0};

  // A candidate stays until the request register takes it. The next one
  // skips the tags in the request register and the current candidate, since
  // either may be loaded at this edge, and the tag launched at the last
  // edge, whose entry is still free or reissue in this cycle.
  assign reissue_waiting = is_reissue & ~request_held & ~reissue_held & ~launch_held;
  assign free_waiting    = is_free & ~request_held & ~free_held & ~launch_held;
  assign reissue_found   = |reissue_waiting;
  assign free_found      = |free_waiting;
  assign reissue_pick    = lowest_one(reissue_waiting);
  assign free_pick       = lowest_one(free_waiting);
  assign reissue_renew   = request_load | ~reissue_ready;
  assign free_renew      = new_take | ~free_ready;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      reissue_ready <= 1'b0;
      reissue_held  <= '0;
      free_ready    <= 1'b0;
      free_held     <= '0;
    end else begin
      if (reissue_renew) begin
        reissue_ready <= reissue_found;
        reissue_held  <= reissue_pick;
      end
      if (free_renew) begin
        free_ready <= free_found;
        free_held  <= free_pick;
      end
    end
  end

  always_comb begin
    reissue_line = '0;
    for (int t = 0; t < TAGS; t++) begin
      reissue_line = reissue_line | ({LINE_W{reissue_held[t]}} & entry_line[t]);
    end
  end

  // The free candidate takes the offered line whether or not the request
  // register loads, which keeps req_ready off the wide entry enables. The
  // entry is free, so no compare sees the early write.
  always_ff @(posedge clk_core) begin
    for (int t = 0; t < TAGS; t++) begin
      if (free_held[t] & offered_valid) begin
        entry_line[t]   <= offered_line;
        entry_stream[t] <= offered_stream;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Snoop compare
  // ----------------------------------------------------------------------

  logic              snoop_valid;
  logic [LINE_W-1:0] snoop_line;
  logic              compare_valid;
  logic [TAGS-1:0]   address_hit;
  logic [TAGS-1:0]   arrival_hit;
  logic [TAGS-1:0]   commit_hit;
  logic [TAGS-1:0]   occupied_next;
  logic [TAGS-1:0]   match;
  logic [TAGS-1:0]   match_held;
  logic              launch_marked;

  // Snoop port register
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      snoop_valid <= 1'b0;
    end else begin
      snoop_valid <= snp_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    snoop_line <= snp_addr;
  end

  always_comb begin
    for (int t = 0; t < TAGS; t++) begin
      address_hit[t]   = snoop_valid & (entry_line[t] == snoop_line);
      arrival_hit[t]   = arrival_valid & (arrival_tag == TAG_W'(t));
      commit_hit[t]    = commit_valid & (commit_tag == TAG_W'(t));
    end
  end

  // Compare on the next state. A line that leaves the buffer in the compare
  // cycle is committed and misses. Its drop bit is still raised, and the
  // return buffer lets the commit win, which keeps the commit off this path.
  // A new request handshaked in the compare cycle is matched through
  // launch_marked below, and one handshaked at the edge before through
  // launched.
  always_comb begin
    for (int t = 0; t < TAGS; t++) begin
      occupied_next[t] = is_issued[t] | is_reissue[t] | (is_returned[t] & ~commit_hit[t]) | (is_free[t] & launched[t]);
      match[t]         = address_hit[t] & occupied_next[t];
      snoop_drop[t]    = address_hit[t] & is_returned[t];
    end
  end

  assign arrival_drop   = arrival_valid & (entry_marked[arrival_tag] | address_hit[arrival_tag]);
  assign arrival_stream = entry_stream[arrival_tag];

  // The handshake is registered, and the entry table takes it one edge
  // later, so that req_ready reaches one flop here instead of every entry.
  // A return for the tag arrives two cycles after the handshake at the
  // earliest, so the late update never meets it. A snoop compared in the
  // handshake cycle leaves its match in launch_marked.
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      launch_valid <= 1'b0;
    end else begin
      launch_valid <= req_valid & req_ready;
    end
  end

  always_ff @(posedge clk_core) begin
    launch_held   <= request_held;
    launch_marked <= |(address_hit & request_held);
  end

  assign launched = launch_held & {TAGS{launch_valid}};

  // Response two registers after the compare
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      compare_valid  <= 1'b0;
      match_held     <= '0;
      snp_resp_valid <= 1'b0;
      snp_resp_hit   <= 1'b0;
    end else begin
      compare_valid  <= snoop_valid;
      match_held     <= match;
      snp_resp_valid <= compare_valid;
      snp_resp_hit   <= (|match_held) | (launch_valid & launch_marked);
    end
  end

  // ----------------------------------------------------------------------
  // Entry state
  // ----------------------------------------------------------------------

  always_comb begin
    for (int t = 0; t < TAGS; t++) begin
      state_next[t]  = entry_state[t];
      marked_next[t] = entry_marked[t];
      case (entry_state[t])
        FREE, REISSUE: begin
          if (launched[t]) begin
            state_next[t]  = ISSUED;
            marked_next[t] = launch_marked | address_hit[t];
          end
        end
        ISSUED: begin
          if (arrival_hit[t] & (entry_marked[t] | address_hit[t])) begin
            state_next[t]  = REISSUE;
            marked_next[t] = 1'b0;
          end else if (arrival_hit[t]) begin
            state_next[t]  = RETURNED;
            marked_next[t] = 1'b0;
          end else begin
            marked_next[t] = entry_marked[t] | address_hit[t];
          end
        end
        RETURNED: begin
          if (commit_hit[t]) begin
            state_next[t] = FREE;
          end else if (address_hit[t]) begin
            state_next[t] = REISSUE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk_core) begin
    for (int t = 0; t < TAGS; t++) begin
      if (!rst_n) begin
        entry_state[t]  <= FREE;
        entry_marked[t] <= 1'b0;
      end else begin
        entry_state[t]  <= state_next[t];
        entry_marked[t] <= marked_next[t];
      end
    end
  end

endmodule
