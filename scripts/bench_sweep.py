#!/usr/bin/env python3
import argparse
import json
import sys
from pathlib import Path

# ERROR CLASSES
CLASSES = [
    ("gap", "dr_valid fell inside a run of committed sectors"),
    ("starve", "drain idle while dr_ready is high and committed data waits"),
    ("reach", "random run did not reach serve, stall, miss and discard"),
]
COLUMNS = ["gap", "starve", "reach", "other"]


def seed_list(text):
    if "-" in text:
        first, last = text.split("-")
        return list(range(int(first), int(last) + 1))
    return list(range(1, int(text) + 1))


def run_plusargs(design, test):
    """The first plusargs entry of the design's bench that names the test, without its seed."""
    for entry in json.loads(Path(design).read_text())["bench"]["plusargs"]:
        words = entry.split()
        if f"+test={test}" in words:
            return [word for word in words if not word.startswith("+seed=")]
    raise SystemExit(f"bench_sweep: {design} has no run +test={test}")


def run_name(test, period, seed):
    return f"{test}_{period}_{seed}"


def read_log(path):
    """Classes of one log and the first message of each; a missing or unfinished log is 'other'."""
    if not path.is_file():
        return {"other": "no log"}
    lines = path.read_text(errors="replace").splitlines()
    found = {}
    for line in lines:
        if not line.startswith("BENCH ERROR"):
            continue
        message = line.split("): ", 1)[-1]
        name = next((name for name, text in CLASSES if message.startswith(text)), "other")
        found.setdefault(name, message)
    verdicts = [line for line in lines if line.startswith("BENCH PASS") or line.startswith("BENCH FAIL")]
    if not verdicts:
        found.setdefault("other", "no verdict: " + (lines[-1] if lines else "empty log"))
    elif verdicts[-1] != "BENCH PASS" and not found:
        found["other"] = verdicts[-1]
    elif verdicts[-1] == "BENCH PASS" and found:
        found.setdefault("other", "BENCH PASS after errors")
    return found


def list_runs(args):
    for test in args.runs.split():
        plusargs = run_plusargs(args.design, test)
        for period in args.periods.split():
            for seed in seed_list(args.seeds):
                print(run_name(test, period, seed), *plusargs, f"+seed={seed}", f"+period_ns={period}")


def table(args):
    logs = Path(args.logs)
    rows = []
    failures = []
    missing = 0
    for test in args.runs.split():
        for period in args.periods.split():
            counts = dict.fromkeys(["runs", "pass"] + COLUMNS, 0)
            for seed in seed_list(args.seeds):
                found = read_log(logs / (run_name(test, period, seed) + ".log"))
                counts["runs"] += 1
                if not found:
                    counts["pass"] += 1
                    continue
                if found.get("other") == "no log":
                    missing += 1
                for name in found:
                    counts[name] += 1
                failures.append((test, period, seed, found))
            rows.append((test, period, counts))

    header = ["run", "period ns", "seeds", "pass"] + COLUMNS
    widths = [12, 9, 5, 4] + [6] * len(COLUMNS)
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(title.ljust(width) for title, width in zip(header, widths)).rstrip())
    print(rule)
    for test, period, counts in rows:
        cells = [test, period] + [str(counts[key]) for key in ["runs", "pass"] + COLUMNS]
        print("  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip())
    print(rule)

    print()
    print(f"failing runs: {len(failures)}")
    for test, period, seed, found in failures:
        for name, message in found.items():
            print(f"{test} seed {seed} at {period} ns: {name}: {message}")
    if missing:
        print(f"bench_sweep: {missing} logs missing")
        return 1
    return 0


def main():
    parser = argparse.ArgumentParser(description="Seed sweep of the top's bench: run list and failure table.")
    parser.add_argument("mode", choices=["runs", "table"])
    parser.add_argument("logs", nargs="?", help="folder of the logs, for the table")
    parser.add_argument("--runs", required=True, help="test names, as in the design's bench runs")
    parser.add_argument("--seeds", required=True, help="N for seeds 1 to N, or FIRST-LAST")
    parser.add_argument("--periods", required=True, help="clock periods in ns")
    parser.add_argument("--design", default="design.json")
    args = parser.parse_intermixed_args()
    if args.mode == "runs":
        list_runs(args)
        return 0
    if not args.logs:
        parser.error("table needs the folder of the logs")
    return table(args)


if __name__ == "__main__":
    sys.exit(main())
