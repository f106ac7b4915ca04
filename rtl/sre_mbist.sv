// ----------------------------------------------------------------------
// sre_mbist.sv    March C- sequencer for all accumulator SRAMs
// ----------------------------------------------------------------------

module sre_mbist
  import sre_pkg::*;
#(
  // Cycles from the last March cycle to the capture of the fail bits. It
  // covers this unit's broadcast and fail registers, so the partition's own
  // latency from its BIST inputs to bist_fail may be up to 14 cycles.
  parameter int FAIL_LATENCY = 16
) (
  input  logic                clk_core,
  input  logic                rst_n,

  // Request crossing
  input  logic                mbist_request_sync,
  output logic                mbist_acknowledge_core,
  output logic                mbist_done_toggle,
  output logic                mbist_refused_toggle,
  output logic [SRAMS-1:0]    mbist_fail_core,

  // Stream interlock
  input  logic                any_busy,
  output logic                mbist_busy,

  // Broadcast to the partitions
  output logic                bist_en,
  output logic                bist_write,
  output logic                bist_read,
  output logic [BUCKET_W-1:0] bist_addr,
  output logic                bist_invert,
  output logic                bist_checker,
  output logic                bist_clear,
  input  logic [SRAMS-1:0]    bist_fail
);

  localparam int SETTLE_W = $clog2(FAIL_LATENCY + 1);

  typedef enum logic [2:0] {
    IDLE   = 3'd0,
    CHECK  = 3'd1,
    CLEAR  = 3'd2,
    MARCH  = 3'd3,
    SETTLE = 3'd4
  } mbist_state_t;

  mbist_state_t           state;
  logic                   armed;
  logic [2:0]             element;
  logic [BUCKET_W-1:0]    address;
  logic                   writing;
  logic                   checkerboard;
  logic [SETTLE_W-1:0]    settle_count;
  logic [SRAMS-1:0]       fail_in;

  logic                   write_now;
  logic                   invert_now;
  logic                   descending;
  logic                   address_done;
  logic                   last_address;
  logic                   element_done;

  // ----------------------------------------------------------------------
  // March C- sequence
  // ----------------------------------------------------------------------

  // Elements: 0 up(w b), 1 up(r b, w ~b), 2 up(r ~b, w b),
  // 3 down(r b, w ~b), 4 down(r ~b, w b), 5 up(r b)
  always_comb begin
    write_now    = (element == 3'd0) || (element != 3'd5 && writing);
    invert_now   = ((element == 3'd1 || element == 3'd3) && writing) ||
                   ((element == 3'd2 || element == 3'd4) && !writing);
    descending   = (element == 3'd3) || (element == 3'd4);
    address_done = (element == 3'd0) || (element == 3'd5) || writing;
    last_address = descending ? (address == '0) : (address == '1);
    element_done = address_done && last_address;
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      state                  <= IDLE;
      armed                  <= 1'b0;
      mbist_busy             <= 1'b0;
      mbist_acknowledge_core <= 1'b0;
      mbist_done_toggle      <= 1'b0;
      mbist_refused_toggle   <= 1'b0;
      mbist_fail_core        <= '0;
      element                <= '0;
      address                <= '0;
      writing                <= 1'b0;
      checkerboard           <= 1'b0;
      settle_count           <= '0;
    end else begin
      if (!mbist_request_sync) begin
        armed                  <= 1'b1;
        mbist_acknowledge_core <= 1'b0;
      end

      // A request that meets a run in progress is refused at once. It can only
      // come from a fabric reset that withdrew the request of the running test.
      if (state != IDLE && state != CHECK && armed && mbist_request_sync) begin
        armed                  <= 1'b0;
        mbist_acknowledge_core <= 1'b1;
        mbist_refused_toggle   <= ~mbist_refused_toggle;
      end

      unique case (state)
        IDLE: begin
          if (armed && mbist_request_sync) begin
            state      <= CHECK;
            armed      <= 1'b0;
            mbist_busy <= 1'b1;
          end
        end
        CHECK: begin
          if (!mbist_request_sync) begin
            state      <= IDLE;
            mbist_busy <= 1'b0;
          end else if (any_busy) begin
            state                  <= IDLE;
            mbist_busy             <= 1'b0;
            mbist_acknowledge_core <= 1'b1;
            mbist_refused_toggle   <= ~mbist_refused_toggle;
          end else begin
            state                  <= CLEAR;
            mbist_acknowledge_core <= 1'b1;
            element                <= '0;
            address                <= '0;
            writing                <= 1'b0;
            checkerboard           <= 1'b0;
          end
        end
        CLEAR: begin
          state <= MARCH;
        end
        MARCH: begin
          if (!address_done) begin
            writing <= 1'b1;
          end else if (!element_done) begin
            writing <= 1'b0;
            address <= descending ? address - 1'b1 : address + 1'b1;
          end else if (element != 3'd5) begin
            writing <= 1'b0;
            element <= element + 3'd1;
            address <= (element == 3'd2 || element == 3'd3) ? '1 : '0;
          end else if (!checkerboard) begin
            writing      <= 1'b0;
            element      <= '0;
            address      <= '0;
            checkerboard <= 1'b1;
          end else begin
            state        <= SETTLE;
            settle_count <= '0;
          end
        end
        SETTLE: begin
          if (settle_count == SETTLE_W'(FAIL_LATENCY - 1)) begin
            state             <= IDLE;
            mbist_busy        <= 1'b0;
            mbist_fail_core   <= fail_in;
            mbist_done_toggle <= ~mbist_done_toggle;
          end else begin
            settle_count <= settle_count + 1'b1;
          end
        end
      endcase
    end
  end

  // ----------------------------------------------------------------------
  // Broadcast and fail registers
  // ----------------------------------------------------------------------

  // The collars write, and on a read expect, the background of bist_addr:
  // zero, or 0x5555... at even and 0xAAAA... at odd addresses when
  // bist_checker is set, inverted when bist_invert is set.
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      bist_en      <= 1'b0;
      bist_write   <= 1'b0;
      bist_read    <= 1'b0;
      bist_clear   <= 1'b0;
      bist_addr    <= '0;
      bist_invert  <= 1'b0;
      bist_checker <= 1'b0;
    end else begin
      bist_en      <= (state == CLEAR) || (state == MARCH) || (state == SETTLE);
      bist_write   <= (state == MARCH) && write_now;
      bist_read    <= (state == MARCH) && !write_now;
      bist_clear   <= (state == CLEAR);
      bist_addr    <= address;
      bist_invert  <= invert_now;
      bist_checker <= checkerboard;
    end
  end

  always_ff @(posedge clk_core) begin
    fail_in <= bist_fail;
  end

endmodule
