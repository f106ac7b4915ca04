# ----------------------------------------------------------------------
# sre_top.toml    Sign-off configuration of the engine top level
# ----------------------------------------------------------------------

include  = "signoff/sre_top.limits.toml"
design   = "design.json"
patience = 4

[files]
synth = "build/sre_top/1_synth.v"
odb   = "build/sre_top/6_final.odb"
gds   = "build/sre_top/6_final.gds"

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/sre_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/sre_top.shift.sdc"]

# ----------------------------------------------------------------------
# Port drivers and loads
# ----------------------------------------------------------------------

# The slice pipeline and the fabric drive every port through a BUFx4
# and load each output with 4 fF.
[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Scan and test ports in functional mode: 60% of the clk_core period outside
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.545]
output_ns = [0.0, 0.545]

[[timing.port]]
name     = "test_mode"
modes    = ["func"]
input_ns = [0.0, 0.545]

# Scan shift at 5 ns: 60% of the period outside
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

# The kit's Verilog for this register file has other pins
[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/sre_sram_fault_pkg.sv", "tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "sre_bucket"
lef  = "build/sre_bucket/views/sre_bucket.lef"
gds  = "build/sre_bucket/6_final.gds"
lib  = { slow = "build/sre_bucket/views/sre_bucket_slow.lib", typical = "build/sre_bucket/views/sre_bucket_typical.lib", fast = "build/sre_bucket/views/sre_bucket_fast.lib" }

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
from   = ["rst_core_n", "rst_fabric_n"]
modes  = ["func"]
reason = "each reset pin is released through its own synchronizer"

# ----------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "each scan chain passes from its clk_fabric flops to clk_core through one lockup latch, transparent while clk_fabric is low"
