# ----------------------------------------------------------------------
# sre_top-eco.toml    Sign-off of the release 1.1 top ECO
# ----------------------------------------------------------------------

include  = ["signoff/sre_top.limits.toml", "signoff/sre_top-eco.frozen.toml"]
design   = "$source/design.json"
patience = 4

# The base release's top, the partition it was built with, the patched
# sources and the ECO build. Each can be moved with -D.
[vars]
base      = "build/sre_top"
partition = "build/sre_bucket"
source    = "build/eco/src"
eco       = "build/sre_top_eco"

[files]
synth = "$eco/1_synth.v"
odb   = "$eco/6_final.odb"
gds   = "$eco/6_final.gds"

# ----------------------------------------------------------------------
# Frozen layout
# ----------------------------------------------------------------------

# Only the cones of the registers that the sre_cdc fix changes differ from
# the base. The removed cells stand under except in the generated file.
[frozen]
start  = "$base/6_final.odb"
keep   = ["placement", "pins", "pin_order", "outline"]
reason = "release 1.1 is the base release's routed top with the sre_cdc fix as a functional ECO: the old cones of the changed registers are removed, since nothing reads them once the new cones are in, and every other cell, pin and the outline stay as the base placed them"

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
lef  = "$partition/views/sre_bucket.lef"
gds  = "$partition/6_final.gds"
lib  = { slow = "$partition/views/sre_bucket_slow.lib", typical = "$partition/views/sre_bucket_typical.lib", fast = "$partition/views/sre_bucket_fast.lib" }

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
reason = "scan flops are swapped in and stitched after synthesis"

[[inserted]]
hold   = { "u_bucket*/scan_in*" = 0 }
reason = "the stitch feeds each partition scan input from its top chain's lockup latch, and the partition takes it only while scan_en is high, so the chains are left to the shift simulation of both final netlists"

# ----------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------

# Partition reset pins
[[crossing]]
scheme = "other"
from   = ["rst_core_n"]
to     = ["u_bucket*.rst_core_n"]
modes  = ["func"]
reason = "each partition takes the raw core reset pin and releases it through its own sre_reset_sync (u_reset_sync), which the partition's own crossings check passes as a reset chain"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_fabric_n"]
modes  = ["func"]
reason = "each reset pin is released through its own synchronizer, and each is also sampled by an sre_sync of u_cdc in the other domain: rst_fabric_n cancels starts in the core, and rst_core_n gives core_reset_seen, which masks the fabric's event detectors from that synchronizer's output on, one flop ahead of the toggles and busy levels that the core reset clears"

# Handshake levels and event toggles
[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.start_request", "u_regs.mbist_request"]
reason = "four-phase request levels into the sre_sync flops of u_cdc on clk_core, one bit for each handshake, so no two bits must arrive together"

[[crossing]]
scheme = "synchroniser"
from   = ["u_agen.start_acknowledge_core", "u_mbist.mbist_acknowledge_core"]
reason = "four-phase acknowledge levels into the sre_sync flops of u_cdc on clk_fabric, one bit for each handshake, used at the synchronizer's output; the MBIST acknowledge and the refused toggle change at one core edge, and the toggle's edge is taken one flop later, so the pending request never outlasts the refused event"

[[crossing]]
scheme = "synchroniser"
from   = ["u_agen.done_toggle", "u_mbist.mbist_done_toggle", "u_mbist.mbist_refused_toggle"]
reason = "done and refused toggles into the sre_sync flops of u_cdc on clk_fabric, one bit for each stream or event, edge-detected one flop after the synchronizer; each event alone ends its status bit in the register unit, so no other bit must arrive with it"

[[crossing]]
scheme = "synchroniser"
from   = ["u_agen.busy"]
reason = "busy level of each stream into the sre_sync flops of u_cdc on clk_fabric, taken one flop later than the done toggles, so that for either resolution of each first flop its fall at a done is seen in the cycle of the done event or after it; STATUS.busy falls on the done event, and the busy level only reloads it in a fabric reset and ends a reloaded start that the core cancelled"

# Quasi-static data
[[crossing]]
scheme = "qualified"
from   = ["u_regs.descriptor"]
to     = ["u_agen.active", "u_agen.staged_base", "u_agen.staged_keys"]
reason = "u_regs drops descriptor writes from the START write to the acknowledge, so the descriptor is held while start_request crosses, and u_agen loads it only while the synchronized request is high (assertion descriptor_held_in_start in sre_cdc)"

[[crossing]]
scheme = "qualified"
from   = ["u_mbist.mbist_fail_core"]
to     = ["u_cdc.mbist_result"]
reason = "the fail vector changes only at the edge that flips mbist_done_toggle and is held until the next run, and u_cdc loads it on the synchronized toggle's edge (assertion fail_vector_held_in_done in sre_cdc)"

# Scan lockup latches
[[crossing]]
scheme = "other"
from   = ["scan_lockup_*"]
to     = ["u_bucket*.scan_in"]
modes  = ["func"]
reason = "each partition scan input reaches only the SI pin of the first scan flop of its chain, whose SE is scan_en, and func holds scan_en at 0"

# ----------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "each scan chain passes from its clk_fabric flops to clk_core through one lockup latch, transparent while clk_fabric is low"

[[allow]]
what   = "constant_output"
names  = ["req_addr[0]", "req_addr[1]", "req_addr[2]", "req_addr[3]", "req_addr[4]", "req_addr[5]",
          "res_addr[0]", "res_addr[1]", "res_addr[2]", "res_addr[3]", "res_addr[4]", "res_addr[5]"]
reason = "request and result addresses name whole 64-byte lines, so bits 5:0 are always 0"

[[allow]]
what   = "unread_input"
names  = ["ahb_hburst", "ahb_hprot", "ahb_hmastlock"]
reason = "the register port ignores burst type, protection and lock, as the interface specifies"

[[allow]]
what   = "unread_input"
names  = ["ahb_htrans[0]"]
reason = "a transfer is taken on ahb_htrans[1] alone: NONSEQ and SEQ are taken alike, and IDLE and BUSY both get the zero-wait OKAY"

[[allow]]
what   = "unread_input"
names  = ["snp_addr[0]", "snp_addr[1]", "snp_addr[2]", "snp_addr[3]", "snp_addr[4]", "snp_addr[5]"]
reason = "a snoop is matched on its line address, snp_addr[39:6]"
