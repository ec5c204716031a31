#!/usr/bin/env python3
# ----------------------------------------------------------------------
# correlation.py        Stage timing of one level against sign-off
# ----------------------------------------------------------------------
import argparse
import csv
import json
import os
import re
import sys

STAGES = ["place", "cts", "grt", "route"]
MODES = ["func", "shift"]
CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
CHECKS = ["setup", "hold"]
STAGE_NAMES = {
    "place": "Placement",
    "cts": "After the tree",
    "grt": "After global route",
    "route": "Routed, sign-off's rules",
    "flow": "Routed, flow's own final report",
}

FIGURE = re.compile(r"^stage_timing (\S+) (\S+) (\S+) (\S+) (\S+) (-?[0-9]+\.[0-9]+)$")


def read_logs(level, logs, errors):
    figures = {}
    for log in logs:
        try:
            with open(log) as stream:
                lines = stream.read().splitlines()
        except OSError as error:
            errors.append(f"no log {log} ({error})")
            continue
        passed = False
        for line in lines:
            if line.startswith("FAIL"):
                errors.append(f"{log}: {line}")
            elif line.startswith("PASS stage_timing"):
                passed = True
            elif line.startswith("stage_timing "):
                match = FIGURE.match(line)
                if not match:
                    errors.append(f"{log}: unparsed line: {line}")
                    continue
                name, stage, mode, corner, check, slack = match.groups()
                if name != level:
                    errors.append(f"{log}: figure of {name}, not {level}")
                    continue
                key = (stage, mode, corner, check)
                if key in figures:
                    errors.append(f"{log}: figure {' '.join(key)} given twice")
                figures[key] = float(slack)
        if not passed:
            errors.append(f"{log}: no PASS line")
    return figures


def read_signoff(report, errors):
    try:
        with open(report) as stream:
            data = json.load(stream)
    except (OSError, ValueError) as error:
        errors.append(f"no readable sign-off report {report} ({error})")
        return {}
    found = data.get("figures", {})
    figures = {}
    for mode in MODES:
        for corner, name in CORNERS.items():
            for check in CHECKS:
                key = f"{check}_slack_{mode}_{name}_ns"
                value = found.get(key)
                if not isinstance(value, (int, float)):
                    errors.append(f"{report}: no figure {key}")
                    continue
                figures[(mode, corner, check)] = float(value)
    return figures


def main():
    parser = argparse.ArgumentParser(description="Tables the stage timing logs of one level against its sign-off run.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--rst", required=True)
    parser.add_argument("--csv", required=True)
    parser.add_argument("--title")
    parser.add_argument("--tolerance", type=float, default=0.050)
    parser.add_argument("--report-only", action="store_true", help="list routed misses without failing")
    parser.add_argument("logs", nargs="+")
    args = parser.parse_args()

    errors = []
    flow = read_logs(args.level, args.logs, errors)
    signoff = read_signoff(args.signoff, errors)

    # Every stage in both modes at both corners, and the flow's own
    # final figures wherever their logs were given
    stages = STAGES + (["flow"] if any(key[0] == "flow" for key in flow) else [])
    for stage in stages:
        for mode in MODES:
            for corner in CORNERS:
                for check in CHECKS:
                    if (stage, mode, corner, check) not in flow:
                        errors.append(f"no {stage} {mode} {corner} {check} figure in the logs")
    for error in errors:
        print(f"FAIL correlation {args.level}: {error}")
    if errors:
        sys.exit(1)

    rows = []
    misses = []
    for stage in stages:
        for mode in MODES:
            for check in CHECKS:
                row = {"stage": stage, "mode": mode, "check": check}
                for corner in CORNERS:
                    value = flow[(stage, mode, corner, check)]
                    reference = signoff[(mode, corner, check)]
                    row[corner] = (value, reference, value - reference)
                    if stage == "route" and abs(value - reference) > args.tolerance + 5e-7:
                        misses.append(f"{mode} {corner} {check}: {value:+.3f} ns against sign-off's "
                                      f"{reference:+.3f} ns ({1000 * (value - reference):+.0f} ps)")
                rows.append(row)

    # Table
    title = args.title or f"Stage timing of {args.level} against sign-off"
    header = ["Stage", "Mode", "Check", "Slow (ns)", "Sign-off", "Difference",
              "Fast (ns)", "Sign-off", "Difference"]
    lines = [
        f".. Generated by scripts/correlation.py from the stage timing logs and {os.path.normpath(args.signoff)}",
        "",
        title,
        "=" * len(title),
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
    ]
    for index, cell in enumerate(header):
        lines.append(f"   {'* -' if index == 0 else '  -'} {cell}")
    for row in rows:
        cells = [STAGE_NAMES[row["stage"]], row["mode"], row["check"]]
        for corner in CORNERS:
            value, reference, difference = row[corner]
            cells += [f"{value:+.3f}", f"{reference:+.3f}", f"{1000 * difference:+.0f} ps"]
        for index, cell in enumerate(cells):
            lines.append(f"   {'* -' if index == 0 else '  -'} {cell}")
    lines.append("")
    os.makedirs(os.path.dirname(os.path.abspath(args.rst)), exist_ok=True)
    with open(args.rst, "w") as stream:
        stream.write("\n".join(lines))

    with open(args.csv, "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["level", "stage", "mode", "corner", "check", "flow_ns", "signoff_ns", "difference_ns"])
        for row in rows:
            for corner in CORNERS:
                value, reference, difference = row[corner]
                writer.writerow([args.level, row["stage"], row["mode"], corner, row["check"],
                                 f"{value:.4f}", f"{reference:.4f}", f"{difference:.4f}"])

    for miss in misses:
        print(f"{'MISS' if args.report_only else 'FAIL'} correlation {args.level} routed {miss}")
    if misses and not args.report_only:
        sys.exit(1)
    verdict = f"{len(misses)} routed figures beyond {1000 * args.tolerance:.0f} ps" if misses \
        else f"routed figures within {1000 * args.tolerance:.0f} ps of sign-off"
    print(f"{'REPORT' if args.report_only else 'PASS'} correlation {args.level}: {verdict}, table in {args.rst}")


if __name__ == "__main__":
    main()
