#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

from scan_chains import NetlistError, index_loads, parse, trace

CHAINS_PER_GROUP = 4


def plain(name):
    return name[1:].rstrip() if name.startswith("\\") else name


def slice_number(path):
    match = re.fullmatch(r"u_slice(\d+)", plain(path[0])) if len(path) > 1 else None
    return int(match.group(1)) if match else None


# Group g holds slices 2g and 2g + 1 and shifts on scan_ph<g>; the top's own flops shift with
# group 0. A chain of the top must stay within one group, since no chain has a lockup latch.
def chain_group(chain, flops, top, hardened):
    if hardened:
        return None
    groups = set()
    for path, _ in flops:
        number = slice_number(path)
        groups.add(0 if number is None else number // 2)
    expected = chain // CHAINS_PER_GROUP
    if groups != {expected}:
        found = ", ".join(str(group) for group in sorted(groups)) or "none"
        raise NetlistError(f"{top} chain {chain}: flops of groups {found}, not of group {expected} alone")
    return expected


def stitched_order(path):
    chains = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split(maxsplit=1)
        if len(fields) != 2 or not fields[0].isdigit():
            raise NetlistError(f"{path} line {number}: cannot read '{line[:60]}'")
        chains.setdefault(int(fields[0]), []).append(fields[1].replace("\\", ""))
    return chains


# The flow records each chain of a level as it stitches it. The traced order of each level's
# own flops must be that order, or the netlists are not those of the layout.
def compare_stitched(traced, top, modules, stitched):
    for level, path in stitched.items():
        order = stitched_order(Path(path))
        for chain, (flops, _) in enumerate(traced):
            segments = {}
            for flop_path, _ in flops:
                owner = flop_path[0] if len(flop_path) > 1 else None
                segments.setdefault(owner, []).append(plain(flop_path[-1]))
            if level == top:
                found = segments.get(None, [])
                if order.get(chain, []) != found:
                    raise NetlistError(f"chain {chain}: the flops of {top} are not in the order of {path}")
                continue
            for owner, names in segments.items():
                if owner is None or modules[top].instances[owner][0] != level:
                    continue
                if order.get(chain % CHAINS_PER_GROUP) != names:
                    raise NetlistError(f"chain {chain}: the flops of {plain(owner)} are not in the order of "
                                       f"{path} chain {chain % CHAINS_PER_GROUP}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--stitched", action="append", default=[], metavar="LEVEL=FILE",
                        help="chain order that the flow recorded for a level")
    parser.add_argument("--output", required=True)
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()

    modules = {}
    try:
        for netlist in args.netlists:
            modules.update(parse(Path(netlist)))
        if args.top not in modules:
            raise NetlistError(f"no module {args.top}")
        for module in modules.values():
            index_loads(module, modules)
        ports = modules[args.top].ports
        chains = ports.get("scan_in", ("input", 0))[1]
        if chains == 0:
            raise NetlistError(f"{args.top} has no scan_in bus")
        hardened = not any(master in modules for master, _ in modules[args.top].instances.values())
        traced = [trace(args.top, modules, chain) for chain in range(chains)]
        groups = [chain_group(chain, flops, args.top, hardened) for chain, (flops, _) in enumerate(traced)]
        stitched = dict(entry.split("=", 1) for entry in args.stitched)
        compare_stitched(traced, args.top, modules, stitched)
    except (NetlistError, OSError, ValueError) as error:
        print(f"chain_map: error: {error}")
        sys.exit(1)

    lines = [
        f"# scan chains of {args.top}, traced from its final netlists by scripts/chain_map.py",
        "# Flops are listed in shift order, the first nearest scan_in. Instance names are those of",
        "# the netlists with / between levels of hierarchy and no escapes. si_inv is the inversion",
        "# from scan_in to the flop, so_inv from the flop's stored value to scan_out.",
        f"design {args.top}",
        f"chains {chains}",
        "scan_enable scan_en",
    ]
    if not hardened:
        lines.append("scan_mode scan_mode 1")
    for chain, ((flops, after), group) in enumerate(zip(traced, groups)):
        length = len(flops)
        inversion = (sum(before for _, before in flops) + length + after) % 2
        header = f"chain {chain} scan_in scan_in[{chain}] scan_out scan_out[{chain}]"
        if group is not None:
            header += f" group {group} phase scan_ph{group}"
        else:
            header += " group - phase clk"
        lines.append(f"{header} length {length} inversion {inversion}")
        into = 0
        remaining = (sum(before for _, before in flops) + after) % 2
        for position, (path, before) in enumerate(flops):
            into = (into + before + (1 if position else 0)) % 2
            remaining = (remaining - before) % 2
            out = (remaining + length - position) % 2
            name = "/".join(plain(part) for part in path)
            lines.append(f"{position} {name} si_inv {into} so_inv {out}")
        lines.append(f"end chain {chain}")
    Path(args.output).write_text("\n".join(lines) + "\n")
    for chain, ((flops, _), group) in enumerate(zip(traced, groups)):
        print(f"chain {chain}: {len(flops)} flops" + (f", group {group}" if group is not None else ""))


if __name__ == "__main__":
    main()
