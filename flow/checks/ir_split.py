# ----------------------------------------------------------------------
# ir_split.py    Static drop shares of both levels against the total
# ----------------------------------------------------------------------

import json
import os
import re
import sys
import tomllib

total_limit = float(os.environ.get("IR_TOTAL_LIMIT_PCT", "3.0"))
levels = ("sre_bucket", "sre_top")
rails = ("VDD", "VSS")


def verdict(level, ok, text):
    print(f"{'ir-drop':<12} {level:<11} {'pass' if ok else 'FAIL'} {text}")
    return ok


def share_of(level):
    with open(f"signoff/{level}.limits.toml", "rb") as handle:
        return float(tomllib.load(handle)["limits"]["ir_drop_pct"])


# Drop of each rail in percent, from the items of the ir check of a
# sign-off run, one item for each supply net
percent = re.compile(r"(\d+(?:\.\d+)?)\s*%")


def ir_items(run):
    path = os.path.join(run, "report.json")
    if not os.path.isfile(path):
        raise LookupError(f"no sign-off run at {run} (no report.json)")
    with open(path) as handle:
        report = json.load(handle)
    check = report.get("checks", {}).get("ir")
    if check is None:
        raise LookupError(f"the run at {run} left out the ir check")
    return report, check["items"]


def measured_drop(run):
    report, items = ir_items(run)
    drops = {}
    for item in items:
        rail = [rail for rail in rails if re.search(rf"\b{rail}\b", item["name"])]
        found = percent.search(item.get("text", ""))
        if len(rail) != 1 or not found:
            raise LookupError(f"unread ir item in {run}: {item['name']}: {item.get('text', '')}")
        drops[rail[0]] = float(found.group(1))
    return drops


# ----------------------------------------------------------------------
# Doctored copy for the fault run
# ----------------------------------------------------------------------

# Every rail's drop in the copy is raised to twice the partition's share.
if sys.argv[1] == "--raise":
    source, target = sys.argv[2], sys.argv[3]
    report, items = ir_items(source)
    raised = 2 * share_of("sre_bucket")
    for item in items:
        item["text"] = percent.sub(f"{raised:.3f}%", item["text"], count=1)
    os.makedirs(target, exist_ok=True)
    with open(os.path.join(target, "report.json"), "w") as handle:
        json.dump(report, handle, indent=1)
    print(f"ir_split.py: {len(items)} ir items of {source} raised to {raised:.3f}% in {target}")
    sys.exit(0)

# ----------------------------------------------------------------------
# Shares and measured drops
# ----------------------------------------------------------------------

runs = dict(zip(levels, sys.argv[1:3]))
shares = {level: share_of(level) for level in levels}
ok = verdict("both", sum(shares.values()) <= total_limit,
             f"shares {shares['sre_bucket']:g}% (partition) and {shares['sre_top']:g}% (top) add up to "
             f"{sum(shares.values()):g}% of each rail, limit {total_limit:g}%")

drops = {}
for level in levels:
    try:
        drops[level] = measured_drop(runs[level])
    except LookupError as error:
        ok = verdict(level, False, str(error)) and ok
        continue
    for rail in rails:
        if rail not in drops[level]:
            ok = verdict(level, False, f"{rail} has no drop in {runs[level]}") and ok
            continue
        drop = drops[level][rail]
        ok = verdict(level, drop <= shares[level],
                     f"{rail} static drop {drop:.3f}% in {runs[level]}, share {shares[level]:g}%") and ok

if len(drops) == len(levels):
    for rail in rails:
        if all(rail in drops[level] for level in levels):
            added = sum(drops[level][rail] for level in levels)
            ok = verdict("both", added <= total_limit,
                         f"{rail} drops add up to {added:.3f}%, limit {total_limit:g}%") and ok

sys.exit(0 if ok else 1)
