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

  always_comb begin
    for (int t = 0; t < TAGS; t++) begin
      is_free[t]     = entry_state[t] == FREE;
      is_issued[t]   = entry_state[t] == ISSUED;
      is_returned[t] = entry_state[t] == RETURNED;
      is_reissue[t]  = entry_state[t] == REISSUE;
    end
  end

  // ----------------------------------------------------------------------
  // Request register
  // ----------------------------------------------------------------------

  logic              request_load;
  logic [LINE_W-1:0] request_line;
  logic [TAGS-1:0]   request_held;
  logic              reissue_take;
  logic              new_take;

  // Candidates picked one cycle ahead
  logic              reissue_ready;
  logic [TAGS-1:0]   reissue_held;
  logic              free_ready;
  logic [TAGS-1:0]   free_held;

  logic [TAGS-1:0]   reissue_waiting;
  logic [TAGS-1:0]   free_waiting;
  logic [TAGS-1:0]   reissue_pick;
  logic [TAGS-1:0]   free_pick;
  logic [LINE_W-1:0] reissue_line;
  logic              reissue_renew;
  logic              free_renew;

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

  assign request_load = ~req_valid | req_ready;

  // Reissues go first
  assign reissue_take = request_load & reissue_ready;
  assign new_take     = request_load & ~reissue_ready & free_ready & line_valid;
  assign line_ready   = new_take;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      req_valid    <= 1'b0;
      req_tag      <= '0;
      request_line <= '0;
      request_held <= '0;
    end else if (request_load) begin
      req_valid    <= reissue_take | new_take;
      req_tag      <= one_hot_index(reissue_ready ? reissue_held : free_held);
      request_line <= reissue_ready ? reissue_line : line_address;
      request_held <= reissue_ready ? reissue_held : (free_held & {TAGS{new_take}});
    end
  end

  assign req_addr = {request_line, 6'b0};

  // A candidate stays until the request register takes it. The next one
  // skips the tags in the request register and the current candidate, since
  // either may be loaded at this edge.
  assign reissue_waiting  = is_reissue & ~request_held & ~reissue_held;
  assign free_waiting     = is_free & ~request_held & ~free_held;
  assign reissue_pick     = lowest_one(reissue_waiting);
  assign free_pick        = lowest_one(free_waiting);
  assign reissue_renew    = reissue_take | ~reissue_ready;
  assign free_renew       = new_take | ~free_ready;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      reissue_ready <= 1'b0;
      reissue_held  <= '0;
      free_ready    <= 1'b0;
      free_held     <= '0;
    end else begin
      if (reissue_renew) begin
        reissue_ready <= |reissue_waiting;
        reissue_held  <= reissue_pick;
      end
      if (free_renew) begin
        free_ready <= |free_waiting;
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
      if (free_held[t] & line_valid) begin
        entry_line[t]   <= line_address;
        entry_stream[t] <= line_stream;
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
  logic [TAGS-1:0]   handshake_hit;
  logic [TAGS-1:0]   arrival_hit;
  logic [TAGS-1:0]   commit_hit;
  logic [TAGS-1:0]   occupied_next;
  logic [TAGS-1:0]   match;
  logic [TAGS-1:0]   match_held;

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
      handshake_hit[t] = req_ready & request_held[t];
      arrival_hit[t]   = arrival_valid & (arrival_tag == TAG_W'(t));
      commit_hit[t]    = commit_valid & (commit_tag == TAG_W'(t));
    end
  end

  // Compare on the next state. A line that leaves the buffer in the compare
  // cycle is committed and misses. Its drop bit is still raised, and the
  // return buffer lets the commit win, which keeps the commit off this path.
  always_comb begin
    for (int t = 0; t < TAGS; t++) begin
      occupied_next[t] = is_issued[t] | is_reissue[t] | (is_returned[t] & ~commit_hit[t]) | (is_free[t] & handshake_hit[t]);
      match[t]         = address_hit[t] & occupied_next[t];
      snoop_drop[t]    = address_hit[t] & is_returned[t];
    end
  end

  assign arrival_drop   = arrival_valid & (entry_marked[arrival_tag] | address_hit[arrival_tag]);
  assign arrival_stream = entry_stream[arrival_tag];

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
      snp_resp_hit   <= |match_held;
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
          if (handshake_hit[t]) begin
            state_next[t]  = ISSUED;
            marked_next[t] = address_hit[t];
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
