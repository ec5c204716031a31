#!/usr/bin/env python3
# ----------------------------------------------------------------------
# antenna_strict.py     Antenna violations from a report database
# ----------------------------------------------------------------------

"""List every gate that the stricter antenna deck flags, and judge it.

The limit is given for the metal rules (200 in the kit). Every other
ratio rule is allowed the same fraction above its own limit, so 220
against 200 also allows 22 against the via and contact limits of 20.
A flagged gate without a ratio in the report fails, as does a report
that cannot be read.
"""

import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

RULE_LIMIT = re.compile(r'(?:=|:)\s*([0-9]+(?:\.[0-9]*)?)\.?\s*$')
PROPERTY = re.compile(r'^\[#(\w+)\] float: (\S+)$')
POLYGON = re.compile(r'^polygon: \((.*)\)$')

# Cumulative ratio that each category is judged on
CUMULATIVE = {
    'Metal1': 'm1_ratio', 'Metal2': 'sum_m1_m2', 'Metal3': 'sum_m1_m3', 'Metal4': 'sum_m1_m4',
    'Metal5': 'sum_m1_m5', 'TopMetal1': 'sum_m1_tm1', 'TopMetal2': 'sum_m1_tm2',
    'Via1': 'sum_v1', 'Via2': 'sum_v1_v2', 'Via3': 'sum_v1_v3', 'Via4': 'sum_v1_v4',
    'TopVia1': 'sum_v1_tv1', 'TopVia2': 'sum_v1_tv2',
}
LAYER_RATIOS = ['m1_ratio', 'v1_ratio', 'm2_ratio', 'v2_ratio', 'm3_ratio', 'v3_ratio', 'm4_ratio',
                'v4_ratio', 'm5_ratio', 'tv1_ratio', 'tm1_ratio', 'tv2_ratio', 'tm2_ratio']


def fail(text):
    print('antenna_strict_worst_ratio missing')
    print('FAIL antenna_strict, ' + text)
    sys.exit(1)


# ======================================================================
# Report database
# ======================================================================

def read_report(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail('the report %s cannot be read (%s)' % (path, error))
    if root.tag != 'report-database' or root.find('categories') is None or root.find('items') is None:
        fail('%s is not a complete report database' % path)

    limits = {}
    for category in root.iter('category'):
        name = category.findtext('name')
        if name is None:
            continue
        match = RULE_LIMIT.search(category.findtext('description') or '')
        limits[name] = float(match.group(1)) if match else None
    if not any(name.startswith('Ant.b_') for name in limits):
        fail('no metal antenna rule among the categories of %s' % path)

    items = []
    for item in root.find('items').findall('item'):
        category = (item.findtext('category') or '').strip("'")
        values = [value.text or '' for value in item.iter('value')]
        polygon = None
        properties = {}
        for value in values:
            match = POLYGON.match(value)
            if match:
                polygon = [tuple(float(number) for number in point.split(','))
                           for point in match.group(1).split(';')]
                continue
            match = PROPERTY.match(value)
            if match:
                try:
                    properties[match.group(1)] = float(match.group(2))
                except ValueError:
                    fail('unparsed ratio %r in category %s' % (value, category))
                continue
            fail('unparsed value %r in category %s' % (value, category))
        if category not in limits:
            fail('item of unknown category %r' % category)
        items.append((category, polygon, properties))
    return limits, items


# ======================================================================
# Judgement
# ======================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--report', required=True)
    parser.add_argument('--limit', type=float, default=220.0)
    args = parser.parse_args()

    limits, items = read_report(args.report)
    allowance = args.limit / 200.0

    # Gates are keyed by their polygon, and each keeps its worst category
    gates = {}
    for category, polygon, properties in items:
        rule_limit = limits[category]
        layer = category.split('_', 1)[1] if '_' in category else ''
        ratio = properties.get(CUMULATIVE.get(layer, ''))
        key = tuple(polygon) if polygon else (category, len(gates))
        gate = gates.setdefault(key, {'polygon': polygon, 'categories': [], 'worst': None})
        gate['categories'].append(category)
        gate['layers'] = [name[:-6] for name in LAYER_RATIOS if properties.get(name, 0.0) > 0.0]
        if ratio is None or rule_limit is None:
            gate['unjudged'] = category
            continue
        excess = ratio / (rule_limit * allowance)
        if gate['worst'] is None or excess > gate['worst'][0]:
            gate['worst'] = (excess, category, ratio, rule_limit * allowance)

    print('antenna_strict_items %d' % len(items))
    print('antenna_strict_gates %d' % len(gates))
    print('antenna_strict_allowed metal %.0f, via and contact %.0f' % (200.0 * allowance, 20.0 * allowance))

    misses = 0
    worst_metal = 0.0
    ordered = sorted(gates.values(), key=lambda gate: -(gate['worst'][0] if gate['worst'] else 1e9))
    for gate in ordered:
        if gate['polygon']:
            xs = [point[0] for point in gate['polygon']]
            ys = [point[1] for point in gate['polygon']]
            where = 'x %.3f y %.3f' % ((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2)
        else:
            where = 'no location'
        layers = ' '.join(gate.get('layers', [])) or 'none'
        if gate['worst'] is None:
            misses += 1
            print('FAIL antenna_strict %s at %s, no ratio in the report' % (gate.get('unjudged'), where))
            continue
        excess, category, ratio, allowed = gate['worst']
        if category.startswith('Ant.b_'):
            worst_metal = max(worst_metal, ratio)
        verdict = 'FAIL' if excess > 1.0 else 'ALLOWED'
        if verdict == 'FAIL':
            misses += 1
        print('%s antenna_strict %-16s at %-26s ratio %8.2f allowed %6.1f  layers %s  (%d rules)' % (
            verdict, category, where, ratio, allowed, layers, len(gate['categories'])))

    print('antenna_strict_worst_ratio %.2f' % worst_metal)
    if misses:
        print('FAIL antenna_strict, %d of %d flagged gates above the allowance' % (misses, len(gates)))
        sys.exit(1)
    print('PASS antenna_strict, %d flagged gates, none above the allowance' % len(gates))


if __name__ == '__main__':
    main()
