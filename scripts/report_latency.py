#!/usr/bin/env python3
# Latency handoff

import argparse
import hashlib
import json
import math
import subprocess
import sys
from pathlib import Path

LIMIT_SAMPLES = 208
FIGURE = "bench_latency_samples"
MIN_FIGURE = "bench_min_latency_samples"
MAX_FIGURE = "bench_max_latency_samples"
COMMITS_SEARCHED = 200


def fail(message):
    print(f"report_latency: FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def git(root, *arguments):
    result = subprocess.run(["git", "-C", str(root), *arguments], capture_output=True)
    if result.returncode != 0:
        fail(f"git {' '.join(arguments)} failed: {result.stderr.decode().strip()}")
    return result.stdout


def figure(figures, name, report):
    if name not in figures:
        return None
    value = figures[name]
    if isinstance(value, dict):
        value = value.get("value")
    if not isinstance(value, (int, float)) or isinstance(value, bool) or not math.isfinite(value):
        fail(f"{name} in {report} is {value!r}, not a number")
    if value != int(value):
        fail(f"{name} in {report} is {value}, not a whole number of samples")
    return int(value)


# Find the newest commit whose files match every committed input of the run
# The report names no commit, only a SHA-256 for each input, so each input is compared with its blob in the
# recent commits. Build outputs (build/) are never committed and are left out.
def find_commit(root, inputs):
    tracked = {path: digest for path, digest in inputs.items() if not path.startswith("build/")}
    blob_digests = {}
    for commit in git(root, "rev-list", f"--max-count={COMMITS_SEARCHED}", "HEAD").decode().split():
        listing = git(root, "ls-tree", "-r", commit, "--", *tracked).decode().splitlines()
        blobs = {line.split("\t", 1)[1]: line.split()[2] for line in listing}
        matched = True
        for path, digest in tracked.items():
            blob = blobs.get(path)
            if blob is None:
                matched = False
                break
            if blob not in blob_digests:
                blob_digests[blob] = hashlib.sha256(git(root, "cat-file", "blob", blob)).hexdigest()
            if blob_digests[blob] != digest:
                matched = False
                break
        if matched:
            return commit, len(tracked)
    return None, len(tracked)


def main():
    parser = argparse.ArgumentParser(description="Hand the bench latency of a signoff run to the front-end top.")
    parser.add_argument("report", help="build/signoff/NAME/report.json of a signoff run")
    parser.add_argument("--out", default="build/cfr/handoff/latency.txt", help="handoff file")
    parser.add_argument("--allow-uncommitted", action="store_true",
                        help="hand off a run whose inputs match no commit, recorded as uncommitted")
    args = parser.parse_args()
    root = Path(__file__).resolve().parent.parent

    # Read the report
    report = Path(args.report)
    print(f"report_latency: reading {report}")
    if not report.is_file():
        fail(f"{report} not found")
    try:
        data = json.loads(report.read_text())
    except (OSError, ValueError) as error:
        fail(f"{report} cannot be read as JSON: {error}")
    for key in ("name", "verdict", "figures", "checks", "inputs"):
        if key not in data:
            fail(f"{report} has no '{key}', not a signoff report")
    run = report.resolve().parent.name

    # Take the latency figures
    latency = figure(data["figures"], FIGURE, report)
    if latency is None:
        fail(f"{report} has no {FIGURE} (no bench in the run, or the bench printed no latency)")
    minimum = figure(data["figures"], MIN_FIGURE, report)
    maximum = figure(data["figures"], MAX_FIGURE, report)
    for name, value in ((MIN_FIGURE, minimum), (MAX_FIGURE, maximum)):
        if value is None:
            fail(f"{report} has no {name}, so the latency can't be shown to be the same in every bench run")
    handed = max(latency, maximum)
    print(f"  {FIGURE} {latency}, {MIN_FIGURE} {minimum}, {MAX_FIGURE} {maximum}")

    # Check the bench and the limit
    bench = data["checks"].get("bench")
    if bench is None:
        fail(f"{report} has a latency figure but no bench check")
    print(f"  bench check: {bench.get('status')}, run verdict {data['verdict']}")
    if bench.get("status") != "pass":
        fail(f"the bench of run {run} did not pass ({bench.get('status')}), so its latency is not handed off")
    if handed > LIMIT_SAMPLES:
        fail(f"latency {handed} samples exceeds the limit of {LIMIT_SAMPLES}")

    # Hold the latency constant across the bench runs
    if minimum != maximum:
        fail(f"latency changes between bench runs, from {minimum} to {maximum} samples "
             f"({MIN_FIGURE} differs from {MAX_FIGURE})")

    # Identify the commit
    print(f"  matching the run's inputs with the last {COMMITS_SEARCHED} commits")
    commit, compared = find_commit(root, data["inputs"])
    if commit is None:
        head = git(root, "rev-parse", "HEAD").decode().strip()
        if not args.allow_uncommitted:
            fail(f"the inputs of run {run} match no commit up to HEAD {head[:12]} (uncommitted changes); "
                 "commit them and rerun signoff, or pass --allow-uncommitted")
        source = f"uncommitted (inputs match no commit up to HEAD {head})"
    else:
        source = commit
    print(f"  commit: {source} ({compared} committed inputs compared)")

    # Write the handoff
    out = Path(args.out)
    if not out.is_absolute():
        out = root / out
    out.parent.mkdir(parents=True, exist_ok=True)
    lines = [
        f"# {data['name']} latency, written by scripts/report_latency.py (make signoff) from {args.report}",
        f"latency_samples {handed}",
        f"limit_samples {LIMIT_SAMPLES}",
        f"{FIGURE} {latency}",
        f"{MAX_FIGURE} {maximum}",
        f"run {run}",
        f"report {args.report}",
        f"configuration {data['name']}",
        f"verdict {data['verdict']}",
        f"commit {source}",
    ]
    out.write_text("\n".join(lines) + "\n")
    print(f"report_latency: PASS, latency {handed} samples (limit {LIMIT_SAMPLES}) from run {run}, written to {out}")


if __name__ == "__main__":
    main()
