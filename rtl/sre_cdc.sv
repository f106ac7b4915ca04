// ----------------------------------------------------------------------
// sre_cdc.sv    Crossings between the core and fabric clocks
// ----------------------------------------------------------------------

module sre_cdc
  import sre_pkg::*;
(
  input  logic                      clk_core,
  input  logic                      clk_fabric,
  input  logic                      rst_fabric_n,
  input  logic                      core_reset_pin_n,
  input  logic                      fabric_reset_pin_n,

  // Fabric side
  input  logic [STREAMS-1:0]        start_request,
  output logic [STREAMS-1:0]        start_acknowledge,
  input  descriptor_t [STREAMS-1:0] descriptor,
  output logic [STREAMS-1:0]        core_busy,
  output logic [STREAMS-1:0]        busy_end_event,
  output logic [STREAMS-1:0]        done_event,
  input  logic                      mbist_request,
  output logic                      mbist_acknowledge,
  output logic                      mbist_done_event,
  output logic                      mbist_refused_event,
  input  logic                      mbist_result_clear,
  output logic [SRAMS-1:0]          mbist_result,
  output logic                      core_reset_seen,

  // Core side
  output logic [STREAMS-1:0]        start_request_sync,
  output descriptor_t [STREAMS-1:0] descriptor_core,
  output logic                      fabric_reset_sync,
  input  logic [STREAMS-1:0]        start_acknowledge_core,
  input  logic [STREAMS-1:0]        core_busy_core,
  input  logic [STREAMS-1:0]        done_toggle,
  output logic                      mbist_request_sync,
  input  logic                      mbist_acknowledge_core,
  input  logic                      mbist_done_toggle,
  input  logic                      mbist_refused_toggle,
  input  logic [SRAMS-1:0]          mbist_fail_core
);

  // ----------------------------------------------------------------------
  // Fabric to core
  // ----------------------------------------------------------------------

  // The synchronizers have no reset. They only sample, and the fabric side
  // must keep following the core while the fabric is in reset.
  logic fabric_reset_pin_sync;

  sre_sync #(.WIDTH(STREAMS)) u_start_request_sync (
    .clk   (clk_core),
    .rst_n (1'b1),
    .d     (start_request),
    .q     (start_request_sync)
  );

  sre_sync u_mbist_request_sync (
    .clk   (clk_core),
    .rst_n (1'b1),
    .d     (mbist_request),
    .q     (mbist_request_sync)
  );

  sre_sync u_fabric_reset_sync (
    .clk   (clk_core),
    .rst_n (1'b1),
    .d     (fabric_reset_pin_n),
    .q     (fabric_reset_pin_sync)
  );

  assign fabric_reset_sync = ~fabric_reset_pin_sync;

  // Held stable by the pending start, copied by the core on its request
  assign descriptor_core = descriptor;

  // ----------------------------------------------------------------------
  // Core to fabric
  // ----------------------------------------------------------------------

  logic                     core_reset_pin_sync;
  logic [STREAMS-1:0]       core_busy_sync;
  logic [STREAMS-1:0]       done_sync;
  logic                     mbist_done_sync;
  logic                     mbist_refused_sync;

  sre_sync u_core_reset_sync (
    .clk   (clk_fabric),
    .rst_n (1'b1),
    .d     (core_reset_pin_n),
    .q     (core_reset_pin_sync)
  );

  sre_sync #(.WIDTH(STREAMS)) u_start_acknowledge_sync (
    .clk   (clk_fabric),
    .rst_n (1'b1),
    .d     (start_acknowledge_core),
    .q     (start_acknowledge)
  );

  sre_sync #(.WIDTH(STREAMS)) u_core_busy_sync (
    .clk   (clk_fabric),
    .rst_n (1'b1),
    .d     (core_busy_core),
    .q     (core_busy_sync)
  );

  sre_sync #(.WIDTH(STREAMS)) u_done_sync (
    .clk   (clk_fabric),
    .rst_n (1'b1),
    .d     (done_toggle),
    .q     (done_sync)
  );

  sre_sync u_mbist_acknowledge_sync (
    .clk   (clk_fabric),
    .rst_n (1'b1),
    .d     (mbist_acknowledge_core),
    .q     (mbist_acknowledge)
  );

  sre_sync u_mbist_done_sync (
    .clk   (clk_fabric),
    .rst_n (1'b1),
    .d     (mbist_done_toggle),
    .q     (mbist_done_sync)
  );

  sre_sync u_mbist_refused_sync (
    .clk   (clk_fabric),
    .rst_n (1'b1),
    .d     (mbist_refused_toggle),
    .q     (mbist_refused_sync)
  );

  // ----------------------------------------------------------------------
  // Core reset seen in the fabric
  // ----------------------------------------------------------------------

  // Stays asserted for 8 fabric cycles after the release is seen, so that the
  // core has left reset and seen every request low before a new start.
  logic [3:0] core_reset_stretch;

  always_ff @(posedge clk_fabric) begin
    if (!core_reset_pin_sync) begin
      core_reset_stretch <= 4'd8;
    end else if (core_reset_stretch != 4'd0) begin
      core_reset_stretch <= core_reset_stretch - 4'd1;
    end
  end

  assign core_reset_seen = core_reset_stretch != 4'd0;

  // ----------------------------------------------------------------------
  // Event edge detectors
  // ----------------------------------------------------------------------

  // Each synchronized level passes one more flop before its edge is taken.
  // A core reset clears the toggles and the busy levels, and this delay lets
  // the reset pin's own synchronizer show the reset first, so the masked edge
  // never reaches the register unit. The references follow the levels in every
  // cycle, so a fabric reset never creates an event.
  localparam int LEVELS = 2 * STREAMS + 2;

  logic [LEVELS-1:0] level_sync;
  logic [LEVELS-1:0] level_delayed;
  logic [LEVELS-1:0] level_reference;
  logic [LEVELS-1:0] level_edge;

  assign level_sync = {mbist_refused_sync, mbist_done_sync, done_sync, core_busy_sync};

  always_ff @(posedge clk_fabric) begin
    level_delayed   <= level_sync;
    level_reference <= level_delayed;
  end

  assign level_edge = (level_delayed ^ level_reference) & ~{LEVELS{core_reset_seen}};

  assign core_busy           = level_delayed[STREAMS-1:0];
  assign busy_end_event      = level_edge[STREAMS-1:0] & level_reference[STREAMS-1:0];
  assign done_event          = level_edge[2*STREAMS-1:STREAMS];
  assign mbist_done_event    = level_edge[2*STREAMS];
  assign mbist_refused_event = level_edge[2*STREAMS+1];

  // ----------------------------------------------------------------------
  // MBIST result
  // ----------------------------------------------------------------------

  // The core holds the fail vector from its done toggle until the next run,
  // so the vector is stable when the done event loads it.
  always_ff @(posedge clk_fabric) begin
    if (!rst_fabric_n) begin
      mbist_result <= '0;
    end else if (mbist_result_clear) begin
      mbist_result <= '0;
    end else if (mbist_done_event) begin
      mbist_result <= mbist_fail_core;
    end
  end

endmodule
