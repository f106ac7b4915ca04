// ----------------------------------------------------------------------
// sre_lane.sv    Bucket lane pipeline with three-deep forwarding
// ----------------------------------------------------------------------

module sre_lane
  import sre_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic                beat_valid,
  input  logic [1:0]          beat_op,
  input  logic [3:0]          beat_format,
  input  logic [BUCKET_W-1:0] beat_base,
  input  logic [31:0]         beat_data,

  input  logic                command_valid,
  input  logic                command_init,
  input  logic [BUCKET_W-1:0] command_bucket,
  input  logic [1:0]          command_op,
  input  logic [3:0]          command_format,

  output logic [ACC_W-1:0]    result_value,

  input  logic                bist_en,
  input  logic                bist_write,
  input  logic                bist_read,
  input  logic [BUCKET_W-1:0] bist_addr,
  input  logic                bist_invert,
  input  logic                bist_checker,
  input  logic                bist_clear,
  output logic                bist_fail
);

  // ----------------------------------------------------------------------
  // Lane clock and reset
  // ----------------------------------------------------------------------

  logic lane_clk;
  logic lane_enable;
  logic rst_lane_n;
  logic pipeline_busy;
  logic bist_busy;

  sre_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (lane_enable),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  // Runs during reset so that the synchronous resets act
  assign lane_enable = !rst_n | !rst_lane_n | beat_valid | command_valid | pipeline_busy
                     | bist_en | bist_clear | bist_busy;

  // Local copy of the reset, one cycle later, so the partition reset net
  // drives one flip-flop per lane.
  always_ff @(posedge lane_clk) begin
    rst_lane_n <= rst_n;
  end

  // ----------------------------------------------------------------------
  // L0: bucket and value extraction
  // ----------------------------------------------------------------------

  logic [2:0]          key_bits;
  logic [BUCKET_W-1:0] key_mask;
  logic                element_signed;
  logic [31:0]         element_value;
  logic [BUCKET_W-1:0] element_bucket;
  logic [1:0]          next_op;
  logic [3:0]          next_format;
  logic [31:0]         next_value;

  assign key_bits       = fmt_keybits(beat_format);
  assign key_mask       = ~({BUCKET_W{1'b1}} << key_bits);
  assign element_signed = fmt_signed(beat_format);
  assign element_bucket = beat_base + (beat_data[16 +: BUCKET_W] & key_mask);

  // Keyed elements carry a 16-bit value under the key
  always_comb begin
    if (key_bits == 3'd0) begin
      element_value = beat_data;
    end else begin
      element_value = {{16{element_signed & beat_data[15]}}, beat_data[15:0]};
    end
  end

  assign next_op     = command_valid ? command_op : beat_op;
  assign next_format = command_valid ? command_format : beat_format;
  assign next_value  = (beat_op == OP_COUNT) ? 32'd1 : element_value;

  // ----------------------------------------------------------------------
  // L1: read address
  // ----------------------------------------------------------------------

  logic                l1_update;
  logic                l1_init;
  logic                l1_read;
  logic                l1_read_enable;
  logic [BUCKET_W-1:0] l1_bucket;
  logic [31:0]         l1_value;
  logic                l1_extend;
  logic [1:0]          l1_op;
  logic                l1_signed;

  always_ff @(posedge lane_clk) begin
    if (!rst_lane_n) begin
      l1_update      <= 1'b0;
      l1_init        <= 1'b0;
      l1_read        <= 1'b0;
      l1_read_enable <= 1'b0;
    end else begin
      l1_update      <= beat_valid;
      l1_init        <= command_valid & command_init;
      l1_read        <= command_valid & !command_init;
      l1_read_enable <= beat_valid | (command_valid & !command_init);
    end
  end

  always_ff @(posedge lane_clk) begin
    l1_bucket <= command_valid ? command_bucket : element_bucket;
    l1_value  <= next_value;
    l1_extend <= fmt_signed(next_format) & next_value[31];
    l1_op     <= next_op;
    l1_signed <= fmt_signed(next_format);
  end

  // ----------------------------------------------------------------------
  // L2: read data capture and forwarding selects
  // ----------------------------------------------------------------------

  logic                l2_update;
  logic                l2_init;
  logic                l2_read;
  logic [BUCKET_W-1:0] l2_bucket;
  logic [31:0]         l2_value;
  logic                l2_extend;
  logic [1:0]          l2_op;
  logic                l2_signed;

  always_ff @(posedge lane_clk) begin
    if (!rst_lane_n) begin
      l2_update <= 1'b0;
      l2_init   <= 1'b0;
      l2_read   <= 1'b0;
    end else begin
      l2_update <= l1_update;
      l2_init   <= l1_init;
      l2_read   <= l1_read;
    end
  end

  always_ff @(posedge lane_clk) begin
    l2_bucket <= l1_bucket;
    l2_value  <= l1_value;
    l2_extend <= l1_extend;
    l2_op     <= l1_op;
    l2_signed <= l1_signed;
  end

  // Writes that the read at the end of L1 cannot see
  // Distance 1 is in L3 now, so the result register supplies it in L3.
  // Distance 2 is in the result register and distance 3 in its delayed copy,
  // so both are taken here and only a register enters L3.
  logic                l3_write;
  logic [BUCKET_W-1:0] l3_bucket;
  logic                result_write;
  logic [BUCKET_W-1:0] result_bucket;
  logic                prior_write;
  logic [BUCKET_W-1:0] prior_bucket;
  logic [ACC_W-1:0]    prior_value;
  logic                match_distance1;
  logic                match_distance2;
  logic                match_distance3;
  logic [2:0]          next_select;

  assign match_distance1 = l3_write & (l3_bucket == l2_bucket);
  assign match_distance2 = result_write & (result_bucket == l2_bucket);
  assign match_distance3 = prior_write & (prior_bucket == l2_bucket);

  // Source of the bucket value, one-hot, newest write first
  assign next_select[0] = match_distance1;
  assign next_select[1] = !match_distance1 & (match_distance2 | match_distance3);
  assign next_select[2] = !(match_distance1 | match_distance2 | match_distance3);

  // Operand and operation
  // Max and min compare through the low adder: the addend is the inverted
  // value with a carry in, so the carry out says bucket >= value.
  logic [ACC_W-1:0] next_operand;
  logic             next_compare;
  logic             next_add;

  assign next_operand = l2_init ? identity(l2_op, {l2_signed, 3'd0}) : {{32{l2_extend}}, l2_value};
  assign next_compare = l2_update & ((l2_op == OP_MAX) | (l2_op == OP_MIN));
  assign next_add     = l2_update & ((l2_op == OP_ADD) | (l2_op == OP_COUNT));

  // ----------------------------------------------------------------------
  // L3: accumulate loop
  // ----------------------------------------------------------------------

  logic                l3_read;
  logic                l3_max;
  logic                l3_min;
  logic                l3_load;
  logic                l3_signed;
  logic [ACC_W-1:0]    l3_operand;
  logic [2:0]          source_add;
  logic [2:0]          source_keep;
  logic [ACC_W-1:0]    forward_value;
  logic [ACC_W-1:0]    read_data;

  always_ff @(posedge lane_clk) begin
    if (!rst_lane_n) begin
      l3_write    <= 1'b0;
      l3_read     <= 1'b0;
      l3_max      <= 1'b0;
      l3_min      <= 1'b0;
      l3_load     <= 1'b0;
      source_add  <= '0;
      source_keep <= '0;
    end else begin
      l3_write    <= l2_update | l2_init;
      l3_read     <= l2_read;
      l3_max      <= l2_update & (l2_op == OP_MAX);
      l3_min      <= l2_update & (l2_op == OP_MIN);
      l3_load     <= l2_init;
      source_add  <= next_select & {3{next_add}};
      source_keep <= next_select & {3{!next_add}};
    end
  end

  always_ff @(posedge lane_clk) begin
    l3_bucket     <= l2_bucket;
    l3_signed     <= l2_signed;
    l3_operand    <= next_operand;
    forward_value <= match_distance2 ? result_value : prior_value;
  end

  // One accumulate unit per source (result register, older write, read
  // data) works in parallel, so no select sits in front of an adder and the
  // loop through the result register ends in a one-hot 3:1 mux.
  logic [2:0][ACC_W-1:0] source_value;
  logic [2:0][ACC_W-1:0] source_result;
  logic [2:0]            pick_operand;
  logic [ACC_W-1:0]      next_result;

  assign source_value[0] = result_value;
  assign source_value[1] = forward_value;
  assign source_value[2] = read_data;

  for (genvar s = 0; s < 3; s++) begin : g_source
    logic [31:0] addend;
    logic        carry_in;
    logic        extend;
    logic [31:0] bucket_high;
    logic [32:0] low_sum;
    logic        carry;
    logic [31:0] high_increment;
    logic [31:0] high_decrement;
    logic [31:0] high_carry;
    logic [31:0] high_no_carry;
    logic        high_zero;
    logic        high_ones;
    logic        high_equal;
    logic        high_less;
    logic        bucket_less;
    logic        take_operand;
    logic        pick_carry;
    logic        pick_no_carry;
    logic        pick_bucket;

    // Operand registers of this unit
    // Each unit has its own copy, kept from merging, so that each copy can
    // sit beside its own adder instead of one register driving all three.
    (* keep *)
    always_ff @(posedge lane_clk) begin
      addend   <= next_compare ? ~l2_value : l2_value;
      carry_in <= next_compare;
      extend   <= l2_extend;
    end

    assign bucket_high = source_value[s][ACC_W-1:32];

    // Low word
    assign low_sum = {1'b0, source_value[s][31:0]} + {1'b0, addend} + {32'd0, carry_in};
    assign carry   = low_sum[32];

    // The operand is a 32-bit value extended to 64 bits, so the high word of
    // a sum is the old high word, one more or one less, formed beside the low add.
    assign high_increment = bucket_high + 32'd1;
    assign high_decrement = bucket_high - 32'd1;
    assign high_carry     = extend ? bucket_high : high_increment;
    assign high_no_carry  = extend ? high_decrement : bucket_high;

    // Compare: the high word decides unless it equals the operand's
    // extension, and then the low words settle it.
    assign high_zero    = ~|bucket_high;
    assign high_ones    = &bucket_high;
    assign high_equal   = extend ? high_ones : high_zero;
    assign high_less    = l3_signed & bucket_high[31] & !(extend & high_ones);
    assign bucket_less  = high_less | (high_equal & !carry);
    assign take_operand = l3_load | (l3_max & bucket_less) | (l3_min & !bucket_less);

    // Result terms
    assign pick_carry      = source_add[s] & carry;
    assign pick_no_carry   = source_add[s] & !carry;
    assign pick_bucket     = source_keep[s] & !take_operand;
    assign pick_operand[s] = source_keep[s] & take_operand;

    assign source_result[s] = ({ACC_W{pick_carry}} & {high_carry, low_sum[31:0]})
                            | ({ACC_W{pick_no_carry}} & {high_no_carry, low_sum[31:0]})
                            | ({ACC_W{pick_bucket}} & source_value[s]);
  end

  assign next_result = source_result[0] | source_result[1] | source_result[2]
                     | ({ACC_W{|pick_operand}} & l3_operand);

  // ----------------------------------------------------------------------
  // L4: result register and write
  // ----------------------------------------------------------------------

  always_ff @(posedge lane_clk) begin
    if (!rst_lane_n) begin
      result_write <= 1'b0;
      prior_write  <= 1'b0;
    end else begin
      result_write <= l3_write;
      prior_write  <= result_write;
    end
  end

  always_ff @(posedge lane_clk) begin
    result_value  <= next_result;
    result_bucket <= l3_bucket;
    prior_value   <= result_value;
    prior_bucket  <= result_bucket;
  end

  assign pipeline_busy = l1_update | l1_init | l1_read | l2_update | l2_init | l2_read
                       | l3_write | l3_read | result_write | prior_write;

  // ----------------------------------------------------------------------
  // Register file and collar
  // ----------------------------------------------------------------------

  sre_sram u_sram (
    .clk           (lane_clk),
    .rst_n         (rst_lane_n),
    .read_enable   (l1_read_enable),
    .read_address  (l1_bucket),
    .read_data     (read_data),
    .write_enable  (result_write),
    .write_address (result_bucket),
    .write_data    (result_value),
    .bist_en       (bist_en),
    .bist_write    (bist_write),
    .bist_read     (bist_read),
    .bist_addr     (bist_addr),
    .bist_invert   (bist_invert),
    .bist_checker  (bist_checker),
    .bist_clear    (bist_clear),
    .bist_fail     (bist_fail),
    .bist_busy     (bist_busy)
  );

endmodule
