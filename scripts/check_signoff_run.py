#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_signoff_run.py  A sign-off run's outputs belong to the current layout
# ----------------------------------------------------------------------
"""Usage: check_signoff_run.py RUN_DIR TOP DEF [FILE ...]

Flat timing and fill timing read the netlist and parasitics that a
sign-off run wrote. They may do so only when that run read the routed
DEF that is built now: its report names the DEF among its inputs with
the content hash of the DEF on disk, and the run's top is TOP. Each
further FILE (relative to RUN_DIR) must exist and not be empty. Prints
one PASS or FAIL line and exits 1 on FAIL.
"""
import hashlib
import json
import os
import sys


def fail(run, text):
    print(f"FAIL signoff_run {run}: {text}")
    sys.exit(1)


def main():
    if len(sys.argv) < 4:
        print(__doc__)
        sys.exit(2)
    run, top, design = sys.argv[1:4]
    files = sys.argv[4:]
    report = os.path.join(run, "report.json")
    try:
        with open(report) as stream:
            data = json.load(stream)
    except (OSError, ValueError) as error:
        fail(run, f"no readable report ({error})")
    if data.get("top") != top:
        fail(run, f"the run's top is {data.get('top')!r}, not {top!r}")
    inputs = data.get("inputs")
    if not isinstance(inputs, dict):
        fail(run, "the report lists no inputs")
    key = os.path.normpath(design)
    if key not in inputs:
        fail(run, f"the run did not read {key}")
    try:
        with open(design, "rb") as stream:
            digest = hashlib.sha256(stream.read()).hexdigest()
    except OSError as error:
        fail(run, f"no {design} ({error})")
    if inputs[key] != digest:
        fail(run, f"the run read another {key} than the one built now")
    for name in files:
        path = os.path.join(run, name)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            fail(run, f"no {path}")
    print(f"PASS signoff_run {run}: read the current {key}")


if __name__ == "__main__":
    main()
