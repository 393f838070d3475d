#!/usr/bin/env python3
# Floorplan and scan check

import argparse
import fnmatch
import glob
import os
import re
import sys

UTILIZATION = (61.0, 63.0)
ASPECT = (1.0, 1.3)
CHAINS = 16
DOMAINS = ("clk_core", "clk_csr", "clk_fab")
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
POWER_LAYERS = ["M8", "M9"]

PIN_SIDES = {
    "west": ["in_*", "rr_in_*"],
    "east": ["rr_out_*", "eg_*"],
    "north": ["csr_*", "pfail_req"],
    "south": ["clk_*", "scan_clk", "rst_*", "test_mode", "scan_en", "scan_in*", "scan_out*"],
}

# Column pair and row of each unit's two macros
MACRO_PLACES = {
    "g_slot[0].u_slot": ("A", "north"),
    "u_parity": ("A", "middle"),
    "g_slot[1].u_slot": ("A", "south"),
    "g_slot[2].u_slot": ("B", "north"),
    "g_slot[3].u_slot": ("B", "middle"),
    "g_slot[4].u_slot": ("B", "south"),
    "g_slot[5].u_slot": ("C", "middle"),
    "u_extent": ("C", "south"),
}

# Units whose registers must stand in the channel of their column pair
CHANNEL_UNITS = {
    "A": ["u_parity", "g_slot[0].u_slot", "g_slot[1].u_slot"],
}
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)")

FIRST_STAGE = re.compile(r"^(.*(u_rst_[^.]*|sync[^.]*)\.)(meta|stage1)[\[$]")
REPEATER = re.compile(r"^(BUF|HB|INV)")
CLOCK_CELL = re.compile(r"^(BUF|HB|INV|CKINV|ICG)")

failures = []


def check(name, passed, figure):
    print(f"{'pass' if passed else 'FAIL'}  {name}: {figure}")
    if not passed:
        failures.append(name)


def plain(name):
    return name.replace("\\", "")


def examples(names):
    return f" (among them {', '.join(str(name) for name in names[:3])})" if names else ""


# Read the flow settings, without expanding references
def read_settings(path):
    settings = {}
    pattern = re.compile(r"^\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$")
    with open(path) as lines:
        for line in lines:
            match = pattern.match(line.split("#")[0])
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


# Read cell sizes, classes and pin directions from LEF
def read_lef(paths):
    masters = {}
    for path in paths:
        name = pin = None
        with open(path) as lines:
            for line in lines:
                words = line.split()
                if not words:
                    continue
                if words[0] in ("MACRO", "SITE") and len(words) == 2 and name is None:
                    name = words[1]
                    masters[name] = {"size": (0.0, 0.0), "class": "", "pins": {}}
                elif name is None:
                    continue
                elif words[0] == "CLASS" and not masters[name]["class"]:
                    masters[name]["class"] = words[1]
                elif words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin:
                    masters[name]["pins"][pin] = words[1]
                elif words[0] == "END" and words[1:] == [name]:
                    name = None
    return masters


# Read the sections of a DEF that the checks need
def read_def(path):
    with open(path) as source:
        text = source.read()
    design = {"components": {}, "pins": {}, "nets": {}, "special": {}, "rows": []}
    design["units"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA\s*\(\s*(-?\d+) (-?\d+)\s*\)\s*\(\s*(-?\d+) (-?\d+)", text).groups()]
    design["die"] = die
    for row in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        design["rows"].append([row.group(1)] + [int(value) for value in row.groups()[1:]])

    def statements(section):
        match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.M | re.S)
        if not match:
            return
        for statement in match.group(1).split(";"):
            words = statement.split()
            if words and words[0] == "-":
                yield words

    for words in statements("COMPONENTS"):
        component = {"master": words[2], "location": None, "orient": None, "halo": None}
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
                component["location"] = (int(words[index + 2]), int(words[index + 3]))
                component["orient"] = words[index + 5]
            elif word == "HALO":
                values = [value for value in words[index + 1:index + 6] if value.lstrip("-").isdigit()]
                component["halo"] = [int(value) for value in values[:4]]
        design["components"][words[1]] = component
    for words in statements("PINS"):
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
                design["pins"][plain(words[1])] = (int(words[index + 2]), int(words[index + 3]))
                break
        else:
            design["pins"][plain(words[1])] = None
    for section, key in (("NETS", "nets"), ("SPECIALNETS", "special")):
        for words in statements(section):
            connections = []
            index = 2
            while index + 3 < len(words) and words[index] == "(":
                connections.append((words[index + 1], words[index + 2]))
                index += 4
            layers = {words[spot + 1] for spot, word in enumerate(words[:-1])
                      if word in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD")}
            use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
            design[key][words[1]] = {"connections": connections, "layers": layers, "use": use}
    return design


# Core outline from the rows, held to the settings
def core_box(design, masters, settings, stage):
    units = design["units"]
    rows = design["rows"]
    if not rows:
        check(f"{stage} rows", False, "the DEF has no rows")
        return None
    height = masters[rows[0][0]]["size"][1]
    core = (min(row[1] for row in rows) / units, min(row[2] for row in rows) / units,
            max(row[1] + row[3] * row[5] for row in rows) / units, max(row[2] for row in rows) / units + height)
    setting = [float(value) for value in settings.get("CORE_AREA", "").split()]
    agree = len(setting) == 4 and all(abs(a - b) < height for a, b in zip(core, setting))
    check(f"{stage} core matches the settings", agree,
          f"rows span ({core[0]:.3f}, {core[1]:.3f}) to ({core[2]:.3f}, {core[3]:.3f}) um, "
          f"CORE_AREA {' '.join(f'{value:g}' for value in setting) or 'missing'}")
    return core


# Floorplan: utilization and outline
def check_outline(floorplan, masters, core):
    width, height = core[2] - core[0], core[3] - core[1]
    area = 0.0
    for component in floorplan["components"].values():
        cell_width, cell_height = masters[component["master"]]["size"]
        area += cell_width * cell_height
    utilization = 100 * area / (width * height)
    check("starting utilization", UTILIZATION[0] <= utilization <= UTILIZATION[1],
          f"{utilization:.2f}% ({area:.0f} um2 of cells and macros in a core of {width * height:.0f} um2, "
          f"{len(floorplan['components'])} instances), target 62 +/- 1")
    aspect = max(width, height) / min(width, height)
    check("core aspect ratio", ASPECT[0] <= aspect <= ASPECT[1],
          f"{aspect:.3f} ({width:.3f} x {height:.3f} um), target 1.0 to 1.3")


# Macros: column pairs, orientation, flush edges and keep-outs
def check_macros(placed, masters, settings, core):
    units = placed["units"]
    boxes = {}
    for name, component in placed["components"].items():
        master = masters[component["master"]]
        if master["class"] != "BLOCK":
            continue
        x, y = component["location"]
        width, height = master["size"]
        boxes[plain(name)] = (x / units, y / units, x / units + width, y / units + height, component["orient"])
    check("macro count", len(boxes) == 2 * len(MACRO_PLACES), f"{len(boxes)}, expected {2 * len(MACRO_PLACES)}")

    wrong_orient, wrong_row, channels, unknown = [], [], {}, []
    for name, (llx, lly, urx, ury, orient) in sorted(boxes.items()):
        match = re.match(r"^(.*)\.u_ram_(even|odd)\.u_macro$", name)
        if not match or match.group(1) not in MACRO_PLACES:
            unknown.append(name)
            continue
        unit, side = match.groups()
        pair, row = MACRO_PLACES[unit]
        if orient != {"even": "FN", "odd": "N"}[side]:
            wrong_orient.append(f"{name} {orient}")
        north = abs(ury - core[3]) < 0.001
        south = abs(lly - core[1]) < 0.001
        inside = core[0] <= llx and urx <= core[2] and core[1] <= lly and ury <= core[3]
        if not inside or {"north": not north or south, "south": not south or north,
                          "middle": north or south}[row]:
            wrong_row.append(f"{name} ({llx:.3f}, {lly:.3f})")
        channels.setdefault(pair, {}).setdefault(side, []).append((llx, urx))
    check("macro names", not unknown, f"{len(unknown)} not in the floorplan table{examples(unknown)}")
    check("macro orientation", not wrong_orient,
          f"{len(boxes) - len(wrong_orient)} of {len(boxes)} as planned (west column MY, east column R0)"
          f"{examples(wrong_orient)}")
    check("macro rows", not wrong_row,
          f"{len(boxes) - len(wrong_row)} of {len(boxes)} flush north or south or in the middle as planned"
          f"{examples(wrong_row)}")

    # Each pair must keep one channel between its west and east columns
    edges = []
    for pair in sorted(channels):
        west = {round(urx, 3) for llx, urx in channels[pair].get("even", [])}
        east = {round(llx, 3) for llx, urx in channels[pair].get("odd", [])}
        if len(west) == 1 and len(east) == 1 and min(east) > max(west):
            edges.append((pair, max(west), min(east)))
    ordered = [pair for pair, west, east in sorted(edges, key=lambda edge: edge[1])]
    check("column pairs", len(edges) == 3 and ordered == ["A", "B", "C"],
          ", ".join(f"{pair} channel {west:.2f} to {east:.2f} um ({east - west:.2f})" for pair, west, east in edges))
    check_channel_units(placed, masters, edges)

    # Keep-outs around every macro
    halo_x = float(settings.get("MACRO_ROWS_HALO_X", "0") or 0)
    halo_y = float(settings.get("MACRO_ROWS_HALO_Y", "0") or 0)
    check("macro keep-out settings", halo_x > 0 and halo_y > 0, f"{halo_x} um in x, {halo_y} um in y")
    intruders = []
    for name, component in placed["components"].items():
        master = masters[component["master"]]
        if master["class"] == "BLOCK" or component["location"] is None:
            continue
        x, y = component["location"][0] / units, component["location"][1] / units
        width, height = master["size"]
        for macro, (llx, lly, urx, ury, orient) in boxes.items():
            if x < urx + halo_x and x + width > llx - halo_x and y < ury + halo_y and y + height > lly - halo_y:
                intruders.append(f"{plain(name)} near {macro}")
                break
    check("macro keep-outs", not intruders, f"{len(intruders)} cells inside a keep-out{examples(intruders)}")


# Registers of each channel's units inside that channel
def check_channel_units(placed, masters, edges):
    units = placed["units"]
    bounds = {pair: (west, east) for pair, west, east in edges}
    for pair, prefixes in CHANNEL_UNITS.items():
        if pair not in bounds:
            check(f"channel {pair} units", False, f"column pair {pair} has no channel")
            continue
        west, east = bounds[pair]
        counts = {prefix: [0, 0] for prefix in prefixes}
        outside = []
        for name, component in placed["components"].items():
            name = plain(name)
            prefix = next((prefix for prefix in prefixes if name.startswith(prefix + ".")), None)
            if prefix is None or not REGISTER.match(component["master"]):
                continue
            counts[prefix][1] += 1
            if component["location"] is None:
                outside.append(f"{name} unplaced")
                continue
            x = component["location"][0] / units
            if west <= x and x + masters[component["master"]]["size"][0] <= east:
                counts[prefix][0] += 1
            else:
                outside.append(f"{name} at x {x:.2f}")
        empty = [prefix for prefix, (inside, total) in counts.items() if total == 0]
        check(f"channel {pair} units", not outside and not empty,
              ", ".join(f"{prefix} {inside} of {total} registers" for prefix, (inside, total) in counts.items())
              + f" inside {west:.2f} to {east:.2f} um{examples(outside)}"
              + (f", no registers found for {', '.join(empty)}" if empty else ""))


# Pins on their planned edges
def check_pins(placed):
    units = placed["units"]
    llx, lly, urx, ury = (value / units for value in placed["die"])
    misplaced, unplanned, counts = [], [], {side: 0 for side in PIN_SIDES}
    for name, location in placed["pins"].items():
        if name in ("VDD", "VSS"):
            continue
        expected = [side for side, patterns in PIN_SIDES.items()
                    if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)]
        if not expected:
            unplanned.append(name)
            continue
        if location is None:
            misplaced.append(f"{name} unplaced")
            continue
        x, y = location[0] / units, location[1] / units
        distances = {"west": x - llx, "east": urx - x, "south": y - lly, "north": ury - y}
        side = min(distances, key=distances.get)
        counts[side] += 1
        if side != expected[0]:
            misplaced.append(f"{name} on {side}")
    check("pin sides", not misplaced and not unplanned,
          ", ".join(f"{side} {count}" for side, count in counts.items())
          + f"; {len(misplaced)} on a wrong side{examples(misplaced)}; {len(unplanned)} without a side{examples(unplanned)}")


# Routing layers in the settings and the layout
def check_layers(placed, settings):
    low = settings.get("MIN_ROUTING_LAYER", "")
    high = settings.get("MAX_ROUTING_LAYER", "")
    ok = low in SIGNAL_LAYERS and high in SIGNAL_LAYERS and SIGNAL_LAYERS.index(low) <= SIGNAL_LAYERS.index(high)
    check("signal layers in the settings", ok, f"{low} to {high}, allowed M1 to M7")
    signal_wires = [name for name, net in placed["nets"].items() if net["layers"] & set(POWER_LAYERS)]
    special_signals = [name for name, net in placed["special"].items()
                       if net["layers"] & set(POWER_LAYERS) and net["use"] not in ("POWER", "GROUND")]
    check("M8 and M9 carry no signal", not signal_wires and not special_signals,
          f"{len(signal_wires)} signal nets and {len(special_signals)} special signal nets use them")
    supplies = {layer: sorted(name for name, net in placed["special"].items()
                              if layer in net["layers"] and net["use"] in ("POWER", "GROUND"))
                for layer in POWER_LAYERS}
    check("power mesh on M8 and M9", all(supplies.values()),
          ", ".join(f"{layer}: {' '.join(names) or 'none'}" for layer, names in supplies.items()))


# Scan chains traced through the placed netlist
def check_chains(placed, masters, chain_file):
    components = placed["components"]
    pin_net = {}
    for net_name, net in placed["nets"].items():
        for instance, pin in net["connections"]:
            pin_net[(instance, pin)] = net_name

    def direction(instance, pin):
        if instance == "PIN":
            return "PORT"
        return masters[components[instance]["master"]]["pins"].get(pin, "INPUT")

    def master(instance):
        return components[instance]["master"]

    def output(instance):
        return [term for term, way in masters[master(instance)]["pins"].items() if way == "OUTPUT"][0]

    # Loads of a net behind buffers and inverter pairs; an odd inversion is marked
    def sinks(net_name):
        found, pending, seen = [], [(net_name, False)], set()
        while pending:
            name, inverted = pending.pop()
            if name in seen or name not in placed["nets"]:
                continue
            seen.add(name)
            for instance, pin in placed["nets"][name]["connections"]:
                if instance == "PIN":
                    found.append(("PIN", pin, inverted))
                elif direction(instance, pin) == "OUTPUT":
                    continue
                elif REPEATER.match(master(instance)):
                    pending.append((pin_net.get((instance, output(instance))),
                                    inverted ^ master(instance).startswith("INV")))
                else:
                    found.append((instance, pin, inverted))
        return found

    def driver(net_name):
        for instance, pin in placed["nets"].get(net_name, {"connections": []})["connections"]:
            if instance == "PIN" or direction(instance, pin) == "OUTPUT":
                return instance, pin
        return None, None

    domains = {}

    def domain(net_name):
        start = net_name
        if start in domains:
            return domains[start]
        for depth in range(64):
            instance, pin = driver(net_name)
            if instance is None or instance == "PIN":
                break
            match = re.match(r"^u_mux_(core|csr|fab)\.", plain(instance))
            if match:
                domains[start] = "clk_" + match.group(1)
                return domains[start]
            cell = master(instance)
            if not CLOCK_CELL.match(cell):
                break
            inputs = ["CLK"] if cell.startswith("ICG") else \
                [term for term, way in masters[cell]["pins"].items() if way == "INPUT"]
            net_name = pin_net.get((instance, inputs[0]))
        domains[start] = None
        return None

    def source_port(net_name):
        inverted = False
        for depth in range(64):
            instance, pin = driver(net_name)
            if instance == "PIN":
                return None if inverted else plain(pin)
            if instance is None or not REPEATER.match(master(instance)):
                return None
            inverted ^= master(instance).startswith("INV")
            net_name = pin_net.get((instance, "A"))
        return None

    plain_flops = [name for name, component in components.items() if re.match(r"^DFF", component["master"])]
    scan_flops = {name for name, component in components.items() if component["master"].startswith("SDF")}
    check("full scan", not plain_flops and scan_flops,
          f"{len(scan_flops)} scan flops, {len(plain_flops)} plain flops{examples([plain(name) for name in plain_flops])}")
    loose_enable = [name for name in scan_flops if source_port(pin_net.get((name, "SE"))) != "scan_en"]
    check("scan enable", not loose_enable,
          f"{len(scan_flops) - len(loose_enable)} of {len(scan_flops)} SE pins reach scan_en"
          f"{examples([plain(name) for name in loose_enable])}")

    chains, broken = [], []
    for index in range(CHAINS):
        members, ends = [], None
        net_name = pin_net.get(("PIN", f"scan_in[{index}]")) or pin_net.get(("PIN", f"scan_in\\[{index}\\]"))
        while net_name and len(members) <= len(scan_flops):
            found = sinks(net_name)
            next_flops = [instance for instance, pin, inverted in found
                          if pin == "SI" and instance in scan_flops and not inverted]
            outputs = [plain(pin) for instance, pin, inverted in found
                       if instance == "PIN" and plain(pin).startswith("scan_out") and not inverted]
            if len(next_flops) + len(outputs) != 1:
                ends = f"{len(next_flops)} SI pins and ports {outputs} after {len(members)} flops"
                break
            if outputs:
                ends = outputs[0]
                break
            members.append(next_flops[0])
            net_name = pin_net.get((next_flops[0], "QN"))
        if ends != f"scan_out[{index}]":
            broken.append(f"chain {index}: {ends or 'no net'}")
        chains.append(members)
    on_chains = [name for members in chains for name in members]
    check("chains reach their scan_out", not broken, f"{CHAINS - len(broken)} of {CHAINS}{examples(broken)}")
    check("every scan flop on one chain", len(on_chains) == len(set(on_chains)) == len(scan_flops),
          f"{len(set(on_chains))} of {len(scan_flops)} flops on chains, {len(on_chains) - len(set(on_chains))} repeated")

    mixed, unknown, ends_on_first, lengths = [], [], [], {}
    for index, members in enumerate(chains):
        seen = {domain(pin_net.get((name, "CLK"))) for name in members}
        if None in seen:
            unknown.append(index)
        if len(seen) != 1:
            mixed.append(f"chain {index}: {sorted(str(name) for name in seen)}")
        elif members:
            lengths.setdefault(seen.pop(), []).append(len(members))
        if members and FIRST_STAGE.match(plain(members[-1])):
            ends_on_first.append(f"chain {index}: {plain(members[-1])}")
    check("chains inside one clock domain", not mixed and not unknown,
          "; ".join(f"{name} {len(counts)} x {min(counts)}" + (f" to {max(counts)}" if max(counts) > min(counts) else "")
                    + " flops" for name, counts in sorted(lengths.items())) + f"{examples(mixed)}")
    check("each domain has a chain", all(name in lengths for name in DOMAINS), ", ".join(sorted(lengths)))
    first_stages = [name for name in scan_flops if FIRST_STAGE.match(plain(name))]
    check("no chain ends on a synchronizer first stage", first_stages and not ends_on_first,
          f"{len(first_stages)} first stages, {len(ends_on_first)} at a chain end{examples(ends_on_first)}")

    # The chain file must describe the same chains
    if chain_file:
        recorded, index = {}, None
        with open(chain_file) as lines:
            for line in lines:
                words = line.split()
                if words and words[0] == "chain":
                    index = int(words[1])
                    recorded[index] = []
                elif words and index is not None:
                    recorded[index].append(plain(words[0]))
        differ = [index for index in range(CHAINS) if recorded.get(index) != [plain(name) for name in chains[index]]]
        check("chain file matches the layout", not differ, f"{CHAINS - len(differ)} of {CHAINS} chains agree{examples(differ)}")


def main():
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    parser = argparse.ArgumentParser(description="Hold a floorplan and a placed design to the floorplan and scan targets.")
    parser.add_argument("floorplan", help="DEF of the floorplan, as global placement starts from it")
    parser.add_argument("placed", help="DEF of the placed design, scan chains stitched")
    parser.add_argument("--settings", default=os.path.join(root, "flow", "config.mk"))
    parser.add_argument("--chains", help="chain file written by the stitching")
    arguments = parser.parse_args()

    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    masters = read_lef(sorted(glob.glob(os.path.join(platform, "asap7_tech_*.lef")))
                       + sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_*.lef")))
                       + sorted(glob.glob(os.path.join(platform, "fakeram*.lef"))))
    settings = read_settings(arguments.settings)

    print(f"check floorplan: reading {arguments.floorplan}")
    floorplan = read_def(arguments.floorplan)
    core = core_box(floorplan, masters, settings, "floorplan")
    if core:
        check_outline(floorplan, masters, core)
    print(f"check floorplan: reading {arguments.placed}")
    placed = read_def(arguments.placed)
    core = core_box(placed, masters, settings, "placed")
    if core:
        check_macros(placed, masters, settings, core)
    check_pins(placed)
    check_layers(placed, settings)
    check_chains(placed, masters, arguments.chains)

    if failures:
        print(f"check floorplan: FAIL, {len(failures)} checks missed: {', '.join(failures)}")
        return 1
    print("check floorplan: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
