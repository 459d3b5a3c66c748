#!/usr/bin/env python3
import argparse
import csv
import re
import statistics
import sys

parser = argparse.ArgumentParser()
parser.add_argument("arrivals", nargs="+")
parser.add_argument("--skew-limit", type=float, default=0.100)
parser.add_argument("--offset", type=float, default=1.0)
parser.add_argument("--offset-limit", type=float, default=0.100)
args = parser.parse_args()

FIELDS = ["mode", "corner", "clock", "edge_ns", "group", "early_ns", "late_ns", "pin"]
GROUPS = 4
PHASES = [f"scan_ph{group}" for group in range(GROUPS)]
faults = []
rows = []
outside = {}


def fail(text):
    faults.append(text)
    print(f"FAIL {text}")


# Group k holds slices 2k and 2k+1, and group 0 the top's own registers as well. In functional
# mode every group runs on clk_core. In the scan modes group k runs on scan_ph<k>, except the
# top's scan enable stages, which are clocked by the phase of the group that they serve.
def group_of(mode, clock, pin):
    slice_match = re.match(r"u_slice(\d+)/", pin)
    if mode == "func":
        if clock != "clk_core":
            return None, None
        return (int(slice_match.group(1)) // 2 if slice_match else 0), None
    if clock not in PHASES:
        return None, None
    phase = PHASES.index(clock)
    if not slice_match:
        return phase, None
    group = int(slice_match.group(1)) // 2
    if group != phase:
        return group, f"{pin} is clocked by {clock}, its group {group} by {PHASES[group]}"
    return group, None


# registers by mode, corner and group; each arrival is midway between early and late
groups = {}
for name in args.arrivals:
    try:
        with open(name, newline="") as handle:
            reader = csv.reader(handle, delimiter="\t")
            header = next(reader, None)
            if header != FIELDS:
                fail(f"{name}: header {header}")
                continue
            count = 0
            for number, fields in enumerate(reader, start=2):
                try:
                    mode, corner, clock, edge, _, early, late, pin = fields
                    edge, early, late = float(edge), float(early), float(late)
                except ValueError:
                    fail(f"{name} line {number}: can't read {fields}")
                    continue
                if mode not in ("func", "shift", "capture"):
                    fail(f"{name} line {number}: unknown mode {mode}")
                    continue
                if late < early:
                    fail(f"{name} line {number}: late arrival before early at {pin}")
                group, wrong = group_of(mode, clock, pin)
                if wrong:
                    fail(f"{mode} {corner}: {wrong}")
                if group is None:
                    outside.setdefault((mode, corner), set()).add(clock)
                    continue
                owner = pin.split("/")[0] if pin.startswith("u_slice") else "top"
                found = groups.setdefault((mode, corner), {}).setdefault(group, [])
                found.append(((early + late) / 2, edge, pin, owner))
                count += 1
            if not count:
                fail(f"{name}: no register arrivals")
    except OSError as error:
        fail(f"{name}: {error.strerror}")

for (mode, corner), found in sorted(groups.items()):
    means = {}
    for group in range(GROUPS):
        members = [f"u_slice{2 * group}", f"u_slice{2 * group + 1}"] + (["top"] if group == 0 else [])
        arrivals = sorted(found.get(group, []))
        owners = {owner for _, _, _, owner in arrivals}
        for member in members:
            if member not in owners:
                fail(f"{mode} {corner} {group}: no registers of {member}")
        if not arrivals:
            continue
        early, late = arrivals[0], arrivals[-1]
        skew = late[0] - early[0]
        means[group] = statistics.fmean(arrival for arrival, _, _, _ in arrivals)
        verdict = "ok" if skew <= args.skew_limit else "FAIL"
        shown = members + (["top"] if "top" in owners and "top" not in members else [])
        counts = "+".join(str(sum(owner == member for _, _, _, owner in arrivals)) for member in shown)
        rows.append((mode, corner, str(group), counts, means[group] - early[1], skew, "", verdict))
        if verdict == "FAIL":
            fail(f"{mode} {corner} {group}: skew {skew:.3f} ns over {args.skew_limit:.3f} ({early[2]} to {late[2]})")

    # each group must be clocked one scan_clk period after the one before
    if mode != "func":
        for first in range(GROUPS - 1):
            second = first + 1
            if first in means and second in means:
                offset = means[second] - means[first]
                verdict = "ok" if abs(offset - args.offset) <= args.offset_limit else "FAIL"
                rows.append((mode, corner, f"{PHASES[first]}-{PHASES[second]}", "", "", "", offset, verdict))
                if verdict == "FAIL":
                    fail(f"{mode} {corner}: {PHASES[second]} arrives {offset:.3f} ns after {PHASES[first]}, "
                         f"not {args.offset:.3f} within {args.offset_limit:.3f}")

print(f"{'mode':8} {'corner':6} {'group':18} {'registers':>19} {'latency_ns':>10} {'skew_ns':>8} {'offset_ns':>9}  verdict")
for mode, corner, key, count, latency, skew, offset, verdict in rows:
    latency = f"{latency:.3f}" if latency != "" else ""
    skew = f"{skew:.3f}" if skew != "" else ""
    offset = f"{offset:.3f}" if offset != "" else ""
    print(f"{mode:8} {corner:6} {key:18} {count:>19} {latency:>10} {skew:>8} {offset:>9}  {verdict}")
for (mode, corner), clocks in sorted(outside.items()):
    print(f"{mode} {corner}: registers on {', '.join(sorted(clocks))} belong to no core clock or shift group")

if faults:
    print(f"clock-skew: FAIL, {len(faults)} faults")
    sys.exit(1)
print(f"clock-skew: pass, skew within {args.skew_limit:.3f} ns and phase offsets within {args.offset_limit:.3f} ns")
