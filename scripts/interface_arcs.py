#!/usr/bin/env python3
"""Worst arc of each interface in the timing models, as the table of the integration notes.

Usage: interface_arcs.py VIEWS_DIR [INPUT_TRANSITION_PS] [LOAD_FF]
"""
import re
import sys

GROUPS = [
    ("``s_axis_tdata``", r"s_axis_tdata\[\d+\]"),
    ("``s_axis_tvalid``, ``tlast``, ``tuser``", r"s_axis_(tvalid|tlast|tuser\[\d+\])"),
    ("``m_axis_tready``", r"m_axis_tready"),
    ("``m_axis_*`` outputs", r"m_axis_(tdata\[\d+\]|tvalid|tlast|tuser\[\d+\]|tuser)"),
    ("``s_axis_tready``", r"s_axis_tready"),
    ("``apb_*`` inputs, against ``apb_pclk``", r"apb_(psel|penable|pwrite|paddr\[\d+\]|pwdata\[\d+\])"),
    ("``apb_*`` outputs, against ``apb_pclk``", r"apb_(prdata\[\d+\]|pready|pslverr)"),
    ("``scan_in[6:0]``, ``scan_out[6:0]``", r"scan_(in|out)\[[0-6]\]"),
    ("``scan_in[7]``, ``scan_out[7]``", r"scan_(in|out)\[7\]"),
]


def numbers(text):
    return [float(value) for value in text.split(",")]


def read_model(path):
    """Arcs by pin: {pin: {kind: {edge: (index, values)}}}, kind setup, hold or output."""
    text = open(path, encoding="ascii").read()
    templates = {}
    for name, body in re.findall(r"lu_table_template\((\w+)\) \{(.*?)\}", text, re.S):
        found = re.search(r'index_1\("([^"]+)"\)', body)
        templates[name] = numbers(found.group(1)) if found else []
    arcs = {}
    for pin, body in re.findall(r'pin\("([^"]+)"\) \{(.*?)\n    \}', text, re.S):
        for timing in re.findall(r"timing\(\) \{(.*?)\n      \}", body, re.S):
            kind = re.search(r"timing_type : (\w+);", timing).group(1)
            kind = {"setup_rising": "setup", "hold_rising": "hold", "rising_edge": "output"}.get(kind)
            if kind is None:
                continue
            pattern = r"(rise|fall)_constraint\((\w+)\) \{\s*(?:index_1\(\"([^\"]+)\"\);\s*)?values\(\"([^\"]+)\"\)"
            if kind == "output":
                pattern = r"cell_(rise|fall)\((\w+)\) \{\s*(?:index_1\(\"([^\"]+)\"\);\s*)?values\(\"([^\"]+)\"\)"
            for edge, template, index, values in re.findall(pattern, timing):
                index = numbers(index) if index else templates.get(template, [])
                arcs.setdefault(pin, {}).setdefault(kind, {})[edge] = (index, numbers(values))
    if not arcs:
        sys.exit(f"interface_arcs.py: no arcs in {path}")
    return arcs


def lookup(table, x):
    index, values = table
    if not index:
        return values[0]
    i = 0
    while i < len(index) - 2 and x > index[i + 1]:
        i += 1
    x0, x1, y0, y1 = index[i], index[i + 1], values[i], values[i + 1]
    return y0 + (y1 - y0) * (x - x0) / (x1 - x0)


def worst(models, pattern, kind, x, pick, capacitance=None):
    found = []
    for pin, arcs in models.items():
        if re.fullmatch(pattern, pin) and kind in arcs:
            at = x + capacitance[pin] if capacitance else x
            found.extend(lookup(table, at) for table in arcs[kind].values())
    return pick(found) if found else None


def pin_capacitance(path):
    text = open(path, encoding="ascii").read()
    return {pin: float(value) for pin, value in re.findall(r'pin\("([^"]+)"\) \{\s*direction : \w+;\s*(?:clock : true;\s*)?capacitance : ([0-9.]+);', text)}


def main():
    views = sys.argv[1]
    transition = float(sys.argv[2]) if len(sys.argv) > 2 else 20.0
    load = float(sys.argv[3]) if len(sys.argv) > 3 else 4.0
    ss = read_model(f"{views}/blaj_bsa_ss.lib")
    ff_min = read_model(f"{views}/blaj_bsa_ff_min.lib")
    ss_caps = pin_capacitance(f"{views}/blaj_bsa_ss.lib")
    ff_caps = pin_capacitance(f"{views}/blaj_bsa_ff_min.lib")
    rows = []
    for label, pattern in GROUPS:
        cells = [
            worst(ss, pattern, "setup", transition, max),
            worst(ff_min, pattern, "hold", transition, max),
            worst(ss, pattern, "output", load, max, ss_caps),
            worst(ff_min, pattern, "output", load, min, ff_caps),
        ]
        rows.append([label] + ["" if value is None else f"{value:.1f} ps" for value in cells])
    header = ["ports", "setup (SS)", "hold (FF)", "clock-to-output", "clock-to-output"]
    second = ["", "", "", "latest (SS)", "earliest (FF)"]
    widths = [max(len(row[i]) for row in rows + [header, second]) for i in range(5)]
    rule = " ".join("=" * width for width in widths)
    print(rule)
    for line in (header, second):
        print(" ".join(cell.ljust(width) for cell, width in zip(line, widths)).rstrip())
    print(rule)
    for row in rows:
        print(" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    print(rule)


if __name__ == "__main__":
    main()
