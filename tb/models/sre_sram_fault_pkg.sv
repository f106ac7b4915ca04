// ----------------------------------------------------------------------
// sre_sram_fault_pkg.sv    Register-file model faults and clock checks
// ----------------------------------------------------------------------

package sre_sram_fault_pkg;

  // Fault kinds
  localparam int STUCK         = 0;
  localparam int COUPLING      = 1;
  localparam int NEIGHBOURHOOD = 2;

  // STUCK and COUPLING act on one instance, 4 x partition + lane.
  // STUCK reads bit fault_bit of word fault_address as fault_value.
  // COUPLING: a write that raises bit fault_bit of word fault_address sets
  // bit fault_bit + 1 of word fault_address + 1.
  // NEIGHBOURHOOD acts on every instance in fault_set. Bit fault_bit of word
  // fault_address reads inverted while its four neighbours (the same bit of
  // the words above and below, the bits beside it in its own word) all hold
  // its complement. The address must lie in 1 to 126 and the bit in 1 to 62.
  bit          fault_on       = 1'b0;
  int unsigned fault_kind     = STUCK;
  int unsigned fault_instance = 0;
  bit [15:0]   fault_set      = '0;
  int unsigned fault_address  = 0;
  int unsigned fault_bit      = 0;
  bit          fault_value    = 1'b0;

  // ----------------------------------------------------------------------
  // Clock checks
  // ----------------------------------------------------------------------

  // Both ports of an instance run on its lane's gated clock. With
  // clock_check set, each instance counts its clock edges while the
  // testbench holds rst_core_n low, and more than IDLE_EDGES edges in a row
  // with neither a read nor a write, outside a reset, fail: the gate stayed
  // open on an idle lane. The longest such run of a working lane is 20
  // edges, in the wait at the end of an MBIST run.
  localparam int IDLE_EDGES   = 24;

  bit          clock_check    = 1'b0;
  bit          core_reset_low = 1'b0;
  bit          clock_failed   = 1'b0;
  int unsigned reset_ticks [16];

  function automatic void count_reset_tick(int instance_number);
    reset_ticks[instance_number] = reset_ticks[instance_number] + 1;
  endfunction

  // True for the first failure only, so that one line reports it
  function automatic bit first_clock_failure();
    first_clock_failure = !clock_failed;
    clock_failed        = 1'b1;
  endfunction

  // Instance number from a path holding u_bucketP and g_lane...L, else -1
  function automatic int instance_of(string path);
    int partition;
    int lane;
    partition = -1;
    lane      = -1;
    for (int i = 0; i + 8 < path.len(); i++) begin
      if (partition < 0 && path.substr(i, i + 7) == "u_bucket" && path[i+8] >= "0" && path[i+8] <= "3")
        partition = path[i+8] - "0";
    end
    for (int i = 0; i + 6 < path.len(); i++) begin
      if (lane < 0 && path.substr(i, i + 5) == "g_lane") begin
        for (int j = i + 6; j < path.len() && lane < 0; j++) begin
          if (path[j] >= "0" && path[j] <= "9")
            lane = path[j] - "0";
        end
      end
    end
    if (partition < 0 || lane < 0)
      return -1;
    return 4 * partition + lane;
  endfunction

endpackage
