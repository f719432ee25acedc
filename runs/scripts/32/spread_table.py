#!/usr/bin/env python3
"""Register skew of several routes from the clock report's latency files."""
import argparse
import csv
import statistics


def parse_args():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+", help="LABEL=clock_latency.tsv")
    parser.add_argument("--pin", action="append", default=[], help="register clock pin to follow")
    return parser.parse_args()


def main():
    args = parse_args()
    skews = []
    for run in args.runs:
        label, path = run.split("=", 1)
        latencies = {row["pin"]: float(row["latency_ps"])
                     for row in csv.DictReader(open(path), delimiter="\t") if row["kind"] == "register"}
        earliest = min(latencies, key=latencies.get)
        latest = max(latencies, key=latencies.get)
        skew = latencies[latest] - latencies[earliest]
        skews.append(skew)
        followed = " ".join(f"{latencies[pin]:.1f}" for pin in args.pin)
        print(f"{label}\t{skew:.2f}\t{statistics.mean(latencies.values()):.1f}\t"
              f"{earliest} {latencies[earliest]:.1f}\t{latest} {latencies[latest]:.1f}\t{followed}")
    if len(skews) > 1:
        print(f"spread of skew: {min(skews):.2f} to {max(skews):.2f} ps, range {max(skews) - min(skews):.2f} ps")


if __name__ == "__main__":
    main()
