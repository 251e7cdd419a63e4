#!/usr/bin/env python3
# ============================================================================
# check_coverage.py : merged RTL line coverage against the release bar
# ============================================================================

import argparse
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

BAR = 90.0

# Runs built by another simulator, which write no Verilator coverage
NO_DATA = {"icarus_smoke"}

# Folders of rtl/ reported without the bar. The package functions of
# rtl/common only build constants during elaboration, so Verilator counts
# their lines but never runs them.
UNJUDGED = {"common": "elaboration only"}


def fail(message):
    sys.exit(f"check_coverage: FAIL: {message}")


# Runs of the last run_tb.sh call, and the coverage data each left
def coverage_files(bench):
    results = bench / "results.txt"
    try:
        lines = results.read_text().splitlines()
    except OSError as error:
        fail(str(error))
    if not lines:
        fail(f"{results} lists no runs")
    files, missing, verdicts = [], [], {}
    for line in lines:
        fields = line.split(maxsplit=4)
        if len(fields) < 4 or fields[0] != "RESULT" or fields[2] not in ("PASS", "FAIL"):
            fail(f"{results}: unparsed line: {line!r}")
        test = fields[1]
        verdicts[test] = fields[2]
        if test in NO_DATA:
            continue
        data = bench / ("run_" + test.replace(":", "_").replace("/", "_")) / "coverage.dat"
        if data.is_file() and data.stat().st_size > 0:
            files.append(data)
        else:
            missing.append(test)
    return files, missing, verdicts


# Every point line of a Verilator coverage file must parse
def check_dat(path):
    text = path.read_text(encoding="latin-1")
    if not text.startswith("# SystemC::Coverage-3"):
        fail(f"{path}: not a Verilator coverage file")
    points = 0
    for number, line in enumerate(text.splitlines(), 1):
        if line.startswith("#") or not line.strip():
            continue
        if not re.fullmatch(r"C '.*' \d+", line):
            fail(f"{path}:{number}: unparsed line: {line[:80]!r}")
        points += 1
    if points == 0:
        fail(f"{path}: no coverage points")


# Line hits per source file from an lcov file
def read_info(path):
    lines = defaultdict(dict)
    source = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if line.startswith("SF:"):
            source = line[3:]
        elif line.startswith("DA:") and source is not None:
            fields = line[3:].split(",")
            if len(fields) < 2 or not fields[0].isdigit() or not fields[1].isdigit():
                fail(f"{path}:{number}: unparsed line: {line!r}")
            row, count = int(fields[0]), int(fields[1])
            lines[source][row] = lines[source].get(row, 0) + count
        elif line == "end_of_record":
            source = None
        elif not re.match(r"(TN|FN|FNDA|FNF|FNH|BRDA|BRF|BRH|LF|LH):", line):
            fail(f"{path}:{number}: unparsed line: {line!r}")
    return lines


# Runs of consecutive numbers as "a-b"
def spans(numbers):
    text, start, last = [], None, None
    for number in sorted(numbers):
        if start is None:
            start = last = number
        elif number == last + 1:
            last = number
        else:
            text.append(f"{start}" if start == last else f"{start}-{last}")
            start = last = number
    if start is not None:
        text.append(f"{start}" if start == last else f"{start}-{last}")
    return ",".join(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bench", action="append",
                        help="run_tb.sh output folder, repeated to merge the runs of several "
                             "(default build/tb)")
    parser.add_argument("--out", default="build/release/coverage")
    parser.add_argument("--bar", type=float, default=BAR, help="percent of RTL lines, every unit")
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    files, verdicts = [], {}
    for folder in args.bench or ["build/tb"]:
        bench = Path(folder)
        found, missing, results = coverage_files(bench)
        if missing:
            fail(f"no coverage data from {', '.join(missing)} under {bench}")
        if not found:
            fail(f"no coverage data under {bench}, run scripts/run_tb.sh --coverage first")
        files += found
        verdicts.update({(folder, test): verdict for test, verdict in results.items()})
    for data in files:
        check_dat(data)

    # Merge
    merged = out / "merged.dat"
    info = out / "merged.info"
    for command in (["verilator_coverage", "--write", str(merged)] + [str(f) for f in files],
                    ["verilator_coverage", "--write-info", str(info), str(merged)]):
        status = subprocess.run(command, capture_output=True, text=True)
        if status.returncode != 0:
            fail(f"{' '.join(command[:3])}: {status.stderr.strip()}")

    # RTL lines by unit
    units = defaultdict(lambda: [0, 0])
    uncovered = {}
    for source, hits in sorted(read_info(info).items()):
        parts = Path(source).parts
        if "rtl" not in parts:
            continue
        at = len(parts) - 1 - parts[::-1].index("rtl")
        unit = parts[at + 1] if at + 2 < len(parts) else "."
        units[unit][0] += sum(1 for count in hits.values() if count > 0)
        units[unit][1] += len(hits)
        missed = [row for row, count in hits.items() if count == 0]
        if missed:
            uncovered["/".join(parts[at:])] = (len(missed), len(hits), spans(missed))
    covered = sum(done for done, _ in units.values())
    total = sum(seen for _, seen in units.values())
    if total == 0:
        fail("no RTL lines in the coverage data")
    percent = 100.0 * covered / total

    # Report
    passed = sum(1 for verdict in verdicts.values() if verdict == "PASS")
    lines = [f"runs merged     {len(files)} ({passed} of {len(verdicts)} passed)", ""]
    lines.append(f"{'unit':8} {'covered':>8} {'lines':>8} {'percent':>8}")
    low = []
    for unit, (done, seen) in sorted(units.items()):
        share = 100.0 * done / seen
        note = ""
        if unit in UNJUDGED:
            note = f"  not judged, {UNJUDGED[unit]}"
        elif share < args.bar:
            low.append(unit)
            note = "  below bar"
        lines.append(f"{unit:8} {done:8d} {seen:8d} {share:7.1f}%{note}")
    lines.append(f"{'total':8} {covered:8d} {total:8d} {percent:7.1f}%")
    verdict = "PASS" if not low else "FAIL"
    below = f", below the bar: {', '.join(low)}" if low else ""
    lines.append(f"check_coverage: {verdict}: {percent:.1f}% of RTL lines, bar {args.bar:.0f}% in every judged unit{below}")
    text = "\n".join(lines) + "\n"
    (out / "summary.txt").write_text(text)
    (out / "uncovered.txt").write_text(
        "".join(f"{name:40} {count:5d} of {seen:5d}  {rows}\n"
                for name, (count, seen, rows) in sorted(uncovered.items())))
    print(text, end="")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
