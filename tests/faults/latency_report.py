#!/usr/bin/env python3
# Latency faults in a sign-off report

import argparse
import json
import sys
from pathlib import Path

FIGURE = "bench_latency_samples"
MIN_FIGURE = "bench_min_latency_samples"
MAX_FIGURE = "bench_max_latency_samples"
LIMIT_SAMPLES = 208


def value_of(figures, name, report):
    if name not in figures:
        sys.exit(f"latency_report: {report} has no {name}")
    value = figures[name]
    return value.get("value") if isinstance(value, dict) else value


# Set a figure in the run's figures and in the bench check's own
def set_value(data, name, value):
    bench_figures = data["checks"].get("bench", {}).get("figures", {})
    for figures in (data["figures"], bench_figures):
        if name not in figures:
            continue
        if isinstance(figures[name], dict):
            figures[name]["value"] = value
        else:
            figures[name] = value


def main():
    parser = argparse.ArgumentParser(description="Plant a latency fault in a copy of a sign-off report.")
    parser.add_argument("fault", choices=["over_limit", "varies"])
    parser.add_argument("report", help="report.json in a scratch copy of the project; it is rewritten")
    args = parser.parse_args()

    # Read the report
    report = Path(args.report)
    print(f"latency_report: reading {report}")
    data = json.loads(report.read_text())
    figures = data["figures"]
    latency = value_of(figures, FIGURE, report)
    minimum = value_of(figures, MIN_FIGURE, report)
    maximum = value_of(figures, MAX_FIGURE, report)
    print(f"  {FIGURE} {latency}, {MIN_FIGURE} {minimum}, {MAX_FIGURE} {maximum}")

    # Plant the fault
    if args.fault == "over_limit":
        # Every run one sample over the limit, so only the limit is broken
        for name in (FIGURE, MIN_FIGURE, MAX_FIGURE):
            set_value(data, name, float(LIMIT_SAMPLES + 1))
    else:
        # One run a sample shorter than the others, so the limit still holds
        set_value(data, MIN_FIGURE, float(maximum - 1))
    data["deliberate_test_bug"] = f"latency fault {args.fault} planted by tests/faults/latency_report.py"
    report.write_text(json.dumps(data, indent=1) + "\n")
    print(f"  now {FIGURE} {value_of(figures, FIGURE, report)}, {MIN_FIGURE} {value_of(figures, MIN_FIGURE, report)}, "
          f"{MAX_FIGURE} {value_of(figures, MAX_FIGURE, report)}")
    print(f"latency_report: {args.fault} written to {report}")


if __name__ == "__main__":
    main()
