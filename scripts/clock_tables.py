"""Session files, clock-pin classes and tables of clock_correlation.py and clock_derate_fit.py"""
import os
import re
import sys


def fail(message):
    sys.exit('Error: %s: %s' % (os.path.basename(sys.argv[0]), message))


def clean(name):
    return name.replace('\\', '')


def read_table(path):
    if not os.path.exists(path):
        fail('missing ' + path)
    with open(path) as table:
        header = table.readline().rstrip('\n').split('\t')
        rows = []
        for number, line in enumerate(table, 2):
            fields = line.rstrip('\n').split('\t')
            if len(fields) != len(header):
                fail('%s line %d has %d fields, expected %d' % (path, number, len(fields), len(header)))
            rows.append(dict(zip(header, fields)))
    if not rows:
        fail(path + ' is empty')
    return rows


class View:
    """One session's pin arrivals, clock pins and worst paths."""

    def __init__(self, folder, tag):
        self.tag = tag
        self.pins = {}
        for row in read_table(os.path.join(folder, tag + '.pins')):
            self.pins[clean(row['pin'])] = (float(row['arrival_max']), float(row['arrival_min']),
                                            float(row['slew_max']))
        self.sinks = {clean(row['pin']): row for row in read_table(os.path.join(folder, tag + '.sinks'))}
        self.paths = read_table(os.path.join(folder, tag + '.paths'))


def sink_class(row):
    if row['kind'] == 'ICG':
        return 'ICG CLK pins'
    if row['kind'] == 'macro':
        return 'macros'
    if row['root'] == 'apb_pclk':
        return 'pclk registers'
    if row['gate'] != '-':
        return 'gated registers'
    if re.fullmatch(r'clkbuf_plain(_\d+)?', row['branch']):
        return 'plain registers'
    return 'other clk registers'


def clock_pin_pairs(paths, classes):
    """Launch and capture clock pins of the paths, and the count of paths
    without both. A path launches at its startpoint if that is a clock pin,
    else at the only clock pin of its instance, else at a macro's read clock."""
    clock_pins = {}
    for pin in classes:
        clock_pins.setdefault(pin.rsplit('/', 1)[0], []).append(pin)

    def launch_pin(startpoint):
        if startpoint in classes:
            return startpoint
        candidates = clock_pins.get(startpoint.rsplit('/', 1)[0], [])
        if len(candidates) == 1:
            return candidates[0]
        reading = [p for p in candidates if p.endswith('/rclk')]
        return reading[0] if len(reading) == 1 else None

    pairs = []
    skipped = 0
    for row in paths:
        launch = launch_pin(clean(row['startpoint']))
        capture = clean(row['capture_clock_pin'])
        if launch is None or capture not in classes:
            skipped += 1
            continue
        pairs.append((row, launch, capture))
    return pairs, skipped


def spread(values):
    values = sorted(values)
    if not values:
        return None
    return (len(values), sum(values) / len(values), values[0], values[-1])


def percentile(values, share):
    values = sorted(values)
    return values[min(len(values) - 1, int(share * (len(values) - 1) + 0.5))]


def table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    lines = ['| ' + ' | '.join(str(h).ljust(w) for h, w in zip(header, widths)) + ' |',
             '|' + '|'.join('-' * (w + 2) for w in widths) + '|']
    for row in rows:
        lines.append('| ' + ' | '.join(str(c).ljust(w) for c, w in zip(row, widths)) + ' |')
    return '\n'.join(lines)


def f1(value):
    return '%.1f' % value


def f3(value):
    return '%.3f' % value
