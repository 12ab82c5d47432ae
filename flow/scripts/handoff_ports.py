#!/usr/bin/env python3
# ============================================================================
# handoff_ports.py
# Port budgets against the Liberty model of one corner
# ============================================================================
import argparse
import re
import sys

from handoff_liberty import lookup, read_constraints, read_model

# Budgeted interfaces, as in the port budgets of the specification
GROUPS = [
    ("host inputs", "input", r"host_valid|host_blk[01]\[\d+\]"),
    ("encoder request", "input", r"ofec_req"),
    ("encoder outputs", "output", r"ofec_lane[01]\[\d+\]|ofec_sob|ofec_sor|ofec_ready"),
    ("APB inputs", "input", r"apb_psel|apb_penable|apb_pwrite|apb_paddr\[\d+\]|apb_pwdata\[\d+\]"),
    ("APB outputs", "output", r"apb_prdata\[\d+\]|apb_pready|apb_pslverr|apb_irq"),
]


def fail(name, text):
    print(f"CHECK FAIL {name}: {text}")
    sys.exit(1)


def read(name, path):
    try:
        with open(path) as file:
            return file.read()
    except OSError as error:
        fail(name, f"cannot read {path}: {error}")


def arcs(pin, clock, kind):
    return [timing for timing in pin["timing"] if timing.get("related") == clock and timing.get("type") == kind]


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Compare the port slack that a Liberty model gives under the port budgets with the block's own.")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--model", required=True, help="Liberty written by write_timing_model")
    parser.add_argument("--sdc", required=True, help="the session's constraints, written by write_sdc")
    parser.add_argument("--figures", required=True, help="clock arrivals and port slack of the session")
    parser.add_argument("--tolerance", type=float, default=2.0, help="largest difference in ps")
    args = parser.parse_args()
    name = f"handoff_ports_{args.corner}"

    try:
        periods, uncertainty, delays, loads = read_constraints(read(name, args.sdc))
        pins = read_model(read(name, args.model))
    except ValueError as error:
        fail(name, str(error))

    arrivals, references, block = {}, {}, {}
    for number, line in enumerate(read(name, args.figures).splitlines(), 1):
        fields = line.split()
        if fields[:1] == ["clock"] and len(fields) == 3:
            arrivals[fields[1]] = float(fields[2])
        elif fields[:1] == ["reference"] and len(fields) == 4:
            references[fields[1]] = {"min": float(fields[2]), "max": float(fields[3])}
        elif fields[:1] == ["port"] and len(fields) == 9:
            block[fields[1]] = dict(zip(["direction", "setup", "hold", "setup_nominal", "hold_nominal"], fields[2:7]))
        else:
            fail(name, f"{args.figures} line {number} not understood: {line}")

    # Clock insertion as the model gives it
    print(f"Corner {args.corner}, model {args.model}")
    print()
    print(f"{'clock':10} {'period':>9} {'mean arrival':>13} {'model insertion min/max':>24}")
    for clock in sorted(periods):
        pin = pins.get(clock)
        if pin is None or clock not in arrivals:
            fail(name, f"clock {clock} has no model pin or no arrival figure")
        span = []
        for kind in ("min_clock_tree_path", "max_clock_tree_path"):
            found = [timing for timing in pin["timing"] if timing.get("type") == kind]
            if len(found) != 1:
                fail(name, f"clock {clock} has {len(found)} {kind} arcs")
            values = [lookup(found[0]["tables"][edge], 0.0) for edge in ("cell_rise",)]
            span.append(values[0])
        print(f"{clock:10} {periods[clock]:9.1f} {arrivals[clock]:13.1f} {span[0]:11.1f} / {span[1]:8.1f}")
    print()

    misses = []
    worst_difference = 0.0
    header = (f"{'interface':16} {'clock':9} {'budget':>7} {'ports':>5} {'setup model':>12} {'nominal':>8} {'derated':>8}"
              f" {'hold model':>11} {'nominal':>8} {'derated':>8}")
    print(header)
    for title, direction, pattern in GROUPS:
        members = [port for port in block if re.fullmatch(pattern, port)]
        if not members:
            fail(name, f"{title}: no port matches {pattern}")
        rows = {"setup_model": [], "setup_nominal": [], "setup": [], "hold_model": [], "hold_nominal": [], "hold": []}
        budgets, clocks = set(), set()
        for port in members:
            figures = block[port]
            if figures["direction"] != direction:
                fail(name, f"{port} is an {figures['direction']}, expected {direction}")
            if (port, "max") not in delays or (port, "min") not in delays:
                fail(name, f"{port} has no budget in {args.sdc}")
            clock, budget_max, reference_max = delays[(port, "max")]
            budget_min, reference_min = delays[(port, "min")][1:]
            if reference_max not in references or reference_min not in references:
                fail(name, f"{port} has no reference register with an arrival figure")
            late = references[reference_max]["max"]
            early = references[reference_min]["min"]
            budgets.add(budget_max)
            clocks.add(clock)
            period = periods[clock]
            setup_margin = uncertainty.get((clock, "setup"), 0.0)
            hold_margin = uncertainty.get((clock, "hold"), 0.0)
            pin = pins.get(port)
            if pin is None:
                fail(name, f"{port} is not in the model")
            for key in ("setup", "hold", "setup_nominal", "hold_nominal"):
                if figures[key] == "none":
                    fail(name, f"{port} has no {key.replace('_', ' ')} path in the block")

            if direction == "input":
                setup_arcs = arcs(pin, clock, "setup_rising")
                hold_arcs = arcs(pin, clock, "hold_rising")
                if len(setup_arcs) != 1 or len(hold_arcs) != 1:
                    fail(name, f"{port} has {len(setup_arcs)} setup and {len(hold_arcs)} hold arcs to {clock}")
                setup = max(lookup(table, 0.0) for table in setup_arcs[0]["tables"].values())
                hold = max(lookup(table, 0.0) for table in hold_arcs[0]["tables"].values())
                setup_model = period - setup_margin - (late + budget_max) - setup
                hold_model = (early + budget_min) - hold_margin - hold
            else:
                output_arcs = arcs(pin, clock, "rising_edge")
                if len(output_arcs) != 1:
                    fail(name, f"{port} has {len(output_arcs)} clock-to-output arcs from {clock}")
                if port not in loads:
                    fail(name, f"{port} has no load in {args.sdc}")
                tables = output_arcs[0]["tables"]
                delay = max(lookup(tables[edge], loads[port]) for edge in ("cell_rise", "cell_fall"))
                setup_model = period + late - budget_max - setup_margin - delay
                hold_model = None

            rows["setup_model"].append(setup_model)
            for key in ("setup", "setup_nominal", "hold", "hold_nominal"):
                rows[key].append(float(figures[key]))
            difference = setup_model - float(figures["setup_nominal"])
            if hold_model is not None:
                rows["hold_model"].append(hold_model)
                difference = max(difference, hold_model - float(figures["hold_nominal"]), key=abs)
            worst_difference = max(worst_difference, abs(difference), key=abs)
            if abs(difference) > args.tolerance:
                misses.append(f"{port} model {difference:+.1f} ps from the block")
            if setup_model < 0 or (hold_model is not None and hold_model < 0):
                misses.append(f"{port} misses its budget in the model")

        if len(budgets) != 1 or len(clocks) != 1:
            fail(name, f"{title}: ports differ in budget {sorted(budgets)} or clock {sorted(clocks)}")
        hold_model = f"{min(rows['hold_model']):11.1f}" if rows["hold_model"] else f"{'-':>11}"
        print(f"{title:16} {clocks.pop():9} {budgets.pop():7.0f} {len(members):5d} {min(rows['setup_model']):12.1f}"
              f" {min(rows['setup_nominal']):8.1f} {min(rows['setup']):8.1f}"
              f" {hold_model} {min(rows['hold_nominal']):8.1f} {min(rows['hold']):8.1f}")

    print()
    print(f"Largest difference between model and block: {worst_difference:.2f} ps (tolerance {args.tolerance} ps)")
    print(f"FIGURE handoff_port_difference_{args.corner}_ps {abs(worst_difference):.2f}")
    if misses:
        shown = "; ".join(misses[:5]) + (f"; and {len(misses) - 5} more" if len(misses) > 5 else "")
        fail(name, shown)
    print(f"CHECK PASS {name}")


if __name__ == "__main__":
    main()
