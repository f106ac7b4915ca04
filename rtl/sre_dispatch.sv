// ----------------------------------------------------------------------
// sre_dispatch.sv    Beat registers toward the four partitions
// ----------------------------------------------------------------------

module sre_dispatch
  import sre_pkg::*;
(
  input  logic                                clk_core,
  input  logic                                rst_n,

  // Return buffer head
  input  logic                                head_valid,
  input  logic [TAG_W-1:0]                    head_tag,
  input  logic [1:0]                          head_stream,
  input  logic [32*ELEMS-1:0]                 head_data,
  output logic                                head_take,

  // Stream descriptors, stream s at [width*s +: width]
  input  logic [2*STREAMS-1:0]                stream_op,
  input  logic [4*STREAMS-1:0]                stream_format,
  input  logic [BUCKET_W*STREAMS-1:0]         stream_base,
  input  logic [ELEMS*STREAMS-1:0]            stream_mask,

  // Drain commands
  input  logic                                command_valid,
  input  logic                                command_init,
  input  logic [BUCKET_W-1:0]                 command_bucket,
  input  logic [1:0]                          command_op,
  input  logic [3:0]                          command_format,
  output logic                                element_dispatched,

  // Commit
  output logic                                commit_valid,
  output logic [TAG_W-1:0]                    commit_tag,
  output logic [1:0]                          commit_stream,

  // Partition beats
  output logic [PARTS-1:0]                    elem_valid,
  output logic [PARTS-1:0][1:0]               elem_op,
  output logic [PARTS-1:0][3:0]               elem_format,
  output logic [PARTS-1:0][BUCKET_W-1:0]      elem_base,
  output logic [PARTS-1:0][LANES-1:0]         elem_mask,
  output logic [PARTS-1:0][32*LANES-1:0]      elem_data,

  // Partition drain commands
  output logic [PARTS-1:0]                    drn_valid,
  output logic [PARTS-1:0]                    drn_init,
  output logic [PARTS-1:0][BUCKET_W-1:0]      drn_bucket,
  output logic [PARTS-1:0][1:0]               drn_op,
  output logic [PARTS-1:0][3:0]               drn_format
);

  // ----------------------------------------------------------------------
  // Selection
  // ----------------------------------------------------------------------

  // Drain commands win, and a line waits in the buffer behind them. One
  // line is one beat, so the first beat is also the commit.
  logic                line_take;
  logic [1:0]          line_op;
  logic [3:0]          line_format;
  logic [BUCKET_W-1:0] line_base;
  logic [ELEMS-1:0]    line_mask;

  assign line_take          = head_valid & ~command_valid;
  assign head_take          = line_take;
  assign element_dispatched = line_take;

  assign commit_valid  = line_take;
  assign commit_tag    = head_tag;
  assign commit_stream = head_stream;

  // Descriptor fields of the line's stream
  assign line_op     = stream_op[2*head_stream +: 2];
  assign line_format = stream_format[4*head_stream +: 4];
  assign line_base   = stream_base[BUCKET_W*head_stream +: BUCKET_W];
  assign line_mask   = stream_mask[ELEMS*head_stream +: ELEMS];

  // ----------------------------------------------------------------------
  // Beat registers
  // ----------------------------------------------------------------------

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      elem_valid <= '0;
      drn_valid  <= '0;
    end else begin
      elem_valid <= {PARTS{line_take}};
      drn_valid  <= {PARTS{command_valid}};
    end
  end

  // The payload registers load every cycle and are qualified by the valids
  // alone, which keeps line_take off six hundred enables. Partition p takes
  // elements LANES*p to LANES*p+LANES-1.
  always_ff @(posedge clk_core) begin
    for (int p = 0; p < PARTS; p++) begin
      elem_op[p]     <= line_op;
      elem_format[p] <= line_format;
      elem_base[p]   <= line_base;
      elem_mask[p]   <= line_mask[LANES*p +: LANES];
      elem_data[p]   <= head_data[32*LANES*p +: 32*LANES];
      drn_init[p]    <= command_init;
      drn_bucket[p]  <= command_bucket;
      drn_op[p]      <= command_op;
      drn_format[p]  <= command_format;
    end
  end

endmodule
