// ----------------------------------------------------------------------
// sre_cdc_checks.sv    Stability of quasi-static crossing data
// ----------------------------------------------------------------------

module sre_cdc_checks
  import sre_pkg::*;
(
  input logic                      clk_core,
  input logic                      clk_fabric,
  input logic                      rst_fabric_n,
  input logic                      core_reset_pin_n,
  input logic [STREAMS-1:0]        start_request,
  input descriptor_t [STREAMS-1:0] descriptor,
  input logic                      mbist_done_toggle,
  input logic                      mbist_done_taken,
  input logic [SRAMS-1:0]          mbist_fail_core
);

  // ----------------------------------------------------------------------
  // Descriptor against its start request
  // ----------------------------------------------------------------------

  // An edge taken in fabric reset is not checked. The reset clears the
  // request and the descriptor together, and the core cancels that start.
  for (genvar s = 0; s < STREAMS; s++) begin : g_stream
    descriptor_held_in_start: assert property (
      @(posedge clk_fabric) $past(rst_fabric_n) && $past(start_request[s]) |-> $stable(descriptor[s]))
      else $error("descriptor of stream %0d changed while its start request was high", s);
  end

  // ----------------------------------------------------------------------
  // MBIST fail vector against its done toggle
  // ----------------------------------------------------------------------

  // The toggle is in flight from its flip until the fabric's edge detector
  // holds the new level. A core reset clears the vector and the toggle
  // together, and the fabric masks that edge, so reset edges are not checked.
  logic done_in_flight;

  assign done_in_flight = mbist_done_toggle != mbist_done_taken;

  fail_vector_held_in_done: assert property (
    @(posedge clk_core) $past(core_reset_pin_n) && $past(done_in_flight) |-> $stable(mbist_fail_core))
    else $error("MBIST fail vector changed while its done toggle was crossing");

endmodule

bind sre_cdc sre_cdc_checks u_cdc_checks (
  .clk_core          (clk_core),
  .clk_fabric        (clk_fabric),
  .rst_fabric_n      (rst_fabric_n),
  .core_reset_pin_n  (core_reset_pin_n),
  .start_request     (start_request),
  .descriptor        (descriptor),
  .mbist_done_toggle (mbist_done_toggle),
  .mbist_done_taken  (level_reference[2*STREAMS]),
  .mbist_fail_core   (mbist_fail_core)
);
