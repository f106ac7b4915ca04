# ----------------------------------------------------------------------
# snoop_response.py    Snoop response assertion present, live and in limit
# ----------------------------------------------------------------------

import glob
import os
import re
import sys

bench_dir, log_path = sys.argv[1], sys.argv[2]
limit = int(os.environ.get("SNOOP_LIMIT_CYCLES", "4"))


def verdict(ok, text):
    print(f"{'snoop':<12} {'sre_top':<11} {'pass' if ok else 'FAIL'} {text}")
    sys.exit(0 if ok else 1)


# The slice model asserts snp_resp_valid a fixed number of edges after the
# edge that sampled the snoop, and asserts it low at every other edge.
response = re.compile(r"if\s*\(\s*snoops\.size\(\)\s*>\s*0\s*&&\s*snoops\[0\]\.sampled\s*==\s*cycle\s*-\s*(\d+)\s*\)"
                      r"\s*begin\s*assert\s*\(\s*core\.snp_resp_valid\s*===\s*1'b1\s*\)")
silence = re.compile(r"else\s+assert\s*\(\s*core\.snp_resp_valid\s*===\s*1'b0\s*\)")
found = []
for path in sorted(glob.glob(os.path.join(bench_dir, "*.sv"))):
    with open(path) as handle:
        text = handle.read()
    for match in response.finditer(text):
        rest = text[match.end():match.end() + 600]
        found.append((path, int(match.group(1)), bool(silence.search(rest))))
if len(found) != 1:
    verdict(False, f"{len(found)} snoop response assertions in {bench_dir}, expected one")
path, latency, exact = found[0]
if not exact:
    verdict(False, f"{path} asserts the response {latency} edges after the snoop, but not its absence elsewhere")

# The snoop run must have sent snoops and passed, so the assertion was
# evaluated at every edge and never failed.
if not os.path.isfile(log_path):
    verdict(False, f"no log of the snoop run at {log_path}")
with open(log_path) as handle:
    lines = [line.rstrip("\n") for line in handle if not line.startswith("- ")]
summary = [line for line in lines if re.match(r"^snoop: \d+ core cycles,", line)]
failures = [line for line in lines if "BENCH FAIL" in line or "Assertion failed" in line or "%Error" in line]
if not summary or not lines or lines[-1] != "BENCH PASS" or failures:
    verdict(False, f"the snoop run did not pass ({(failures or lines[-1:] or ['empty log'])[0]})")
snoops = int(re.search(r"(\d+) snoops$", summary[-1]).group(1))
if snoops == 0:
    verdict(False, "the snoop run sent no snoop, so the assertion was never armed")

verdict(latency <= limit,
        f"response asserted exactly {latency} cycles after the snoop in {os.path.basename(path)} "
        f"(snp_resp_valid high then, low otherwise), {snoops} snoops sent in the snoop run, limit {limit} cycles")
