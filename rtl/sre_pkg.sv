// ----------------------------------------------------------------------
// sre_pkg.sv    Engine-wide constants and encodings
// ----------------------------------------------------------------------

package sre_pkg;

  // Sizes
  localparam int LANES       = 4;
  localparam int PARTS       = 4;
  localparam int ELEMS       = 16;
  localparam int BEATS       = (ELEMS + PARTS * LANES - 1) / (PARTS * LANES);
  localparam int STREAMS     = 4;
  localparam int TAGS        = 32;
  localparam int TAG_W       = 5;
  localparam int RET_CREDITS = 8;
  localparam int SLOT_W      = 3;
  localparam int ADDR_W      = 40;
  localparam int LINE_W      = 34;
  localparam int BUCKETS     = 128;
  localparam int BUCKET_W    = 7;
  localparam int ACC_W       = 64;
  localparam int SRAMS       = PARTS * LANES;

  // Start crossing: core cycles between the descriptor copy and the acknowledge
  localparam int START_WAIT  = 4;

  // Operations
  localparam logic [1:0] OP_ADD   = 2'd0;
  localparam logic [1:0] OP_MAX   = 2'd1;
  localparam logic [1:0] OP_MIN   = 2'd2;
  localparam logic [1:0] OP_COUNT = 2'd3;

  // Stream descriptor, as programmed
  typedef struct packed {
    logic [39:0] base;
    logic [31:0] stride0;
    logic [31:0] stride1;
    logic [15:0] count0;
    logic [15:0] count1;
    logic [1:0]  op;
    logic [3:0]  format;
    logic [6:0]  bucket_base;
    logic [39:0] result;
    logic [15:0] mask;
  } descriptor_t;

  // Format: bit 3 signed, bits 2:0 key width K
  function automatic logic fmt_signed(input logic [3:0] format);
    return format[3];
  endfunction

  function automatic logic [2:0] fmt_keybits(input logic [3:0] format);
    return format[2:0];
  endfunction

  // Identity of an operation
  function automatic logic [63:0] identity(input logic [1:0] op, input logic [3:0] format);
    logic [63:0] value;
    case (op)
      OP_MAX:  value = format[3] ? 64'h8000_0000_0000_0000 : 64'h0;
      OP_MIN:  value = format[3] ? 64'h7fff_ffff_ffff_ffff : 64'hffff_ffff_ffff_ffff;
      default: value = 64'h0;
    endcase
    return value;
  endfunction

endpackage
