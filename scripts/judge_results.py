#!/usr/bin/env python3
# ============================================================================
# judge_results.py : test results against the known-miss list
# ============================================================================

import argparse
import re
import shlex
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
RUN_TB = ROOT / "scripts" / "run_tb.sh"
RESULT = re.compile(r"RESULT (\S+) (PASS|FAIL) (\d+)s(?: (.*))?")


def fail(message):
    sys.exit(f"judge_results: FAIL: {message}")


def count(number, one, many):
    return f"{number} {one if number == 1 else many}"


# Test names of run_tb.sh requests. The list section of run_tb.sh is run
# itself, so that ci, all and full expand here exactly as in the runs.
def expand(requests):
    try:
        text = RUN_TB.read_text()
    except OSError as error:
        fail(str(error))
    start = text.find("\nci_tests=")
    end = text.find('\nmkdir -p "$out/logs"')
    if start < 0 or end < start:
        fail(f"no test list section in {RUN_TB}")
    program = (f"set -eu\nroot={shlex.quote(str(ROOT))}\n"
               f"requests=({' '.join(shlex.quote(request) for request in requests)})\n"
               + text[start:end] + '\nprintf "%s\\n" "${tests[@]}"\n')
    status = subprocess.run(["bash", "-c", program], capture_output=True, text=True)
    names = status.stdout.split()
    if status.returncode != 0 or not names:
        fail(f"the test list of '{' '.join(requests)}' did not expand: {status.stderr.strip()}")
    return names


def read_misses(path):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        fail(str(error))
    known = {}
    for number, line in enumerate(lines, 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        name, _, reason = line.partition(" ")
        if not reason.strip():
            fail(f"{path}:{number}: {name} has no reason")
        if name in known:
            fail(f"{path}:{number}: {name} is listed twice")
        known[name] = reason.strip()
    return known


def read_results(path):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        fail(str(error))
    results = {}
    for number, line in enumerate(lines, 1):
        found = RESULT.fullmatch(line.rstrip())
        if not found:
            fail(f"{path}:{number}: unparsed line: {line!r}")
        name, verdict, _, detail = found.groups()
        if name in results:
            fail(f"{path}:{number}: a second result of {name}")
        results[name] = (verdict, detail or "")
    if not results:
        fail(f"{path}: no results")
    return results


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", nargs=2, action="append", required=True,
                        metavar=("LIST", "RESULTS"),
                        help="run_tb.sh requests (ci, all, full or test names, in one argument) "
                             "and the results.txt of their run, repeated for several runs")
    parser.add_argument("--known-misses", default=str(ROOT / "tests" / "known_misses.txt"))
    args = parser.parse_args()

    known = read_misses(args.known_misses)

    # Expected tests and their results
    expected, results = [], {}
    for requests, path in args.run:
        names = expand(shlex.split(requests))
        found = read_results(path)
        for name in found:
            if name not in names:
                fail(f"{path}: result of {name}, which is not in the list '{requests}'")
            if name in results:
                fail(f"{path}: a second result of {name}")
        expected += [name for name in names if name not in expected]
        results.update(found)

    # Judgement
    problems, misses, passed = [], [], 0
    for name in expected:
        if name not in results:
            problems.append(("no result", name, "the test did not report"))
            continue
        verdict, detail = results[name]
        if verdict == "PASS" and name in known:
            problems.append(("listed pass", name, "passes but is listed as a known miss"))
        elif verdict == "PASS":
            passed += 1
        elif name in known:
            misses.append(("known miss", name, known[name]))
        else:
            problems.append(("FAIL", name, detail or "no reason given"))

    # Stale list lines
    every_list = set(expand(["all", "full"])) | set(expected)
    for name in known:
        if name not in every_list:
            problems.append(("stale", name, "listed as a known miss but in no test list"))

    # Report
    for kind, name, text in misses + problems:
        print(f"{kind:12} {name:40} {text[:120]}")
    tally = []
    for kind, one, many in (("FAIL", "unlisted failure", "unlisted failures"),
                            ("listed pass", "listed miss passing", "listed misses passing"),
                            ("no result", "test without a result", "tests without a result"),
                            ("stale", "stale known-miss line", "stale known-miss lines")):
        number = sum(1 for problem in problems if problem[0] == kind)
        if number:
            tally.append(count(number, one, many))
    tally.append(count(len(misses), "known miss fails", "known misses fail") + " as listed")
    verdict = "FAIL" if problems else "PASS"
    print(f"judge_results: {verdict}: {passed} of {len(expected)} pass, {', '.join(tally)}")
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
