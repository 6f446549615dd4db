#!/usr/bin/env python3
import argparse
import os
import re
import sys

LIMITS = {"latency_cycles": 92, "event_cycles": 64}


def workload_logs(places):
    logs = []
    for place in places:
        if os.path.isfile(place):
            logs.append(place)
            continue
        if not os.path.isdir(place):
            sys.exit(f"bench_figures: FAIL no {place}")
        for folder, _, names in os.walk(place):
            logs += [os.path.join(folder, name) for name in names if name.endswith(".log") and "workload" in name]
    return sorted(logs)


def main():
    parser = argparse.ArgumentParser(description="latency and event figures of the workload runs against their limits")
    parser.add_argument("places", nargs="*", default=["build/signoff/full"],
                        help="logs of workload runs, or folders searched for them")
    arguments = parser.parse_args()
    logs = workload_logs(arguments.places)
    if not logs:
        sys.exit(f"bench_figures: FAIL no workload run logs under {' '.join(arguments.places)}")

    failures = []
    worst = {}
    for log in logs:
        with open(log, errors="replace") as handle:
            text = handle.read()
        figures = {name: int(value) for name, value in re.findall(r"^FIGURE (\w+) (\d+)\s*$", text, re.M)}
        missing = [name for name in LIMITS if name not in figures]
        if missing:
            failures.append(f"{log} gives no {' or '.join(missing)}")
            continue
        if not re.search(r"^BENCH PASS\s*$", text, re.M) or "BENCH FAIL" in text:
            failures.append(f"{log} did not pass, so its figures are not taken")
            continue
        print(f"{log}: " + ", ".join(f"{name} {figures[name]}" for name in LIMITS))
        for name in LIMITS:
            worst[name] = max(worst.get(name, 0), figures[name])
    for name, limit in LIMITS.items():
        if name not in worst:
            continue
        print(f"FIGURE {name} {worst[name]} (at most {limit})")
        if worst[name] > limit:
            failures.append(f"{name} {worst[name]}, at most {limit}")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        sys.exit(f"bench_figures: FAIL {failures[0]}")
    print(f"bench_figures: {len(logs)} workload runs, PASS")


if __name__ == "__main__":
    main()
