#!/usr/bin/env python3
"""Write each speed grade's design descriptions from the 1200 ones.

design.json (the top) and designs/xwb_slice.json describe the 1200 grade. For every other grade in
constraints/grades.txt this writes designs/xwb_top_GRADE.json and designs/xwb_slice_GRADE.json,
equal to them but for the core clock's period and target, which the grade's sign-off
configuration reads (the bench then runs at +period_ns of that period), and for the grade's
package (rtl/grade/xwb_grade_GRADE.sv) in place of the 1200 one, wherever a file list names it.

    scripts/grade_designs.py           write the files
    scripts/grade_designs.py --check   fail if a committed file differs from what it would write
"""
import json
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SOURCES = {"xwb_top": (ROOT / "design.json", "clk_core"), "xwb_slice": (ROOT / "designs/xwb_slice.json", "clk")}
BASE_PACKAGE = "rtl/grade/xwb_grade_1200.sv"


def grades():
    table = {}
    for line in (ROOT / "constraints/grades.txt").read_text().splitlines():
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if len(fields) != 2:
            sys.exit(f"grade_designs: FAIL, unparsed line in grades.txt: {line!r}")
        table[fields[0]] = float(fields[1])
    if "1200" not in table:
        sys.exit("grade_designs: FAIL, grades.txt has no 1200 grade")
    return table


def design_for(source, clock, grade, period):
    design = json.loads(source.read_text())
    found = [entry for entry in design["clocks"] if entry["port"] == clock]
    if len(found) != 1:
        sys.exit(f"grade_designs: FAIL, {source.name} has {len(found)} clocks on port {clock}")
    found[0]["period_ns"] = period
    found[0]["target_ns"] = period

    package = f"rtl/grade/xwb_grade_{grade}.sv"
    if not (ROOT / package).exists():
        sys.exit(f"grade_designs: FAIL, grade {grade} has no package {package}")
    lists = [design["files"], design["bench"]["files"]]
    if sum(files.count(BASE_PACKAGE) for files in lists) != 1:
        sys.exit(f"grade_designs: FAIL, {source.name} does not name {BASE_PACKAGE} exactly once")
    for files in lists:
        files[:] = [package if name == BASE_PACKAGE else name for name in files]
    return json.dumps(design, indent=2) + "\n"


def main():
    check = sys.argv[1:] == ["--check"]
    if sys.argv[1:] not in ([], ["--check"]):
        sys.exit(__doc__)
    table = grades()
    differ = []
    for level, (source, clock) in SOURCES.items():
        base = json.loads(source.read_text())
        base_period = [entry for entry in base["clocks"] if entry["port"] == clock][0]["period_ns"]
        if base_period != table["1200"]:
            sys.exit(f"grade_designs: FAIL, {source.name} gives {clock} {base_period} ns, grades.txt 1200 {table['1200']} ns")
        for grade, period in table.items():
            if grade == "1200":
                continue
            target = ROOT / f"designs/{level}_{grade}.json"
            text = design_for(source, clock, grade, period)
            if check:
                if not target.exists() or target.read_text() != text:
                    differ.append(str(target.relative_to(ROOT)))
            else:
                target.write_text(text)
                print(f"grade_designs: wrote {target.relative_to(ROOT)} ({clock} {period} ns)")
    if check:
        if differ:
            sys.exit("grade_designs: FAIL, not as generated from the 1200 descriptions: " + ", ".join(differ))
        print("grade_designs: pass, every grade's description is as generated")


if __name__ == "__main__":
    main()
