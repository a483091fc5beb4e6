#!/usr/bin/env python3
"""Fit and figures for scripts/rc_correlation.tcl.

rc_correlation.py capacitance OUT SPEF
rc_correlation.py resistance OUT SPEF RUN
rc_correlation.py report OUT
"""
import os

os.environ.setdefault('OPENBLAS_NUM_THREADS', '1')
os.environ.setdefault('OMP_NUM_THREADS', '1')

import sys
import numpy as np

LAYERS = ['M2', 'M3', 'M4', 'M5', 'M6', 'M7']
PLATFORM_R = {'M2': 4.62311e-02, 'M3': 3.63251e-02, 'M4': 2.03083e-02,
              'M5': 1.93005e-02, 'M6': 1.18619e-02, 'M7': 1.25311e-02}
PLATFORM_C = {'M2': 1.84542e-01, 'M3': 1.53955e-01, 'M4': 1.89434e-01,
              'M5': 1.71593e-01, 'M6': 1.76146e-01, 'M7': 1.47030e-01}
SLEW_LIMIT_SHARE = 0.9
HOLD_WINDOW = 30.0


def clean(name):
    return name.replace('\\', '')


def node_name(token, names):
    if token.startswith('*'):
        cut = token.find(':')
        if cut < 0:
            return clean(names.get(token, token))
        return clean(names.get(token[:cut], token[:cut]) + token[cut:])
    return clean(token)


class SpefNet:
    """One net of a SPEF file: total capacitance (fF), the units of its lines
    (fF and ohm a file unit), the file's name map and the split lines."""

    def __init__(self, name, total, c_unit, r_unit, names):
        self.name = name
        self.total = total
        self.c_unit = c_unit
        self.r_unit = r_unit
        self.names = names
        self.connections = []
        self.capacitors = []
        self.resistors = []


def spef_nets(path, detail=None):
    """Every net of a SPEF file, with its capacitor and resistor lines where
    detail accepts the net's name, or for every net without it."""
    names = {}
    c_unit = r_unit = None
    state = None
    with open(path) as spef:
        for line in spef:
            if line.startswith('*C_UNIT'):
                fields = line.split()
                c_unit = float(fields[1]) * {'PF': 1e3, 'FF': 1.0}[fields[2]]
            elif line.startswith('*R_UNIT'):
                fields = line.split()
                r_unit = float(fields[1]) * {'OHM': 1.0, 'KOHM': 1e3}[fields[2]]
            elif line.startswith('*NAME_MAP'):
                state = 'map'
            elif line.startswith('*D_NET'):
                if c_unit is None or r_unit is None:
                    raise SystemExit('%s has no units ahead of its nets' % path)
                fields = line.split()
                name = clean(names.get(fields[1], fields[1]))
                net = SpefNet(name, float(fields[2]) * c_unit, c_unit, r_unit, names)
                wanted = detail is None or detail(name)
                state = 'conn'
            elif line.startswith('*CAP'):
                state = 'cap'
            elif line.startswith('*RES'):
                state = 'res'
            elif line.startswith('*END'):
                yield net
                state = None
            elif state == 'map':
                fields = line.split()
                if len(fields) == 2:
                    names[fields[0]] = fields[1]
            elif state == 'conn' and line[:2] in ('*I', '*P'):
                net.connections.append(line.split())
            elif state == 'cap' and wanted:
                net.capacitors.append(line.split())
            elif state == 'res' and wanted:
                net.resistors.append(line.split())


def read_spef(path, pin_caps=None, elmore=True, keep=(), kept=None):
    """Per net: total capacitance (fF), Elmore delay (ps) of each load pin.
    The networks of the nets in keep go into kept."""
    nets = {}
    for net in spef_nets(path, None if elmore else keep.__contains__):
        r_unit = net.r_unit * 1e-3
        pins, driver, caps, resistors = [], None, {}, []
        for fields in net.connections:
            pin = node_name(fields[1], net.names)
            pins.append(pin)
            if (fields[0] == '*I' and fields[2] == 'O') or (fields[0] == '*P' and fields[2] == 'I'):
                driver = pin
        for fields in net.capacitors:
            if len(fields) >= 3:
                node = node_name(fields[1], net.names)
                caps[node] = caps.get(node, 0.0) + float(fields[-1]) * net.c_unit
        for fields in net.resistors:
            if len(fields) >= 4:
                resistors.append((node_name(fields[1], net.names), node_name(fields[2], net.names),
                                  float(fields[3]) * r_unit))
        delays = {}
        if elmore:
            if pin_caps:
                for pin in pins:
                    if pin != driver:
                        caps[pin] = caps.get(pin, 0.0) + pin_caps.get(pin, 0.0)
            delays = elmore_delays(driver, pins, caps, resistors)
        nets[net.name] = (net.total, delays)
        if net.name in keep:
            kept[net.name] = (driver, pins, dict(caps), list(resistors))
    return nets


def elmore_delays(driver, pins, caps, resistors):
    # Parallel resistors between one pair of nodes are merged; the estimate
    # writes each of its vias twice, once in each direction.
    if driver is None or not resistors:
        return {}
    conductance = {}
    for a, b, r in resistors:
        if a != b:
            key = (a, b) if a < b else (b, a)
            conductance[key] = conductance.get(key, 0.0) + 1.0 / max(r, 1e-12)
    index = {driver: 0}
    for a, b in conductance:
        for node in (a, b):
            index.setdefault(node, len(index))
    loads = [pin for pin in pins if pin != driver and pin in index]
    if len(conductance) == len(index) - 1:
        return tree_delays(driver, conductance, caps, loads)
    size = len(index)
    matrix = np.zeros((size, size))
    for (a, b), g in conductance.items():
        i, j = index[a], index[b]
        matrix[i, i] += g
        matrix[j, j] += g
        matrix[i, j] -= g
        matrix[j, i] -= g
    charge = np.zeros(size)
    for node, c in caps.items():
        if node in index:
            charge[index[node]] += c
    voltage = np.linalg.solve(matrix[1:, 1:], charge[1:])
    return {pin: voltage[index[pin] - 1] for pin in loads}


def tree_delays(driver, conductance, caps, loads):
    neighbours = {}
    for (a, b), g in conductance.items():
        neighbours.setdefault(a, []).append((b, 1.0 / g))
        neighbours.setdefault(b, []).append((a, 1.0 / g))
    parent = {driver: (None, 0.0)}
    order = [driver]
    for node in order:
        for other, r in neighbours.get(node, ()):
            if other not in parent:
                parent[other] = (node, r)
                order.append(other)
    downstream = {node: caps.get(node, 0.0) for node in order}
    for node in reversed(order[1:]):
        downstream[parent[node][0]] += downstream[node]
    delay = {driver: 0.0}
    for node in order[1:]:
        up, r = parent[node]
        delay[node] = delay[up] + r * downstream[node]
    return {pin: delay[pin] for pin in loads if pin in delay}


def trace(driver, pins, caps, resistors, pin_caps):
    """Total R (ohm), wire C (fF), and the slowest load with its Elmore
    delay and the resistance of its path from the driver."""
    delays = elmore_delays(driver, pins, caps, resistors)
    slowest = max(delays, key=delays.get)
    neighbours = {}
    for a, b, r in resistors:
        neighbours.setdefault(a, []).append((b, r))
        neighbours.setdefault(b, []).append((a, r))
    path = {driver: 0.0}
    order = [driver]
    for node in order:
        for other, r in neighbours.get(node, ()):
            if other not in path:
                path[other] = path[node] + r
                order.append(other)
    loads = sorted(path[pin] for pin in pins if pin != driver and pin in path)
    wire = sum(caps.values()) - sum(pin_caps.get(pin, 0.0) for pin in pins if pin != driver)
    return (1e3 * sum(r for a, b, r in resistors), wire, slowest, delays[slowest],
            1e3 * path[slowest], 1e3 * loads[len(loads) // 2])


def read_pin_caps(out_dir):
    pin_caps = {}
    with open(os.path.join(out_dir, 'pin_caps.tsv')) as table:
        for line in table:
            pin, cap = line.rstrip('\n').split('\t')
            pin_caps[clean(pin)] = float(cap)
    return pin_caps


def read_table(path, header=False):
    rows = {}
    with open(path) as table:
        if header:
            next(table)
        for line in table:
            fields = line.rstrip('\n').split('\t')
            rows[clean(fields[0])] = fields[1:]
    return rows


def number(text):
    try:
        value = float(text)
    except ValueError:
        return float('nan')
    return value if abs(value) < 1e6 else float('nan')


def quantiles(values):
    values = np.asarray(values)
    if len(values) == 0:
        raise SystemExit('no values for a distribution')
    return (np.median(values), np.percentile(values, 90), np.percentile(values, 99), values.max())


def r_squared(measured, fitted):
    return 1.0 - ((measured - fitted) ** 2).sum() / ((measured - measured.mean()) ** 2).sum()


def fit_capacitance(out_dir, spef):
    with open(os.path.join(out_dir, 'netlists.txt'), 'w') as out:
        compare_netlists(out_dir, out)
    lengths = read_table(os.path.join(out_dir, 'estimate_lengths.tsv'), header=True)
    extracted = read_spef(spef, elmore=False)
    names = [net for net in extracted if net in lengths]
    table = np.array([[float(value) for value in lengths[net]] for net in names])
    outside = table[:, [0, 7, 8]].sum()
    if outside > 1.0:
        raise SystemExit('estimate has %.1f um outside M2 to M7' % outside)
    length = table[:, 1:7]
    measured = np.array([extracted[net][0] for net in names])
    keep = length.sum(1) > 0
    fitted_c, *_ = np.linalg.lstsq(length[keep], measured[keep], rcond=None)
    platform = length @ np.array([PLATFORM_C[layer] for layer in LAYERS])
    fitted = length @ fitted_c
    with open(os.path.join(out_dir, 'capacitance.tsv'), 'w') as out:
        for layer, value in zip(LAYERS, fitted_c):
            out.write('%s\t%.4e\n' % (layer, value))
    with open(os.path.join(out_dir, 'capacitance_fit.txt'), 'w') as out:
        out.write('nets %d, %d with estimated wire\n' % (len(names), keep.sum()))
        out.write('estimated length per layer (um): %s\n' % ' '.join(
            '%s %.0f' % (layer, value) for layer, value in zip(LAYERS, length.sum(0))))
        out.write('R2 platform %.4f fitted %.4f\n' % (r_squared(measured[keep], platform[keep]),
                                                       r_squared(measured[keep], fitted[keep])))
        out.write('total wire capacitance (fF): extracted %.0f platform %.0f fitted %.0f\n'
                  % (measured.sum(), platform.sum(), fitted.sum()))
        big = keep & (measured > 10)
        for label, estimate in (('platform', platform), ('fitted', fitted)):
            ratio = measured[big] / estimate[big]
            out.write('nets over 10 fF (%d), extracted/%s: median %.3f p90 %.3f p99 %.3f max %.3f\n'
                      % ((big.sum(), label) + quantiles(ratio)))
    print(open(os.path.join(out_dir, 'capacitance_fit.txt')).read(), end='')


def fit_resistance(out_dir, spef, run_name):
    pin_caps = read_pin_caps(out_dir)
    extracted = read_spef(spef, pin_caps)
    units = {}
    for term in LAYERS + ['vias']:
        units[term] = read_spef(os.path.join(out_dir, 'units', term + '.spef'), pin_caps)
    rows, measured = [], []
    for net, (total, delays) in extracted.items():
        for pin, delay in delays.items():
            try:
                rows.append([units[term][net][1][pin] for term in LAYERS + ['vias']])
            except KeyError:
                continue
            measured.append(delay)
    rows = np.array(rows)
    measured = np.array(measured)
    missing = sum(len(delays) for total, delays in extracted.values()) - len(measured)
    target = measured - rows[:, 6]
    fitted_r, *_ = np.linalg.lstsq(rows[:, :6], target, rcond=None)
    fitted = rows[:, :6] @ fitted_r + rows[:, 6]
    platform = rows[:, :6] @ np.array([PLATFORM_R[layer] for layer in LAYERS]) + rows[:, 6]
    free, *_ = np.linalg.lstsq(rows, measured, rcond=None)
    fitted_c = dict(line.split() for line in open(os.path.join(out_dir, 'capacitance.tsv')))

    with open(os.path.join(out_dir, 'resistance_fit.txt'), 'w') as out:
        out.write('load pins %d, %d without an estimated delay\n' % (len(measured), missing))
        out.write('R2 of Elmore delay: platform %.4f fitted %.4f\n'
                  % (r_squared(measured, platform), r_squared(measured, fitted)))
        out.write('with a free via scale: %s, vias x%.3f\n'
                  % (' '.join('%.4f' % value for value in free[:6]), free[6]))
        for label, estimate in (('platform', platform), ('fitted', fitted)):
            keep = estimate > 2.0
            out.write('loads estimated over 2 ps (%d), extracted/%s Elmore: median %.3f p90 %.3f p99 %.3f max %.2f\n'
                      % ((keep.sum(), label) + quantiles(measured[keep] / estimate[keep])))
    print(open(os.path.join(out_dir, 'resistance_fit.txt')).read(), end='')

    with open(os.path.join(out_dir, 'wire_rc.tcl'), 'w') as out:
        out.write('# Many-pin nets on M2 and M3 are slower routed than estimated because the router strings their\n'
                  '# pins along one trunk: path resistance to the far pins, not layer RC, so no value here covers it.\n')
        out.write('# Generated by scripts/rc_correlation.tcl from the extraction of run %s\n' % run_name)
        out.write('\n# per unit length, kohm/um and fF/um; M1 and the vias as the platform has them\n')
        for layer, r in zip(LAYERS, fitted_r):
            out.write('set_layer_rc -layer %s -resistance %.3E -capacitance %.3E\n'
                      % (layer, r, float(fitted_c[layer])))


def compare_netlists(out_dir, out):
    tables = []
    for name in ('global_netlist.tsv', 'routed_netlist.tsv'):
        with open(os.path.join(out_dir, name)) as table:
            tables.append(dict(line.rstrip('\n').split('\t', 1) for line in table))
    before, after = tables
    for key in ('instances', 'nets'):
        out.write('%s: global route %s, routed %s\n' % (key, before[key], after[key]))
    nets = set(before) - {'instances', 'nets'}
    differ = sum(1 for net in nets if before[net] != after.get(net))
    out.write('nets whose pin lists differ: %d of %d, nets only in the routed netlist: %d\n'
              % (differ, len(nets), len(set(after) - set(before))))
    if differ or before['instances'] != after['instances'] or before['nets'] != after['nets']:
        raise SystemExit('the two databases hold different netlists')


def read_checks(path):
    """Pins of a report_check_types listing: {kind: {pin: (limit, value)}}."""
    checks = {'slew': {}, 'capacitance': {}}
    kind = None
    with open(path) as report:
        for line in report:
            if line.startswith('max slew'):
                kind = 'slew'
            elif line.startswith('max capacitance'):
                kind = 'capacitance'
            else:
                fields = line.split()
                if kind and len(fields) >= 5 and fields[-1] in ('(MET)', '(VIOLATED)'):
                    checks[kind][clean(fields[0])] = (float(fields[1]), float(fields[2]))
    return checks


def report(out_dir, spef, traced):
    timing = os.path.join(out_dir, 'timing')
    tables = {}
    for tag in ('before', 'after', 'extracted'):
        for corner in ('ss', 'ff'):
            prefix = os.path.join(timing, '%s_%s' % (tag, corner))
            tables[tag, corner] = {
                'nets': read_table(prefix + '.nets'),
                'endpoints': read_table(prefix + '.endpoints'),
                'clock': read_table(prefix + '.clock_pins'),
                'checks': read_checks(prefix + '.checks'),
                'summary': read_table(prefix + '.summary'),
            }
    geometry = read_table(os.path.join(out_dir, 'routed_geometry.tsv'), header=True)
    out = open(os.path.join(out_dir, 'correlation.txt'), 'w')

    out.write('Netlists\n')
    out.write(open(os.path.join(out_dir, 'netlists.txt')).read())

    out.write('\nWorst slacks (ps)\n')
    for corner in ('ss', 'ff'):
        for tag in ('before', 'after', 'extracted'):
            summary = tables[tag, corner]['summary']
            out.write('%s %-9s setup %7.1f hold %7.1f\n'
                      % (corner, tag, number(summary['setup'][0]), number(summary['hold'][0])))

    # net columns: loads, driver, driver slew, worst load, its slew, wire delay, slack
    nets_ss = {tag: tables[tag, 'ss']['nets'] for tag in ('before', 'after', 'extracted')}
    names = [net for net in nets_ss['extracted'] if net in nets_ss['before'] and net in nets_ss['after']]
    worst = sorted(names, key=lambda net: -number(nets_ss['extracted'][net][4]))[:20]
    out.write('\nWorst nets by extracted slew at SS: delay, slew at the worst load, setup slack there (ps)\n')
    out.write('net\tloads\tdelay before/after/extracted\tslew before/after/extracted\tslack before/after/extracted\n')
    for net in worst:
        cells = [net, nets_ss['extracted'][net][0]]
        for column in (5, 4, 6):
            cells.append(' / '.join('%.1f' % number(nets_ss[tag][net][column])
                                    for tag in ('before', 'after', 'extracted')))
        out.write('\t'.join(cells) + '\n')

    for corner, column, label in (('ss', 0, 'setup'), ('ss', 1, 'hold'), ('ff', 1, 'hold')):
        ends = {tag: tables[tag, corner]['endpoints'] for tag in ('before', 'after', 'extracted')}
        pins = [pin for pin in ends['extracted'] if pin in ends['before'] and pin in ends['after']
                and not np.isnan(number(ends['extracted'][pin][column]))]
        pins.sort(key=lambda pin: number(ends['extracted'][pin][column]))
        out.write('\nWorst %s endpoints at %s by extracted slack: before / after / extracted (ps)\n'
                  % (label, corner.upper()))
        for pin in pins[:5]:
            out.write('%s\t%s\n' % (pin, ' / '.join('%.1f' % number(ends[tag][pin][column])
                                                  for tag in ('before', 'after', 'extracted'))))

    out.write('\nRatio extracted/estimate, median p90 p99 max\n')
    long_nets = [net for net in names if net in geometry
                 and sum(float(value) for value in geometry[net][1:8]) >= 20.0]
    for tag in ('before', 'after'):
        slew = [number(nets_ss['extracted'][net][4]) / number(nets_ss[tag][net][4]) for net in names
                if number(nets_ss[tag][net][4]) > 0]
        delay = [number(nets_ss['extracted'][net][5]) / number(nets_ss[tag][net][5]) for net in long_nets
                 if number(nets_ss[tag][net][5]) > 0.5]
        out.write('%-6s slew, every net (%d): %.3f %.3f %.3f %.3f\n' % ((tag, len(slew)) + quantiles(slew)))
        out.write('%-6s wire delay, nets with 20 um or more routed (%d): %.3f %.3f %.3f %.3f\n'
                  % ((tag, len(delay)) + quantiles(delay)))

    # slew and capacitance margin: pins the calibrated estimate puts near
    # their limit, and what extraction makes of them
    out.write('\nSlew and capacitance at SS near the limit, after calibration\n')
    for kind in ('slew', 'capacitance'):
        estimate = tables['after', 'ss']['checks'][kind]
        extracted = tables['extracted', 'ss']['checks'][kind]
        for share in (0.5, 0.7):
            pins = [pin for pin in estimate if pin in extracted and estimate[pin][1] >= share * estimate[pin][0]]
            if not pins:
                out.write('%s: no pin at %.0f%% of its limit or more in the estimate\n' % (kind, 100 * share))
                continue
            ratio = np.array([extracted[pin][1] / estimate[pin][1] for pin in pins])
            top = np.percentile(ratio, 99.9)
            out.write('%s, pins estimated at %.0f%% of the limit or more (%d): ratio median %.3f p90 %.3f p99 %.3f max %.3f;'
                      ' margin for %.0f%% of the limit: %.1f%% at p99.9 (%.3f), %.1f%% at the max\n'
                      % ((kind, 100 * share, len(pins)) + quantiles(ratio)
                         + (100 * SLEW_LIMIT_SHARE, 100 * (1 - SLEW_LIMIT_SHARE / top), top,
                            100 * (1 - SLEW_LIMIT_SHARE / ratio.max()))))
        close = [pin for pin in extracted if pin in estimate
                 and extracted[pin][1] > SLEW_LIMIT_SHARE * extracted[pin][0]]
        if close:
            lowest = min(estimate[pin][1] / estimate[pin][0] for pin in close)
            out.write('%s: %d pins extracted above %.0f%% of the limit; the lowest of them was estimated at %.1f%%'
                      ' of its limit, a margin of %.1f%%\n'
                      % (kind, len(close), 100 * SLEW_LIMIT_SHARE, 100 * lowest, 100 * (1 - lowest)))
        else:
            out.write('%s: no pin extracted above %.0f%% of its limit\n' % (kind, 100 * SLEW_LIMIT_SHARE))

    # capacitance limits sit far above most loads, so the ratio of the whole
    # load (pins and wire) is taken over the larger nets as well
    estimate = tables['after', 'ss']['nets']
    extracted = tables['extracted', 'ss']['nets']
    for floor in (10.0, 20.0):
        load = [(number(extracted[net][7]) + number(extracted[net][8]))
                / (number(estimate[net][7]) + number(estimate[net][8]))
                for net in names if number(estimate[net][7]) + number(estimate[net][8]) >= floor]
        top = np.percentile(load, 99.9)
        out.write('capacitance, nets estimated at %.0f fF or more (%d): ratio median %.3f p90 %.3f p99 %.3f max %.3f;'
                  ' margin for %.0f%% of the limit: %.1f%% at p99.9 (%.3f), %.1f%% at the max\n'
                  % ((floor, len(load)) + quantiles(load)
                     + (100 * SLEW_LIMIT_SHARE, 100 * (1 - SLEW_LIMIT_SHARE / top), top,
                        100 * (1 - SLEW_LIMIT_SHARE / max(load)))))

    out.write('\nHold slack change, extracted minus estimate, endpoints estimated under %.0f ps (ps)\n' % HOLD_WINDOW)
    for corner in ('ss', 'ff'):
        extracted = tables['extracted', corner]['endpoints']
        for tag in ('before', 'after'):
            estimate = tables[tag, corner]['endpoints']
            change = np.array([number(extracted[pin][1]) - number(estimate[pin][1]) for pin in estimate
                               if pin in extracted and number(estimate[pin][1]) < HOLD_WINDOW
                               and not np.isnan(number(extracted[pin][1]))])
            out.write('%s %-6s endpoints %d: median %.1f, 1st percentile %.1f, worst %.1f\n'
                      % (corner.upper(), tag, len(change), np.median(change),
                         np.percentile(change, 1), change.min()))
            if tag == 'after':
                losses = sorted((number(extracted[pin][1]) - number(estimate[pin][1]), pin) for pin in estimate
                                if pin in extracted and number(estimate[pin][1]) < HOLD_WINDOW)
                for loss, pin in losses[:5]:
                    out.write('    %s %.1f to %.1f (%.1f)\n' % (pin, number(estimate[pin][1]),
                                                               number(extracted[pin][1]), loss))
        clock_extracted = tables['extracted', corner]['clock']
        for tag in ('before', 'after'):
            clock_estimate = tables[tag, corner]['clock']
            for column, label in ((0, 'late'), (1, 'early')):
                shift = np.array([number(clock_extracted[pin][column]) - number(clock_estimate[pin][column])
                                  for pin in clock_estimate if pin in clock_extracted])
                shift = shift[~np.isnan(shift)]
                out.write('%s %-6s register clock pins, %s arrival change (%d): median %.1f, '
                          'p1 %.1f, p99 %.1f, spread %.1f\n'
                          % (corner.upper(), tag, label, len(shift), np.median(shift), np.percentile(shift, 1),
                             np.percentile(shift, 99), np.percentile(shift, 99) - np.percentile(shift, 1)))
    # where the estimate and the routed wire part: length per layer, and the
    # slowest load's Elmore delay by load count
    lengths = read_table(os.path.join(out_dir, 'estimate_lengths.tsv'), header=True)
    out.write('\nRouted wire against the estimate\n')
    routed_total = np.zeros(6)
    estimated_total = np.zeros(6)
    for net, fields in geometry.items():
        if net in lengths:
            routed_total += np.array([float(value) for value in fields[2:8]])
            estimated_total += np.array([float(value) for value in lengths[net][1:7]])
    out.write('length (um), routed / estimated: %s\n' % ', '.join(
        '%s %.0f / %.0f' % (layer, routed, estimated)
        for layer, routed, estimated in zip(LAYERS, routed_total, estimated_total)))
    vias = np.array([[float(value) for value in fields[8:14]] for fields in geometry.values()]).sum(0)
    pins = sum(int(fields[0]) for fields in geometry.values())
    out.write('routed vias per net pin: %s\n' % ', '.join(
        'V%d %.2f' % (cut + 1, count / pins) for cut, count in enumerate(vias)))

    pin_caps = read_pin_caps(out_dir)
    traced = [clean(net) for net in traced]
    kept_estimate, kept_extracted = {}, {}
    estimate = read_spef(os.path.join(timing, 'after_ss.spef'), pin_caps, keep=traced, kept=kept_estimate)
    extracted = read_spef(spef, pin_caps, keep=traced, kept=kept_extracted)
    out.write('slowest load per net, Elmore delay extracted / after calibration, by load count: median p90\n')
    for low, high in ((1, 2), (2, 5), (5, 10), (10, 20), (20, 30), (30, 40), (40, 100)):
        ratio = [max(extracted[net][1].values()) / max(estimate[net][1].values())
                 for net in extracted if net in estimate and extracted[net][1] and estimate[net][1]
                 and low <= len(extracted[net][1]) < high and max(estimate[net][1].values()) > 1.0]
        if ratio:
            out.write('  %d to %d loads (%d nets): %.2f %.2f\n'
                      % (low, high - 1, len(ratio), np.median(ratio), np.percentile(ratio, 90)))
    for net in traced:
        if net not in kept_estimate or net not in kept_extracted:
            raise SystemExit('net %s is not in both parasitics' % net)
        for label, network in (('after calibration', kept_estimate[net]), ('extracted', kept_extracted[net])):
            out.write('%s %s: total R %.0f ohm, wire C %.1f fF, slowest load %s at %.1f ps Elmore, '
                      'path R %.0f ohm (median load %.0f ohm)\n'
                      % ((net, label) + trace(*network, pin_caps)))
    out.close()
    print(open(os.path.join(out_dir, 'correlation.txt')).read(), end='')


if __name__ == '__main__':
    command = sys.argv[1]
    if command == 'capacitance':
        fit_capacitance(sys.argv[2], sys.argv[3])
    elif command == 'resistance':
        fit_resistance(sys.argv[2], sys.argv[3], sys.argv[4])
    elif command == 'report':
        report(sys.argv[2], sys.argv[3], sys.argv[4:])
    else:
        raise SystemExit('unknown command ' + command)
