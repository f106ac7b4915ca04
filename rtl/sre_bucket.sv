// ----------------------------------------------------------------------
// sre_bucket.sv    Bucket partition: lanes, drain reduce, ports
// ----------------------------------------------------------------------

module sre_bucket
  import sre_pkg::*;
(
  input  logic                  clk_core,
  input  logic                  rst_core_n,
  input  logic                  scan_en,
  input  logic                  test_mode,
  input  logic [3:0]            scan_in,
  output logic [3:0]            scan_out,

  input  logic                  elem_valid,
  input  logic [1:0]            elem_op,
  input  logic [3:0]            elem_format,
  input  logic [BUCKET_W-1:0]   elem_base,
  input  logic [LANES-1:0]      elem_mask,
  input  logic [32*LANES-1:0]   elem_data,

  input  logic                  drn_valid,
  input  logic                  drn_init,
  input  logic [BUCKET_W-1:0]   drn_bucket,
  input  logic [1:0]            drn_op,
  input  logic [3:0]            drn_format,
  output logic                  drn_result_valid,
  output logic [ACC_W-1:0]      drn_result,
  output logic                  drn_retired,

  input  logic                  bist_en,
  input  logic                  bist_write,
  input  logic                  bist_read,
  input  logic [BUCKET_W-1:0]   bist_addr,
  input  logic                  bist_invert,
  input  logic                  bist_checker,
  input  logic                  bist_clear,
  output logic [LANES-1:0]      bist_fail
);

  // Drain reduce tree, padded to a power of two
  localparam int LEVELS = $clog2(LANES);
  localparam int LEAVES = 1 << LEVELS;

  // ----------------------------------------------------------------------
  // Reset
  // ----------------------------------------------------------------------

  logic rst_n;

  sre_reset_sync u_reset_sync (
    .clk       (clk_core),
    .rst_n_in  (rst_core_n),
    .rst_n_out (rst_n)
  );

  // Chains are stitched after synthesis
  assign scan_out = 4'd0;

  // ----------------------------------------------------------------------
  // Port registers
  // ----------------------------------------------------------------------

  logic                elem_valid_q;
  logic [1:0]          elem_op_q;
  logic [3:0]          elem_format_q;
  logic [BUCKET_W-1:0] elem_base_q;
  logic [LANES-1:0]    elem_mask_q;
  logic [32*LANES-1:0] elem_data_q;
  logic                drn_valid_q;
  logic                drn_init_q;
  logic [BUCKET_W-1:0] drn_bucket_q;
  logic [1:0]          drn_op_q;
  logic [3:0]          drn_format_q;
  logic                bist_en_q;
  logic                bist_write_q;
  logic                bist_read_q;
  logic [BUCKET_W-1:0] bist_addr_q;
  logic                bist_invert_q;
  logic                bist_checker_q;
  logic                bist_clear_q;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      elem_valid_q <= 1'b0;
      drn_valid_q  <= 1'b0;
      bist_en_q    <= 1'b0;
      bist_write_q <= 1'b0;
      bist_read_q  <= 1'b0;
      bist_clear_q <= 1'b0;
    end else begin
      elem_valid_q <= elem_valid;
      drn_valid_q  <= drn_valid;
      bist_en_q    <= bist_en;
      bist_write_q <= bist_write;
      bist_read_q  <= bist_read;
      bist_clear_q <= bist_clear;
    end
  end

  always_ff @(posedge clk_core) begin
    elem_op_q      <= elem_op;
    elem_format_q  <= elem_format;
    elem_base_q    <= elem_base;
    elem_mask_q    <= elem_mask;
    elem_data_q    <= elem_data;
    drn_init_q     <= drn_init;
    drn_bucket_q   <= drn_bucket;
    drn_op_q       <= drn_op;
    drn_format_q   <= drn_format;
    bist_addr_q    <= bist_addr;
    bist_invert_q  <= bist_invert;
    bist_checker_q <= bist_checker;
  end

  // ----------------------------------------------------------------------
  // Lanes
  // ----------------------------------------------------------------------

  logic [LANES-1:0][ACC_W-1:0] lane_result;
  logic [LANES-1:0]            lane_fail;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    sre_lane u_lane (
      .clk            (clk_core),
      .rst_n          (rst_n),
      .scan_en        (scan_en),
      .beat_valid     (elem_valid_q & elem_mask_q[l]),
      .beat_op        (elem_op_q),
      .beat_format    (elem_format_q),
      .beat_base      (elem_base_q),
      .beat_data      (elem_data_q[32*l +: 32]),
      .command_valid  (drn_valid_q),
      .command_init   (drn_init_q),
      .command_bucket (drn_bucket_q),
      .command_op     (drn_op_q),
      .command_format (drn_format_q),
      .result_value   (lane_result[l]),
      .bist_en        (bist_en_q),
      .bist_write     (bist_write_q),
      .bist_read      (bist_read_q),
      .bist_addr      (bist_addr_q),
      .bist_invert    (bist_invert_q),
      .bist_checker   (bist_checker_q),
      .bist_clear     (bist_clear_q),
      .bist_fail      (lane_fail[l])
    );
  end

  // ----------------------------------------------------------------------
  // Retire count and drain read tracking, L1 to L4
  // ----------------------------------------------------------------------

  // One entry per beat, whatever its lane mask, so that the count matches
  // the beats dispatched to the partition.
  logic [4:1]       retire_stage;
  logic [4:1]       read_stage;
  logic [4:1][1:0]  read_op_stage;
  logic [4:1][3:0]  read_format_stage;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      retire_stage <= '0;
      read_stage   <= '0;
    end else begin
      retire_stage <= {retire_stage[3:1], elem_valid_q | (drn_valid_q & drn_init_q)};
      read_stage   <= {read_stage[3:1], drn_valid_q & !drn_init_q};
    end
  end

  always_ff @(posedge clk_core) begin
    read_op_stage     <= {read_op_stage[3:1], drn_op_q};
    read_format_stage <= {read_format_stage[3:1], drn_format_q};
  end

  // ----------------------------------------------------------------------
  // Drain reduce tree
  // ----------------------------------------------------------------------

  // Nodes in heap order: node n combines nodes 2n and 2n+1, and the leaves
  // are nodes LEAVES and up. Each node takes two stages, the low words and
  // the compare first and the high words second, so no stage holds more than
  // a 32-bit carry chain. Step 0 is the leaf capture and step 2 x LEVELS the
  // result register.
  localparam int STEPS = 2 * LEVELS;

  logic [2*LEAVES-1:2][ACC_W-1:0] node_value;
  logic [STEPS-1:0]               step_valid;
  logic [STEPS-1:0][1:0]          step_op;
  logic [STEPS-1:0][3:0]          step_format;

  // Leaves take the lane values at the end of L4 on a clock that ticks only
  // for a drain read, so the tree stays quiet while elements stream through.
  logic       capture_clk;
  logic       leaf_valid;
  logic [1:0] leaf_op;
  logic [3:0] leaf_format;

  sre_clock_gate u_capture_gate (
    .clk         (clk_core),
    .enable      (!rst_n | read_stage[4]),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    leaf_op     <= read_op_stage[4];
    leaf_format <= read_format_stage[4];
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      leaf_valid <= 1'b0;
    end else begin
      leaf_valid <= read_stage[4];
    end
  end

  assign step_valid[0]  = leaf_valid;
  assign step_op[0]     = leaf_op;
  assign step_format[0] = leaf_format;

  for (genvar n = 0; n < LEAVES; n++) begin : g_leaf
    logic [ACC_W-1:0] leaf_value;

    if (n < LANES) begin : g_lane_value
      always_ff @(posedge capture_clk) begin
        leaf_value <= lane_result[n];
      end
    end else begin : g_padding
      always_ff @(posedge capture_clk) begin
        leaf_value <= identity(read_op_stage[4], read_format_stage[4]);
      end
    end

    assign node_value[LEAVES+n] = leaf_value;
  end

  // Operation and format beside the values
  for (genvar j = 1; j < STEPS; j++) begin : g_step
    logic       valid;
    logic [1:0] op;
    logic [3:0] format;

    always_ff @(posedge clk_core) begin
      if (!rst_n) begin
        valid <= 1'b0;
      end else begin
        valid <= step_valid[j-1];
      end
    end

    always_ff @(posedge clk_core) begin
      op     <= step_op[j-1];
      format <= step_format[j-1];
    end

    assign step_valid[j]  = valid;
    assign step_op[j]     = op;
    assign step_format[j] = format;
  end

  // Combine nodes
  logic [ACC_W-1:0] root_value;

  for (genvar n = 1; n < LEAVES; n++) begin : g_node
    localparam int FIRST = 2 * (LEVELS - $clog2(n + 1));

    logic [ACC_W-1:0] left;
    logic [ACC_W-1:0] right;
    logic [1:0]       first_op;
    logic             first_signed;
    logic [32:0]      low_sum;
    logic             low_less;
    logic             high_less;
    logic             high_equal;
    logic             left_less;
    logic             take_right;
    logic [31:0]      low_result;

    assign left         = node_value[2*n];
    assign right        = node_value[2*n+1];
    assign first_op     = step_op[FIRST];
    assign first_signed = fmt_signed(step_format[FIRST]);

    // First stage: low words and the full compare
    // The high words compare as signed numbers by flipping their sign bits.
    assign low_sum    = {1'b0, left[31:0]} + {1'b0, right[31:0]};
    assign low_less   = left[31:0] < right[31:0];
    assign high_less  = {left[63] ^ first_signed, left[62:32]} < {right[63] ^ first_signed, right[62:32]};
    assign high_equal = left[63:32] == right[63:32];
    assign left_less  = high_less | (high_equal & low_less);
    assign take_right = (first_op == OP_MAX) ? left_less : !left_less;
    assign low_result = ((first_op == OP_ADD) | (first_op == OP_COUNT)) ? low_sum[31:0]
                      : (take_right ? right[31:0] : left[31:0]);

    logic [31:0] partial_low;
    logic        partial_carry;
    logic        partial_take_right;
    logic [31:0] partial_left_high;
    logic [31:0] partial_right_high;

    always_ff @(posedge clk_core) begin
      partial_low        <= low_result;
      partial_carry      <= low_sum[32];
      partial_take_right <= take_right;
      partial_left_high  <= left[63:32];
      partial_right_high <= right[63:32];
    end

    // Second stage: high words
    logic [1:0]  second_op;
    logic [31:0] high_sum;
    logic [31:0] high_result;

    assign second_op   = step_op[FIRST+1];
    assign high_sum    = partial_left_high + partial_right_high + {31'd0, partial_carry};
    assign high_result = ((second_op == OP_ADD) | (second_op == OP_COUNT)) ? high_sum
                       : (partial_take_right ? partial_right_high : partial_left_high);

    if (n == 1) begin : g_root
      assign root_value = {high_result, partial_low};
    end else begin : g_inner
      logic [ACC_W-1:0] combined;

      always_ff @(posedge clk_core) begin
        combined <= {high_result, partial_low};
      end

      assign node_value[n] = combined;
    end
  end

  // ----------------------------------------------------------------------
  // Output registers
  // ----------------------------------------------------------------------

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      drn_result_valid <= 1'b0;
      drn_result       <= '0;
      drn_retired      <= 1'b0;
      bist_fail        <= '0;
    end else begin
      drn_result_valid <= step_valid[STEPS-1];
      if (step_valid[STEPS-1]) begin
        drn_result <= root_value;
      end
      drn_retired      <= retire_stage[4];
      bist_fail        <= lane_fail;
    end
  end

endmodule
