#!/usr/bin/env python3
# ============================================================================
# power_breakdown.py
# Cell power by group, region and clock level
# ============================================================================
"""Group a per-instance power table by what each cell does in vihren_fa.

The netlist is traced from the clock ports through the tree, the regional
gates and the pads to every clock pin, and back from every register input
through the logic, so that each cell gets a group and a region. The power
table is the sign-off command's power/instances.tsv, or one of the same
columns written by flow/scripts/power_estimate.tcl.
"""

import argparse
import collections
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN"}
OUTPUT_BUSES = ("rd_out", "rdata_out")
CLOCK_PORTS = ("clk_core", "clk_host", "clk_apb")
REGIONS = {
    "u_cg_read": "read",
    "u_cg_frame": "frame",
    "u_cg_turn": "turn",
    "u_cg_lane": "lane",
    "u_cg_host": "write",
}
FREE_REGION = {"clk_core": "core free", "clk_host": "host free", "clk_apb": "apb"}
REGION_ORDER = ["read", "frame", "turn", "lane", "core free", "write", "host free", "apb", "none"]


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
def read_netlist(path):
    text = open(path).read()
    body = text[text.index(";") + 1:]
    instances = {}
    statement = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.S | re.M)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]+)?\s*\)")
    for match in statement.finditer(body):
        cell, name, pins = match.groups()
        if cell in ("input", "output", "wire", "inout", "assign", "module"):
            continue
        connections = {}
        for pin, net in connection.findall(pins):
            if net.startswith("{"):
                # A bus pin, most significant bit first
                bits = [bit.strip() for bit in net[1:-1].split(",")]
                for index, bit in enumerate(reversed(bits)):
                    if bit and "'" not in bit:
                        connections[f"{pin}[{index}]"] = bit.lstrip("\\")
            elif net:
                connections[pin] = net.strip().lstrip("\\")
        instances[name.lstrip("\\")] = (cell, connections)
    if not instances:
        sys.exit(f"power_breakdown: no instance read from {path}")
    return instances


def is_output(cell, pin):
    return pin in OUTPUT_PINS or pin.startswith(OUTPUT_BUSES)


def is_macro(cell):
    return cell.startswith(("fakeram", "fakeregfile"))


def is_register(cell):
    return cell.startswith(("DFF", "SDF"))


def is_repeater(cell):
    return re.match(r"(BUF|INV|HB)", cell) is not None


# ----------------------------------------------------------------------------
# Clock network
# ----------------------------------------------------------------------------
def trace_clocks(instances, loads):
    """Walk each clock port's tree; return the clock cells and register regions."""
    clock_cells = {}
    register_region = {}
    macro_clocked = set()
    for port in CLOCK_PORTS:
        queue = collections.deque([(port, None, 0, [])])
        while queue:
            net, gate, level, path = queue.popleft()
            for name, pin in loads.get(net, ()):
                cell = instances[name][0]
                if is_register(cell) and pin == "CLK":
                    region = REGIONS[gate] if gate else FREE_REGION[port]
                    register_region[name] = region
                    continue
                if is_macro(cell):
                    macro_clocked.add(name)
                    continue
                if cell.startswith("ICG") and pin == "CLK":
                    output = instances[name][1].get("GCLK")
                    if gate is None:
                        gate_name = name.rsplit(".", 1)[0]
                        if gate_name not in REGIONS:
                            sys.exit(f"power_breakdown: {name} is on {port} itself but is no regional gate")
                        clock_cells[name] = dict(port=port, gate=gate_name, level=0, kind="gate", path=path)
                        if output:
                            queue.append((output, gate_name, 0, path + [name]))
                    else:
                        # A gate below a regional gate keeps its region.
                        clock_cells[name] = dict(port=port, gate=gate, level=level + 1, kind="nested gate",
                                                 path=path)
                        if output:
                            queue.append((output, gate, level + 1, path + [name]))
                    continue
                if is_repeater(cell) and pin == "A" and name not in clock_cells:
                    clock_cells[name] = dict(port=port, gate=gate, level=level + 1, kind=None, path=path)
                    output = instances[name][1].get("Y")
                    if output:
                        queue.append((output, gate, level + 1, path + [name]))
    return clock_cells, register_region, macro_clocked


def classify_clock_cells(instances, loads, clock_cells, register_region):
    """Name each clock cell: trunk, free branch, region tree level, leaf, macro or pad."""
    gated_ancestors = set()
    for name, info in clock_cells.items():
        if info["kind"] == "gate":
            gated_ancestors.update(info["path"])
    for name, info in clock_cells.items():
        if info["kind"] in ("gate", "nested gate"):
            continue
        cell, pins = instances[name]
        output_loads = loads.get(pins.get("Y"), ())
        drives_register = any(load in register_region for load, _ in output_loads)
        drives_macro = any(is_macro(instances[load][0]) for load, _ in output_loads)
        if name.startswith("clk_pad_"):
            info["kind"] = "pad"
        elif info["gate"] is None and name in gated_ancestors:
            info["kind"] = "trunk"
        elif drives_macro or "_macro" in name:
            info["kind"] = "macro"
        elif drives_register:
            info["kind"] = "leaf"
        else:
            info["kind"] = "tree"


# ----------------------------------------------------------------------------
# Logic regions
# ----------------------------------------------------------------------------
def logic_regions(instances, drivers, register_region, macro_region):
    """Each cell takes the region of the nearest register or macro that it feeds."""
    region = dict(register_region)
    region.update(macro_region)
    queue = collections.deque()
    for name in list(region):
        queue.append(name)
    while queue:
        name = queue.popleft()
        cell, pins = instances[name]
        for pin, net in pins.items():
            if is_output(cell, pin) or pin == "CLK":
                continue
            driver = drivers.get(net)
            if driver is None or driver in region:
                continue
            if is_register(instances[driver][0]) or is_macro(instances[driver][0]):
                continue
            region[driver] = region[name]
            queue.append(driver)
    return region


# ----------------------------------------------------------------------------
# Hold buffers
# ----------------------------------------------------------------------------
def hold_kind(name, instances, loads, drivers):
    """Scan, port, macro or data: where the repeater chain through a hold buffer ends."""
    net = instances[name][1].get("Y")
    for _ in range(64):
        ends = loads.get(net, ())
        if not ends:
            return "port" if net in PORT_NETS else "data"
        following = None
        for load, pin in ends:
            cell = instances[load][0]
            if is_register(cell):
                return "scan" if pin == "SI" else "data"
            if is_macro(cell):
                return "macro"
            if is_repeater(cell) and following is None:
                following = load
            elif not is_repeater(cell):
                return "data"
        if following is None:
            return "data"
        net = instances[following][1].get("Y")
        if net in PORT_NETS:
            return "port"
    return "data"


PORT_NETS = set()


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--power", required=True, help="instances.tsv")
    parser.add_argument("--hold", default=r"^hold\d+", help="name pattern of hold buffers")
    parser.add_argument("--ports", default=r"^(input|output)\d+", help="name pattern of port buffers")
    parser.add_argument("--stage", action="append", default=[],
                        help="STAGE=NETLIST of an earlier stage, oldest first, to date each hold buffer")
    parser.add_argument("--cells", help="write each instance's group, region and level here")
    args = parser.parse_args()

    instances = read_netlist(args.netlist)
    module = open(args.netlist).read()
    for match in re.finditer(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;", module, re.M):
        width = match.group(2)
        if width:
            high, low = map(int, re.findall(r"\d+", width))
            PORT_NETS.update(f"{match.group(3)}[{bit}]" for bit in range(min(high, low), max(high, low) + 1))
        else:
            PORT_NETS.add(match.group(3))

    drivers = {}
    loads = collections.defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if is_output(cell, pin):
                drivers[net] = name
            else:
                loads[net].append((name, pin))

    clock_cells, register_region, macro_clocked = trace_clocks(instances, loads)
    classify_clock_cells(instances, loads, clock_cells, register_region)
    macro_region = {}
    for name in macro_clocked:
        macro_region[name] = "turn" if "256x256" in instances[name][0] else "read"
    region = logic_regions(instances, drivers, register_region, macro_region)

    power = {}
    with open(args.power) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            sys.exit(f"power_breakdown: {args.power} has an unknown header {header}")
        for line in table:
            fields = line.rstrip("\n").split("\t")
            power[fields[0]] = (fields[1], *[float(value) for value in fields[2:6]])
    missing = [name for name in instances if name not in power]
    if len(missing) > len(instances) // 100:
        sys.exit(f"power_breakdown: {len(missing)} netlist instances have no power row, e.g. {missing[:3]}")

    born = {}
    for entry in args.stage:
        stage, path = entry.split("=", 1)
        for name in read_netlist(path):
            born.setdefault(name, stage)

    hold_pattern = re.compile(args.hold)
    port_pattern = re.compile(args.ports)
    rows = []
    for name, (cell, pins) in instances.items():
        if name not in power:
            continue
        if is_macro(cell):
            group, where, level = "macro", macro_region.get(name, "none"), ""
        elif name in clock_cells:
            info = clock_cells[name]
            group = "clock " + info["kind"]
            if info["kind"] == "trunk":
                where = "trunk"
            else:
                where = REGIONS[info["gate"]] if info["gate"] else FREE_REGION[info["port"]]
            level = str(info["level"])
        elif is_register(cell):
            group, where, level = "register", register_region.get(name, "none"), ""
        elif cell.startswith("ICG"):
            group, where, level = "clock gate", "none", ""
        elif hold_pattern.search(name):
            group = "hold " + hold_kind(name, instances, loads, drivers)
            where, level = region.get(name, "none"), born.get(name, "final")
        elif port_pattern.search(name):
            group, where, level = "port buffer", region.get(name, "none"), ""
        elif is_repeater(cell):
            group, where, level = "buffer", region.get(name, "none"), ""
        elif cell.startswith(("TAPCELL", "FILLER", "DECAP", "TIE")):
            group, where, level = "physical", "none", ""
        else:
            group, where, level = "logic", region.get(name, "none"), ""
        rows.append((name, cell, group, where, level, *power[name][1:]))

    if args.cells:
        with open(args.cells, "w") as out:
            out.write("instance\tcell\tgroup\tregion\tlevel\tinternal_w\tswitching_w\tleakage_w\ttotal_w\n")
            for row in rows:
                out.write("\t".join(str(value) for value in row) + "\n")

    def table(title, key, rows_in):
        totals = collections.OrderedDict()
        for row in rows_in:
            entry = totals.setdefault(key(row), [0, 0.0, 0.0, 0.0, 0.0])
            entry[0] += 1
            for index in range(4):
                entry[index + 1] += row[5 + index]
        print(f"\n{title}\n")
        print(f"{'':34s} {'cells':>7s} {'internal':>9s} {'switching':>9s} {'leakage':>9s} {'total mW':>9s}")
        for name in sorted(totals, key=lambda item: -totals[item][4]):
            count, internal, switching, leakage, total = totals[name]
            print(f"{name:34s} {count:7d} {1e3 * internal:9.3f} {1e3 * switching:9.3f} {1e3 * leakage:9.3f} {1e3 * total:9.3f}")
        count = sum(entry[0] for entry in totals.values())
        total = sum(entry[4] for entry in totals.values())
        print(f"{'sum':34s} {count:7d} {'':9s} {'':9s} {'':9s} {1e3 * total:9.3f}")

    cells = [row for row in rows if row[2] not in ("macro", "physical")]
    table("Groups", lambda row: row[2], rows)
    table("Standard cells by region", lambda row: row[3], cells)
    table("Clock network by kind and cell", lambda row: f"{row[2]} {row[1]}",
          [row for row in rows if row[2].startswith("clock")])
    table("Region trees by level", lambda row: f"{row[3]} level {row[4]}",
          [row for row in rows if row[2] in ("clock tree", "clock leaf", "clock macro", "clock nested gate")])
    table("Registers by region", lambda row: row[3], [row for row in rows if row[2] == "register"])
    table("Hold buffers by path kind", lambda row: row[2], [row for row in rows if row[2].startswith("hold")])
    if args.stage:
        table("Hold buffers by stage", lambda row: row[4], [row for row in rows if row[2].startswith("hold")])
    table("Buffers and logic by region", lambda row: f"{row[2]} {row[3]}",
          [row for row in rows if row[2] in ("buffer", "logic", "port buffer")])
    if missing:
        print(f"\nnote: {len(missing)} netlist instances have no power row")


if __name__ == "__main__":
    main()
