#!/usr/bin/env python3
"""Port timing of the hand-off timing model against flat timing"""

import argparse
import math
import re
import sys

# Port groups with a clock budget in mode func
# The asynchronous inputs and scan_in have only a bound from the pin, scan_out
# is a false path, test_mode and scan_en are held by case analysis, and the
# byte address bits of the CSR port are not read, so these are left out.
GROUPS = [
    ("intake in", "input", "clk_core", r"in_valid|in_last|in_data\[\d+\]"),
    ("intake out", "output", "clk_core", r"in_ready"),
    ("pass-through in", "input", "clk_fab", r"rr_in_(data|side)\[\d+\]"),
    ("pass-through out", "output", "clk_fab", r"rr_out_(data|side)\[\d+\]"),
    ("egress in", "input", "clk_fab", r"eg_ready"),
    ("egress out", "output", "clk_fab", r"eg_(valid|last|data\[\d+\]|die\[\d+\]|kind\[\d+\])"),
    ("csr in", "input", "clk_csr", r"csr_[a-z]+(\[\d+\])?"),
    ("csr out", "output", "clk_csr", r"csr_[a-z]+(\[\d+\])?"),
]
UNCOMPARED = r"csr_a[rw]addr\[[01]\]|pfail_req|rst_(core|csr|fab)_n|scan_in\[\d+\]|scan_out\[\d+\]|test_mode|scan_en"
CLOCKS = ("clk_core", "clk_csr", "clk_fab", "scan_clk")
SDC_KEPT = ("create_clock", "set_clock_uncertainty", "set_case_analysis", "set_load")


class Failure(Exception):
    pass


def netlist_ports(netlist):
    ports = []
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;")
    with open(netlist) as source:
        for line in source:
            match = declaration.match(line)
            if not match:
                continue
            direction, msb, lsb, name = match.groups()
            if msb is None:
                ports.append((direction, name, None))
            else:
                ports.append((direction, name, (int(msb), int(lsb))))
    if not ports:
        raise Failure(f"{netlist}: no port declarations")
    return ports


def bits(ports):
    for direction, name, width in ports:
        if width is None:
            yield direction, name
        else:
            msb, lsb = width
            step = -1 if msb >= lsb else 1
            for index in range(msb, lsb + step, step):
                yield direction, f"{name}[{index}]"


def write_wrapper(args):
    ports = netlist_ports(args.netlist)
    with open(args.wrapper, "w") as out:
        out.write(f"module {args.design}_model_top ({', '.join(name for _, name, _ in ports)});\n")
        for direction, name, width in ports:
            span = "" if width is None else f"[{width[0]}:{width[1]}] "
            out.write(f"  {direction} {span}{name};\n")
        connections = ",\n    ".join(f".{name}({name})" for _, name, _ in ports)
        out.write(f"  {args.design} u_block (\n    {connections});\nendmodule\n")
    with open(args.ports, "w") as out:
        for direction, name in bits(ports):
            out.write(f"{direction} {name}\n")
    print(f"handoff: wrapper of {len(ports)} ports in {args.wrapper}")


def read_timing(path):
    """{port: (direction, {clock: (slack_max, slack_min, late, early)})}"""
    found = {}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 7:
                raise Failure(f"{path}:{number}: unparsed line: {line.strip()}")
            port, direction, clock = fields[:3]
            values = []
            for field in fields[3:]:
                try:
                    value = float(field)
                except ValueError:
                    value = math.nan
                if not math.isfinite(value) or abs(value) > 1e20:
                    value = math.nan
                values.append(value)
            entry = found.setdefault(port, (direction, {}))
            if clock == "-":
                continue
            if clock in entry[1]:
                old = entry[1][clock]
                values = [values[0], values[1], max(old[2], values[2]), min(old[3], values[3])]
            entry[1][clock] = tuple(values)
    return found


def write_budgets(args):
    flat = read_timing(args.flat)
    lines = []
    with open(args.sdc) as source:
        for line in source:
            words = line.split()
            if words[:1] and words[0] in SDC_KEPT:
                lines.append(line.rstrip())
            elif args.derates and words[:1] == ["set_timing_derate"] and "get_lib_cells" not in line:
                lines.append(line.rstrip())
    # Propagate the clocks, so that the model adds its clock tree paths
    lines.append("set_propagated_clock [all_clocks]")
    count = 0
    for name, direction, clock, pattern in GROUPS:
        for port, (port_direction, clocks) in sorted(flat.items()):
            if port_direction != direction or not re.fullmatch(pattern, port):
                continue
            if clock not in clocks or any(math.isnan(v) for v in clocks[clock][2:]):
                raise Failure(f"{args.flat}: {port} has no arrival from {clock} in flat timing")
            late, early = clocks[clock][2:]
            if direction == "input":
                lines.append(f"set_input_delay -clock {clock} -max {late} [get_ports {{{port}}}]")
                lines.append(f"set_input_delay -clock {clock} -min {early} [get_ports {{{port}}}]")
            else:
                lines.append(f"set_output_delay -clock {clock} 0 [get_ports {{{port}}}]")
            count += 1
    with open(args.budgets, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"handoff: budgets of {count} ports from flat timing in {args.budgets}")


def compare(args):
    flat = read_timing(args.flat)
    models = [("Model", read_timing(args.model))]
    if args.ocv:
        models.append(("Model, OCV", read_timing(args.ocv)))
    ports = [line.split() for line in open(args.ports) if line.strip()]
    errors = []
    rows = []
    grouped = set()
    for name, direction, clock, pattern in GROUPS:
        members = [port for port_direction, port in ports
                   if port_direction == direction and re.fullmatch(pattern, port)
                   and not re.fullmatch(UNCOMPARED, port)]
        if not members:
            errors.append(f"{name}: no ports")
            continue
        grouped.update(members)
        columns = {}
        for source, timing in [("flat", flat)] + models:
            values = []
            for port in members:
                entry = timing.get(port, (None, {}))[1].get(clock)
                if entry is None:
                    errors.append(f"{name}: {port} has no {source} timing from {clock}")
                    continue
                slack_max, slack_min, late, early = entry
                if direction == "input":
                    picked = (slack_max, slack_min)
                else:
                    picked = (late, early)
                if any(math.isnan(v) for v in picked):
                    errors.append(f"{name}: {port} has no {source} arc from {clock}")
                    continue
                values.append(picked)
            columns[source] = values
        if not all(columns.values()):
            continue
        if direction == "input":
            checks = (("setup slack", min, 0), ("hold slack", min, 1))
        else:
            checks = (("clock to output, max", max, 0), ("clock to output, min", min, 1))
        for check, worst, index in checks:
            values = [worst(v[index] for v in columns[source]) for source in columns]
            rows.append((name, clock, len(members), check, values))
    # Worst flat slack of each group
    slacks = []
    for name, direction, clock, pattern in GROUPS:
        entries = [flat[port][1][clock] for port_direction, port in ports
                   if port_direction == direction and re.fullmatch(pattern, port)
                   and not re.fullmatch(UNCOMPARED, port) and clock in flat.get(port, (None, {}))[1]]
        if entries:
            slacks.append((name, clock, min(e[0] for e in entries), min(e[1] for e in entries)))
    left = [port for direction, port in ports
            if port not in grouped and port not in CLOCKS and not re.fullmatch(UNCOMPARED, port)]
    if left:
        errors.append(f"ports in no group: {' '.join(left[:10])}")

    with open(args.table, "w") as out:
        out.write(f"Hand-off model against flat timing, corner {args.corner}, ps\n\n")
        header = f"{'Port group':<18} {'Clock':<9} {'Ports':>5}  {'Check':<22} {'Flat':>7}"
        for label, _ in models:
            header += f" | {label:>10} {'minus flat':>10}"
        out.write(header + "\n")
        out.write("-" * len(header) + "\n")
        for name, clock, count, check, values in rows:
            line = f"{name:<18} {clock:<9} {count:>5}  {check:<22} {values[0]:>7.1f}"
            for value in values[1:]:
                line += f" | {value:>10.1f} {value - values[0]:>+10.1f}"
            out.write(line + "\n")
        out.write("\nInputs are compared by slack at the same arrival at the pin, outputs by the\n"
                  "arrival at the pin from the ideal clock edge at the clock pin. With OCV, the\n"
                  "model is timed with the derates of the mode func constraints.\n")
        out.write(f"\nFlat port slack, corner {args.corner}, ps\n\n")
        out.write(f"{'Port group':<18} {'Clock':<9} {'Setup':>9} {'Hold':>9}\n")
        for name, clock, setup, hold in slacks:
            out.write(f"{name:<18} {clock:<9} {setup:>9.1f} {hold:>9.1f}\n")
        for error in errors:
            out.write(f"FAIL {error}\n")
    print(open(args.table).read(), end="")
    if errors:
        raise Failure(f"{len(errors)} port groups or ports failed the comparison ({args.table})")
    print(f"handoff: {len(rows)} checks of {len(grouped)} ports compared in {args.table}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    wrapper = commands.add_parser("wrapper")
    wrapper.add_argument("netlist")
    wrapper.add_argument("wrapper")
    wrapper.add_argument("ports")
    wrapper.add_argument("--design", default="pfe")
    budgets = commands.add_parser("budgets")
    budgets.add_argument("flat")
    budgets.add_argument("sdc")
    budgets.add_argument("budgets")
    budgets.add_argument("--derates", action="store_true")
    table = commands.add_parser("compare")
    table.add_argument("flat")
    table.add_argument("model")
    table.add_argument("ports")
    table.add_argument("table")
    table.add_argument("--corner", required=True)
    table.add_argument("--ocv")
    args = parser.parse_args()
    try:
        {"wrapper": write_wrapper, "budgets": write_budgets, "compare": compare}[args.command](args)
    except (Failure, OSError) as error:
        print(f"handoff: FAIL {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
