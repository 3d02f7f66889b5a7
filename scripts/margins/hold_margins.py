#!/usr/bin/env python3
import argparse
import sys


def fail(message):
    print(f"hold_margins: {message}", file=sys.stderr)
    sys.exit(2)


def read_table(path):
    slacks = {}
    try:
        with open(path) as stream:
            header = stream.readline().rstrip("\n").split("\t")
            if header != ["endpoint", "slack_ps"]:
                fail(f"{path}: unexpected header {header}")
            for number, line in enumerate(stream, 2):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 2:
                    fail(f"{path}:{number}: expected 2 fields")
                try:
                    slacks[fields[0]] = float(fields[1])
                except ValueError:
                    fail(f"{path}:{number}: slack is not a number")
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if not slacks:
        fail(f"{path} holds no endpoint")
    return slacks


def endpoint_class(name):
    if name.endswith("/SI"):
        return "scan link"
    if ".u_macro/" in name:
        return "SRAM input"
    return "functional"


def percentile(values, share):
    return values[min(len(values) - 1, int(share * len(values)))]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("estimated")
    parser.add_argument("extracted")
    parser.add_argument("--functional-margin", type=float, required=True)
    parser.add_argument("--scan-margin", type=float, required=True)
    parser.add_argument("--sram-margin", type=float, required=True)
    parser.add_argument("--band", type=float, default=10.0)
    parser.add_argument("--run", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    estimated = read_table(args.estimated)
    extracted = read_table(args.extracted)
    margins = {"functional": args.functional_margin, "SRAM input": args.sram_margin, "scan link": args.scan_margin}

    # Ends that repair left within the band above their margin at global route, and their drop after extraction.
    # An end missing from the extracted table has more slack there than the table's limit, so it counts as no drop.
    drops = {name: [] for name in margins}
    for name, slack in estimated.items():
        kind = endpoint_class(name)
        if slack >= margins[kind] + args.band:
            continue
        drops[kind].append(slack - extracted.get(name, slack))

    lines = [f"run {args.run}",
             f"hold drop from the global-route estimate to extraction at FF, ends within {args.band:.0f} ps above their margin",
             "",
             f"{'class':12s} {'margin':>7s} {'ends':>6s} {'median':>7s} {'p99':>7s} {'largest':>8s}"]
    failed = []
    for kind, margin in margins.items():
        values = sorted(drops[kind])
        if not values:
            fail(f"no {kind} end lies within {args.band:.0f} ps above its margin")
        largest = values[-1]
        lines.append(f"{kind:12s} {margin:7.1f} {len(values):6d} {percentile(values, 0.5):7.2f} "
                     f"{percentile(values, 0.99):7.2f} {largest:8.2f}")
        if largest > margin:
            failed.append(f"{kind} ends dropped up to {largest:.2f} ps, more than their margin of {margin:.1f} ps")
    with open(args.report, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    for message in failed:
        print(f"FAIL hold_margins: {message}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
