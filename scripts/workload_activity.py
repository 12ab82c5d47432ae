#!/usr/bin/env python3
# ============================================================================
# workload_activity.py
# Register activity per clock region from a trace
# ============================================================================
import argparse
import collections
import json
import os
import re
import sys
import textwrap
import time

TOP = "vihren_fa"
TRACE_SCOPE = "vfa_activity_tb.bench."
DUT_SCOPE = TRACE_SCOPE + "dut."
WINDOW_COUNTER = TRACE_SCOPE + "monitor_multiframe_starts"
RESET_REGISTERS = ("u_reset_core.stage2_q", "u_reset_host.stage2_q", "u_reset_apb.stage2_q")
FLOP_TYPES = ("$dff", "$adff", "$aldff", "$dffe", "$adffe", "$aldffe", "$sdff", "$sdffe", "$sdffce", "$dffsr")

# Regions in the order of the data flow, then the ungated clocks
REGION_ORDER = ("clk_read", "clk_frame", "clk_turn", "clk_lane", "clk_write", "clk_core", "clk_host", "clk_apb")

# Load conditions read from the RTL, for the registers that can reach the
# top of the held list. A register without an entry stops the report, and
# generate indices match [*].
LOADS = {
    "u_turn.write_data_q":                   "``valid5`` to the macro pair of ``bank5``, 256 bits each",
    "host_entry_q":                          "every clk_host edge (no enable)",
    "host_entry_d":                          "every clk_host edge (no enable)",
    "u_fifo_rd.entry_q":                     "``error_q`` or ``take_q``",
    "u_gearbox.residue_q":                   "``clear`` or ``valid2_q && payload2_q``",
    "u_gearbox.word_q":                      "``valid2_q && payload2_q``",
    "u_framer.word4_q":                      "``valid3``",
    "u_scrambler.word5_q":                   "``valid4``",
    "u_scrambler.key_q":                     "``valid3``",
    "u_turn.lane0_q":                        "``read_valid2_q``",
    "u_turn.lane1_q":                        "``read_valid2_q``",
    "u_lane.lane0_q":                        "``reset`` or ``pop`` (``claim_q && line_core_now``)",
    "u_lane.lane1_q":                        "``reset`` or ``pop`` (``claim_q && line_core_now``)",
    "u_framer.overhead_q":                   "``reset`` or ``overhead_load`` (``config_load_q``, each handshake round)",
    "u_framer.row_overhead_q":               "``reset`` or ``valid3 && align3[0]``",
    "u_fifo_wr.header_q":                    "``write``, two bits at ``write_pointer_q``",
    "u_apb.core_data_q":                     "``reset``, or each round of the core handshake",
    "u_apb.overhead_q":                      "``apb_reset`` or APB write to OH0 to OH3",
    "u_apb.counter_q":                       "``apb_reset``, a counted event, or a clearing read",
    "u_apb.read_data_q":                     "APB read access phase",
    "u_gearbox.shift_select_q":              "``valid1_q``",
    "u_gearbox.need_select_q":               "``valid1_q``",
    "u_gearbox.meta1_q":                     "``issue``",
    "u_gearbox.current_q":                   "``clear`` or ``issue``",
    "u_gearbox.following_q":                 "``clear`` or ``issue``",
    "u_turn.address_q":                      "``valid5`` to the bank, or ``step`` from the bank",
    "u_lane.read_index_q":                   "``clear`` or ``pop``",
    "u_scrambler.rotate5_q":                 "``valid4``",
    "u_scrambler.state_q":                   "``clear`` or ``valid3``",
    "u_lane.g_entry[*].g_column[*].bits_q":  "every edge of its column gate, open on the entry's ``load``",
}


def load_condition(name):
    return LOADS.get(name) or LOADS.get(re.sub(r"\[\d+\]", "[*]", name))


def fail(text):
    sys.exit(f"workload_activity: {text}")


# ============================================================================
# Register list from the Yosys netlist
# ============================================================================
# Bits joined by the buffers that the elaboration puts on module ports
def buffer_classes(module):
    parent = {}

    def find(bit):
        while parent.get(bit, bit) != bit:
            bit = parent[bit]
        return bit

    for cell in module["cells"].values():
        if cell["type"] in ("$buf", "$pos"):
            for a, y in zip(cell["connections"]["A"], cell["connections"]["Y"]):
                if isinstance(a, int) and isinstance(y, int) and find(a) != find(y):
                    parent[find(y)] = find(a)
    return find


def registers(args):
    try:
        with open(args.json) as file:
            module = json.load(file)["modules"][TOP]
    except (OSError, KeyError, ValueError) as error:
        fail(f"cannot read {args.json}: {error}")

    cells = module["cells"]
    driver = {}
    for name, port in module["ports"].items():
        if port["direction"] == "input":
            for bit in port["bits"]:
                driver[bit] = ("port", name, None)
    for name, cell in cells.items():
        for pin, bits in cell["connections"].items():
            if cell.get("port_directions", {}).get(pin) == "output":
                for index, bit in enumerate(bits):
                    driver[bit] = (cell["type"], name, (pin, index))

    # Visible names of each bit, top-level names first
    names = collections.defaultdict(list)
    for name, net in module["netnames"].items():
        if net.get("hide_name"):
            continue
        for index, bit in enumerate(net["bits"]):
            names[bit].append((name.count("."), name, index))
    for bit in names:
        names[bit].sort()

    # Source of a bit through the buffers that the elaboration inserts
    def source(bit):
        for _ in range(1000):
            kind, name, pin = driver.get(bit, (None, None, None))
            if kind in ("$buf", "$pos"):
                bit = cells[name]["connections"]["A"][pin[1]]
                continue
            return kind, name, bit
        fail(f"buffer loop at bit {bit}")

    find = buffer_classes(module)
    flops = {name: cell for name, cell in cells.items() if cell["type"] in FLOP_TYPES}
    others = sorted({cell["type"] for cell in cells.values()
                     if "dff" in cell["type"] or "latch" in cell["type"] or cell["type"].startswith("$mem")
                     or cell["type"] == "$sr"} - set(FLOP_TYPES))
    if others:
        fail(f"storage cells of types {', '.join(others)} are not counted")

    # Regional gates: instance, gated net, enable register
    gates = {}
    q_name = {}
    for cell in flops.values():
        for bit in cell["connections"]["Q"]:
            if bit not in names:
                fail(f"flop bit {bit} has no visible name")
            q_name[bit] = names[bit][0]
    icgs = {name: cell for name, cell in cells.items() if cell["type"].startswith("ICG")}
    wrappers = tuple(name.rsplit(".", 1)[0] + "." for name in icgs)
    for name, cell in icgs.items():
        kind, clock, _ = source(cell["connections"]["CLK"][0])
        if kind != "port":
            continue
        instance = name.rsplit(".", 1)[0]
        gclk = cell["connections"]["GCLK"][0]
        kind, _, enable_bit = source(cell["connections"]["ENA"][0])
        if enable_bit not in q_name:
            fail(f"enable of gate {instance} is not a register")
        gated = sorted(name for name, net in module["netnames"].items()
                       if "." not in name and len(net["bits"]) == 1 and find(net["bits"][0]) == find(gclk))
        if len(gated) != 1:
            fail(f"gate {instance} drives top-level nets {gated}, not one")
        gates[name] = {"instance": instance, "clock": gated[0], "parent": clock,
                       "enable": q_name[enable_bit][1]}

    # Net of a bit outside the gate wrappers, so that a nested gate is named
    # by the nets of the module that holds it, not by the ports of its cell.
    def outside_net(bit, what):
        candidates = sorted((name.count("."), name) for name, net in module["netnames"].items()
                            if not net.get("hide_name") and len(net["bits"]) == 1
                            and not name.startswith(wrappers) and find(net["bits"][0]) == find(bit))
        if not candidates or (len(candidates) > 1 and candidates[0][0] == candidates[1][0]):
            fail(f"{what} is on one-bit nets {[name for _, name in candidates]}, not one")
        return candidates[0][1]

    # Nested gates: clocked from the GCLK pin of a regional gate
    nested = {}
    for name, cell in icgs.items():
        if name in gates:
            continue
        instance = name.rsplit(".", 1)[0]
        kind, root, _ = source(cell["connections"]["CLK"][0])
        if root not in gates:
            if root in icgs:
                fail(f"gate {instance} is clocked from {root}, which is not a regional gate")
            fail(f"gate {instance} is clocked from {kind} {root}, not a port or a regional gate")
        kind, _, enable_bit = source(cell["connections"]["ENA"][0])
        if enable_bit in q_name:
            enable = q_name[enable_bit][1]
        else:
            enable = outside_net(enable_bit, f"enable of gate {instance}")
        nested[name] = {"instance": instance, "region": gates[root]["clock"],
                        "clock": outside_net(cell["connections"]["GCLK"][0], f"gated clock of {instance}"),
                        "enable": enable, "enable_kind": "register" if enable_bit in q_name else "net",
                        "bits": 0}

    # Registers by name, with the region and nested gate of every bit
    found = collections.OrderedDict()
    for name in sorted(flops, key=lambda key: q_name[flops[key]["connections"]["Q"][0]][1]):
        cell = flops[name]
        kind, root, _ = source(cell["connections"]["CLK"][0])
        inner = None
        if kind == "port":
            clock = root
        elif root in gates:
            clock = gates[root]["clock"]
        elif root in nested:
            clock = nested[root]["region"]
            inner = nested[root]["clock"]
            nested[root]["bits"] += len(cell["connections"]["Q"])
        else:
            fail(f"flop {name} is clocked from {kind} {root}")
        for bit in cell["connections"]["Q"]:
            _, register, index = q_name[bit]
            entry = found.setdefault(register, {"name": register, "bits": [], "clock": set()})
            entry["bits"].append(index)
            entry["clock"].add((clock, inner))

    table = []
    for entry in found.values():
        if len(entry["clock"]) != 1:
            fail(f"register {entry['name']} is split over clocks {sorted(entry['clock'], key=str)}")
        width = len(module["netnames"][entry["name"]]["bits"])
        clock, inner = entry["clock"].pop()
        table.append({"name": entry["name"], "bits": len(entry["bits"]), "width": width,
                      "mask_bits": sorted(entry["bits"]), "clock": clock, "nested": inner})
    for gate in nested.values():
        if gate["bits"] == 0:
            fail(f"nested gate {gate['instance']} clocks no flop")

    clocks = sorted({entry["clock"] for entry in table})
    unknown = set(clocks) - set(REGION_ORDER)
    if unknown:
        fail(f"registers on clocks {sorted(unknown)} that have no region")
    regions = []
    for clock in REGION_ORDER:
        gate = next((gate for gate in gates.values() if gate["clock"] == clock), None)
        regions.append({"clock": clock, "parent": gate["parent"] if gate else clock,
                        "gate": gate["instance"] if gate else None,
                        "enable": gate["enable"] if gate else None,
                        "bits": sum(entry["bits"] for entry in table if entry["clock"] == clock)})
    for name in RESET_REGISTERS:
        if name not in found:
            fail(f"no reset register {name}")

    result = {"regions": regions, "nested": sorted(nested.values(), key=lambda gate: gate["instance"]),
              "registers": table, "total": sum(entry["bits"] for entry in table)}
    with open(args.out, "w") as file:
        json.dump(result, file, indent=1)

    # Trace configuration: the registers, the clocks, the nested gate nets and
    # the window counter
    signals = [entry["name"] for entry in table]
    signals += [region["clock"] for region in regions]
    signals += [gate["clock"] for gate in result["nested"]]
    signals += sorted({gate["enable"] for gate in result["nested"] if gate["enable_kind"] == "net"})
    with open(args.vlt, "w") as file:
        file.write("`verilator_config\n")
        file.write('tracing_off -scope "*"\n')
        for signal in signals:
            file.write(f'tracing_on -scope "{DUT_SCOPE}{signal}"\n')
        file.write(f'tracing_on -scope "{WINDOW_COUNTER}"\n')
    print(f"workload_activity: {len(table)} registers, {result['total']} flops, {len(gates)} regional gates, "
          f"{len(nested)} nested gates")


# ============================================================================
# Comparison with the synthesized netlist
# ============================================================================
def compare_netlist(module, table, path, gates):
    find = buffer_classes(module)
    register_of = {}
    for entry in table:
        bits = module["netnames"][entry["name"]]["bits"]
        for index in entry["mask_bits"]:
            register_of[find(bits[index])] = entry["name"]

    # Flops are named after their Q net, NAME[INDEX]$_TYPE_
    mapped = collections.Counter()
    unmapped = []
    total = 0
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for match in re.finditer(r"^\s*(DFF\w+|SDF\w+)\s+\\?(\S+)\s*\(", text, re.M):
        total += 1
        instance = match.group(2)
        parts = re.match(r"(.*?)(?:\[(\d+)\])?\$", instance)
        net = module["netnames"].get(parts.group(1)) if parts else None
        index = int(parts.group(2) or 0) if parts else 0
        if net is None or index >= len(net["bits"]) or find(net["bits"][index]) not in register_of:
            unmapped.append(instance)
            continue
        mapped[register_of[find(net["bits"][index])]] += 1
    if total == 0:
        fail(f"no flops found in {path}")
    netlist_gates = len(re.findall(r"^\s*ICG\w+\s+\S+\s*\(", text, re.M))
    if netlist_gates != gates:
        fail(f"{path} holds {netlist_gates} clock gate cells against {gates} gates in the RTL")
    changed = [(entry["name"], entry["bits"], mapped[entry["name"]]) for entry in table
               if mapped[entry["name"]] != entry["bits"]]
    return total, changed, unmapped


# ============================================================================
# Trace reader
# ============================================================================
class Window:
    def __init__(self, count):
        self.toggles = [0] * count
        self.edges = collections.Counter()
        self.enable_high = collections.Counter()
        self.disagree = collections.Counter()
        self.opened = None
        self.closed = None


def read_trace(path, registers, regions, nested):
    wanted = {DUT_SCOPE + entry["name"]: ("register", index) for index, entry in enumerate(registers)}
    for region in regions:
        wanted[DUT_SCOPE + region["clock"]] = ("clock", region["clock"])
    for gate in nested:
        wanted[DUT_SCOPE + gate["clock"]] = ("clock", gate["clock"])
        if gate["enable_kind"] == "net":
            wanted[DUT_SCOPE + gate["enable"]] = ("net", gate["enable"])
    wanted[WINDOW_COUNTER] = ("counter", None)

    # Header
    try:
        file = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    by_code = collections.defaultdict(list)
    widths = {}
    scope = []
    header = []
    for line in file:
        header.append(line)
        words = line.split()
        if not words:
            continue
        if words[0] == "$scope":
            scope.append(words[2])
        elif words[0] == "$upscope":
            scope.pop()
        elif words[0] == "$var":
            full = ".".join(scope + [words[4]])
            if full in wanted:
                by_code[words[3]].append(wanted[full])
                widths[full] = int(words[2])
        elif words[0] == "$enddefinitions":
            break
    timescale = re.search(r"\$timescale\s+(\S+)\s+\$end", "".join(header))
    if not timescale or timescale.group(1) != "1ps":
        fail(f"the trace is not in picoseconds ({timescale.group(1) if timescale else 'no timescale'})")
    missing = sorted(set(wanted) - set(widths))
    if missing:
        fail(f"{len(missing)} signals are not in the trace, first {missing[:4]}")
    for entry in registers:
        traced = widths[DUT_SCOPE + entry["name"]]
        if traced != entry["width"]:
            fail(f"{entry['name']} has {traced} bits in the trace and {entry['width']} in the netlist")
    for full, (kind, _) in wanted.items():
        if kind in ("clock", "net") and widths[full] != 1:
            fail(f"{full} has {widths[full]} bits in the trace, not one")

    masks = [sum(1 << bit for bit in entry["mask_bits"]) for entry in registers]
    index_of = {entry["name"]: index for index, entry in enumerate(registers)}
    resets = [index_of[name] for name in RESET_REGISTERS]
    gated = [(region["clock"], region["parent"], "register", index_of[region["enable"]])
             for region in regions if region["enable"]]
    for gate in nested:
        if gate["enable_kind"] == "net":
            gated.append((gate["clock"], gate["region"], "net", gate["enable"]))
        else:
            gated.append((gate["clock"], gate["region"], "register", index_of[gate["enable"]]))
    values = [0] * len(registers)
    nets = {gate["enable"]: 0 for gate in nested}
    clocks = {region["clock"]: 0 for region in regions}
    clocks.update({gate["clock"]: 0 for gate in nested})
    counter = 0
    steady = Window(len(registers))
    run = Window(len(registers))
    pending = {}
    last_time = None
    reset_seen = False

    # A time step is applied as a whole, so that an edge sees the values from
    # before the step, as the flops do. The steady window runs from the step
    # that starts the first whole multiframe to the step that starts the
    # third, and includes the latter; the run window from the release of the
    # last reset to the end of the trace.
    def apply(now):
        nonlocal counter, reset_seen
        active = []
        if counter in (1, 2):
            active.append(steady)
        if reset_seen and all(values[i] == 0 for i in resets):
            active.append(run)
        rising = set()
        next_counter = counter
        # A nested gate enable is a combinational net. Its value from before
        # the step is the one that the gate latch holds while the region
        # clock is low.
        enables = {clock: (values[key] if kind == "register" else nets[key]) for clock, _, kind, key in gated}
        try:
            for code, value in pending.items():
                for kind, key in by_code[code]:
                    new = int(value, 2)
                    if kind == "register":
                        if active and new != values[key]:
                            changed = ((values[key] ^ new) & masks[key]).bit_count()
                            for window in active:
                                window.toggles[key] += changed
                        values[key] = new
                    elif kind == "clock":
                        if new and not clocks[key]:
                            rising.add(key)
                        clocks[key] = new
                    elif kind == "net":
                        nets[key] = new
                    else:
                        next_counter = new
        except ValueError:
            fail(f"value that is not 0 or 1 at {now} ps")
        for window in active:
            for clock in rising:
                window.edges[clock] += 1
            # Edge by edge, since the column gates of the queue all open
            # equally often and a count alone would not tell them apart
            for clock, parent, _, _ in gated:
                if parent in rising and enables[clock]:
                    window.enable_high[clock] += 1
                if (clock in rising) != (parent in rising and bool(enables[clock])):
                    window.disagree[clock] += 1
        if counter == 0 and next_counter == 1:
            steady.opened = now
        if counter == 2 and next_counter == 3:
            steady.closed = now
        if all(values[i] for i in resets):
            reset_seen = True
        elif reset_seen and run not in active and all(values[i] == 0 for i in resets):
            run.opened = now
        counter = next_counter
        pending.clear()

    for line in file:
        first = line[:1]
        if first == "#":
            now = int(line[1:])
            if now != last_time:
                if last_time is not None:
                    apply(last_time)
                last_time = now
        elif first == "b":
            value, code = line[1:].split()
            if code in by_code:
                pending[code] = value
        elif first in ("0", "1", "x", "z"):
            code = line[1:].strip()
            if code in by_code:
                pending[code] = first
        elif first == "$" or not line.strip():
            continue
        else:
            fail(f"unparsed trace line: {line.strip()[:60]}")
    file.close()
    if last_time is None:
        fail(f"no time steps in {path}")
    apply(last_time)
    run.closed = last_time
    if steady.opened is None or steady.closed is None:
        fail("the trace does not reach the start of the third multiframe")
    if run.opened is None:
        fail("the resets are never asserted and released together")
    return steady, run


# ============================================================================
# Report
# ============================================================================
# Netlist flops that are not one for one with an RTL register
NETLIST_NOTES = {
    "u_gearbox.shift_select_q":  "16 select copies merged to one",
    "u_gearbox.need_select_q":   "16 select copies merged to one",
    "u_gearbox.align3_q":        "8 select copies merged to one",
    "u_gearbox.multiframe3_q":   "8 select copies merged to one",
    "u_gearbox.payload3_q":      "8 select copies merged to one",
    "u_framer.scrambled4_q":     "8 select copies merged to one",
    "u_scrambler.rotate5_q":     "8 select copies merged to one",
    "u_turn.enable_q":           "macros A and B of a bank share one flop",
    "u_turn.write_q":            "macros A and B of a bank share one flop",
    "u_turn.address_q":          "address bit 7 is constant, bit 0 shared by A and B",
    "u_fifo_rd.write_seen_q":    "bit 6 equals ``write_seen_gray_q[6]``",
    "u_fifo_wr.read_seen_q":     "bit 6 equals ``read_seen_gray_q[6]``",
    "u_scrambler.state_q":       "flops named after ``u_scrambler.key[15:0]``, equal to it",
    "core_flush_state_q":        "one-hot recoding to 4 flops",
    "host_flush_state_q":        "one-hot recoding to 4 flops",
    "u_scrambler.key":           "the flops of ``u_scrambler.state_q``",
}

# Lane region in the workload run on the RTL before the queue columns had
# their own gates, steady window
PREVIOUS_LANE = {
    "source":  "RTL of commit 8b6368b",
    "flops":   4660,
    "cycles":  16384,
    "open":    16381,
    "held":    "90.53",
    "toggles": 7227247,
}

REGION_TITLES = {
    "clk_read":  "read (FIFO read side, gearbox)",
    "clk_frame": "frame (framer, scrambler)",
    "clk_turn":  "turn (corner turn)",
    "clk_lane":  "lane (prefetch queue, lanes)",
    "clk_write": "write (FIFO write side)",
    "clk_core":  "clk_core, ungated",
    "clk_host":  "clk_host, ungated",
    "clk_apb":   "clk_apb (register file)",
}


def table(header, rows, align=None):
    cells = [header] + [[str(item) for item in row] for row in rows]
    widths = [max(len(row[i]) for row in cells) for i in range(len(header))]
    align = align or ["<"] + [">"] * (len(header) - 1)
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(f"{item:{a}{width}}" for item, a, width in zip(row, align, widths)).rstrip()

    return "\n".join([rule, line(cells[0]), rule] + [line(row) for row in cells[1:]] + [rule])


def percent(part, whole):
    return f"{100.0 * part / whole:.2f}" if whole else "-"


def number(value):
    return f"{value:,}"


def report(args):
    with open(args.registers) as file:
        data = json.load(file)
    registers, regions, nested = data["registers"], data["regions"], data["nested"]
    with open(args.json) as file:
        module = json.load(file)["modules"][TOP]
    gate_count = sum(1 for region in regions if region["gate"]) + len(nested)
    netlist_total, changed, unmapped = compare_netlist(module, registers, args.netlist, gate_count)

    began = time.time()
    steady, run = read_trace(args.vcd, registers, regions, nested)
    read_seconds = time.time() - began
    with open(args.log) as file:
        log = [line.rstrip() for line in file]
    if not any(line.startswith("FIGURE payload_gbps") for line in log):
        fail(f"no payload figure in {args.log}")

    # Edges that reach a register, through its nested gate if it has one
    def reach(window, entry):
        return window.edges[entry["nested"] or entry["clock"]]

    # Figures per region and window
    def figures(window):
        result = {}
        for region in regions:
            clock = region["clock"]
            opened = window.edges[clock]
            if region["enable"] and (window.enable_high[clock] != opened or window.disagree[clock]):
                fail(f"{clock}: {opened} gated edges against {window.enable_high[clock]} cycles with "
                     f"{region['enable']} high, {window.disagree[clock]} edges disagree")
            members = [i for i, entry in enumerate(registers) if entry["clock"] == clock]
            toggles = sum(window.toggles[i] for i in members)
            flop_cycles = sum(registers[i]["bits"] * reach(window, registers[i]) for i in members)
            result[clock] = {"cycles": window.edges[region["parent"]], "open": opened,
                             "flop_cycles": flop_cycles, "held": flop_cycles - toggles}
        for gate in nested:
            opened = window.edges[gate["clock"]]
            if window.enable_high[gate["clock"]] != opened or window.disagree[gate["clock"]]:
                fail(f"{gate['instance']}: {opened} gated edges against {window.enable_high[gate['clock']]} "
                     f"{gate['region']} edges with {gate['enable']} high, {window.disagree[gate['clock']]} "
                     f"edges disagree")
        return result

    # Nested gates per region, with the open share of each gate
    def nested_figures(window):
        result = {}
        for region in regions:
            clock = region["clock"]
            inner = [gate for gate in nested if gate["region"] == clock]
            if not inner:
                continue
            region_edges = window.edges[clock]
            if region_edges == 0:
                fail(f"{clock} has nested gates and no edge in a window")
            shares = [window.edges[gate["clock"]] / region_edges for gate in inner]
            members = [i for i, entry in enumerate(registers) if entry["nested"] and entry["clock"] == clock]
            flop_cycles = sum(registers[i]["bits"] * reach(window, registers[i]) for i in members)
            result[clock] = {"gates": len(inner), "enables": len({gate["enable"] for gate in inner}),
                             "bits": sum(gate["bits"] for gate in inner), "edges": region_edges,
                             "mean": 100.0 * sum(shares) / len(shares), "min": 100.0 * min(shares),
                             "max": 100.0 * max(shares), "flop_cycles": flop_cycles,
                             "held": flop_cycles - sum(window.toggles[i] for i in members)}
        return result

    def held_share(result):
        return percent(sum(item["held"] for item in result.values()),
                       sum(item["flop_cycles"] for item in result.values()))

    steady_figures = figures(steady)
    run_figures = figures(run)
    steady_nested = nested_figures(steady)
    run_nested = nested_figures(run)

    ranked = []
    for i, entry in enumerate(registers):
        flop_cycles = entry["bits"] * reach(steady, entry)
        ranked.append((flop_cycles - steady.toggles[i], flop_cycles, entry))
    ranked.sort(key=lambda item: (-item[0], item[2]["name"]))
    for _, _, entry in ranked[:25]:
        if not load_condition(entry["name"]):
            fail(f"no load condition recorded for {entry['name']}")

    text = []

    def add(line=""):
        text.append(line)

    # Literals are kept on one line.
    def para(line):
        line = re.sub(r"``[^`]+``", lambda match: match.group(0).replace(" ", "\0"), line)
        text.append(textwrap.fill(line, 78, break_on_hyphens=False).replace("\0", " "))
        text.append("")

    def section(title):
        add(title)
        add("=" * len(title))
        add()

    def ns(picoseconds):
        return f"{picoseconds / 1000:,.3f}"

    def per_cycle(item):
        return f"{item['flop_cycles'] / item['cycles']:,.1f}" if item["cycles"] else "-"

    yosys = args.yosys.split(" (")[0]
    verilator = " ".join(args.verilator.split()[:2])
    trace_mb = os.path.getsize(args.vcd) / 1e6
    enable_nets = sorted({gate["enable"] for gate in nested if gate["enable_kind"] == "net"})

    add(".. ============================================================================")
    add(".. workload_activity.rst")
    add(".. Register activity of the workload run per clock region")
    add(".. ============================================================================")
    add()
    add(".. Generated by scripts/workload_activity.py from the run of")
    add(".. scripts/workload_activity.sh (make activity). Edit those, not this file.")
    add()
    add("==========================")
    add("Workload Register Activity")
    add("==========================")
    add()
    para("Every flop of vihren_fa is clocked either from one of the five regional clock gates or directly "
         "from clk_core, clk_host or clk_apb. A gate clocked from a regional gate is a nested gate, and its "
         "flops belong to the region of that gate. This record gives, for the workload run of the "
         "testbench, the number of flops in each region, how often each gate is open, and how often the "
         "flops hold their value at an edge that reaches them. The figures are the base for judging "
         "register-level clock gating and for the power estimate.")

    # Run
    section("1. Run")
    para("The register list comes from the committed RTL, read by Yosys with ``read_slang`` and taken through "
         "``proc`` and ``flatten`` without optimization. The clock gate cell and the two macros are black "
         "boxes. The clock pin of every flop cell is followed through the port buffers to a clock port or "
         "to the GCLK pin of a gate. A gate whose CLK pin is reached from a clock port is a regional gate, "
         "and its ENA pin is followed to the register that drives it. A gate whose CLK pin is reached from "
         "the GCLK pin of a regional gate is a nested gate, and its ENA pin is followed to the net that "
         "drives it. Any other clock source stops the script.")
    para(f"The unmodified testbench is built with Verilator (``--binary --timing --trace``) under a top "
         f"module (tests/activity/vfa_activity_tb.sv) that instantiates ``vfa_tb`` and opens a VCD trace. A "
         f"configuration file generated from the register list limits the trace to the {len(registers)} "
         f"registers, the {len(regions)} region clock nets, the {len(nested)} gated clock nets and "
         f"{len(enable_nets)} enable nets of the nested gates, and the multiframe counter of the monitor "
         f"({trace_mb:.0f} MB). The gate cell is the behavioural model in tests/latency/, and the macros are "
         f"the models in models/. The run takes the plusargs ``{args.plusargs}``, the last one added as the "
         f"sign-off bench adds it, and ends with these lines.")
    add("::")
    add()
    for line in log:
        if line.startswith(("SUMMARY", "FIGURE", "BENCH")):
            add(f"   {line}")
    add()
    para(f"The steady window is the one in which the bench measures the payload rate. It opens at "
         f"{ns(steady.opened)} ns, when the monitor sees the first whole multiframe start at the lane "
         f"outputs, and closes at {ns(steady.closed)} ns with the start of the third. The run window opens "
         f"at {ns(run.opened)} ns, when the last of the three reset synchronisers releases, and closes with "
         f"the run at {ns(run.closed)} ns. Each window takes the time steps after its opening step up to and "
         f"including its closing step, and an edge sees the register values from before its step. The clock "
         f"cycles of each window are given in the following table.")
    add(table(["Window", "From ns", "To ns", "clk_core", "clk_host", "clk_apb"],
              [[label, ns(window.opened), ns(window.closed), number(window.edges["clk_core"]),
                number(window.edges["clk_host"]), number(window.edges["clk_apb"])]
               for label, window in (("steady", steady), ("run", run))]))
    add()
    seconds = [value / 1000 for value in args.milliseconds] + [read_seconds]
    para(f"The tools and the time of each step are listed in the following table. The measurement takes "
         f"about {sum(seconds):.0f} s, most of it in the C++ build of the bench, plus the synthesis run "
         f"that make starts when the netlist is missing.")
    add(table(["Step", "Tool", "Seconds"],
              [["register structure", yosys, f"{seconds[0]:.1f}"],
               ["bench build", verilator, f"{seconds[1]:.1f}"],
               ["workload run and trace", verilator, f"{seconds[2]:.1f}"],
               ["trace reading", f"Python {sys.version.split()[0]}", f"{seconds[3]:.1f}"]],
              ["<", "<", ">"]))
    add()

    # Count
    section("2. Flops per Region")
    para(f"The RTL holds {number(data['total'])} flops in {len(registers)} registers. The regions are listed "
         f"in the following table, with each regional gate and its enable register as found in the netlist. "
         f"The flops behind nested gates are counted in the region of the outer gate and given again in the "
         f"Nested column.")
    rows = [[REGION_TITLES[region["clock"]], region["clock"], region["gate"] or "-", region["enable"] or "-",
             number(sum(gate["bits"] for gate in nested if gate["region"] == region["clock"])),
             number(region["bits"])] for region in regions]
    rows.append(["total", "", "", "", number(sum(gate["bits"] for gate in nested)), number(data["total"])])
    add(table(["Region", "Clock", "Gate", "Enable", "Nested", "Flops"], rows, ["<", "<", "<", "<", ">", ">"]))
    add()
    core_bits = sum(region["bits"] for region in regions if region["parent"] == "clk_core")
    gated_bits = sum(region["bits"] for region in regions if region["parent"] == "clk_core" and region["gate"])
    para(f"Of the {number(core_bits)} flops on clk_core, {number(gated_bits)} "
         f"({percent(gated_bits, core_bits)}%) sit behind a regional gate.")
    para(f"The synthesized netlist ({args.netlist}) holds {number(netlist_total)} flops, "
         f"{number(data['total'] - netlist_total)} fewer than the RTL, and {gate_count} clock gate cells, as "
         f"many as the RTL. Its flops are named after the nets they drive, and "
         f"{number(netlist_total - len(unmapped))} of them map by name onto an RTL register bit. The "
         f"registers whose count differs are listed in the following table.")
    add(table(["Register", "RTL", "Netlist", "Cause"],
              [[name, rtl, flops, NETLIST_NOTES.get(name, "not explained")] for name, rtl, flops in changed],
              ["<", ">", ">", "<"]))
    add()
    groups = collections.Counter("unnamed" if re.match(r"_\d+_$", name) else re.sub(r"\[\d+\].*$|\$.*$", "", name)
                                 for name in unmapped)
    para(f"The {len(unmapped)} netlist flops that map to no RTL register bit by name are listed in the "
         f"following table. The unnamed ones were not traced further.")
    add(table(["Netlist name", "Flops", "Cause"],
              [[name, count, NETLIST_NOTES.get(name, "not explained")] for name, count in sorted(groups.items())],
              ["<", ">", "<"]))
    add()

    # Regions
    section("3. Gate Enables and Held Flops")
    para("For each region the following table gives the share of its clock cycles in which the regional gate "
         "enable is high, the number of flops that an edge of the parent clock reaches on average, and the "
         "share of those flop-cycles in which Q does not change, so that D equals Q at the edge. Only the "
         "edges that reach a flop count, which behind a nested gate are the edges at which that gate is "
         "open, and in an ungated region are every edge. The gated edges are counted on the gated clock net "
         "and checked edge by edge against the cycles in which the enable register is high before the edge. "
         "The two agree at every edge in every region.")
    rows = []
    for region in regions:
        clock = region["clock"]
        one = steady_figures[clock]
        whole = run_figures[clock]
        rows.append([clock, number(region["bits"]), number(one["cycles"]), number(one["open"]),
                     percent(one["open"], one["cycles"]), per_cycle(one), percent(one["held"], one["flop_cycles"]),
                     percent(whole["open"], whole["cycles"]), percent(whole["held"], whole["flop_cycles"])])
    rows.append(["all", number(data["total"]), "", "", "", "", held_share(steady_figures), "",
                 held_share(run_figures)])
    add(table(["Region", "Flops", "Cycles", "Gate open", "Enable %", "Flops clocked", "Held %", "Run enable %",
               "Run held %"], rows))
    add()
    core_clocked = sum(steady_figures[region["clock"]]["flop_cycles"] for region in regions
                       if region["parent"] == "clk_core")
    para(f"Cycles, open edges, flops clocked per cycle and the first two shares are from the steady window. "
         f"The last two columns give the shares over the run window. On clk_core an edge reaches "
         f"{core_clocked / steady.edges['clk_core']:,.1f} of the {number(core_bits)} flops on average.")

    # Nested gates
    section("4. Nested Gates")
    if set(steady_nested) - {"clk_lane"}:
        fail(f"nested gates outside the lane queue, in {sorted(set(steady_nested) - {'clk_lane'})}")
    lane = steady_nested.get("clk_lane")
    if lane:
        para(f"The lane queue (``u_lane.g_entry[k].g_column[c].bits_q``) holds {lane['enables']} entries of "
             f"{lane['gates'] // lane['enables']} columns, each column clocked from ``clk_lane`` through its "
             f"own gate (``u_cg_column``). All columns of an entry share one enable, the combinational "
             f"``load`` of that entry. The following table gives the number of nested gates and of their "
             f"enable nets, their flops, and the share of the region's clock edges at which each gate is "
             f"open, as the mean, minimum and maximum over the gates. The gated edges of each gate are "
             f"counted on its gated clock net and checked edge by edge against the region's edges with the "
             f"enable net high before the edge. The two agree at every edge of every gate.")
    else:
        para("The RTL has no nested gates.")
    rows = []
    for clock, one in steady_nested.items():
        whole = run_nested[clock]
        rows.append([clock, one["gates"], one["enables"], number(one["bits"]), number(one["edges"]),
                     f"{one['mean']:.2f}", f"{one['min']:.2f}", f"{one['max']:.2f}",
                     percent(one["held"], one["flop_cycles"]), f"{whole['mean']:.2f}",
                     percent(whole["held"], whole["flop_cycles"])])
    if rows:
        add(table(["Region", "Gates", "Enables", "Flops", "Region edges", "Open mean %", "Open min %",
                   "Open max %", "Held %", "Run open mean %", "Run held %"], rows))
        add()
        para("Region edges, the open shares and the held share of the nested flops are from the steady window. "
             "The last two columns are over the run window.")

    # Lane region before and after
    section("5. Lane Region Before and After the Column Gates")
    after = steady_figures["clk_lane"]
    before_clocked = PREVIOUS_LANE["flops"] * PREVIOUS_LANE["open"] / PREVIOUS_LANE["cycles"]
    after_clocked = after["flop_cycles"] / after["cycles"]
    after_held = percent(after["held"], after["flop_cycles"])
    after_toggles = after["flop_cycles"] - after["held"]
    para(f"Before the column gates ({PREVIOUS_LANE['source']}), every edge of ``clk_lane`` reached all "
         f"{number(PREVIOUS_LANE['flops'])} flops of the lane region, the queue included, so "
         f"{before_clocked:,.1f} flops were clocked per clk_core cycle and {PREVIOUS_LANE['held']}% of those "
         f"flop-cycles held their value. With the column gates a queue entry is clocked only in the cycle "
         f"that loads it, and {after_clocked:,.1f} flops are clocked per cycle, "
         f"{100.0 * after_clocked / before_clocked:.1f}% of the figure before, of which {after_held}% hold. "
         f"The held share is lower because the queue edges that are left each load a new word. "
         + (f"The flops of the region toggle {number(after_toggles)} times, exactly as often as before, so the "
            f"column gates remove only edges at which a flop holds. "
            if after_toggles == PREVIOUS_LANE["toggles"] else
            f"The flops of the region toggle {number(after_toggles)} times against "
            f"{number(PREVIOUS_LANE['toggles'])} before. ")
         + "The steady windows of both runs have the same length, and the figures are compared in the "
         "following table.")
    add(table(["Lane region, steady window", "Before", "After"],
              [["flops", number(PREVIOUS_LANE["flops"]),
                number(next(region["bits"] for region in regions if region["clock"] == "clk_lane"))],
               ["clk_core cycles", number(PREVIOUS_LANE["cycles"]), number(after["cycles"])],
               ["gate open", number(PREVIOUS_LANE["open"]), number(after["open"])],
               ["flops clocked per cycle", f"{before_clocked:,.1f}", f"{after_clocked:,.1f}"],
               ["held %", PREVIOUS_LANE["held"], after_held],
               ["toggles per cycle", f"{PREVIOUS_LANE['toggles'] / PREVIOUS_LANE['cycles']:,.1f}",
                f"{after_toggles / after['cycles']:,.1f}"]]))
    add()

    # Registers
    section("6. Registers Held Most")
    para("The following table lists the 25 registers with the most held flop-cycles (bits times held edges "
         "that reach them) in the steady window, with the condition under which each loads, read from the "
         "RTL.")
    add(table(["Register", "Clock", "Bits", "Held flop-cycles", "Held %", "Loads on"],
              [[entry["name"], entry["clock"], number(entry["bits"]), number(held), percent(held, flop_cycles),
                load_condition(entry["name"])] for held, flop_cycles, entry in ranked[:25]],
              ["<", "<", ">", ">", ">", "<"]))
    add()
    held_all = sum(item["held"] for item in steady_figures.values())
    para(f"These 25 registers take {percent(sum(item[0] for item in ranked[:25]), held_all)}% of the held "
         f"flop-cycles of the steady window"
         + (f", and the lane queue behind the nested gates {percent(lane['held'], held_all)}%." if lane else "."))

    # Limits
    section("7. Not Checked")
    para("The activity is that of the RTL in a two-state, zero-delay simulation. Glitches and scan are not "
         "simulated, the netlist with its merged and recoded flops was not run, and the macros' own activity "
         "is not counted. The enables of the nested gates are combinational nets and are read once per time "
         "step, so a hazard on them would not be seen. The unknown macro contents of ``+sram_fill=unknown`` "
         "become random values in Verilator. Only the workload run with its default seed was measured. The "
         "gate cell is the project's behavioural model, not the cell model of the sign-off bench. The load "
         "conditions were read from the RTL by hand and are not checked by a tool. The figures before the "
         "column gates are typed in from a run of this measurement on that RTL, which gave the figures of "
         "the earlier run in every region.")

    while text and not text[-1]:
        text.pop()
    with open(args.record, "w") as file:
        file.write("\n".join(text) + "\n")
    print(f"workload_activity: steady window {ns(steady.opened)} to {ns(steady.closed)} ns, "
          f"{steady.edges['clk_core']} clk_core cycles, {held_share(steady_figures)}% of flop-cycles held, "
          f"lane {after_clocked:,.1f} flops clocked per cycle")


def main():
    parser = argparse.ArgumentParser(description="Register activity of the workload run per clock region.")
    commands = parser.add_subparsers(dest="command", required=True)
    step = commands.add_parser("registers", help="register list and trace configuration from the Yosys netlist")
    step.add_argument("--json", required=True)
    step.add_argument("--out", required=True)
    step.add_argument("--vlt", required=True)
    step = commands.add_parser("report", help="run record from the trace")
    for name in ("--registers", "--json", "--netlist", "--vcd", "--log", "--record", "--plusargs",
                 "--yosys", "--verilator"):
        step.add_argument(name, required=True)
    step.add_argument("--milliseconds", nargs=3, type=int, required=True)
    args = parser.parse_args()
    if args.command == "registers":
        registers(args)
    else:
        report(args)


if __name__ == "__main__":
    main()
