#!/usr/bin/env python3
import argparse
import re
import sys
from decimal import Decimal

REACH_UM = 15
LIMIT = 10
USED_PER_LINE = 6

# cluster mix: label, master, inputs that go to the tie net, output
MIX = (
    ("inv0", "INVx2_ASAP7_75t_L", ("A",), "Y"),
    ("inv1", "INVx2_ASAP7_75t_L", ("A",), "Y"),
    ("nand0", "NAND2x1_ASAP7_75t_L", ("A", "B"), "Y"),
    ("nand1", "NAND2x1_ASAP7_75t_L", ("A", "B"), "Y"),
    ("nor0", "NOR2x1_ASAP7_75t_L", ("A", "B"), "Y"),
    ("nor1", "NOR2x1_ASAP7_75t_L", ("A", "B"), "Y"),
    ("and", "AND2x2_ASAP7_75t_L", ("A", "B"), "Y"),
    ("or", "OR2x2_ASAP7_75t_L", ("A", "B"), "Y"),
    ("aoi22", "AOI22x1_ASAP7_75t_L", ("A1", "A2", "B1", "B2"), "Y"),
    ("oai22", "OAI22x1_ASAP7_75t_L", ("A1", "A2", "B1", "B2"), "Y"),
    ("xor", "XOR2x1_ASAP7_75t_L", ("A", "B"), "Y"),
    ("buf", "BUFx4_ASAP7_75t_L", ("A",), "Y"),
    ("hold", "HB1xp67_ASAP7_75t_L", ("A",), "Y"),
    ("flop", "SDFHx1_ASAP7_75t_L", ("D", "SI", "SE", "CLK"), "QN"),
    ("tie", "TIELOx1_ASAP7_75t_L", (), "L"),
)
MIX_BY_LABEL = {label: (master, inputs, output) for label, master, inputs, output in MIX}
SPARE_NAME = re.compile(r"spare_(\d+)_(\w+)$")
PHYSICAL = re.compile(r"(FILLER|DECAP|TAPCELL)")
ORIENTS = {"N", "S", "FN", "FS", "E", "W", "FE", "FW"}


class Unreadable(Exception):
    pass


def stop(text):
    print(f"spare cells: FAIL {text}")
    print("spare cells: 1 failed")
    sys.exit(1)


def read_lefs(paths):
    masters = {}
    for path in paths:
        try:
            lines = open(path).read().splitlines()
        except (OSError, UnicodeDecodeError) as error:
            stop(f"cannot read {path}: {error}")
        macro = None
        pin = None
        in_properties = False
        for number, line in enumerate(lines, 1):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if in_properties:
                in_properties = words != ["END", "PROPERTYDEFINITIONS"]
                continue
            if macro is None:
                if words[0] == "PROPERTYDEFINITIONS":
                    in_properties = True
                elif words[0] == "MACRO" and len(words) > 1:
                    macro = {"class": None, "size": None, "pins": {}}
                    masters[words[1]] = macro
                    macro_name = words[1]
                continue
            if pin is not None:
                if words[0] == "END" and len(words) > 1 and words[1] == pin_name:
                    pin = None
                elif words[0] in ("DIRECTION", "USE") and len(words) > 1:
                    pin[words[0].lower()] = words[1]
                continue
            if words[0] == "PIN" and len(words) > 1:
                pin_name = words[1]
                pin = {"direction": None, "use": None}
                macro["pins"][pin_name] = pin
            elif words[0] == "CLASS":
                macro["class"] = " ".join(words[1:])
            elif words[0] == "SIZE":
                if len(words) != 4 or words[2] != "BY":
                    stop(f"{path}:{number}: unread SIZE line")
                macro["size"] = (Decimal(words[1]), Decimal(words[3]))
            elif words[0] == "END" and len(words) > 1 and words[1] == macro_name:
                if macro["size"] is None:
                    stop(f"{path}: macro {macro_name} has no SIZE")
                macro = None
        if macro is not None:
            stop(f"{path}: macro {macro_name} has no end")
    return masters


def parse_component(tokens):
    if len(tokens) < 4 or tokens[0] != "-" or tokens[-1] != ";":
        raise Unreadable("component statement")
    component = {"master": tokens[2], "status": None, "origin": None, "orient": None}
    index = 3
    while tokens[index] != ";":
        if tokens[index] != "+" or index + 1 >= len(tokens):
            raise Unreadable(f"component {tokens[1]}")
        keyword = tokens[index + 1]
        if keyword in ("PLACED", "FIXED", "COVER"):
            group = tokens[index + 2:index + 7]
            if len(group) != 5 or group[0] != "(" or group[3] != ")" or group[4] not in ORIENTS:
                raise Unreadable(f"placement of component {tokens[1]}")
            try:
                component["origin"] = (int(group[1]), int(group[2]))
            except ValueError:
                raise Unreadable(f"placement of component {tokens[1]}")
            component["status"] = keyword
            component["orient"] = group[4]
            index += 7
        else:
            if keyword == "UNPLACED":
                component["status"] = keyword
            index += 2
            while tokens[index] not in ("+", ";"):
                index += 1
    return component


def read_lines(handle, path):
    try:
        yield from handle
    except (OSError, UnicodeDecodeError) as error:
        raise Unreadable(f"cannot read {path}: {error}")


def read_def(path):
    try:
        handle = open(path)
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")

    units = None
    components = {}
    nets = {}
    net_uses = {}
    declared = {}
    finished = set()
    section = None
    pending = []
    net = None
    connections = None
    group = None
    in_connections = False
    with handle:
        for number, line in enumerate(read_lines(handle, path), 1):
            where = f"{path}:{number}"
            if section is None:
                words = line.split()
                if not words:
                    continue
                if words[0] == "UNITS":
                    if words[1:3] != ["DISTANCE", "MICRONS"] or not words[3].isdigit():
                        raise Unreadable(f"{where}: unread UNITS line")
                    units = int(words[3])
                elif words[0] in ("COMPONENTS", "NETS"):
                    if len(words) != 3 or words[2] != ";" or not words[1].isdigit():
                        raise Unreadable(f"{where}: unread {words[0]} line")
                    section = words[0]
                    declared[section] = int(words[1])
                continue

            # components
            if section == "COMPONENTS":
                words = line.split()
                if not words:
                    continue
                if words[0] == "END":
                    if pending or words[1:] != ["COMPONENTS"]:
                        raise Unreadable(f"{where}: COMPONENTS ends inside a statement")
                    finished.add(section)
                    section = None
                    continue
                if not pending and words[0] != "-":
                    raise Unreadable(f"{where}: unread line in COMPONENTS")
                pending.extend(words)
                if pending[-1] == ";":
                    try:
                        component = parse_component(pending)
                    except (Unreadable, IndexError) as error:
                        raise Unreadable(f"{where}: unread {error}")
                    if pending[1] in components:
                        raise Unreadable(f"{where}: component {pending[1]} given twice")
                    components[pending[1]] = component
                    pending = []
                continue

            # nets: connections up to the first attribute, then the routing is skipped
            if net is not None and not in_connections:
                if line.lstrip().startswith("+ USE"):
                    net_uses[net] = line.split()[2]
                if line.rstrip().endswith(";"):
                    net = None
                continue
            words = line.split()
            if not words:
                continue
            if net is None:
                if words[0] == "END":
                    if words[1:] != ["NETS"]:
                        raise Unreadable(f"{where}: unread end of NETS")
                    finished.add(section)
                    section = None
                    continue
                if words[0] != "-" or len(words) < 2:
                    raise Unreadable(f"{where}: unread line in NETS")
                net = words[1]
                if net in nets:
                    raise Unreadable(f"{where}: net {net} given twice")
                connections = []
                nets[net] = connections
                in_connections = True
                group = None
                words = words[2:]
            for position, word in enumerate(words):
                if not in_connections:
                    if word == "USE" and position + 1 < len(words):
                        net_uses[net] = words[position + 1]
                    continue
                if group is not None:
                    if word == ")":
                        if len(group) < 2:
                            raise Unreadable(f"{where}: unread connection of net {net}")
                        connections.append((group[0], group[1]))
                        group = None
                    else:
                        group.append(word)
                elif word == "(":
                    group = []
                elif word == "+":
                    in_connections = False
                elif word != ";":
                    raise Unreadable(f"{where}: unread connection of net {net}")
            if words and words[-1] == ";":
                if group is not None:
                    raise Unreadable(f"{where}: net {net} ends inside a connection")
                net = None
                in_connections = False

    if section is not None:
        raise Unreadable(f"{path}: {section} has no end")
    for name, items in (("COMPONENTS", components), ("NETS", nets)):
        if name not in finished:
            raise Unreadable(f"{path}: no {name} section")
        if len(items) != declared[name]:
            raise Unreadable(f"{path}: {name} declares {declared[name]} and holds {len(items)}")
    if units is None:
        raise Unreadable(f"{path}: no UNITS DISTANCE line")
    return units, components, nets, net_uses


class Report:
    def __init__(self):
        self.count = 0

    def fail(self, items, describe):
        for item in items[:LIMIT]:
            print(f"spare cells: FAIL {describe(item)}")
        if len(items) > LIMIT:
            print(f"spare cells: and {len(items) - LIMIT} more")
        self.count += len(items)


def crashed(kind, error, trace):
    sys.__excepthook__(kind, error, trace)
    stop(f"stopped by {kind.__name__}: {error}")


sys.excepthook = crashed
parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="layout", required=True, help="final layout")
parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs")
parser.add_argument("--min-clusters", type=int, default=0)
parser.add_argument("--waivers", help="boxes where no free site lies within reach, with their reason")
parser.add_argument("--config", help="the configuration whose waivers apply")
arguments = parser.parse_args()

masters = read_lefs(arguments.lef)
try:
    units, components, nets, net_uses = read_def(arguments.layout)
except Unreadable as error:
    stop(str(error))
print(f"spare cells: {arguments.layout}, {len(components)} components, {len(nets)} nets")
report = Report()

# every master known, and the mix held to its LEF
unknown = sorted({component["master"] for component in components.values()} - set(masters))
if unknown:
    stop(f"no LEF for {len(unknown)} masters: {' '.join(unknown[:5])}")
for label, master, inputs, output in MIX:
    pins = masters[master]["pins"] if master in masters else {}
    directions = [pins.get(pin, {}).get("direction") for pin in inputs]
    if directions != ["INPUT"] * len(inputs) or pins.get(output, {}).get("direction") != "OUTPUT":
        stop(f"{master} in the LEFs does not have inputs {' '.join(inputs)} and output {output}")

# pins of every net
pin_nets = {}
doubled = []
for net, connections in nets.items():
    for instance, pin in connections:
        if instance == "PIN":
            continue
        if instance not in components:
            stop(f"net {net} names instance {instance}, which is not a component")
        if (instance, pin) in pin_nets:
            doubled.append((instance, pin))
        pin_nets[(instance, pin)] = net
if doubled:
    stop(f"{len(doubled)} pins on two nets, first {doubled[0][0]}/{doubled[0][1]}")

# count and mix
clusters = {}
stray = []
for name in components:
    if not name.startswith("spare_"):
        continue
    match = SPARE_NAME.match(name)
    if not match or match.group(2) not in MIX_BY_LABEL or len(match.group(1)) < 2 \
            or match.group(1) != f"{int(match.group(1)):02d}":
        stray.append(name)
        continue
    clusters.setdefault(int(match.group(1)), {})[match.group(2)] = name
cluster_name = {number: f"spare_{number:02d}" for number in clusters}
mix_faults = [f"{name} is not a cluster cell" for name in sorted(stray)]
for number in sorted(clusters):
    members = clusters[number]
    for label, master, inputs, output in MIX:
        if label not in members:
            mix_faults.append(f"{cluster_name[number]} has no {label}")
        elif components[members[label]]["master"] != master:
            mix_faults.append(f"{members[label]} is {components[members[label]]['master']}, not {master}")
        elif components[members[label]]["status"] not in ("PLACED", "FIXED"):
            mix_faults.append(f"{members[label]} is not placed")
gaps = sorted(set(range(max(clusters) + 1)) - set(clusters)) if clusters else []
mix_faults += [f"spare_{number:02d} is missing from the numbering" for number in gaps]
for net in nets:
    match = re.match(r"spare_(\d+)_low$", net)
    if net.startswith("spare_") and not (match and int(match.group(1)) in clusters
                                         and net == f"{cluster_name[int(match.group(1))]}_low"):
        mix_faults.append(f"net {net} is no cluster's tie net")
cells = sum(len(members) for members in clusters.values())
span = f" (spare_{min(clusters):02d} to spare_{max(clusters):02d})" if clusters else ""
required = f", at least {arguments.min_clusters} required" if arguments.min_clusters else ""
print(f"spare cells: {len(clusters)} clusters{span} of {len(MIX)} cells, {cells} cells{required}")
if not clusters:
    mix_faults.append("no spare cluster in the layout")
if len(clusters) < arguments.min_clusters:
    mix_faults.append(f"{len(clusters)} clusters, fewer than {arguments.min_clusters}")
report.fail(mix_faults, str)


def box(name):
    component = components[name]
    width, height = (int(value * units) for value in masters[component["master"]]["size"])
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["origin"]
    return x, y, x + width, y + height


# Reach, in doubled units so that centres stay whole. The farthest cell of a cluster from a point
# is the largest of its spreads in u = x + y and v = x - y.
hulls = []
for number, members in sorted(clusters.items()):
    us = []
    vs = []
    for name in members.values():
        if components[name]["status"] not in ("PLACED", "FIXED"):
            continue
        x0, y0, x1, y1 = box(name)
        us.append(x0 + x1 + y0 + y1)
        vs.append(x0 + x1 - y0 - y1)
    if us:
        hulls.append((min(us), max(us), min(vs), max(vs), cluster_name[number]))
reach = 2 * REACH_UM * units
checked = 0
worst = -1
worst_cell = None
beyond = []
unplaced = []
for name, component in components.items():
    master = masters[component["master"]]
    if (master["class"] or "").startswith("BLOCK") or PHYSICAL.match(component["master"]) or name.startswith("spare_"):
        continue
    if component["status"] not in ("PLACED", "FIXED"):
        unplaced.append(name)
        continue
    x0, y0, x1, y1 = box(name)
    u = x0 + x1 + y0 + y1
    v = x0 + x1 - y0 - y1
    nearest = min((max(u - umin, umax - u, v - vmin, vmax - v) for umin, umax, vmin, vmax, _ in hulls),
                  default=float("inf"))
    checked += 1
    if nearest > reach:
        beyond.append((nearest, name, (x0 + x1) / 2 / units, (y0 + y1) / 2 / units))
    if nearest > worst:
        worst = nearest
        worst_cell = name


def microns(doubled_dbu):
    return f"{doubled_dbu / 2 / units:.2f} um"


# Waived boxes: every cell beyond the reach inside one, up to its limit, is listed and passes.
# A waiver that no cell needs fails, so that none outlives its cause.
waivers = []
if arguments.waivers:
    if not arguments.config:
        stop("--waivers needs --config")
    try:
        with open(arguments.waivers) as handle:
            for number, line in enumerate(handle, 1):
                fields = line.split(None, 6)
                if not fields or fields[0].startswith("#"):
                    continue
                if len(fields) < 7:
                    stop(f"{arguments.waivers}:{number}: unread waiver")
                if fields[0] == arguments.config:
                    waivers.append({"box": tuple(float(value) for value in fields[1:5]), "limit": float(fields[5]),
                                    "reason": fields[6].strip(), "cells": 0, "worst": 0.0})
    except (OSError, ValueError) as error:
        stop(f"cannot read waivers {arguments.waivers}: {error}")
failing = []
for nearest, name, x, y in beyond:
    for waiver in waivers:
        x0, y0, x1, y1 = waiver["box"]
        if x0 <= x <= x1 and y0 <= y <= y1 and nearest <= 2 * waiver["limit"] * units:
            waiver["cells"] += 1
            waiver["worst"] = max(waiver["worst"], nearest / 2 / units)
            break
    else:
        failing.append((nearest, name, x, y))
if hulls:
    print(f"spare cells: reach {checked} cells checked, farthest whole cluster {microns(worst)} ({worst_cell}), "
          f"{len(beyond)} beyond {REACH_UM} um")
    for waiver in waivers:
        print(f"spare cells: waived {waiver['cells']} cells in {' '.join(f'{value:g}' for value in waiver['box'])} um, "
              f"farthest {waiver['worst']:.2f} of {waiver['limit']:g} um: {waiver['reason']}")
    report.fail(sorted(failing, reverse=True), lambda item: f"{item[1]} at {item[2]:.2f} {item[3]:.2f} um has no "
                f"whole cluster within {REACH_UM} um, nearest {microns(item[0])}")
    report.fail([waiver for waiver in waivers if not waiver["cells"]],
                lambda waiver: f"waiver {' '.join(f'{value:g}' for value in waiver['box'])} um holds no cell beyond the reach")
else:
    print(f"spare cells: reach {checked} cells checked, no placed cluster")
    report.fail([f"none of {checked} cells has a cluster within {REACH_UM} um"], str)
if not checked:
    report.fail(["no placed standard cell to check"], str)
report.fail(unplaced, lambda name: f"{name} is not placed")

# A cell is used when an input leaves its tie net or its output is connected. A used cell must
# have both, or the change is half made.
used = []
unused = 0
tie_faults = []
output_faults = []
tied_inputs = 0
for number, members in sorted(clusters.items()):
    tie_net = f"{cluster_name[number]}_low"
    tie_output = pin_nets.get((members["tie"], "L")) if "tie" in members else None
    if "tie" in members and tie_output != tie_net and (tie_output is not None or tie_net in nets):
        tie_faults.append(f"{members['tie']}/L is on {tie_output or 'no net'}, not {tie_net}")
    for label, master, inputs, output in MIX:
        if label == "tie" or label not in members or components[members[label]]["master"] != master:
            continue
        name = members[label]
        input_nets = {pin: pin_nets.get((name, pin)) for pin in inputs}
        output_net = pin_nets.get((name, output))
        untied = [pin for pin, net in input_nets.items() if net != tie_net]
        if not untied and output_net is None:
            tied_inputs += len(inputs)
            unused += 1
            continue
        used.append(name)
        if output_net is None:
            tie_faults.append(f"{name} has {' '.join(untied)} off {tie_net} and {output} open")
            continue
        if not untied:
            output_faults.append(f"{name}/{output} is on {output_net} with every input on {tie_net}")
        open_pins = [pin for pin, net in input_nets.items() if net is None]
        if open_pins:
            tie_faults.append(f"{name} is used with {' '.join(open_pins)} open")
        drivers = [(instance, pin) for instance, pin in nets[output_net]
                   if instance != "PIN" and masters[components[instance]["master"]]["pins"].get(pin, {})
                   .get("direction") == "OUTPUT"]
        if len(drivers) > 1:
            output_faults.append(f"{name}/{output} shares {output_net} with "
                                 f"{' '.join(f'{instance}/{pin}' for instance, pin in drivers if instance != name)}")
        elif len(nets[output_net]) < 2:
            output_faults.append(f"{name}/{output} drives nothing on {output_net}")

    # the tie net holds its own tie and own cluster's spare inputs
    if tie_net not in nets:
        continue
    for instance, pin in nets[tie_net]:
        match = SPARE_NAME.match(instance) if instance != "PIN" else None
        label = match.group(2) if match else None
        own = match and int(match.group(1)) == number and members.get(label) == instance
        if own and label == "tie" and pin == "L":
            continue
        if own and label != "tie" and pin in MIX_BY_LABEL[label][1]:
            continue
        tie_faults.append(f"{tie_net} holds {instance}/{pin}")
print(f"spare cells: ties {len(clusters)} tie nets, {tied_inputs} inputs of unused cells tied")
report.fail(tie_faults, str)
for start in range(0, len(used), USED_PER_LINE):
    print(f"spare cells: used {' '.join(used[start:start + USED_PER_LINE])}")
print(f"spare cells: outputs {len(used)} cells used, {unused} unused with open outputs")
report.fail(output_faults, str)

# A clock net has a clock pin other than a spare's, or a clock name or use. A chain net has
# another flop's scan input or a scan port.
spare_names = {name for members in clusters.values() for name in members.values()}
clock_nets = set()
chain_nets = set()
for net, connections in nets.items():
    if net.startswith("clk") or net_uses.get(net) == "CLOCK":
        clock_nets.add(net)
    for instance, pin in connections:
        if instance == "PIN":
            if pin.startswith(("scan_in", "scan_out")):
                chain_nets.add(net)
            continue
        if instance in spare_names:
            continue
        if pin in ("CLK", "clk") or masters[components[instance]["master"]]["pins"].get(pin, {}).get("use") == "CLOCK":
            clock_nets.add(net)
        if pin == "SI":
            chain_nets.add(net)
scan_faults = []
for (instance, pin), net in pin_nets.items():
    if instance not in spare_names:
        continue
    if net in clock_nets:
        scan_faults.append(f"{instance}/{pin} is on clock net {net}")
    if pin in ("SI", "QN") and instance.endswith("_flop") and net in chain_nets:
        scan_faults.append(f"{instance}/{pin} is on scan chain net {net}")
print(f"spare cells: clock and scan {len(clock_nets)} clock nets, {len(chain_nets)} chain nets")
report.fail(sorted(scan_faults), str)

print(f"spare cells: {report.count} failed")
sys.exit(1 if report.count else 0)
