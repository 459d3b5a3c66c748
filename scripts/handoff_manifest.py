#!/usr/bin/env python3
import argparse
import hashlib
import re
import sys
from pathlib import Path

STAMP = re.compile(r"source (\S+) (\S+) sha256 ([0-9a-f]{64})")
STAMP_LINES = 12

hashes = {}


def sha256(path):
    path = Path(path)
    if path not in hashes:
        digest = hashlib.sha256()
        with open(path, "rb") as file:
            for block in iter(lambda: file.read(1 << 22), b""):
                digest.update(block)
        hashes[path] = digest.hexdigest()
    return hashes[path]


def stamps(path):
    found = []
    with open(path, "rb") as file:
        for _ in range(STAMP_LINES):
            line = file.readline().decode("utf-8", "replace")
            match = STAMP.search(line)
            if match:
                found.append(match.groups())
    return found


def merged_slices(path, top, block):
    import klayout.db

    layout = klayout.db.Layout()
    layout.read(str(path))
    cell = layout.cell(top)
    if cell is None:
        return None
    count = 0
    for instance in cell.each_inst():
        if instance.cell.name == block:
            count += instance.size() if instance.is_regular_array() else 1
    return count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True)
    parser.add_argument("--role", action="append", default=[], metavar="ROLE=FILE",
                        help="a file of the run that views may name as their source")
    parser.add_argument("--stamped", action="append", default=[], metavar="NAME",
                        help="view that must carry a stamp of the run's sources")
    parser.add_argument("--copy", action="append", default=[], metavar="NAME=ROLE",
                        help="file that must equal a file of the run")
    parser.add_argument("--present", action="append", default=[], metavar="NAME")
    parser.add_argument("--origin", action="append", default=[], metavar="NAME=FILE=ROLE",
                        help="a file outside the folder that a view was made from, which must equal a file of the run")
    parser.add_argument("--gds", action="append", default=[], metavar="NAME=TOP:BLOCK:COUNT")
    parser.add_argument("--header", action="append", default=[])
    parser.add_argument("--manifest", required=True)
    args = parser.parse_args()

    folder = Path(args.dir)
    roles = dict(entry.split("=", 1) for entry in args.role)
    faults = []
    origins = {}

    def exists(name):
        path = folder / name
        if not path.is_file() or path.stat().st_size == 0:
            faults.append(f"{name} is missing or empty")
            return None
        return path

    for name in args.present:
        exists(name)

    for entry in args.copy:
        name, role = entry.split("=", 1)
        path = exists(name)
        if path is None:
            continue
        if not Path(roles[role]).is_file():
            faults.append(f"{name}: the run has no {roles[role]}")
        elif sha256(path) != sha256(roles[role]):
            faults.append(f"{name} differs from {roles[role]}, so it is a copy of another layout")
        origins[name] = [role]

    for entry in args.origin:
        name, path, role = entry.split("=", 2)
        if not Path(path).is_file():
            faults.append(f"{name}: no {path}")
        elif not Path(roles[role]).is_file():
            faults.append(f"{name}: the run has no {roles[role]}")
        elif sha256(path) != sha256(roles[role]):
            faults.append(f"{name} comes from {path}, which is not {roles[role]}")
        for result in folder.glob(f"{name}.*"):
            origins[result.relative_to(folder).as_posix()] = [role]

    # A view names each file it was made from with its checksum. A checksum that is not that of
    # the run's file shows a view of another layout, or of another stage of this one.
    for name in args.stamped:
        path = exists(name)
        if path is None:
            continue
        found = stamps(path)
        if not found:
            faults.append(f"{name} carries no source stamp")
            continue
        origins[name] = []
        for role, source, digest in found:
            origins[name].append(role)
            if role not in roles:
                faults.append(f"{name}: its source {role} is no file of the run")
            elif not Path(roles[role]).is_file():
                faults.append(f"{name}: the run has no {roles[role]}")
            elif digest != sha256(roles[role]):
                faults.append(f"{name} is stale: it was made from {source} (sha256 {digest[:12]}), "
                              f"and the run's {roles[role]} is {sha256(roles[role])[:12]}")

    for entry in args.gds:
        name, spec = entry.split("=", 1)
        top, block, count = spec.split(":")
        path = exists(name)
        if path is None:
            continue
        try:
            found = merged_slices(path, top, block)
        except Exception as error:
            faults.append(f"{name}: cannot be read ({error})")
            continue
        if found is None:
            faults.append(f"{name} has no cell {top}")
        elif found != int(count):
            faults.append(f"{name}: {top} holds {found} instances of {block}, not {count}, so the blocks were not merged")

    manifest = Path(args.manifest)
    if faults:
        manifest.unlink(missing_ok=True)
        for fault in faults:
            print(f"handoff: FAIL, {fault}")
        return 1

    lines = list(args.header)
    lines.append("")
    lines.append(f"{'file':<36} {'bytes':>11}  {'sha256':<64}  sources")
    for path in sorted(p for p in folder.rglob("*") if p.is_file() and p != manifest):
        name = path.relative_to(folder).as_posix()
        sources = ",".join(origins.get(name, [])) or "-"
        lines.append(f"{name:<36} {path.stat().st_size:>11}  {sha256(path)}  {sources}")
    lines.append("")
    lines.append("source files of the run")
    for role, source in sorted(roles.items()):
        if Path(source).is_file():
            lines.append(f"{role:<36} {sha256(source)}  {source}")
    manifest.write_text("\n".join(lines) + "\n")
    files = sum(1 for p in folder.rglob("*") if p.is_file() and p != manifest)
    print(f"handoff: {files} files in {folder}, each from this run, listed in {manifest.name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
