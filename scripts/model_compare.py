#!/usr/bin/env python3
import argparse
import math
import re
import sys
from pathlib import Path


class TableError(Exception):
    pass


def write_wrapper(netlist, output, top):
    text = Path(netlist).read_text()
    start = text.find(f"module {top} ")
    if start < 0:
        raise TableError(f"{netlist} has no module {top}")
    body = text[start:text.find("endmodule", start)]
    ports = re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([\w$]+)\s*;", body, re.M)
    if not ports:
        raise TableError(f"{netlist}: no ports of {top}")
    names = [name for _, _, name in ports]
    lines = [f"module {top}_model ({', '.join(names)});"]
    for direction, width, name in ports:
        lines.append(f"  {direction} {width + ' ' if width else ''}{name};")
    lines.append(f"  {top} u_model ({', '.join(f'.{name}({name})' for name in names)});")
    lines.append("endmodule")
    Path(output).write_text("\n".join(lines) + "\n")


def read_table(path):
    rows = {}
    lines = Path(path).read_text().splitlines()
    for number, line in enumerate(lines, 1):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split()
        if len(fields) != 5 or fields[1] not in ("input", "output"):
            raise TableError(f"{path} line {number}: cannot read '{line[:60]}'")
        values = []
        for field in fields[3:]:
            if field == "none":
                values.append(None)
                continue
            try:
                value = float(field)
            except ValueError:
                raise TableError(f"{path} line {number}: '{field}' is no slack") from None
            if not math.isfinite(value):
                raise TableError(f"{path} line {number}: '{field}' is no slack")
            values.append(value)
        rows[fields[0]] = (fields[1], fields[2], values[0], values[1])
    if not rows:
        raise TableError(f"{path} holds no port")
    return rows


def port_group(name):
    name = re.sub(r"\[\d+\]$", "", name)
    return re.sub(r"^ch\d+_", "ch*_", name)


def compare(args):
    flat = read_table(args.flat)
    model = read_table(args.model)
    faults = []
    groups = {}
    for name in sorted(set(flat) | set(model)):
        if name not in model:
            faults.append(f"{name}: in the flat top only")
            continue
        if name not in flat:
            faults.append(f"{name}: in the model only")
            continue
        direction, clock, *flat_slacks = flat[name]
        group = groups.setdefault(port_group(name), {"ports": 0, "direction": direction, "clock": clock,
                                                     "setup": None, "hold": None, "worst": name})
        group["ports"] += 1
        for check, flat_value, model_value in zip(("setup", "hold"), flat_slacks, model[name][2:]):
            if (flat_value is None) != (model_value is None):
                side = "the model" if model_value is None else "the flat top"
                faults.append(f"{name}: {check} is not timed in {side}")
                continue
            if flat_value is None:
                continue
            difference = model_value - flat_value
            if group[check] is None or abs(difference) > abs(group[check]):
                group[check] = difference
                if abs(difference) >= max(abs(group["setup"] or 0), abs(group["hold"] or 0)):
                    group["worst"] = name
            if abs(difference) > args.limit:
                faults.append(f"{name}: {check} slack {model_value:.2f} ps in the model, "
                              f"{flat_value:.2f} ps flat ({difference:+.2f} ps)")

    header = f"{'port group':<16} {'dir':<6} {'clock':<9} {'ports':>5} {'setup ps':>9} {'hold ps':>9}  worst port"
    lines = [f"model against flat timing at {args.corner}, largest difference (model - flat) of each group",
             header, "-" * len(header)]
    def figure(value):
        return f"{'untimed':>9}" if value is None else f"{value:>+9.2f}"

    for name, group in sorted(groups.items()):
        lines.append(f"{name:<16} {group['direction']:<6} {group['clock']:<9} {group['ports']:>5} "
                     f"{figure(group['setup'])} {figure(group['hold'])}  {group['worst']}")
    for fault in faults:
        lines.append(f"FAIL: {fault}")
    if faults:
        lines.append(f"model-check {args.corner}: FAIL, {len(faults)} faults over a limit of {args.limit:g} ps")
    else:
        lines.append(f"model-check {args.corner}: pass, {len(flat)} ports within {args.limit:g} ps")
    report = "\n".join(lines) + "\n"
    if args.report:
        Path(args.report).write_text(report)
    print(report, end="")
    return 1 if faults else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    wrapper = commands.add_parser("wrapper", help="netlist that holds the model with the top's ports")
    wrapper.add_argument("--top", default="xwb_top")
    wrapper.add_argument("netlist")
    wrapper.add_argument("output")
    check = commands.add_parser("compare", help="slack of every port, model against flat")
    check.add_argument("--limit", type=float, required=True, help="largest difference, ps")
    check.add_argument("--corner", required=True)
    check.add_argument("--report")
    check.add_argument("flat")
    check.add_argument("model")
    args = parser.parse_args()
    try:
        if args.command == "wrapper":
            write_wrapper(args.netlist, args.output, args.top)
            return 0
        return compare(args)
    except (TableError, OSError) as error:
        print(f"model-check: FAIL, {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
