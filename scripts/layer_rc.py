#!/usr/bin/env python3
# ----------------------------------------------------------------------
# layer_rc.py           Routing layers' resistance and capacitance, fitted
#                       to sign-off's extraction of routed layouts
# ----------------------------------------------------------------------
#
# Usage: layer_rc.py --out FILE.tcl [--table FILE.rst]
#                    LABEL:DEF:SLOW.spef:FAST.spef ...
#
# For every signal net of each routed DEF the script sums the wire length
# on each routing layer and counts the vias on each cut layer. From the
# SPEF of sign-off's extraction of the same DEF at each corner it reads the
# net's total capacitance (ground and coupling) and the sum of its
# resistors. A least-squares fit with non-negative terms then gives each
# layer's capacitance and resistance per micron at that corner; each
# via's resistance is fitted the same way. Clock nets (those with a
# non-default rule) are left out of the layer fit and give the clock's
# own mean values per micron, as the signal nets give the signal's, for
# the placement-stage estimate, which knows no layers.
#
# The Tcl file that it writes sets these values for the layout tool's
# corners slow and fast (OpenROAD's set_layer_rc and set_wire_rc, in the
# Liberty units kohm and pF per micron). The table gives the fit's
# quality: the median and spread of estimated over extracted figures in
# bands of net length.

import argparse
import hashlib
import re
import sys
from collections import defaultdict

import numpy as np

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
CUTS = ["Via1", "Via2", "Via3", "Via4"]
MIN_LENGTH_UM = 2.0


def fail(message):
    print(f"FAIL layer_rc: {message}")
    sys.exit(1)


# ======================================================================
# DEF
# ======================================================================

def read_def(path):
    """Per net: lengths by layer (um), vias by cut layer, and NDR flag."""
    units = None
    nets = {}
    in_nets = False
    current = None
    layer = None
    last = None
    with open(path) as stream:
        for raw in stream:
            line = raw.strip()
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
                continue
            if not in_nets:
                if re.match(r"^NETS \d+ ;", line):
                    in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            tokens = line.split()
            if not tokens:
                continue
            if tokens[0] == "-":
                current = {"len": defaultdict(float), "vias": defaultdict(int), "ndr": False}
                nets[tokens[1]] = current
                layer = None
                continue
            if current is None:
                fail(f"{path}: a routing line before any net: {line}")
            i = 0
            while i < len(tokens):
                token = tokens[i]
                if token in ("+", ";"):
                    i += 1
                    continue
                if token == "NONDEFAULTRULE":
                    current["ndr"] = True
                    i += 2
                    continue
                if token in ("ROUTED", "NEW", "FIXED", "COVER"):
                    layer = tokens[i + 1]
                    last = None
                    i += 2
                    continue
                if token == "(":
                    close = tokens.index(")", i)
                    point = tokens[i + 1:close]
                    if layer is None:
                        # a pin of the net's connection list
                        i = close + 1
                        continue
                    if len(point) < 2:
                        fail(f"{path}: unparsed point in: {line}")
                    x = last[0] if point[0] == "*" else float(point[0])
                    y = last[1] if point[1] == "*" else float(point[1])
                    if last is not None and layer in LAYERS:
                        current["len"][layer] += (abs(x - last[0]) + abs(y - last[1])) / units
                    last = (x, y)
                    i = close + 1
                    continue
                if token == "RECT":
                    close = tokens.index(")", i)
                    i = close + 1
                    continue
                if token == "TAPER":
                    i += 1
                    continue
                if token in ("USE", "SHAPE", "SOURCE", "WEIGHT", "STYLE", "MASK"):
                    i += 2
                    continue
                if token == "TAPERRULE":
                    i += 2
                    continue
                match = re.match(r"^(Via\d|TopVia\d)", token, re.IGNORECASE)
                if match and last is not None:
                    name = match.group(1)
                    name = name[0].upper() + name[1:]
                    current["vias"][name] += 1
                    i += 1
                    continue
                if token == "VIRTUAL":
                    i += 1
                    continue
                # pins of the net's first line
                i += 1
    if units is None:
        fail(f"{path}: no UNITS line")
    if not nets:
        fail(f"{path}: no NETS section")
    return nets


# ======================================================================
# SPEF
# ======================================================================

def read_spef(path):
    """Per net: total capacitance (pF) and the sum of its resistors (ohm)."""
    names = {}
    c_scale = None
    r_scale = None
    nets = {}
    current = None
    section = None
    with open(path) as stream:
        for raw in stream:
            line = raw.strip()
            if not line:
                continue
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                c_scale = float(value) * {"PF": 1.0, "FF": 1e-3}[unit.upper()]
                continue
            if line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                r_scale = float(value) * {"OHM": 1.0, "KOHM": 1e3}[unit.upper()]
                continue
            if section == "map" or line == "*NAME_MAP":
                if line == "*NAME_MAP":
                    section = "map"
                    continue
                if line.startswith("*") and not line.startswith("*PORTS") and len(line.split()) == 2 \
                        and line.split()[0][1:].isdigit():
                    key, name = line.split()
                    names[key] = name.replace("\\", "")
                    continue
                section = None
            if line.startswith("*D_NET"):
                _, key, total = line.split()[:3]
                name = names.get(key, key.replace("\\", ""))
                current = [float(total) * c_scale, 0.0]
                nets[name] = current
                section = None
                continue
            if line.startswith("*RES"):
                section = "res"
                continue
            if line.startswith("*CAP") or line.startswith("*CONN"):
                section = "other"
                continue
            if line.startswith("*END"):
                section = None
                current = None
                continue
            if section == "res" and current is not None:
                fields = line.split()
                if len(fields) != 4:
                    fail(f"{path}: unparsed resistor line: {line}")
                current[1] += float(fields[3]) * r_scale
    if c_scale is None or r_scale is None:
        fail(f"{path}: no *C_UNIT or *R_UNIT line")
    if not nets:
        fail(f"{path}: no *D_NET")
    return nets


# ======================================================================
# Fit
# ======================================================================

def nnls(a, b, iterations=500):
    """Lawson and Hanson's non-negative least squares."""
    m, n = a.shape
    passive = np.zeros(n, dtype=bool)
    x = np.zeros(n)
    w = a.T @ (b - a @ x)
    for _ in range(iterations):
        if passive.all() or w[~passive].max() <= 1e-12 * max(1.0, abs(w).max()):
            break
        j = np.argmax(np.where(passive, -np.inf, w))
        passive[j] = True
        while True:
            z = np.zeros(n)
            z[passive] = np.linalg.lstsq(a[:, passive], b, rcond=None)[0]
            if (z[passive] > 0).all():
                x = z
                break
            mask = passive & (z <= 0)
            alpha = np.min(x[mask] / (x[mask] - z[mask]))
            x = x + alpha * (z - x)
            passive &= x > 1e-15
        w = a.T @ (b - a @ x)
    return x


def fit(samples, columns, target):
    """Rows are weighted by one over the root of the net's length, so that
    the nets of tens to hundreds of microns, which most paths cross, weigh
    as much as the few longest."""
    a = np.array([[sample[column] for column in columns] for sample in samples])
    b = np.array([sample[target] for sample in samples])
    weight = 1.0 / np.sqrt(np.array([sample["length"] for sample in samples]))
    return nnls(a * weight[:, None], b * weight), a, b


def bands(estimate, extracted, length):
    rows = []
    for low, high in ((2, 20), (20, 100), (100, 400), (400, 1e9)):
        mask = (length >= low) & (length < high) & (extracted > 0)
        if mask.sum() == 0:
            rows.append((low, high, 0, float("nan"), float("nan"), float("nan")))
            continue
        ratio = estimate[mask] / extracted[mask]
        rows.append((low, high, int(mask.sum()), float(np.median(ratio)),
                     float(np.percentile(ratio, 10)), float(np.percentile(ratio, 90))))
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--table")
    parser.add_argument("layouts", nargs="+", help="LABEL:DEF:SLOW.spef:FAST.spef")
    args = parser.parse_args()

    corners = {"slow": [], "fast": []}
    clock = {"slow": [], "fast": []}
    labels = []
    for item in args.layouts:
        parts = item.split(":")
        if len(parts) != 4:
            fail(f"not LABEL:DEF:SLOW:FAST: {item}")
        label, def_path, slow_path, fast_path = parts
        with open(def_path, "rb") as stream:
            digest = hashlib.sha256(stream.read()).hexdigest()[:12]
        labels.append(f"{label} (DEF {digest})")
        routes = read_def(def_path)
        for corner, spef_path in (("slow", slow_path), ("fast", fast_path)):
            extracted = read_spef(spef_path)
            matched = 0
            for name, route in routes.items():
                if name not in extracted:
                    continue
                length = sum(route["len"].values())
                if length < MIN_LENGTH_UM:
                    continue
                matched += 1
                sample = {layer: route["len"].get(layer, 0.0) for layer in LAYERS}
                sample.update({cut: float(route["vias"].get(cut, 0)) for cut in CUTS})
                sample["length"] = length
                sample["c"], sample["r"] = extracted[name]
                (clock if route["ndr"] else corners)[corner].append(sample)
            if matched < 100:
                fail(f"{label} {corner}: only {matched} nets of {def_path} matched {spef_path}")
            print(f"layer_rc: {label} {corner}: {matched} routed nets matched")

    lines = []
    table = []
    for corner in ("slow", "fast"):
        samples = corners[corner]
        c_fit, a_c, b_c = fit(samples, LAYERS, "c")
        r_fit, a_r, b_r = fit(samples, LAYERS + CUTS, "r")
        for value, name in zip(list(c_fit) + list(r_fit), ["C " + l for l in LAYERS] + ["R " + l for l in LAYERS + CUTS]):
            if value <= 0 and not name.endswith("Metal1"):
                fail(f"{corner}: {name} fitted to {value}")
        length = np.array([sample["length"] for sample in samples])
        c_rows = bands(a_c @ c_fit, b_c, length)
        r_rows = bands(a_r @ r_fit, b_r, length)
        # Layer usage of the signal nets gives the placement estimate's mean
        usage = a_c.sum(axis=0) / a_c.sum()
        signal_c = float(usage @ c_fit)
        signal_r = float(usage @ r_fit[:len(LAYERS)])
        clock_samples = clock[corner]
        if clock_samples:
            a_k = np.array([[sample[layer] for layer in LAYERS] for sample in clock_samples])
            clock_usage = a_k.sum(axis=0) / a_k.sum()
            clock_c = float(sum(sample["c"] for sample in clock_samples) / a_k.sum())
            clock_r = float(clock_usage @ r_fit[:len(LAYERS)])
        else:
            fail(f"{corner}: no clock net with a non-default rule")
        lines.append(f"# {corner} corner: {len(samples)} signal nets and {len(clock_samples)} clock nets")
        for i, layer in enumerate(LAYERS):
            if usage[i] < 0.001:
                lines.append(f"# {layer} carries no signal wire, so it is left unset")
                continue
            lines.append(f"set_layer_rc -corner {corner} -layer {layer} "
                         f"-resistance {r_fit[i] / 1e3:.5e} -capacitance {max(c_fit[i], 1e-10):.5e}")
        for j, cut in enumerate(CUTS):
            lines.append(f"set_layer_rc -corner {corner} -via {cut} -resistance {r_fit[len(LAYERS) + j] / 1e3:.5e}")
        lines.append(f"set_wire_rc -corner {corner} -signal -resistance {signal_r / 1e3:.5e} -capacitance {signal_c:.5e}")
        lines.append(f"set_wire_rc -corner {corner} -clock -resistance {clock_r / 1e3:.5e} -capacitance {clock_c:.5e}")
        lines.append("")
        table.append((corner, c_fit, r_fit, usage, signal_c, signal_r, clock_c, clock_r, c_rows, r_rows))

    with open(args.out, "w") as stream:
        stream.write("# Generated by scripts/layer_rc.py (make layer-rc) from sign-off's extraction of\n")
        stream.write(f"# the routed layouts {', '.join(labels)}; do not edit.\n")
        stream.write("# Units: kohm and pF per micron, kohm per via.\n\n")
        stream.write("\n".join(lines))
    print(f"layer_rc: wrote {args.out}")

    if args.table:
        with open(args.table, "w") as stream:
            stream.write(".. Generated by scripts/layer_rc.py (make layer-rc); do not edit.\n\n")
            stream.write(f"Fitted on sign-off's extraction of {', '.join(labels)}.\n\n")
            for corner, c_fit, r_fit, usage, signal_c, signal_r, clock_c, clock_r, c_rows, r_rows in table:
                stream.write(f"{corner.capitalize()} corner\n{'~' * (len(corner) + 7)}\n\n")
                stream.write(".. list-table::\n   :header-rows: 1\n\n")
                stream.write("   * - Layer\n     - fF/um\n     - ohm/um\n     - Share of signal wire\n")
                for i, layer in enumerate(LAYERS):
                    stream.write(f"   * - {layer}\n     - {c_fit[i] * 1e3:.4f}\n     - {r_fit[i]:.4f}\n"
                                 f"     - {usage[i] * 100:.1f}%\n")
                for j, cut in enumerate(CUTS):
                    stream.write(f"   * - {cut}\n     -\n     - {r_fit[len(LAYERS) + j]:.2f} ohm a via\n     -\n")
                stream.write(f"   * - signal mean\n     - {signal_c * 1e3:.4f}\n     - {signal_r:.4f}\n     -\n")
                stream.write(f"   * - clock mean\n     - {clock_c * 1e3:.4f}\n     - {clock_r:.4f}\n     -\n\n")
                stream.write("Estimated over extracted, by net length (median, 10th and 90th percentile):\n\n")
                stream.write(".. list-table::\n   :header-rows: 1\n\n")
                stream.write("   * - Length (um)\n     - Nets\n     - Capacitance\n     - Resistance\n")
                for (low, high, count, med, p10, p90), (_, _, _, rmed, rp10, rp90) in zip(c_rows, r_rows):
                    band = f"{low:g} to {high:g}" if high < 1e8 else f"{low:g} and more"
                    stream.write(f"   * - {band}\n     - {count}\n     - {med:.3f} ({p10:.3f} to {p90:.3f})\n"
                                 f"     - {rmed:.3f} ({rp10:.3f} to {rp90:.3f})\n")
                stream.write("\n")
        print(f"layer_rc: wrote {args.table}")


if __name__ == "__main__":
    main()
