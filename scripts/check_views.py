"""Reads back the hand-off views that OpenROAD does not read.

    $PYTHON_EXE scripts/check_views.py VIEWS_DIR SS TT FF

The GDS must open in KLayout with txb as its only top cell, the abstract's
outline and the netlist's macros; in the netlist with supply pins VDD_SENSOR
may reach the sensor's own supply pin and nothing else; the scan chain list
must name sixteen chains of the netlist's cells; and the Liberty models'
insertion delay and clock-to-output times must fall from the first corner
named to the last. A file that can't be read, or a line of a view
that can't be parsed, fails.
"""
import re
import sys
from collections import Counter
from pathlib import Path

import klayout.db as db

SENSOR = "thermal_droop_sensor"
failures = 0


def report(passed, name, text):
    global failures
    print(f"{'PASS' if passed else 'FAIL'}  {name:<16} {text}")
    if not passed:
        failures += 1


def instances(netlist):
    """Each instance of the netlist's one module: (cell, name, {pin: net})."""
    text = netlist.read_text()
    body = re.search(r"\bmodule\s+txb\b.*?;(.*)\bendmodule\b", text, re.S)
    if not body:
        raise ValueError(f"{netlist}: no module txb")
    found = []
    for statement in body.group(1).split(";"):
        words = statement.split(None, 2)
        if not words or words[0] in ("input", "output", "inout", "wire", "assign"):
            continue
        if len(words) < 3 or not words[2].lstrip().startswith("("):
            raise ValueError(f"{netlist}: can't read the statement {statement.strip()[:80]!r}")
        pins = dict(re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", words[2]))
        found.append((words[0], words[1], pins))
    return found


def outline(lef):
    size = re.search(r"^\s*MACRO txb\b.*?^\s*SIZE ([\d.]+) BY ([\d.]+) ;", lef.read_text(), re.M | re.S)
    if not size:
        raise ValueError(f"{lef}: no size for txb")
    return float(size.group(1)), float(size.group(2))


def check_gds(views, width, height, macros):
    layout = db.Layout()
    layout.read(str(views / "txb.gds"))
    tops = [cell.name for cell in layout.top_cells()]
    report(tops == ["txb"], "gds-top", f"top cells {tops}")
    if tops != ["txb"]:
        return
    box = layout.top_cell().dbbox()
    report(abs(box.left) < 1e-3 and abs(box.bottom) < 1e-3
           and abs(box.right - width) < 1e-3 and abs(box.top - height) < 1e-3,
           "gds-outline", f"{box.width():.3f} x {box.height():.3f} um from ({box.left:.3f}, {box.bottom:.3f}),"
           f" abstract {width:.3f} x {height:.3f} um")
    placed = Counter()
    for instance in layout.top_cell().each_inst():
        name = instance.cell.name
        if name in macros:
            placed[name] += instance.size()
    report(placed == macros, "gds-macros",
           ", ".join(f"{name} {placed[name]} of {count}" for name, count in sorted(macros.items())))


def check_supplies(views):
    pg = instances(views / "txb_pg.v")
    sensor = [name for cell, name, pins in pg if cell == SENSOR]
    supply = re.compile(r"(?<![\w\\])VDD_SENSOR(?![\w\[])")
    reached = [(cell, name, pin) for cell, name, pins in pg for pin, net in pins.items() if supply.search(net)]
    if re.search(r"\bassign\b[^;]*(?<![\w\\])VDD_SENSOR(?![\w\[])", (views / "txb_pg.v").read_text()):
        reached.append(("assign", "assign", "statement"))
    alone = len(sensor) == 1 and reached == [(SENSOR, sensor[0], "VDD_SENSOR")]
    report(alone, "sensor-supply",
           f"VDD_SENSOR reaches {', '.join(f'{name}/{pin}' for cell, name, pin in reached[:5]) or 'nothing'}"
           + (f" and {len(reached) - 5} more" if len(reached) > 5 else ""))
    header = re.search(r"\bmodule\s+txb\s*\(([^)]*)\)", (views / "txb_pg.v").read_text())
    ports = header.group(1).replace(",", " ").split() if header else []
    report(all(name in ports for name in ("VDD", "VSS", "VDD_SENSOR")), "supply-ports",
           "VDD, VSS and VDD_SENSOR are ports of txb in the netlist with supply pins")
    return pg


def clocked_times(lib):
    """{(pin, arc): first value of cell_rise} for the clock tree and clock-to-output arcs."""
    text = lib.read_text()
    if not re.search(r'\bcell\s*\(\s*"?txb"?\s*\)', text):
        raise ValueError(f"{lib}: no cell txb")
    times = {}
    for pin, body in re.findall(r'\n    pin\("([^"]+)"\) \{(.*?)\n    \}', text, re.S):
        for arc, values in re.findall(r"timing_type : (rising_edge|\w+_clock_tree_path);.*?cell_rise\(\w+\) \{"
                                      r"(?:\s*index_1\([^)]*\);)?\s*values\(\"([^\"]+)\"\)", body, re.S):
            times[(pin, arc)] = float(values.split(",")[0])
    return times


def check_corners(views, corners):
    times = [clocked_times(views / f"txb_{corner}.lib") for corner in corners]
    report(all(set(one) == set(times[0]) for one in times) and len(times[0]) > 2, "lib-arcs",
           f"{len(times[0])} clock arcs at {corners[0]}, the same at " + ", ".join(corners[1:]))
    for arc in ("max_clock_tree_path", "min_clock_tree_path"):
        values = [one.get(("clk", arc)) for one in times]
        report(None not in values and all(high > low for high, low in zip(values, values[1:])), f"lib-insertion-{arc.split('_')[0]}",
               ", ".join(f"{corner} {value} ps" for corner, value in zip(corners, values)))
    unordered = [pin for (pin, arc) in times[0] if arc == "rising_edge"
                 and not all(earlier.get((pin, arc), -1) > later.get((pin, arc), 1e9)
                             for earlier, later in zip(times, times[1:]))]
    report(not unordered, "lib-clock-out",
           f"clock-to-output falls from {corners[0]} to {corners[-1]} on every output"
           + (f" but {', '.join(unordered[:5])}" if unordered else ""))


def check_chains(views, netlist):
    names = {name.replace("\\", "") for cell, name, pins in netlist}
    chains = {}
    for number, line in enumerate((views / "txb_scan_chains.txt").read_text().splitlines(), 1):
        if line.startswith("#"):
            continue
        words = line.split()
        if len(words) != 4 or not all(word.isdigit() for word in (words[0], words[1], words[3])):
            raise ValueError(f"txb_scan_chains.txt line {number}: can't read {line!r}")
        chains.setdefault(int(words[0]), []).append((int(words[1]), words[2]))
    lengths = {chain: len(cells) for chain, cells in sorted(chains.items())}
    ordered = all([position for position, name in cells] == list(range(1, len(cells) + 1)) for cells in chains.values())
    missing = [name for cells in chains.values() for position, name in cells if name not in names]
    report(sorted(chains) == list(range(16)) and ordered and not missing, "scan-chains",
           f"{len(chains)} chains of {min(lengths.values(), default=0)} to {max(lengths.values(), default=0)} cells"
           + (f", {len(missing)} not in the netlist: {missing[:3]}" if missing else ", every cell in the netlist"))


def main(argv):
    if len(argv) < 3:
        print(__doc__)
        return 1
    views = Path(argv[1])
    try:
        width, height = outline(views / "txb.lef")
        netlist = instances(views / "txb.v")
        macros = Counter(cell for cell, name, pins in netlist if cell.startswith("fake") or cell == SENSOR)
        check_gds(views, width, height, macros)
        pg = check_supplies(views)
        report(sorted((cell, name) for cell, name, pins in pg) == sorted((cell, name) for cell, name, pins in netlist),
               "netlists", f"{len(netlist)} instances in each netlist, the same cells")
        check_chains(views, netlist)
        check_corners(views, argv[2:])
    except (OSError, ValueError, RuntimeError) as error:
        report(False, "read", str(error))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
