#!/usr/bin/env python3
# ============================================================================
# handoff_liberty.py
# Output tables of the Liberty timing model
# ============================================================================
import argparse
import re
import sys


def fail(text):
    sys.exit(f"handoff_liberty: {text}")


def read(path):
    try:
        with open(path) as file:
            return file.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


# ----------------------------------------------------------------------------
# Constraints as written by write_sdc
# ----------------------------------------------------------------------------
def read_constraints(text):
    periods, uncertainty, delays, loads = {}, {}, {}, {}
    for line in text.splitlines():
        if match := re.match(r"create_clock -name (\S+) -period ([-\d.]+) ", line):
            periods[match[1]] = float(match[2])
        elif match := re.match(r"set_clock_uncertainty -(setup|hold) ([-\d.]+) (\S+)$", line):
            uncertainty[(match[3], match[1])] = float(match[2])
        elif line.startswith(("set_input_delay", "set_output_delay")):
            match = re.match(r"set_(input|output)_delay ([-\d.]+) -clock \[get_clocks \{(\S+)\}\]"
                             r"( -min| -max)?(?: -add_delay)?(?: -reference_pin \[get_pins \{([^}]+)\}\])?"
                             r" \[get_ports \{([^}]+)\}\]$", line)
            if not match:
                raise ValueError(f"port delay not understood: {line}")
            sides = [match[4].strip()[1:]] if match[4] else ["min", "max"]
            for side in sides:
                delays[(match[6], side)] = (match[3], float(match[2]), match[5])
        elif line.startswith("set_load"):
            match = re.match(r"set_load -pin_load ([-\d.]+) \[get_ports \{([^}]+)\}\]$", line)
            if not match:
                raise ValueError(f"load not understood: {line}")
            loads[match[2]] = float(match[1])
    return periods, uncertainty, delays, loads


# ----------------------------------------------------------------------------
# Liberty model as written by write_timing_model
# ----------------------------------------------------------------------------
# Each pin gives its direction, capacitance and timing groups, each with the
# related pin, the timing type and its tables by name. Lines are kept by
# number, so that a table can be written back in place.
def read_model(text):
    pins = {}
    pin = timing = table = None
    for number, line in enumerate(text.splitlines()):
        line = line.strip()
        if match := re.match(r'pin\("([^"]+)"\) \{$', line):
            pin = pins[match[1]] = {"direction": None, "capacitance": None, "timing": []}
        elif pin is None:
            continue
        elif match := re.match(r"direction : (\w+);$", line):
            pin["direction"] = match[1]
        elif match := re.match(r"capacitance : ([-\d.]+);$", line):
            pin["capacitance"] = float(match[1])
        elif line == "timing() {":
            timing = {"tables": {}}
            pin["timing"].append(timing)
        elif timing is not None and (match := re.match(r'related_pin : "([^"]+)";$', line)):
            timing["related"] = match[1]
        elif timing is not None and (match := re.match(r"timing_type : (\w+);$", line)):
            timing["type"] = match[1]
        elif timing is not None and (match := re.match(r"(\w+)\((\w+)\) \{$", line)):
            table = timing["tables"][match[1]] = {"index": None, "values": None, "line": None}
        elif table is not None and (match := re.match(r'index_1\("([^"]*)"\);$', line)):
            table["index"] = [float(value) for value in match[1].split(",")]
        elif table is not None and (match := re.match(r'values\("([^"]*)"\);$', line)):
            table["values"] = [float(value) for value in match[1].split(",")]
            table["line"] = number
        elif line == "}":
            if table is not None:
                table = None
            elif timing is not None:
                timing = None
            else:
                pin = None
        elif not re.match(r"(clock|timing_sense) : \w+;$", line):
            raise ValueError(f"model line {number + 1} not understood: {line}")
    return pins


def lookup(table, load):
    index, values = table["index"], table["values"]
    if values is None:
        raise ValueError("table without values")
    if index is None or len(index) == 1:
        return values[0]
    for i in range(len(index) - 1):
        if load <= index[i + 1] or i == len(index) - 2:
            share = (load - index[i]) / (index[i + 1] - index[i])
            return values[i] + share * (values[i + 1] - values[i])


# ----------------------------------------------------------------------------
# Output tables
# ----------------------------------------------------------------------------
# write_timing_model adds to each output's delay the change of its last
# driver's delay from a self point to the load of the table. The self point
# is not the load that the delay was timed with, so a top that gives the
# load of the constraints reads a delay up to tens of picoseconds off the
# block's own, and too short where the block's wire to the pin is long. Each
# delay table is set to the block's own arrival at that load, and keeps the
# driver's change with load from there. The driver is taken at the load
# outside the block plus the pin's capacitance beyond that load.
def anchor_outputs(text, pins, loads, arrivals):
    lines = text.splitlines()
    count = 0
    for name, pin in pins.items():
        if pin["direction"] != "output" or not pin["timing"]:
            continue
        if name not in loads or name not in arrivals or pin["capacitance"] is None:
            raise ValueError(f"output {name} has no load, no arrival or no capacitance")
        load = loads[name]
        offset = max(0.0, pin["capacitance"] - load)
        for timing in pin["timing"]:
            for kind, table in timing["tables"].items():
                if table["index"] is None or table["line"] is None:
                    raise ValueError(f"output {name} has a table without a load axis")
                values = [lookup(table, point + offset) for point in table["index"]]
                if kind in ("cell_rise", "cell_fall"):
                    change = arrivals[name][kind[5:]] - lookup(table, load + offset)
                    values = [value + change for value in values]
                line = lines[table["line"]]
                indent = line[:len(line) - len(line.lstrip())]
                lines[table["line"]] = indent + 'values("' + ",".join(f"{value:.5f}" for value in values) + '");'
                count += 1
    return "\n".join(lines) + "\n", count


def read_arrivals(text):
    arrivals = {}
    for line in text.splitlines():
        fields = line.split()
        if fields[:1] == ["port"] and len(fields) == 9 and fields[2] == "output" and "none" not in fields[7:]:
            arrivals[fields[1]] = {"rise": float(fields[7]), "fall": float(fields[8])}
    return arrivals


def main():
    parser = argparse.ArgumentParser(description="Set the output tables of a write_timing_model Liberty to the block's own arrivals.")
    parser.add_argument("--model", required=True, help="Liberty written by write_timing_model")
    parser.add_argument("--sdc", required=True, help="the session's constraints, written by write_sdc")
    parser.add_argument("--figures", required=True, help="port arrivals without derates, from handoff.tcl")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = read(args.model)
    try:
        loads = read_constraints(read(args.sdc))[3]
        arrivals = read_arrivals(read(args.figures))
        pins = read_model(text)
        text, count = anchor_outputs(text, pins, loads, arrivals)
    except ValueError as error:
        fail(f"{args.model}: {error}")
    if not count:
        fail(f"{args.model}: no output table found")
    with open(args.out, "w") as file:
        file.write(text)
    print(f"handoff_liberty: {args.out}, {count} output tables set to the block's arrivals")


if __name__ == "__main__":
    main()
