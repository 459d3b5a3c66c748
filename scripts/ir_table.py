#!/usr/bin/env python3
import argparse
import json
import sys
import tomllib

LEVELS = ("xwb_slice", "xwb_top")
MODES = ("func", "shift")
RAILS = ("VDD", "VSS")


def read_results(paths):
    power = {}
    drop = {}
    source = {}
    worst = {}
    for path in paths:
        try:
            lines = open(path).read().splitlines()
        except OSError:
            continue
        for line in lines:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "power":
                level, mode, total, cells, macros, estimate = fields[1:7]
                power[level, mode] = (float(total), float(cells), float(macros), estimate == "1")
            elif fields[0] == "source":
                source[fields[1], fields[2]] = " ".join(fields[3:])
            elif fields[0] == "drop":
                level, mode, rail, millivolts, supply = fields[1:6]
                drop[level, mode, rail] = (float(millivolts), float(supply))
            elif fields[0] == "worst":
                level, mode, rail, millivolts, instance, terminal, layer, x, y = fields[1:10]
                worst.setdefault((level, mode, rail), []).append(
                    {"drop_mv": float(millivolts), "instance": instance, "terminal": terminal,
                     "layer": layer, "x_um": float(x), "y_um": float(y)})
    return power, drop, source, worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--scale", type=float, required=True)
    parser.add_argument("--limit", action="append", default=[], metavar="LEVEL=PCT",
                        help="limit at the scaled power; default: the level's ir_drop_pct times the scale")
    parser.add_argument("--total", type=float, required=True, help="limit on the summed drop, percent")
    parser.add_argument("--json", help="write the figures here for the hand-off")
    parser.add_argument("results", nargs="+")
    args = parser.parse_args()

    limits = {}
    for level in LEVELS:
        with open(f"signoff/{level}.limits.toml", "rb") as file:
            limits[level] = tomllib.load(file)["limits"]["ir_drop_pct"] * args.scale
    for entry in args.limit:
        level, value = entry.split("=")
        limits[level] = float(value)

    power, drop, source, worst = read_results(args.results)
    failures = []

    # Every figure carries the SRAMs' assumed power, so each is an estimate. A level with
    # cell power that no workload gave is marked as well.
    print(f"static IR drop at {args.scale:g} times each mode's power (estimates: SRAM power assumed)")
    header = f"{'level':<10} {'mode':<6} {'rail':<5} {'power mW':>9} {'drop mV':>8} {'drop %':>7} {'limit %':>8}  result"
    print(header)
    print("-" * len(header))
    percent = {}
    for level in LEVELS:
        for mode in MODES:
            for rail in RAILS:
                entry = power.get((level, mode))
                scaled = f"{entry[0] * args.scale:9.2f}" if entry else f"{'-':>9}"
                basis = "est."
                if entry and entry[3]:
                    basis = "est., cells without workload"
                if (level, mode, rail) not in drop or entry is None:
                    failures.append(f"{level} {mode} {rail}: not computed")
                    print(f"{level:<10} {mode:<6} {rail:<5} {scaled} {'-':>8} {'-':>7} {limits[level]:8.2f}  FAIL, not computed")
                    continue
                if (level, mode) not in source:
                    failures.append(f"{level} {mode} {rail}: the results don't say where the power came from")
                millivolts, supply = drop[level, mode, rail]
                value = 100.0 * millivolts / supply
                percent[level, mode, rail] = value
                verdict = "pass" if value <= limits[level] else "FAIL"
                if verdict == "FAIL":
                    failures.append(f"{level} {mode} {rail}: {value:.2f}% over {limits[level]:.2f}%")
                print(f"{level:<10} {mode:<6} {rail:<5} {scaled} {millivolts:8.2f} {value:7.2f} {limits[level]:8.2f}  {verdict} ({basis})")

    print()
    print(f"{'summed':<10} {'mode':<6} {'rail':<5} {'':>9} {'':>8} {'drop %':>7} {'limit %':>8}  result")
    for mode in MODES:
        for rail in RAILS:
            parts = [percent.get((level, mode, rail)) for level in LEVELS]
            if None in parts:
                failures.append(f"sum {mode} {rail}: not computed")
                print(f"{'both':<10} {mode:<6} {rail:<5} {'':>9} {'':>8} {'-':>7} {args.total:8.2f}  FAIL, not computed")
                continue
            total = sum(parts)
            verdict = "pass" if total <= args.total else "FAIL"
            if verdict == "FAIL":
                failures.append(f"sum {mode} {rail}: {total:.2f}% over {args.total:.2f}%")
            print(f"{'both':<10} {mode:<6} {rail:<5} {'':>9} {'':>8} {total:7.2f} {args.total:8.2f}  {verdict}")

    print()
    print("power of each level and mode, before scaling, and where the cells' power came from")
    for level in LEVELS:
        for mode in MODES:
            entry = power.get((level, mode))
            if entry:
                print(f"{level:<10} {mode:<6} {entry[0]:8.2f} mW (cells {entry[1]:.2f}, SRAMs and slices {entry[2]:.2f}): "
                      f"{source.get((level, mode), 'no source given')}")
    print()
    print("worst nodes")
    for level in LEVELS:
        for mode in MODES:
            for rail in RAILS:
                for node in worst.get((level, mode, rail), [])[:1]:
                    print(f"{level:<10} {mode:<6} {rail:<5} {node['drop_mv']:8.3f} mV at {node['instance']}/{node['terminal']} "
                          f"({node['layer']}, {node['x_um']:.2f}, {node['y_um']:.2f} um)")

    if args.json:
        figures = {"scale": args.scale, "total_limit_pct": args.total, "levels": [], "summed": []}
        for level in LEVELS:
            for mode in MODES:
                entry = power.get((level, mode))
                for rail in RAILS:
                    millivolts, supply = drop.get((level, mode, rail), (None, None))
                    figures["levels"].append({
                        "level": level, "mode": mode, "rail": rail,
                        "power_mw": entry[0] if entry else None,
                        "scaled_power_mw": entry[0] * args.scale if entry else None,
                        "cell_power_mw": entry[1] if entry else None,
                        "estimate": entry[3] if entry else None,
                        "power_source": source.get((level, mode)),
                        "supply_mv": supply, "drop_mv": millivolts,
                        "drop_pct": percent.get((level, mode, rail)), "limit_pct": limits[level],
                        "worst_nodes": worst.get((level, mode, rail), []),
                    })
        for mode in MODES:
            for rail in RAILS:
                parts = [percent.get((level, mode, rail)) for level in LEVELS]
                figures["summed"].append({"mode": mode, "rail": rail,
                                          "drop_pct": None if None in parts else sum(parts)})
        figures["failures"] = failures
        figures["verdict"] = "FAIL" if failures else "pass"
        with open(args.json, "w") as file:
            json.dump(figures, file, indent=1)

    print()
    if failures:
        for failure in failures:
            print(f"FAIL: {failure}")
        print(f"ir-drop: FAIL, {len(failures)} figures over their limit, not computed or without a source")
        return 1
    print("ir-drop: pass, every level, mode and rail within its limit, and each summed drop within the total")
    return 0


if __name__ == "__main__":
    sys.exit(main())
