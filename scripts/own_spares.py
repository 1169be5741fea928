#!/usr/bin/env python3
"""Spare cells of each level's final DEF and netlist against the level's spare map and the spare plan."""

import argparse
import csv
import json
import os
import re
import sys
from collections import Counter, defaultdict
from decimal import Decimal

LEVELS = ["ciu_lane", "ciu_directory", "jawfish_ciu"]
KINDS = ["inv", "buf", "nand2", "nor2", "ao22", "oa22", "aoi22", "oai22", "xor2", "sdff", "icg", "tielo", "tiehi"]
TIES = {"tielo": "lo", "tiehi": "hi"}
HEADER = ["name", "cell", "kind", "cluster", "mix", "x_um", "y_um", "orient"]
USE = "use"
ORIENTS = {"N", "FS"}
CELL_LEFS = ["asap7sc7p5t_28_%s_1x_220121a.lef" % vt for vt in ("R", "L", "SL")]
MICRONS = re.compile(r"^-?\d+\.\d{3}$")
SPARE_NET = re.compile(r"^spare_(.+)_(lo|hi)$")

CATEGORIES = ["plan", "map", "mix", "missing", "unmapped", "cell", "placement", "input", "output", "tie", "used"]

# faults listed under each level before the rest are only counted
LISTED = 20


class Faults:
    def __init__(self):
        self.items = []

    def add(self, where, category, message):
        self.items.append((where, category, message))

    def of(self, where):
        return [item for item in self.items if item[0] == where]


def tie_net(cluster, side):
    return "spare_%s_%s" % (cluster, side)


def name_pattern(kinds):
    gates = "|".join(sorted((re.escape(kind) for kind in kinds if kind not in TIES), key=len, reverse=True))
    ties = "|".join(TIES)
    return re.compile(r"^spare_(?P<cluster>.+)_(?:(?P<tie>%s)|(?P<kind>%s)_?(?P<index>\d+))$" % (ties, gates))


# cell pin directions

def read_lefs(paths):
    macros = {}
    for path in paths:
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                macro = words[1]
                macros[macro] = {}
            elif macro is None:
                continue
            elif words[0] == "PIN" and len(words) > 1:
                pin = words[1]
                macros[macro][pin] = None
            elif words[0] == "DIRECTION" and pin is not None and len(words) > 1:
                macros[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None
                    pin = None
    return macros


# plan and map

def read_plan(path, faults):
    where = "plan"
    try:
        plan = json.load(open(path))
    except OSError as error:
        faults.add(where, "file", "%s can't be read (%s)" % (path, error.strerror))
        return None
    except ValueError as error:
        faults.add(where, "file", "%s is not JSON (%s)" % (path, error))
        return None
    kinds = plan.get("kinds") if isinstance(plan, dict) else None
    mixes = plan.get("mixes") if isinstance(plan, dict) else None
    if not isinstance(kinds, dict) or not isinstance(mixes, dict) or not mixes:
        faults.add(where, "plan", "%s needs a kinds table and at least one mix" % path)
        return None
    for kind, cell in kinds.items():
        if kind not in KINDS:
            faults.add(where, "plan", "kind %s is not a spare kind" % kind)
        if not isinstance(cell, str) or not cell:
            faults.add(where, "plan", "kind %s has no cell" % kind)
    for tie in TIES:
        if tie not in kinds:
            faults.add(where, "plan", "the kinds have no %s" % tie)
    for mix, counts in mixes.items():
        if not isinstance(counts, dict):
            faults.add(where, "plan", "mix %s is not a table of kinds" % mix)
            continue
        for kind, count in counts.items():
            if kind not in kinds:
                faults.add(where, "plan", "mix %s names kind %s, which has no cell" % (mix, kind))
            if not isinstance(count, int) or isinstance(count, bool) or count < 0:
                faults.add(where, "plan", "mix %s gives %s a count of %r" % (mix, kind, count))
        for tie in TIES:
            if counts.get(tie) != 1:
                faults.add(where, "plan", "mix %s holds %s %s, not exactly one" % (mix, counts.get(tie, 0), tie))
    if faults.of(where):
        return None
    return {"kinds": kinds, "mixes": {mix: {kind: count for kind, count in counts.items() if count}
                                      for mix, counts in mixes.items()}}


def read_map(level, path, plan, faults):
    where = "%s map" % level
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        faults.add(where, "file", "%s can't be read (%s)" % (path, error.strerror))
        return None
    if not lines or not lines[0].startswith("#"):
        faults.add(where, "file", "%s does not begin with a comment line" % path)
        return None
    table = [record for record in csv.reader(lines[1:]) if record]
    header = [field.strip() for field in table[0]] if table else []
    if header not in (HEADER, HEADER + [USE]):
        faults.add(where, "file", "%s has no header %s, with or without %s" % (path, ",".join(HEADER), USE))
        return None
    if len(table) == 1:
        faults.add(where, "file", "%s has no rows" % path)
        return None

    kinds = plan["kinds"]
    rows = {}
    clusters = defaultdict(list)
    for number, record in enumerate(table[1:], start=3):
        if len(record) != len(header):
            faults.add(where, "map", "line %d has %d fields" % (number, len(record)))
            continue
        row = dict(zip(header, (field.strip() for field in record)))
        name = row["name"]
        if name in rows:
            faults.add(where, "map", "%s is listed twice" % name)
            continue
        if row["kind"] not in kinds:
            faults.add(where, "map", "%s has kind %s, which the plan lacks" % (name, row["kind"]))
            continue
        if row["cell"] != kinds[row["kind"]]:
            faults.add(where, "map", "%s is %s, the plan's %s is %s" % (
                name, row["cell"], row["kind"], kinds[row["kind"]]))
        if row["mix"] not in plan["mixes"]:
            faults.add(where, "map", "%s is in mix %s, which the plan lacks" % (name, row["mix"]))
        if not MICRONS.match(row["x_um"]) or not MICRONS.match(row["y_um"]):
            faults.add(where, "map", "%s has a location (%s, %s) without three decimals" % (
                name, row["x_um"], row["y_um"]))
            continue
        if row["orient"] not in ORIENTS:
            faults.add(where, "map", "%s has orientation %s" % (name, row["orient"]))
        if row["kind"] in TIES:
            fits = name == "spare_%s_%s" % (row["cluster"], row["kind"])
            row["index"] = None
        else:
            match = re.match(r"^spare_%s_%s_?(\d+)$" % (re.escape(row["cluster"]), re.escape(row["kind"])), name)
            fits = match is not None
            row["index"] = int(match.group(1)) if match else None
        if not fits:
            faults.add(where, "map", "%s does not fit kind %s and cluster %s" % (
                name, row["kind"], row["cluster"]))
        row["x"] = Decimal(row["x_um"])
        row["y"] = Decimal(row["y_um"])
        rows[name] = row
        clusters[row["cluster"]].append(name)

    # every cluster holds its mix
    for cluster, names in sorted(clusters.items()):
        mixes = sorted({rows[name]["mix"] for name in names})
        if len(mixes) > 1:
            faults.add(where, "map", "cluster %s is given mixes %s" % (cluster, ", ".join(mixes)))
            continue
        if mixes[0] not in plan["mixes"]:
            continue
        held = Counter(rows[name]["kind"] for name in names)
        wrong = mix_difference(held, plan["mixes"][mixes[0]])
        if wrong:
            faults.add(where, "mix", "cluster %s (mix %s) lists %s" % (cluster, mixes[0], wrong))
        for kind in held:
            indices = sorted(rows[name]["index"] for name in names
                             if rows[name]["kind"] == kind and rows[name]["index"] is not None)
            if kind not in TIES and indices and indices != list(range(len(indices))):
                faults.add(where, "map", "cluster %s numbers its %s %s" % (cluster, kind, ", ".join(map(str, indices))))
    return rows, {cluster: set(names) for cluster, names in clusters.items()}


def mix_difference(held, wanted):
    wrong = []
    for kind in sorted(set(held) | set(wanted)):
        if held.get(kind, 0) != wanted.get(kind, 0):
            wrong.append("%s %d of %d" % (kind, held.get(kind, 0), wanted.get(kind, 0)))
    return ", ".join(wrong)


def release_number(text):
    if not isinstance(text, str) or not re.fullmatch(r"\d+(\.\d+)*", text):
        raise ValueError("release %r is not a number such as 1.4" % (text,))
    return tuple(int(part) for part in text.split("."))


def read_used(path, release, faults):
    """Spares that the changes of the list use, by level and name, with the change and its release, and the pins
    that they join to a cluster's tie net. Only changes of the given release and earlier ones are in force; the
    spares of the others are kept apart for the map's use column."""
    where = "used"
    try:
        changes = json.load(open(path))["changes"]
        if not isinstance(changes, list):
            raise ValueError("changes is not a list")
    except OSError as error:
        faults.add(where, "file", "%s can't be read (%s)" % (path, error.strerror))
        return None
    except (ValueError, KeyError, TypeError) as error:
        faults.add(where, "file", "%s is not a list of changes (%s)" % (path, error))
        return None
    in_force = defaultdict(lambda: {"spares": {}, "ties": {}})
    listed = defaultdict(dict)
    for number, change in enumerate(changes, start=1):
        if not isinstance(change, dict) or not {"name", "release", "level", "spares", "script"} <= set(change):
            faults.add(where, "file", "change %d lacks one of name, release, level, spares and script" % number)
            continue
        try:
            change_release = release_number(change["release"])
        except ValueError as error:
            faults.add(where, "file", "change %s: %s" % (change["name"], error))
            continue
        ties = change.get("ties", [])
        if (change["level"] not in LEVELS or not isinstance(change["spares"], list) or not isinstance(ties, list)
                or not change["spares"] + ties):
            faults.add(where, "file", "change %s names no level of %s, or neither spares nor tie loads" % (
                change["name"], ", ".join(LEVELS)))
            continue
        for tie in ties:
            if (not isinstance(tie, dict) or not SPARE_NET.match(str(tie.get("net")))
                    or not re.fullmatch(r"[^/\s]+/[^/\s]+", str(tie.get("pin")))):
                faults.add(where, "file", "change %s has a tie load %r, not a spare tie net and an INSTANCE/PIN" % (
                    change["name"], tie))
            elif release is None or change_release <= release:
                instance, pin = tie["pin"].split("/")
                in_force[change["level"]]["ties"][(tie["net"], instance, pin)] = change["name"]
        for name in change["spares"]:
            if name in listed[change["level"]]:
                faults.add(where, "file", "%s is used by both %s and %s" % (
                    name, listed[change["level"]][name][0], change["name"]))
                continue
            listed[change["level"]][name] = (change["name"], change["release"])
            if release is None or change_release <= release:
                in_force[change["level"]]["spares"][name] = (change["name"], change["release"])
    return in_force, listed


def check_use_column(level, rows, clusters, in_force, listed, faults):
    """The map's spares of each change in force, and its use column where it has one, against the list."""
    where = "%s map" % level
    for (net, instance, pin), change in sorted(in_force["ties"].items()):
        if SPARE_NET.match(net).group(1) not in clusters:
            faults.add(where, "map", "change %s joins %s/%s to %s, a net of no cluster of the map" % (
                change, instance, pin, net))
    for name, (change, release) in sorted(in_force["spares"].items()):
        if name not in rows:
            faults.add(where, "map", "change %s uses %s, which the map lacks" % (change, name))
        elif rows[name]["kind"] in TIES:
            faults.add(where, "map", "change %s uses the tie cell %s" % (change, name))
    for name, row in sorted(rows.items()):
        if USE in row and row[USE] != listed.get(name, ("",))[0]:
            faults.add(where, "map", "%s is used by '%s' in the map and by '%s' in the list" % (
                name, row[USE], listed.get(name, ("",))[0]))


# layout

def read_def(path):
    """Spare components, the nets of spare pins and the nets named spare_*."""
    units = None
    design = None
    components = {}
    nets = {}
    pins = defaultdict(lambda: defaultdict(list))
    sections = set()
    section = None
    statement = []
    state = None
    net = None
    connections = []

    def close_net():
        if net.startswith("spare_") or any(instance.startswith("spare_") for instance, _ in connections):
            nets[net] = list(connections)
            for instance, pin in connections:
                if instance.startswith("spare_"):
                    pins[instance][pin].append(net)

    for line in open(path):
        if section == "NETS" and state == "routing":
            if line.rstrip().endswith(";"):
                close_net()
                state = None
            continue
        words = line.split()
        if not words:
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            sections.add(section)
            section = None
            continue
        if section is None:
            if words[0] == "UNITS" and len(words) > 3:
                units = int(words[3])
            elif words[0] == "DESIGN" and len(words) > 1:
                design = words[1]
            elif words[0] in ("COMPONENTS", "NETS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == "DESIGN":
                sections.add("DESIGN")
            continue

        if section == "COMPONENTS":
            statement.extend(words)
            if statement[-1] != ";":
                continue
            if len(statement) > 3 and statement[0] == "-" and statement[1].startswith("spare_"):
                place = None
                for index, word in enumerate(statement):
                    if word in ("PLACED", "FIXED", "COVER") and index + 5 < len(statement):
                        place = (word, int(statement[index + 2]), int(statement[index + 3]), statement[index + 5])
                    elif word == "UNPLACED":
                        place = (word, None, None, None)
                components[statement[1]] = (statement[2], place)
            statement = []
            continue

        index = 0
        if state is None:
            if words[0] != "-" or len(words) < 2:
                continue
            net = words[1]
            connections = []
            state = "connections"
            index = 2
        while index < len(words):
            word = words[index]
            if word == "(":
                end = words.index(")", index)
                connections.append((words[index + 1], words[index + 2]))
                index = end + 1
            elif word == ";":
                close_net()
                state = None
                break
            elif word == "+":
                if line.rstrip().endswith(";"):
                    close_net()
                    state = None
                else:
                    state = "routing"
                break
            else:
                index += 1

    if units is None or not {"COMPONENTS", "NETS", "DESIGN"} <= sections or state is not None:
        raise ValueError("no UNITS line, a section unfinished or no END DESIGN")
    return {"units": units, "design": design, "components": components, "nets": nets, "pins": pins}


# netlist

TOKEN = re.compile(r'//[^\n]*|/\*.*?\*/|\(\*.*?\*\)|"[^"]*"|\\\S+|[A-Za-z_][A-Za-z0-9_$]*'
                   r"|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S", re.S)
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1", "wand", "wor"}


def identifier(token):
    return token[1:] if token.startswith("\\") else token


def is_identifier(token):
    return token.startswith("\\") or re.match(r"[A-Za-z_]", token) is not None


def read_netlist(path, level, design):
    """Every instance's named connections, and the names that ports and assignments use."""
    tokens = [token for token in TOKEN.findall(open(path).read()) if not token.startswith(("//", "/*", "(*"))]
    modules = [index for index, token in enumerate(tokens) if token == "module"]
    names = [identifier(tokens[index + 1]) for index in modules if index + 1 < len(tokens)]
    if not modules:
        raise ValueError("no module")
    if len(modules) == 1:
        start = modules[0]
    elif level in names or design in names:
        start = modules[names.index(level if level in names else design)]
    else:
        raise ValueError("no module %s among %d" % (level, len(modules)))

    instances = {}
    loose = []
    position = start + 2
    total = len(tokens)

    def statement_end(index):
        while index < total and tokens[index] != ";":
            index += 1
        if index == total:
            raise ValueError("a statement without ';'")
        return index

    def skip_group(index):
        depth = 0
        while index < total:
            if tokens[index] == "(":
                depth += 1
            elif tokens[index] == ")":
                depth -= 1
                if depth == 0:
                    return index + 1
            index += 1
        raise ValueError("unbalanced parentheses")

    end = statement_end(position)
    loose.extend(("port", identifier(token)) for token in tokens[position:end] if is_identifier(token))
    position = end + 1
    while True:
        if position >= total:
            raise ValueError("no endmodule")
        word = tokens[position]
        if word == "endmodule":
            break
        if word in DECLARATIONS or word == "assign":
            end = statement_end(position)
            if word in ("input", "output", "inout", "assign"):
                loose.extend((word, identifier(token)) for token in tokens[position + 1:end] if is_identifier(token))
            position = end + 1
            continue

        master = identifier(word)
        position += 1
        if tokens[position] == "#":
            position = skip_group(position + 1)
        while True:
            name = identifier(tokens[position])
            position += 1
            if tokens[position] == "[":
                while tokens[position] != "]":
                    position += 1
                position += 1
            if tokens[position] != "(":
                raise ValueError("instance %s has no connection list" % name)
            close = skip_group(position)
            connections = {}
            other = []
            index = position + 1
            while index < close - 1:
                if tokens[index] == ".":
                    pin = identifier(tokens[index + 1])
                    after = skip_group(index + 2)
                    connections[pin] = "".join(identifier(token) for token in tokens[index + 3:after - 1])
                    index = after
                elif tokens[index] == ",":
                    index += 1
                else:
                    other.append(identifier(tokens[index]))
                    index += 1
            instances[name] = (master, connections, other)
            position = close
            if tokens[position] == ",":
                position += 1
                continue
            if tokens[position] != ";":
                raise ValueError("instance %s is not closed by ';'" % name)
            position += 1
            break
    return instances, loose


def names_in(expression):
    return set(re.findall(r"[A-Za-z_][A-Za-z0-9_$.]*", expression))


# checks

def expected_net(row, pin):
    side = "hi" if row["kind"] == "nand2" and pin == "B" else "lo"
    return tie_net(row["cluster"], side)


def check_used(where, tool, name, change, cell_pins, connected, loads, faults):
    """A spare that a change uses is off every tie net, each input on a signal and each output driving one."""
    for pin, direction in sorted(cell_pins.items()):
        nets = [net for net in connected.get(pin, []) if net]
        tied = [net for net in nets if SPARE_NET.match(net)]
        if tied:
            faults.add(where, "used", "%s %s (%s): %s still on %s" % (tool, name, change, pin, " and ".join(tied)))
        elif direction == "INPUT" and not nets:
            faults.add(where, "used", "%s %s (%s): input %s on no net" % (tool, name, change, pin))
        elif direction == "OUTPUT" and not any(loads(net, name) for net in nets):
            faults.add(where, "used", "%s %s (%s): output %s drives nothing (%s)" % (
                tool, name, change, pin, " and ".join(nets) or "no net"))


def check_pins(where, tool, rows, macros, found, faults, used=None, loads=None):
    """found(name) gives {pin: [nets]} of a spare, or None where the spare is absent. loads(net, name) tells whether
    the net reaches a pin or port other than the spare's own, for the spares that are used."""
    used = used or {}
    for name, row in sorted(rows.items()):
        connected = found(name)
        if connected is None:
            continue
        cell_pins = macros.get(row["cell"])
        if cell_pins is None:
            faults.add(where, "cell", "%s: the cell LEFs have no %s" % (name, row["cell"]))
            continue
        if name in used:
            check_used(where, tool, name, used[name][0], cell_pins, connected, loads, faults)
            continue
        for pin, direction in sorted(cell_pins.items()):
            nets = [net for net in connected.get(pin, []) if net]
            on = " and ".join(nets) or "no net"
            if direction is None:
                faults.add(where, "cell", "%s: pin %s of %s has no direction" % (name, pin, row["cell"]))
            elif direction == "INPUT":
                wanted = expected_net(row, pin)
                if row["kind"] in TIES:
                    faults.add(where, "input", "%s %s: tie cell input %s on %s" % (tool, name, pin, on))
                elif nets != [wanted]:
                    faults.add(where, "input", "%s %s: input %s on %s, not %s" % (tool, name, pin, on, wanted))
            elif direction == "OUTPUT":
                if row["kind"] in TIES:
                    wanted = tie_net(row["cluster"], TIES[row["kind"]])
                    if nets != [wanted]:
                        faults.add(where, "tie", "%s %s: output %s drives %s, not %s" % (tool, name, pin, on, wanted))
                elif nets:
                    faults.add(where, "output", "%s %s: output %s is on %s" % (tool, name, pin, on))
        for pin in sorted(set(connected) - set(cell_pins)):
            faults.add(where, "input", "%s %s: %s has no pin %s" % (tool, name, row["cell"], pin))


def check_reach(where, tool, users, clusters, faults, loads=None):
    """users holds (net, user, pin) triples, the user being an instance, a port or an assignment, and the pin None
    where it is not known. loads holds the (net, instance, pin) triples that a change joined to a tie net."""
    loads = loads or {}
    for net, user, pin in users:
        match = SPARE_NET.match(net)
        if not match:
            continue
        cluster = match.group(1)
        if cluster not in clusters:
            faults.add(where, "tie", "%s: %s on %s, a net of no cluster of the map" % (tool, user, net))
        elif user not in clusters[cluster] and (net, user, pin) not in loads:
            faults.add(where, "tie", "%s: %s of cluster %s reaches %s" % (
                tool, net, cluster, user if pin is None or user.startswith("port ") else "%s/%s" % (user, pin)))


def check_loads(where, tool, loads, joined, faults):
    """Every pin that a change in force joins to a tie net is on it."""
    for (net, instance, pin), change in sorted(loads.items()):
        if not joined(net, instance, pin):
            faults.add(where, "used", "%s %s/%s (%s): not on %s" % (tool, instance, pin, change, net))


def check_revision(level, revision, rows, clusters, plan, macros, def_path, netlist_path, faults, in_force):
    where = "%s %s" % (level, revision)
    pattern = name_pattern(plan["kinds"])

    # placement
    layout = None
    try:
        layout = read_def(def_path)
    except OSError as error:
        faults.add(where, "file", "%s can't be read (%s)" % (def_path, error.strerror))
    except (ValueError, IndexError) as error:
        faults.add(where, "file", "%s can't be parsed (%s)" % (def_path, error))
    counts = Counter()
    if layout is not None:
        components = layout["components"]
        units = layout["units"]
        for name, row in sorted(rows.items()):
            if name not in components:
                faults.add(where, "missing", "DEF has no %s" % name)
                continue
            master, place = components[name]
            if master != row["cell"]:
                faults.add(where, "cell", "DEF %s is %s, the map says %s" % (name, master, row["cell"]))
            wanted = (row["x"] * units, row["y"] * units)
            if place is None or place[0] != "FIXED":
                status = place[0] if place else "without a status"
                faults.add(where, "placement", "DEF %s is %s, not FIXED" % (name, status))
            if place is not None and place[1] is not None and (place[1:3] != wanted or place[3] != row["orient"]):
                faults.add(where, "placement", "DEF %s is at ( %.3f %.3f ) %s, the map has ( %s %s ) %s" % (
                    name, place[1] / units, place[2] / units, place[3], row["x_um"], row["y_um"], row["orient"]))
        for name in sorted(set(components) - set(rows)):
            faults.add(where, "unmapped", "DEF holds %s (%s), which the map lacks" % (name, components[name][0]))
        for name in sorted(set(layout["pins"]) - set(components)):
            faults.add(where, "missing", "DEF nets connect %s, which is no component" % name)

        # connections and tie nets
        nets = layout["nets"]
        check_pins(where, "DEF", rows, macros,
                   lambda name: layout["pins"].get(name, {}) if name in components else None, faults,
                   in_force["spares"], lambda net, name: any(instance != name for instance, _ in nets.get(net, [])))
        users = []
        for net, connections in layout["nets"].items():
            for instance, pin in connections:
                users.append((net, "port %s" % pin if instance == "PIN" else instance, pin))
        check_reach(where, "DEF", users, clusters, faults, in_force["ties"])
        check_loads(where, "DEF", in_force["ties"],
                    lambda net, instance, pin: (instance, pin) in nets.get(net, []), faults)
        for cluster in sorted(clusters):
            for side in ("lo", "hi"):
                if tie_net(cluster, side) not in layout["nets"]:
                    faults.add(where, "tie", "DEF has no net %s" % tie_net(cluster, side))

        # mixes as placed
        held = defaultdict(Counter)
        for name, (master, _) in components.items():
            match = pattern.match(name)
            if match:
                kind = match.group("tie") or match.group("kind")
                if master == plan["kinds"][kind]:
                    held[match.group("cluster")][kind] += 1
        for cluster, names in sorted(clusters.items()):
            mix = rows[next(iter(names))]["mix"]
            if mix in plan["mixes"]:
                wrong = mix_difference(held[cluster], plan["mixes"][mix])
                if wrong:
                    faults.add(where, "mix", "DEF cluster %s (mix %s) holds %s" % (cluster, mix, wrong))
        for name in components:
            counts["ties" if name.endswith(tuple("_" + tie for tie in TIES)) else "spares"] += 1
        counts["clusters"] = len({match.group("cluster") for match in map(pattern.match, components) if match})

    # netlist
    try:
        instances, loose = read_netlist(netlist_path, level, layout["design"] if layout else level)
    except OSError as error:
        faults.add(where, "file", "%s can't be read (%s)" % (netlist_path, error.strerror))
        return counts
    except (ValueError, IndexError) as error:
        faults.add(where, "file", "%s can't be parsed (%s)" % (netlist_path, error))
        return counts
    for name, row in sorted(rows.items()):
        if name not in instances:
            faults.add(where, "missing", "netlist has no %s" % name)
        elif instances[name][0] != row["cell"]:
            faults.add(where, "cell", "netlist %s is %s, the map says %s" % (name, instances[name][0], row["cell"]))
        elif instances[name][2]:
            faults.add(where, "file", "netlist %s is connected by position" % name)
    for name in sorted(instance for instance in instances if instance.startswith("spare_") and instance not in rows):
        faults.add(where, "unmapped", "netlist holds %s (%s), which the map lacks" % (name, instances[name][0]))
    users = []
    for name, (_, connections, other) in instances.items():
        for pin, expression in connections.items():
            users.extend((net, name, pin) for net in names_in(expression))
        for expression in other:
            users.extend((net, name, None) for net in names_in(expression))
    users.extend((net, "%s %s" % (usage, net), None) for usage, net in loose)

    # A used spare's output must reach another instance's pin, a port or an assignment. Pins are matched by their
    # whole expression, so that another bit of the same bus does not count.
    reached = defaultdict(set)
    for name, (_, connections, other) in instances.items():
        for expression in list(connections.values()) + other:
            reached[expression].add(name)
    loose_names = {net for _, net in loose}

    def loads(expression, name):
        return bool(reached[expression] - {name}) or bool(names_in(expression) & loose_names)

    check_pins(where, "netlist", rows, macros,
               lambda name: {pin: [net] for pin, net in instances[name][1].items()} if name in instances else None,
               faults, in_force["spares"], loads)
    check_reach(where, "netlist", users, clusters, faults, in_force["ties"])
    check_loads(where, "netlist", in_force["ties"],
                lambda net, instance, pin: instance in instances and instances[instance][1].get(pin) == net, faults)
    return counts


def plural(count, noun):
    return "%d %s%s" % (count, noun, "" if count == 1 else "s")


def reason(faults):
    categories = Counter(category for _, category, _ in faults.items)
    where, _, message = faults.items[0]
    summary = ", ".join("%s %d" % (category, count) for category, count in sorted(categories.items()))
    return "%s (%s), first in %s: %s" % (plural(len(faults.items), "fault"), summary, where, message)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", action="append", default=[], choices=LEVELS,
                        help="the level of the --map at the same position")
    parser.add_argument("--map", action="append", default=[], help="a level's spare map")
    parser.add_argument("--levels", help="comma-separated levels whose maps are read from --maps-dir")
    parser.add_argument("--maps-dir", default="eco/spares")
    parser.add_argument("--plan", default="eco/spares/plan.json")
    parser.add_argument("--build", action="append", default=[],
                        help="a revision's folder of LEVEL/6_final.def and LEVEL/6_final.v, named after the revision")
    parser.add_argument("--def", dest="defs", action="append", default=[], metavar="LEVEL=FILE",
                        help="read this DEF for a level in every build")
    parser.add_argument("--netlist", action="append", default=[], metavar="LEVEL=FILE",
                        help="read this netlist for a level in every build")
    parser.add_argument("--lef", action="append", default=[],
                        help="a cell LEF, instead of the kit's R, L and SL cell LEFs under $FLOW_HOME")
    parser.add_argument("--used", help="changes that use spares; their spares must be off the tie nets and in use")
    parser.add_argument("--release", help="the layouts' release, whose changes and earlier ones are in force "
                                          "(every change of --used without it)")
    parser.add_argument("--expect-fail", nargs="?", const="any", choices=["any"] + CATEGORIES,
                        help="succeed only on a failure, and with a category given, on one that holds a fault of it")
    args = parser.parse_args()

    # levels and their maps
    if args.map:
        levels = args.level or [os.path.splitext(os.path.basename(path))[0] for path in args.map]
        if len(levels) != len(args.map) or any(level not in LEVELS for level in levels):
            parser.error("give one --level for each --map, or name each map LEVEL.csv")
        maps = list(zip(levels, args.map))
    else:
        levels = args.levels.split(",") if args.levels else LEVELS
        if any(level not in LEVELS for level in levels):
            parser.error("--levels takes names from %s" % ", ".join(LEVELS))
        maps = [(level, os.path.join(args.maps_dir, level + ".csv")) for level in levels]
    if not args.build:
        parser.error("give at least one --build")
    overrides = {}
    for option, items in (("def", args.defs), ("netlist", args.netlist)):
        for item in items:
            level, _, path = item.partition("=")
            if level not in LEVELS or not path:
                parser.error("--%s takes LEVEL=FILE" % option)
            overrides[(option, level)] = path

    faults = Faults()
    lefs = args.lef
    if not lefs:
        flow_home = os.environ.get("FLOW_HOME", "")
        if not flow_home:
            faults.add("cells", "file", "FLOW_HOME is not set, so the cell LEFs can't be found")
        lefs = [os.path.join(flow_home, "platforms", "asap7", "lef", name) for name in CELL_LEFS]
    macros = {}
    try:
        macros = read_lefs(lefs)
    except OSError as error:
        faults.add("cells", "file", "%s can't be read (%s)" % (error.filename, error.strerror))

    plan = read_plan(args.plan, faults)
    used = None
    if args.release and not args.used:
        parser.error("--release needs --used")
    if args.used:
        try:
            release = release_number(args.release) if args.release else None
        except ValueError as error:
            parser.error("--release: %s" % error)
        used = read_used(args.used, release, faults)
    for where in ("cells", "plan", "used"):
        for _, category, message in faults.of(where):
            print("%s: %s" % (where, message))

    for level, path in maps:
        if not plan:
            print("%s: not checked without a usable plan" % level)
            continue
        if args.used and not used:
            print("%s: not checked without a usable list of changes" % level)
            continue
        mapped = read_map(level, path, plan, faults)
        in_force = used[0][level] if used else {"spares": {}, "ties": {}}
        if mapped:
            rows, clusters = mapped
            ties = sum(1 for row in rows.values() if row["kind"] in TIES)
            print("%s map: %d clusters, %d spares, %d ties (%s)" % (level, len(clusters), len(rows) - ties, ties, path))
            if used:
                check_use_column(level, rows, clusters, in_force, used[1][level], faults)
                taken = defaultdict(list)
                for name, (change, _) in in_force["spares"].items():
                    taken[change].append(name)
                for (net, instance, pin), change in in_force["ties"].items():
                    taken[change].append("%s/%s on %s" % (instance, pin, net))
                for change, names in sorted(taken.items()):
                    print("%s used by %s: %s" % (level, change, ", ".join(sorted(names))))
        else:
            print("%s map: not usable, so the level is not checked (%s)" % (level, path))
        for _, category, message in faults.of("%s map" % level):
            print("  %s: %s" % (category, message))
        if not mapped:
            continue
        for build in args.build:
            revision = os.path.basename(os.path.normpath(build))
            def_path = overrides.get(("def", level), os.path.join(build, level, "6_final.def"))
            netlist_path = overrides.get(("netlist", level), os.path.join(build, level, "6_final.v"))
            counts = check_revision(level, revision, rows, clusters, plan, macros, def_path, netlist_path, faults,
                                    in_force)
            found = faults.of("%s %s" % (level, revision))
            print("%s %s: %d clusters, %d spares, %d ties in the DEF, %s" % (
                level, revision, counts["clusters"], counts["spares"], counts["ties"], plural(len(found), "fault")))
            for _, category, message in found[:LISTED]:
                print("  %s: %s" % (category, message))
            if len(found) > LISTED:
                print("  and %d more" % (len(found) - LISTED))

    verdict = "FAIL (%s)" % reason(faults) if faults.items else "PASS"
    if args.expect_fail is None:
        print("own_spares: %s" % verdict)
        return 1 if faults.items else 0

    # A failure made only of unreadable inputs means that the bad copy was never written, so it does not count.
    seen = sorted({category for _, category, _ in faults.items if category != "file"})
    wanted = seen if args.expect_fail == "any" else [category for category in seen if category == args.expect_fail]
    if wanted:
        print("own_spares: the expected failure was seen (%s)" % ", ".join(seen))
    elif seen:
        print("own_spares: failed, but with no %s fault (%s)" % (args.expect_fail, ", ".join(seen)))
    elif faults.items:
        print("own_spares: failed only on inputs that can't be read, which is not the expected failure")
    else:
        print("own_spares: expected a failure, and every check passed")
    print("own_spares: %s" % verdict)
    return 0 if wanted else 1


if __name__ == "__main__":
    sys.exit(main())
