# ----------------------------------------------------------------------
# sre_bucket.toml    Sign-off configuration of the bucket partition
# ----------------------------------------------------------------------

include = "signoff/sre_bucket.limits.toml"
design  = "designs/sre_bucket.json"

[files]
synth = "build/sre_bucket/1_synth.v"
odb   = "build/sre_bucket/6_final.odb"
gds   = "build/sre_bucket/6_final.gds"

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/sre_bucket.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/sre_bucket.shift.sdc"]

# ----------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------

# 60% of the clk_core period outside the partition, 40% inside
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.545]
output_ns = [0.0, 0.545]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

# Scan shift at 5 ns: 60% of the period outside
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

# The kit's Verilog for this register file has other pins
[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/sre_sram_fault_pkg.sv", "tb/models/fakeregfile_128x64.sv"]

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
reason = "scan flops are swapped in and stitched after synthesis"

# ----------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_core_n"]
modes  = ["func"]
reason = "the partition takes the raw core reset pin and releases it through its own synchronizer"

# The reset synchronizer's flops are no scan flops, so shift leaves the
# reset's path as it is in functional mode.
[[crossing]]
scheme = "reset"
from   = ["rst_core_n"]
modes  = ["shift"]
reason = "in shift the raw core reset pin still reaches only its own synchronizer, which is not on a chain"

# ----------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "the partition has no test logic beyond its scan chains, and the port matches the top's connection"

[[allow]]
what   = "unread_input"
names  = ["drn_format[0]", "drn_format[1]", "drn_format[2]"]
reason = "a drain read needs only the format's signedness bit, and the key width bits come with the command as the interface defines it"
