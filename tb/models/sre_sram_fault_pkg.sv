// ----------------------------------------------------------------------
// sre_sram_fault_pkg.sv    Fault settings for the register-file model
// ----------------------------------------------------------------------

package sre_sram_fault_pkg;

  // Fault kinds
  localparam int STUCK    = 0;
  localparam int COUPLING = 1;

  // One fault in instance 4 x partition + lane
  // STUCK reads bit fault_bit of word fault_address as fault_value.
  // COUPLING: a write that raises bit fault_bit of word fault_address sets
  // bit fault_bit + 1 of word fault_address + 1.
  bit          fault_on       = 1'b0;
  int unsigned fault_kind     = STUCK;
  int unsigned fault_instance = 0;
  int unsigned fault_address  = 0;
  int unsigned fault_bit      = 0;
  bit          fault_value    = 1'b0;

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
