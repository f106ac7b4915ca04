#!/usr/bin/env python3
# ----------------------------------------------------------------------
# make_patches.py    Fault patches for the status relation checks
# ----------------------------------------------------------------------

# Each fault edits one copy of an RTL file so that one relation of the
# register unit breaks, and is written as a patch named after the relation.
# Run from the project's root after an RTL change that moves a target line.

import os
import subprocess
import tempfile

root = os.getcwd()
out = os.path.join(root, "tests/cases/status_faults")

# Relation, run, file, line, faulty line, description, added lines
faults = [
 ("busy_falls_with_done", "ops", "rtl/sre_regs.sv",
  "    event_set[STREAMS-1:0]         = done_event;\n",
  "    event_set[STREAMS-1:0]         = done_event_late;\n",
  "EVENT.done is set one fabric cycle after busy falls",
  [("  logic [EVENTS-1:0] irq_enable_next;\n",
    "  logic [EVENTS-1:0] irq_enable_next;\n  logic [STREAMS-1:0] done_event_late;\n\n  always_ff @(posedge clk_fabric) begin\n    done_event_late <= done_event & ~{STREAMS{core_reset_seen}};\n  end\n")]),
 ("done_clears_busy", "ops", "rtl/sre_regs.sv",
  "  assign busy_next = (start_handshake | (busy & ~done_event & ~busy_end_event)) & ~{STREAMS{core_reset_seen}};\n",
  "  assign busy_next = (start_handshake | (busy & ~done_event_late)) & ~{STREAMS{core_reset_seen}};\n",
  "busy falls one fabric cycle after EVENT.done is set",
  [("  logic [STREAMS-1:0] busy_next;\n",
    "  logic [STREAMS-1:0] busy_next;\n  logic [STREAMS-1:0] done_event_late;\n\n  always_ff @(posedge clk_fabric) begin\n    done_event_late <= done_event | busy_end_event;\n  end\n")]),
 ("busy_rises_by_acknowledge", "ops", "rtl/sre_regs.sv",
  "  assign busy_next = (start_handshake | (busy & ~done_event & ~busy_end_event)) & ~{STREAMS{core_reset_seen}};\n",
  "  assign busy_next = (start_handshake | start_accept | (busy & ~done_event & ~busy_end_event)) & ~{STREAMS{core_reset_seen}};\n",
  "busy rises with the START write, before pending is 1", []),
 ("pending_falls_with_busy", "ops", "rtl/sre_regs.sv",
  "  assign busy_next = (start_handshake | (busy & ~done_event & ~busy_end_event)) & ~{STREAMS{core_reset_seen}};\n",
  "  assign busy_next = (handshake_late | (busy & ~done_event & ~busy_end_event)) & ~{STREAMS{core_reset_seen}};\n",
  "busy rises one fabric cycle after pending falls at the acknowledge",
  [("  logic [STREAMS-1:0] busy_next;\n",
    "  logic [STREAMS-1:0] busy_next;\n  logic [STREAMS-1:0] handshake_late;\n\n  always_ff @(posedge clk_fabric) begin\n    handshake_late <= start_handshake;\n  end\n")]),
 ("mbist_busy_falls_with_event", "mbist", "rtl/sre_regs.sv",
  "  assign mbist_active_next  = ((mbist_active & ~mbist_done_event & ~mbist_refused_event) | mbist_accept) &\n",
  "  assign mbist_active_next  = ((mbist_active & ~mbist_handshake & ~mbist_done_event & ~mbist_refused_event) | mbist_accept) &\n",
  "mbist_busy falls at the acknowledge, before the run ends", []),
 ("mbist_done_clears_busy", "mbist", "rtl/sre_regs.sv",
  "  assign mbist_active_next  = ((mbist_active & ~mbist_done_event & ~mbist_refused_event) | mbist_accept) &\n",
  "  assign mbist_active_next  = ((mbist_active & ~mbist_done_late & ~mbist_refused_event) | mbist_accept) &\n",
  "mbist_busy falls one fabric cycle after EVENT.mbist_done is set",
  [("  logic mbist_busy;\n",
    "  logic mbist_busy;\n  logic mbist_done_late;\n\n  always_ff @(posedge clk_fabric) begin\n    mbist_done_late <= mbist_done_event;\n  end\n")]),
 ("mbist_refused_clears_busy", "mbist", "rtl/sre_regs.sv",
  "  assign mbist_active_next  = ((mbist_active & ~mbist_done_event & ~mbist_refused_event) | mbist_accept) &\n",
  "  assign mbist_active_next  = ((mbist_active & ~mbist_done_event & ~mbist_refused_late) | mbist_accept) &\n",
  "mbist_busy falls one fabric cycle after EVENT.mbist_refused is set",
  [("  logic mbist_busy;\n",
    "  logic mbist_busy;\n  logic mbist_refused_late;\n\n  always_ff @(posedge clk_fabric) begin\n    mbist_refused_late <= mbist_refused_event;\n  end\n")]),
 ("mbist_result_with_done", "mbist_fault", "rtl/sre_cdc.sv",
  "    end else if (mbist_done_event) begin\n",
  "    end else if (mbist_done_late) begin\n",
  "MBIST_RESULT is loaded one fabric cycle after EVENT.mbist_done is set",
  [("  // The core holds the fail vector from its done toggle until the next run,\n",
    "  logic mbist_done_late;\n\n  always_ff @(posedge clk_fabric) begin\n    mbist_done_late <= mbist_done_event;\n  end\n\n  // The core holds the fail vector from its done toggle until the next run,\n")]),
 ("core_reset_aborts", "core_reset", "rtl/sre_regs.sv",
  "    event_set[2*STREAMS-1:STREAMS] = (busy | start_pending) & {STREAMS{core_reset_seen}};\n",
  "    event_set[2*STREAMS-1:STREAMS] = busy & {STREAMS{core_reset_seen}};\n",
  "a stream that is pending and not busy is not aborted by a core reset", []),
 ("mbist_done_or_refused", "mbist", "rtl/sre_regs.sv",
  "    event_set[EVENT_REFUSED]       = mbist_refused_event | (mbist_busy & core_reset_seen);\n",
  "    event_set[EVENT_REFUSED]       = mbist_refused_event | mbist_done_event | (mbist_busy & core_reset_seen);\n",
  "the end of an MBIST run sets EVENT.mbist_refused beside EVENT.mbist_done", []),
 ("core_reset_refuses_mbist", "core_reset", "rtl/sre_regs.sv",
  "    event_set[EVENT_REFUSED]       = mbist_refused_event | (mbist_busy & core_reset_seen);\n",
  "    event_set[EVENT_REFUSED]       = mbist_refused_event;\n",
  "a core reset clears mbist_busy without EVENT.mbist_refused", []),
 ("aborted_at_core_reset", "ops", "rtl/sre_regs.sv",
  "    event_set[2*STREAMS-1:STREAMS] = (busy | start_pending) & {STREAMS{core_reset_seen}};\n",
  "    event_set[2*STREAMS-1:STREAMS] = (busy | start_pending) & {STREAMS{core_reset_seen | write_event}};\n",
  "an EVENT write sets EVENT.aborted of every busy stream", []),
 ("core_reset_clears_status", "core_reset", "rtl/sre_regs.sv",
  "    core_reset_status <= core_reset_seen;\n",
  "    core_reset_status <= core_reset_seen | core_reset_seen_late;\n    core_reset_seen_late <= core_reset_seen;\n",
  "STATUS.core_reset falls one fabric cycle late, after a START is taken",
  [("  logic        core_reset_status;\n",
    "  logic        core_reset_status;\n  logic        core_reset_seen_late;\n")]),
 ("no_done_from_core_reset", "core_reset", "rtl/sre_cdc.sv",
  "  assign level_edge = (level_delayed ^ level_reference) & ~{LEVELS{core_reset_seen}};\n",
  "  assign level_edge = level_delayed ^ level_reference;\n",
  "edges of the levels that a core reset clears are not masked", []),
]
# Patches
work = tempfile.mkdtemp()
for name, run, path, old, new, description, extra in faults:
    with open(os.path.join(root, path)) as source:
        original = source.read()
    if original.count(old) != 1:
        raise SystemExit(f"{name}: target line not found once in {path}")
    faulty = original.replace(old, new)
    for line, replacement in extra:
        if faulty.count(line) != 1:
            raise SystemExit(f"{name}: anchor line not found once in {path}")
        faulty = faulty.replace(line, replacement)
    before = os.path.join(work, "before.sv")
    after = os.path.join(work, "after.sv")
    with open(before, "w") as file:
        file.write(original)
    with open(after, "w") as file:
        file.write(faulty)
    diff = subprocess.run(["diff", "-u", "--label", "a/" + path, "--label", "b/" + path, before, after],
                          capture_output=True, text=True).stdout
    with open(os.path.join(out, name + ".patch"), "w") as patch:
        patch.write(f"deliberate test bug: {description}\n")
        patch.write(f"run: {run}\n")
        patch.write("generated by tests/cases/status_faults/make_patches.py\n\n")
        patch.write(diff)
