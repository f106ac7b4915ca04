// ----------------------------------------------------------------------
// sre_sync.sv    Synchronizer model with late first-stage resolution
// ----------------------------------------------------------------------

// Simulation stand-in for rtl/sre_sync.sv, with the same name, parameters
// and ports. The RTL file stays as it is and alone reaches synthesis; only
// simulation builds compile this model in its place. Without +late_sync it
// acts exactly as the RTL. With +late_sync=SEED each bit whose input differs
// from its first stage is held back at that edge with the chance set by
// +late_sync_percent (default 50), as a first stage that resolves to the
// old value would, and is then taken at the next edge.

module sre_sync #(
  parameter int WIDTH  = 1,
  parameter int STAGES = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [STAGES-1:0][WIDTH-1:0] sync_stage;
  logic [WIDTH-1:0]             held;

  bit              late_on      = 1'b0;
  longint unsigned late_seed    = 0;
  int unsigned     late_percent = 50;
  longint unsigned random_state = 64'd1;

  // Own random stream for each instance, from the seed and the instance name
  initial begin
    string name;
    name = $sformatf("%m");
    for (int i = name.len() - 1; i > 0; i--)
      if (name[i] == ".") begin
        name = name.substr(0, i - 1);
        break;
      end
    if ($value$plusargs("late_sync=%d", late_seed))
      late_on = 1'b1;
    void'($value$plusargs("late_sync_percent=%d", late_percent));
    random_state = late_seed ^ 64'hcbf2_9ce4_8422_2325;
    for (int i = 0; i < name.len(); i++)
      random_state = (random_state ^ 64'(name[i])) * 64'h0000_0100_0000_01b3;
    if (random_state == 0)
      random_state = 64'd1;
    if (late_on)
      $display("late_sync: %s seed %0d, %0d%% of input changes taken one edge late", name, late_seed, late_percent);
  end

  // xorshift64*
  function automatic int unsigned draw_percent(ref longint unsigned state);
    state = state ^ (state >> 12);
    state = state ^ (state << 25);
    state = state ^ (state >> 27);
    return int'(((state * 64'h2545_f491_4f6c_dd1d) >> 32) % 100);
  endfunction

  always @(posedge clk) begin
    logic [WIDTH-1:0] taken;
    logic [WIDTH-1:0] held_next;
    taken     = d;
    held_next = '0;

    // A bit held back at the last edge is always taken at this one
    if (late_on) begin
      for (int b = 0; b < WIDTH; b++) begin
        if (d[b] != sync_stage[0][b] && !held[b] && draw_percent(random_state) < late_percent) begin
          taken[b]     = sync_stage[0][b];
          held_next[b] = 1'b1;
        end
      end
    end

    if (!rst_n) begin
      sync_stage <= '0;
      held       <= '0;
    end else begin
      sync_stage[0] <= taken;
      for (int i = 1; i < STAGES; i++) begin
        sync_stage[i] <= sync_stage[i-1];
      end
      held <= held_next;
    end
  end

  assign q = sync_stage[STAGES-1];

endmodule
