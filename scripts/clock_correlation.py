#!/usr/bin/env python3
"""Tables of scripts/clock_correlation.tcl from its sessions' files.
Usage: clock_correlation.py OUT SPEF_SS"""
import math
import os
import re
import sys

from clock_tables import View, clean, clock_pin_pairs, f1, f3, fail, percentile, read_table, sink_class, spread, table
from rc_correlation import spef_nets

CORNERS = ['ss', 'ff']
LAYERS = ['M1', 'M2', 'M3', 'M4', 'M5', 'M6', 'M7', 'M8', 'M9']
CLASSES = ['plain registers', 'gated registers', 'ICG CLK pins', 'macros',
           'pclk registers', 'other clk registers']
TARGETS = [('launch', r'^u_sched/a_row\[1\]\$[^/]*/CLK$'),
           ('capture', r'^u_score/step_row\[1\]\$[^/]*/CLK$')]


def layer_rc(paths):
    """Per-layer kohm/um and fF/um as the estimate sets them, last setting wins."""
    values = {}
    pattern = re.compile(r'^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)')
    for path in paths:
        with open(path) as script:
            for line in script:
                found = pattern.match(line.strip())
                if found:
                    values[found.group(1)] = (float(found.group(2)), float(found.group(3)))
    for layer in LAYERS[:7]:
        if layer not in values:
            fail('no layer RC for ' + layer)
    # M8 and M9 carry no clock wire; the estimate lengths are checked for that
    for layer in LAYERS[7:]:
        values.setdefault(layer, (0.0, 0.0))
    return values


def spef_totals(path, wanted):
    """Total wire capacitance (fF) and total resistance (ohm) of the wanted nets."""
    if not os.path.exists(path):
        fail('missing ' + path)
    found = {}
    for net in spef_nets(path, wanted.__contains__):
        if net.name not in wanted:
            continue
        capacitance = resistance = 0.0
        for fields in net.capacitors:
            if fields:
                capacitance += float(fields[-1]) * net.c_unit
        for fields in net.resistors:
            if fields:
                resistance += float(fields[-1]) * net.r_unit
        found[net.name] = [capacitance, resistance]
    missing = wanted - set(found)
    if missing:
        fail('%s lacks %d clock nets, for example %s' % (path, len(missing), sorted(missing)[0]))
    return found


def solve(matrix, vector):
    size = len(vector)
    rows = [matrix[i][:] + [vector[i]] for i in range(size)]
    for column in range(size):
        pivot = max(range(column, size), key=lambda i: abs(rows[i][column]))
        if abs(rows[pivot][column]) < 1e-12:
            fail('singular fit')
        rows[column], rows[pivot] = rows[pivot], rows[column]
        for i in range(size):
            if i != column:
                factor = rows[i][column] / rows[column][column]
                rows[i] = [a - factor * b for a, b in zip(rows[i], rows[column])]
    return [rows[i][size] / rows[i][i] for i in range(size)]


def least_squares(columns, target):
    """Coefficients without intercept, and the fitted values."""
    size = len(columns)
    matrix = [[sum(a * b for a, b in zip(columns[i], columns[j])) for j in range(size)] for i in range(size)]
    vector = [sum(a * b for a, b in zip(columns[i], target)) for i in range(size)]
    coefficients = solve(matrix, vector)
    fitted = [sum(coefficients[i] * columns[i][n] for i in range(size)) for n in range(len(target))]
    return coefficients, fitted


class TreeView(View):
    """One session's clock tree: nets, pin arrivals, sinks and worst paths."""

    def __init__(self, out_dir, tag):
        View.__init__(self, out_dir, tag)
        self.nets = {clean(row['net']): row for row in read_table(os.path.join(out_dir, tag + '.nets'))}


def stage_type(driver, rule):
    if '/' not in driver:
        kind = 'port'
    else:
        instance = driver.rsplit('/', 1)[0]
        leaf = instance.rsplit('/', 1)[-1]
        if leaf.startswith('clkbuf_plain') or leaf.startswith('clkbuf_macro'):
            kind = 'branch buffer'
        elif leaf.startswith('clkbuf_leaf'):
            kind = 'CTS leaf buffer'
        elif leaf.startswith('clkbuf_'):
            kind = 'CTS tree buffer'
        elif leaf.startswith('clkdelay'):
            kind = 'delay buffer'
        elif leaf == 'u_icg':
            kind = 'ICG'
        else:
            kind = 'wrapper buffer'
    return kind + (', default' if rule == 'default' else ', CTS_NDR')


def main():
    if len(sys.argv) != 3:
        fail('usage: clock_correlation.py OUT SPEF_SS')
    out_dir, extracted_spef = sys.argv[1:]
    root_dir = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    platform_dir = os.environ.get('PLATFORM_DIR', '/opt/orfs/flow/platforms/asap7')
    rc = layer_rc([os.path.join(platform_dir, 'setRC.tcl'), os.path.join(root_dir, 'flow', 'wire_rc.tcl')])
    report = []

    views = {}
    for corner in CORNERS:
        for source in ('estimate', 'extracted'):
            views[source, corner] = TreeView(out_dir, '%s_%s' % (source, corner))
    reference = views['estimate', 'ss']
    for key, view in views.items():
        if set(view.nets) != set(reference.nets) or set(view.sinks) != set(reference.sinks):
            fail('clock tree of %s differs from estimate_ss' % view.tag)
        for name, row in view.nets.items():
            if row['rule'] != reference.nets[name]['rule']:
                fail('rule of %s differs in %s' % (name, view.tag))

    # arrivals per sink class
    classes = {pin: sink_class(row) for pin, row in reference.sinks.items()}
    for pin in classes:
        for view in views.values():
            if pin not in view.pins:
                fail('no arrival of %s in %s' % (pin, view.tag))
    sink_rows = []
    for pin in sorted(classes):
        row = [pin, classes[pin]]
        for corner in CORNERS:
            estimate = views['estimate', corner].pins[pin]
            extracted = views['extracted', corner].pins[pin]
            row += [f3(estimate[0]), f3(extracted[0]), f3(estimate[1]), f3(extracted[1])]
        sink_rows.append(row)
    with open(os.path.join(out_dir, 'clock_sinks.tsv'), 'w') as output:
        output.write('pin\tclass\t' + '\t'.join(
            '%s_%s_%s' % (source, corner, edge) for corner in CORNERS
            for edge, source in (('max', 'estimate'), ('max', 'extracted'), ('min', 'estimate'), ('min', 'extracted'))) + '\n')
        for row in sink_rows:
            output.write('\t'.join(row) + '\n')

    for corner in CORNERS:
        estimate = views['estimate', corner].pins
        extracted = views['extracted', corner].pins
        rows = []
        for name in CLASSES:
            pins = [pin for pin, kind in classes.items() if kind == name]
            if not pins:
                continue
            for edge, index in (('max', 0), ('min', 1)):
                difference = spread([extracted[p][index] - estimate[p][index] for p in pins])
                before = spread([estimate[p][index] for p in pins])
                after = spread([extracted[p][index] for p in pins])
                rows.append([name, edge, difference[0], f1(difference[1]), f1(difference[2]), f1(difference[3]),
                             '%s / %s / %s' % (f1(before[2]), f1(before[1]), f1(before[3])),
                             '%s / %s / %s' % (f1(after[2]), f1(after[1]), f1(after[3]))])
        report.append('### Clock arrival, extracted minus estimate, %s (ps)\n' % corner.upper())
        report.append(table(['class', 'arrival', 'pins', 'mean', 'min', 'max',
                             'estimate min / mean / max', 'extracted min / mean / max'], rows) + '\n')

    # launch and capture offsets of the worst paths
    for corner in CORNERS:
        estimate = views['estimate', corner]
        extracted = views['extracted', corner]
        slack_after = {(row['check'], clean(row['endpoint'])): float(row['slack']) for row in extracted.paths}
        moves = {}
        pairs, skipped = clock_pin_pairs(estimate.paths, classes)
        for row, launch, capture in pairs:
            check = row['check']
            if check == 'hold':
                offset = [view.pins[capture][0] - view.pins[launch][1] for view in (estimate, extracted)]
            else:
                offset = [view.pins[capture][1] - view.pins[launch][0] for view in (estimate, extracted)]
            endpoint = clean(row['endpoint'])
            moves.setdefault(check, []).append(
                (offset[1] - offset[0], launch, capture, offset[0], offset[1], float(row['slack']),
                 slack_after.get((check, endpoint)), endpoint))
        for check in ('hold', 'setup'):
            items = moves[check]
            same_clock = [item for item in items if (classes[item[1]] == 'pclk registers')
                          == (classes[item[2]] == 'pclk registers')]
            # a hold offset that grows and a setup offset that shrinks cost slack
            losing = 1 if check == 'hold' else -1
            chosen = sorted(same_clock, key=lambda item: -losing * item[0])[:10]
            chosen += sorted(same_clock, key=lambda item: losing * item[0])[:5]
            rows = []
            for item in chosen:
                rows.append([item[1], item[2], f1(item[3]), f1(item[4]), f1(item[0]), f1(item[5]),
                             '-' if item[6] is None else f1(item[6])])
            report.append('### Largest %s offset moves within a clock, %s (capture %s minus launch %s, ps)\n' % (
                check, corner.upper(), 'late' if check == 'hold' else 'early', 'early' if check == 'hold' else 'late'))
            report.append('The first ten cost %s slack, the last five gain it. Slacks are those of the endpoint.\n' % check)
            report.append(table(['launch clock pin', 'capture clock pin', 'estimate', 'extracted', 'move',
                                 'slack estimate', 'slack extracted'], rows) + '\n')
            pairs = {}
            for item in items:
                pairs.setdefault((classes[item[1]], classes[item[2]]), []).append(item[0])
            rows = []
            for (launch, capture), values in sorted(pairs.items(), key=lambda entry: -len(entry[1])):
                summary = spread(values)
                rows.append([launch, capture, summary[0], f1(summary[1]), f1(summary[2]), f1(summary[3])])
            report.append('%s paths by class, %s: %d endpoints, %d skipped (port launch or no clock pin)\n' % (
                check.capitalize(), corner.upper(), len(items), skipped if check == 'hold' else 0))
            report.append(table(['launch class', 'capture class', 'paths', 'mean move', 'min', 'max'], rows) + '\n')

    # per-net parasitics
    names = set(reference.nets)
    estimate_rc = spef_totals(os.path.join(out_dir, 'estimate_ss.spef'), names)
    extracted_rc = spef_totals(extracted_spef, names)
    estimate_lengths = {clean(row['net']): row for row in read_table(os.path.join(out_dir, 'estimate_lengths.tsv'))}
    routed_lengths = {clean(row['net']): row for row in read_table(os.path.join(out_dir, 'routed_lengths.tsv'))}
    nets = []
    for name in sorted(names):
        row = reference.nets[name]
        estimated = {layer: float(estimate_lengths[name][layer]) for layer in LAYERS}
        if rc['M8'] == (0.0, 0.0) and estimated['M8'] + estimated['M9'] > 0:
            fail('estimated wire of %s on M8 or M9' % name)
        routed = {layer: float(routed_lengths[name][layer]) for layer in LAYERS}
        layer_r = {layer: rc[layer][0] * 1e3 * estimated[layer] for layer in rc if layer in estimated}
        layer_c = {layer: rc[layer][1] * estimated[layer] for layer in rc if layer in estimated}
        nets.append({
            'name': name, 'rule': row['rule'], 'group': 'default' if row['rule'] == 'default' else 'CTS_NDR',
            'driver': row['driver'], 'cell': row['cell'], 'type': stage_type(row['driver'], row['rule']),
            'estimate_c': estimate_rc[name][0], 'extracted_c': extracted_rc[name][0],
            'estimate_r': estimate_rc[name][1], 'extracted_r': extracted_rc[name][1],
            'estimated': estimated, 'routed': routed, 'vias': int(routed_lengths[name]['vias']),
            'layer_r': layer_r, 'layer_c': layer_c,
            'via_r': estimate_rc[name][1] - sum(layer_r.values()),
            'timer_c': {view.tag: float(view.nets[name]['wire_cap']) for view in views.values()},
            'pin_c': float(row['pin_cap'])})
    with open(os.path.join(out_dir, 'clock_nets.tsv'), 'w') as output:
        output.write('net\trule\tdriver\tcell\tstage_type\testimate_c_ff\textracted_c_ff\testimate_r_ohm\t'
                     'extracted_r_ohm\tpin_c_ff\t' + '\t'.join('routed_' + l for l in LAYERS) + '\tvias\t'
                     + '\t'.join('estimated_' + l for l in LAYERS) + '\n')
        for net in nets:
            output.write('\t'.join([net['name'], net['rule'], net['driver'], net['cell'], net['type'],
                                    '%.4f' % net['estimate_c'], '%.4f' % net['extracted_c'],
                                    '%.2f' % net['estimate_r'], '%.2f' % net['extracted_r'], '%.4f' % net['pin_c']]
                                   + ['%.3f' % net['routed'][l] for l in LAYERS] + [str(net['vias'])]
                                   + ['%.3f' % net['estimated'][l] for l in LAYERS]) + '\n')

    # check that the per-layer split adds up to the estimate's own total
    split_error = max(abs(sum(net['layer_c'].values()) - net['estimate_c']) for net in nets)
    report.append('Largest gap between the per-layer estimate (length times layer value) and the '
                  'estimate SPEF total, over %d nets: %.3f fF.\n' % (len(nets), split_error))

    rows = []
    for group in ('CTS_NDR', 'default'):
        members = [net for net in nets if net['group'] == group]
        for label, key_e, key_x in (('C (fF)', 'estimate_c', 'extracted_c'), ('R (ohm)', 'estimate_r', 'extracted_r')):
            estimate_total = sum(net[key_e] for net in members)
            extracted_total = sum(net[key_x] for net in members)
            ratios = [net[key_x] / net[key_e] for net in members if net[key_e] > 0]
            rows.append([group, label, len(members), f1(estimate_total), f1(extracted_total),
                         f3(extracted_total / estimate_total), f3(percentile(ratios, 0.1)),
                         f3(percentile(ratios, 0.5)), f3(percentile(ratios, 0.9))])
        lengths_e = sum(sum(net['estimated'].values()) for net in members)
        lengths_r = sum(sum(net['routed'].values()) for net in members)
        rows.append([group, 'length (um)', len(members), f1(lengths_e), f1(lengths_r), f3(lengths_r / lengths_e),
                     '', '', ''])
    report.append('### Clock nets, estimate SPEF against extracted SPEF (SS files)\n')
    report.append(table(['rule', 'quantity', 'nets', 'estimate total', 'extracted total', 'ratio of totals',
                         'net ratio p10', 'median', 'p90'], rows) + '\n')

    rows = []
    for group in ('CTS_NDR', 'default'):
        members = [net for net in nets if net['group'] == group]
        for layer in LAYERS:
            estimated = sum(net['estimated'][layer] for net in members)
            routed = sum(net['routed'][layer] for net in members)
            if estimated > 0.05 or routed > 0.05:
                rows.append([group, layer, f1(estimated), f1(routed)])
    report.append('### Clock wire length by layer (um)\n')
    report.append(table(['rule', 'layer', 'estimate', 'routed'], rows) + '\n')

    fit_summary = []
    held = {}

    # Fits per rule and layer. A layer with under 5% of the rule's estimated
    # length (pin access) is held at 1, since its ratio is not determined.
    report.append('### Fitted ratios, extracted over estimate, wire only\n')
    fit_rows = []
    for group in ('CTS_NDR', 'default'):
        members = [net for net in nets if net['group'] == group]
        total = {layer: sum(net['estimated'][layer] for net in members) for layer in LAYERS}
        all_length = sum(total.values())
        free = [layer for layer in LAYERS if total[layer] >= 0.05 * all_length]
        fixed = [layer for layer in LAYERS if layer not in free]
        for quantity in ('C', 'R'):
            key = quantity.lower()
            if quantity == 'C':
                columns = [[net['layer_c'][l] for net in members] for l in free]
                offset = [sum(net['layer_c'][l] for l in fixed) for net in members]
                labels = list(free)
            else:
                columns = [[net['layer_r'][l] for net in members] for l in free] + [[net['via_r'] for net in members]]
                offset = [sum(net['layer_r'][l] for l in fixed) for net in members]
                labels = list(free) + ['vias']
            measured = [net['extracted_' + key] for net in members]
            estimated = [net['estimate_' + key] for net in members]
            coefficients, fitted = least_squares(columns, [m - o for m, o in zip(measured, offset)])
            fitted = [f + o for f, o in zip(fitted, offset)]
            single, single_fit = least_squares([estimated], measured)
            for label, coefficient in zip(labels, coefficients):
                fit_rows.append([group, quantity, label, f3(coefficient)])
            middle = percentile(measured, 0.5)
            for name, values in (('per layer', fitted), ('one factor %.3f' % single[0], single_fit),
                                 ('estimate as is', estimated)):
                weighted = math.sqrt(sum((m - v) ** 2 for m, v in zip(measured, values))
                                     / sum(m * m for m in measured))
                upper = [(m - v) / m for m, v in zip(measured, values) if m >= middle]
                lower = [(m - v) / m for m, v in zip(measured, values) if 0 < m < middle]
                rms_upper = math.sqrt(sum(r * r for r in upper) / len(upper))
                rms_lower = math.sqrt(sum(r * r for r in lower) / len(lower))
                fit_summary.append([group, quantity, name, '%.1f' % (100 * weighted), len(upper),
                                    '%.1f' % (100 * rms_upper), '%.1f / %.1f' % (100 * percentile(upper, 0.1),
                                                                                 100 * percentile(upper, 0.9)),
                                    '%.1f / %.1f' % (100 * min(upper), 100 * max(upper)),
                                    '%.1f' % (100 * rms_lower)])
            held[group, quantity] = fixed
    report.append(table(['rule', 'quantity', 'layer', 'ratio'], fit_rows) + '\n')
    report.append('Layers held at 1 (under 5%% of the estimated length): CTS_NDR %s; default %s.\n' % (
        ' '.join(held['CTS_NDR', 'C']), ' '.join(held['default', 'C'])))
    report.append('### Residuals, extracted minus fitted, as a share of the extracted value (%)\n')
    report.append('The weighted figure is the root of the summed squared residuals over the summed squared '
                  'extracted values. Upper and lower half split the nets at the median extracted value.\n')
    report.append(table(['rule', 'quantity', 'model', 'weighted rms', 'upper half nets', 'upper rms',
                         'upper p10 / p90', 'upper min / max', 'lower half rms'], fit_summary) + '\n')

    # cross-check on the routed lengths: absolute values per layer
    rows = []
    for group in ('CTS_NDR', 'default'):
        members = [net for net in nets if net['group'] == group]
        total = {layer: sum(net['routed'][layer] for net in members) for layer in LAYERS}
        free = [layer for layer in LAYERS if total[layer] >= 0.01 * sum(total.values())]
        coefficients, fitted = least_squares([[net['routed'][l] for net in members] for l in free],
                                             [net['extracted_c'] for net in members])
        for layer, coefficient in zip(free, coefficients):
            rows.append([group, layer, f1(total[layer]), '%.4f' % coefficient, '%.4f' % rc[layer][1]])
    report.append('### Extracted capacitance per routed length, cross-check (fF/um)\n')
    report.append(table(['rule', 'layer', 'routed um', 'fitted on routed length', 'estimate value'], rows) + '\n')

    # resulting per-layer values
    rows = []
    for group in ('CTS_NDR', 'default'):
        for layer in LAYERS[1:7]:
            factors = {(row[1], row[2]): float(row[3]) for row in fit_rows if row[0] == group}
            if ('C', layer) in factors:
                rows.append([group, layer, '%.4E' % (rc[layer][0] * factors[('R', layer)]),
                             '%.4E' % (rc[layer][1] * factors[('C', layer)])])
    report.append('### Layer values that the fit gives for clock nets (kohm/um, fF/um)\n')
    report.append(table(['rule', 'layer', 'resistance', 'capacitance'], rows) + '\n')

    # stages along the two paths
    driver_of_net = {name: row['driver'] for name, row in reference.nets.items()}
    net_of_load = {}
    input_of_instance = {}
    for name, row in reference.nets.items():
        for load in row['loads'].split(' '):
            load = clean(load)
            net_of_load[load] = name
            input_of_instance.setdefault(load.rsplit('/', 1)[0], load)
    for name in driver_of_net:
        driver_of_net[name] = clean(driver_of_net[name])

    def stages_to(pin):
        stages = []
        while True:
            net = net_of_load[pin]
            driver = driver_of_net[net]
            if '/' not in driver:
                stages.append((driver, driver, net, pin))
                break
            source = input_of_instance.get(driver.rsplit('/', 1)[0])
            if source is None:
                fail('no input pin for ' + driver)
            stages.append((source, driver, net, pin))
            pin = source
        return list(reversed(stages))

    def stage_delays(view, stage):
        source, driver, net, load = stage
        start = view.pins[source][0] if source != driver else 0.0
        middle = view.pins[driver][0] if source != driver else 0.0
        return middle - start, view.pins[load][0] - middle

    for role, pattern in TARGETS:
        matches = [pin for pin in classes if re.match(pattern, pin)]
        if len(matches) != 1:
            fail('%d clock pins match %s' % (len(matches), pattern))
        target = matches[0]
        rows = []
        totals = {}
        for stage in stages_to(target):
            source, driver, net, load = stage
            cell = reference.nets[net]['cell']
            row = [driver.rsplit('/', 1)[0] if source != driver else driver, cell, net, reference.nets[net]['rule']]
            for corner in CORNERS:
                before = stage_delays(views['estimate', corner], stage)
                after = stage_delays(views['extracted', corner], stage)
                if corner == 'ss':
                    row += [f1(before[0] + before[1]), f1(after[0] + after[1])]
                row += [f1(after[0] - before[0]), f1(after[1] - before[1])]
                totals[corner] = totals.get(corner, 0.0) + after[0] + after[1] - before[0] - before[1]
            rows.append(row)
        report.append('### Stages from clk to %s (%s), late arrivals\n' % (target, role))
        report.append(table(['driver', 'cell', 'net', 'rule', 'SS estimate', 'SS extracted', 'SS cell change',
                             'SS wire change', 'FF cell change', 'FF wire change'], rows) + '\n')
        report.append('Sum of changes: %s ps at SS, %s ps at FF (clock pin arrival %s to %s at SS).\n' % (
            f1(totals['ss']), f1(totals['ff']), f1(views['estimate', 'ss'].pins[target][0]),
            f1(views['extracted', 'ss'].pins[target][0])))

    # every stage of the tree, by type
    for corner in CORNERS:
        kinds = {}
        for name, row in reference.nets.items():
            driver = driver_of_net[name]
            loads = [clean(load) for load in row['loads'].split(' ')]
            if '/' in driver:
                source = input_of_instance.get(driver.rsplit('/', 1)[0])
                if source is None:
                    fail('no input pin for ' + driver)
            else:
                source = driver
            changes = []
            for view in (views['estimate', corner], views['extracted', corner]):
                start = view.pins[source][0] if source != driver else 0.0
                middle = view.pins[driver][0] if source != driver else 0.0
                latest = max(view.pins[load][0] for load in loads)
                changes.append((middle - start, latest - middle))
            entry = kinds.setdefault(stage_type(driver, row['rule']), [[], [], []])
            entry[0].append(changes[1][0] - changes[0][0])
            entry[1].append(changes[1][1] - changes[0][1])
            entry[2].append(changes[0][0] + changes[0][1])
        rows = []
        for kind, (cell, wire, before) in sorted(kinds.items()):
            total = [a + b for a, b in zip(cell, wire)]
            cell_s, wire_s, total_s = spread(cell), spread(wire), spread(total)
            rows.append([kind, cell_s[0], f1(sum(before) / len(before)), f1(cell_s[1]), f1(wire_s[1]),
                         f1(total_s[1]), f1(total_s[2]), f1(total_s[3]),
                         f1(100 * sum(total) / sum(before))])
        report.append('### Stage delay change by stage type, %s (extracted minus estimate, late, ps)\n' % corner.upper())
        report.append(table(['stage type', 'stages', 'estimate delay mean', 'cell change mean',
                             'wire change mean', 'stage change mean', 'min', 'max', 'change %'], rows) + '\n')

    with open(os.path.join(out_dir, 'tables.md'), 'w') as output:
        output.write('\n'.join(report))
    print('\n'.join(report))


if __name__ == '__main__':
    main()
