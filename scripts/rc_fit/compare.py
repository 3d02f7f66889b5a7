#!/usr/bin/env python3
import argparse
import sys

# exit status 1 is kept for paths outside the tolerance, so that a broken comparison is never taken for one
BROKEN = 2


def fail(message):
    print(f"rc_fit: {message}", file=sys.stderr)
    sys.exit(BROKEN)


def read_paths(path):
    paths = {}
    order = []
    try:
        table = open(path)
    except OSError as error:
        fail(f"can't read {path}: {error}")
    with table:
        if table.readline().rstrip("\n") != "endpoint\tstartpoint\tslack\tdelay":
            fail(f"{path} has no header line")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                name, start, slack, delay = fields[0], fields[1], float(fields[2]), float(fields[3])
            except (IndexError, ValueError):
                fail(f"{path}:{number}: unparsed line")
            if len(fields) != 4 or name in paths:
                fail(f"{path}:{number}: unparsed line")
            paths[name] = (start, slack, delay)
            order.append(name)
    return paths, order


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("extracted", help="endpoints with extracted slack and delay, worst first")
    parser.add_argument("estimated", help="the same endpoints timed with the global-route estimate")
    parser.add_argument("--paths", type=int, default=500)
    parser.add_argument("--tolerance", type=float, default=0.05)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    extracted, order = read_paths(arguments.extracted)
    estimated, _ = read_paths(arguments.estimated)
    missing = [name for name in order if name not in estimated]
    if missing:
        fail(f"{len(missing)} endpoints have no estimate, {missing[0]} first")
    moved = [name for name in order if estimated[name][0] != extracted[name][0]]
    if moved:
        fail(f"{len(moved)} estimated paths start elsewhere than their extracted path, {moved[0]} first")
    if len(order) < arguments.paths:
        fail(f"{len(order)} paths compared, {arguments.paths} required")

    rows = []
    outside = 0
    for name in order[: arguments.paths]:
        _, slack, reference = extracted[name]
        _, _, estimate = estimated[name]
        if reference <= 0:
            fail(f"{name}: extracted path delay {reference * 1e12:.1f} ps is not positive")
        ratio = estimate / reference
        off = abs(ratio - 1) > arguments.tolerance
        outside += off
        rows.append(f"{name:<60} {slack * 1e12:9.1f} {reference * 1e12:9.1f} {estimate * 1e12:9.1f} "
                    f"{ratio:7.4f} {'outside' if off else 'inside':>7}  {extracted[name][0]}")

    ratios = [estimated[name][2] / extracted[name][2] for name in order[: arguments.paths]]
    summary = [
        f"paths compared {arguments.paths}",
        f"tolerance {arguments.tolerance:.1%}",
        f"ratio estimate/extracted min {min(ratios):.4f} max {max(ratios):.4f}",
        f"outside tolerance {outside}",
    ]
    header = f"{'endpoint':<60} {'slack_ps':>9} {'extr_ps':>9} {'est_ps':>9} {'ratio':>7} {'':>7}  startpoint"
    with open(arguments.report, "w") as report:
        report.write("\n".join(summary + ["", header] + rows) + "\n")
    print("\n".join(summary))
    print(f"report {arguments.report}")
    sys.exit(1 if outside else 0)


if __name__ == "__main__":
    main()
