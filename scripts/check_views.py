#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

CORNERS = {"ss": (1.60, 100.0), "tt": (1.80, 25.0), "ff": (1.95, -40.0)}
MODES = ["func", "shift"]
FILES = (["shaper.gds", "shaper.lef", "shaper.v", "shaper_pg.v", "shaper_pins.csv"]
         + [f"shaper_{mode}.sdc" for mode in MODES]
         + [f"shaper_{corner}.lib" for corner in CORNERS]
         + [f"shaper_{corner}.spef" for corner in CORNERS])
SIGNAL_LAYERS = ["met1", "met2", "met3", "met4"]
CLOCKS = ["core_clk", "mgmt_clk"]

# Handshake ports of each interface
REGISTER_INPUTS = ["arrival_valid", "free_ready", "release_valid", "depart_ready", "reg_req"]
REGISTER_OUTPUTS = ["arrival_ready", "free_valid", "release_ready", "depart_valid", "reg_ack"]

# Supply straps of the integration notes: first centre, pitch, count and width in um
STRAPS = {"VSS": (14.0, 60.0, 20, 3.0), "VDD": (20.0, 60.0, 20, 3.0)}

passes = 0
failures = 0


def check(name, ok, detail):
    global passes, failures
    if ok:
        passes += 1
        print(f"PASS {name}: {detail}")
    else:
        failures += 1
        print(f"FAIL {name}: {detail}")


def missing(names, limit=5):
    names = sorted(names)
    shown = ", ".join(names[:limit])
    return shown + (f" and {len(names) - limit} more" if len(names) > limit else "")


# A tool that is missing, stops with an error or warns gives no answer.
def tool_answer(command, script, marker):
    with tempfile.NamedTemporaryFile("w", suffix=".tcl") as file:
        file.write(script)
        file.flush()
        try:
            result = subprocess.run(command + [file.name], capture_output=True, text=True, timeout=300)
        except (OSError, subprocess.TimeoutExpired) as error:
            return None, f"{command[0]} did not run: {error}"
    output = result.stdout + result.stderr
    complaints = [line for line in output.splitlines() if re.match(r"(\[)?(error|warning)", line, re.I)]
    answer = next((line for line in output.splitlines() if line.startswith(marker)), None)
    if result.returncode != 0 or complaints or answer is None:
        return None, (complaints or output.splitlines()[-1:] or [f"exit {result.returncode}"])[0]
    return answer, None


# NETLIST
def netlist_ports(path):
    ports = {}
    text = path.read_text()
    header = re.search(r"\bmodule\s+shaper\b(.*?)\bendmodule\b", text, re.S)
    if header is None:
        raise ValueError("no module shaper")
    for kind, msb, lsb, name in re.findall(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*;",
                                           header.group(1), re.M):
        if msb:
            for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                ports[f"{name}[{bit}]"] = kind
        else:
            ports[name] = kind
    return ports


# LEF
def read_lef(path):
    macro = {"pins": {}, "obstructions": {}, "size": None, "class": None}
    pin = None
    layer = None
    in_obstruction = False
    in_macro = False
    for line in path.read_text().splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            in_macro = words[1] == "shaper"
            macro["name"] = words[1]
        elif not in_macro:
            continue
        elif words[0] == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "CLASS" and pin is None:
            macro["class"] = words[1]
        elif words[0] == "PIN":
            pin = {"direction": None, "use": None, "shapes": []}
            macro["pins"][words[1]] = pin
        elif words[0] == "OBS":
            in_obstruction = True
        elif words[0] == "END" and len(words) == 1:
            in_obstruction = False
        elif words[0] == "END" and pin is not None and words[1] in macro["pins"]:
            pin = None
        elif words[0] == "DIRECTION" and pin is not None:
            pin["direction"] = words[1].lower()
        elif words[0] == "USE" and pin is not None:
            pin["use"] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            box = tuple(float(value) for value in words[1:5])
            if in_obstruction:
                macro["obstructions"].setdefault(layer, []).append(box)
            elif pin is not None:
                pin["shapes"].append((layer, box))
    return macro


# LIBERTY
LIBERTY_TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', re.S)


def liberty_tokens(text):
    for match in LIBERTY_TOKEN.finditer(text):
        token = match.group(0)
        if token.strip() and not token.startswith("/*") and token != "\\\n":
            yield token.strip('"') if token.startswith('"') else token


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def read_liberty(path):
    tokens = list(liberty_tokens(path.read_text()))
    stack = [Group("root", [])]
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            stack.pop()
            position += 1
            continue
        following = tokens[position + 1] if position + 1 < len(tokens) else ""
        if following == ":":
            stack[-1].attributes[token] = tokens[position + 2]
            position += 3
            if position < len(tokens) and tokens[position] == ";":
                position += 1
        elif following == "(":
            end = tokens.index(")", position)
            arguments = [item for item in tokens[position + 2:end] if item != ","]
            position = end + 1
            if position < len(tokens) and tokens[position] == "{":
                group = Group(token, arguments)
                stack[-1].groups.append(group)
                stack.append(group)
                position += 1
            else:
                stack[-1].attributes.setdefault(token, arguments)
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
        else:
            raise ValueError(f"cannot read {path.name} at {' '.join(tokens[position:position + 6])}")
    if len(stack) != 1:
        raise ValueError(f"{path.name} ends inside a group")
    return stack[0]


def liberty_pins(cell):
    pins = {}
    for group in cell.groups:
        if group.kind == "pin":
            pins[group.arguments[0]] = group
        elif group.kind == "bus":
            for member in group.find("pin"):
                member.attributes.setdefault("direction", group.attributes.get("direction"))
                pins[member.arguments[0]] = member
    return pins


# First table value of each arc: {(pin, related pin, timing type, table): value}
def liberty_arcs(pins):
    arcs = {}
    for name, pin in pins.items():
        for timing in pin.find("timing"):
            related = timing.attributes.get("related_pin", "")
            kind = timing.attributes.get("timing_type", "combinational")
            for table in timing.groups:
                values = table.attributes.get("values")
                if values:
                    arcs[(name, related, kind, table.kind)] = float(values[0].split(",")[0])
    return arcs


# SPEF
def read_spef(path):
    design = None
    ports = {}
    total = 0.0
    nets = 0
    section = None
    with path.open() as spef:
        for line in spef:
            if line.startswith("*DESIGN "):
                design = line.split()[1].strip('"')
            elif line.startswith("*PORTS"):
                section = "ports"
            elif line.startswith("*D_NET"):
                section = None
                nets += 1
                total += float(line.split()[2])
            elif section == "ports":
                words = line.split()
                if not words:
                    continue
                if words[0].startswith("*"):
                    section = None
                else:
                    ports[words[0].replace("\\", "")] = words[1]
    return design, ports, total, nets


def clock_periods(sdc):
    return {name: float(period) for period, name in
            re.findall(r"create_clock\s+-name\s+\S+\s+-period\s+([0-9.]+)\s+\[get_ports\s+(\w+)\]", sdc)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("views", type=Path)
    parser.add_argument("--constraints", type=Path, default=Path("constraints"))
    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/sky130hd"
    parser.add_argument("--tech-lef", type=Path, default=platform / "lef/sky130_fd_sc_hd.tlef")
    arguments = parser.parse_args()
    views = arguments.views

    # FILES
    present = {}
    for name in FILES:
        path = views / name
        if not path.is_file():
            check(f"files/{name}", False, "missing")
        elif path.stat().st_size == 0:
            check(f"files/{name}", False, "empty")
        else:
            present[name] = path
            check(f"files/{name}", True, f"{path.stat().st_size} bytes")

    def readable(name, reader):
        if name not in present:
            check(f"read/{name}", False, "cannot be read, the file is missing or empty")
            return None
        try:
            return reader(present[name])
        except (ValueError, IndexError, KeyError, UnicodeDecodeError) as error:
            check(f"read/{name}", False, f"cannot be read: {error}")
            return None

    # NETLISTS
    ports = readable("shaper.v", netlist_ports) or {}
    check("netlist/ports", len(ports) > 0, f"{len(ports)} port bits in module shaper")
    supplies = [name for name in ports if name in STRAPS]
    check("netlist/no_supply", not supplies, f"supply ports {supplies}" if supplies else "signal ports only")
    power_ports = readable("shaper_pg.v", netlist_ports) or {}
    extra = set(power_ports) - set(ports)
    absent = set(ports) - set(power_ports)
    inout = all(power_ports[name] == "inout" for name in extra)
    check("netlist/supply_ports", extra == set(STRAPS) and inout and not absent,
          f"shaper_pg.v adds {missing(extra) or 'nothing'}" + (f", lacks {missing(absent)}" if absent else ""))

    # ABSTRACT
    macro = readable("shaper.lef", read_lef)
    if macro is not None:
        size = macro["size"]
        check("lef/macro", macro.get("name") == "shaper" and macro["class"] == "BLOCK" and size is not None,
              f"MACRO {macro.get('name')} CLASS {macro['class']} SIZE {size}")
        size = size or (0.0, 0.0)
        absent = [name for name in ports if name not in macro["pins"]]
        wrong = [name for name in ports if name in macro["pins"] and macro["pins"][name]["direction"] != ports[name]]
        extra = [name for name in macro["pins"] if name not in ports and name not in STRAPS]
        check("lef/pins", not absent and not wrong and not extra and ports,
              f"{len(macro['pins'])} pins" + (f", missing {missing(absent)}" if absent else "")
              + (f", wrong direction {missing(wrong)}" if wrong else "")
              + (f", not in the netlist {missing(extra)}" if extra else ""))
        off_edge = []
        for name in ports:
            for layer, (x0, y0, x1, y1) in macro["pins"].get(name, {"shapes": []})["shapes"]:
                on_edge = x0 <= 0.0 or y0 <= 0.0 or x1 >= size[0] or y1 >= size[1]
                if layer not in SIGNAL_LAYERS or not on_edge:
                    off_edge.append(name)
        check("lef/signal_pins", not off_edge, "every signal pin on met1 to met4 at the block edge" if not off_edge
              else f"off the edge or the signal layers: {missing(off_edge)}")
        for net, (first, pitch, count, width) in STRAPS.items():
            pin = macro["pins"].get(net)
            if pin is None:
                check(f"lef/straps/{net}", False, "no pin")
                continue
            use = "POWER" if net == "VDD" else "GROUND"
            straps = sorted(round((y0 + y1) / 2, 3) for layer, (x0, y0, x1, y1) in pin["shapes"]
                            if layer == "met5" and x0 <= 0.0 and x1 >= size[0] and abs(y1 - y0 - width) < 0.001)
            expected = [round(first + pitch * index, 3) for index in range(count)]
            check(f"lef/straps/{net}", pin["use"] == use and straps == expected,
                  f"USE {pin['use']}, {len(straps)} met5 straps of {width} um across the block, centres "
                  + (f"{straps[0]} to {straps[-1]} um" if straps else "none") + ("" if straps == expected else
                  f", expected {count} from {first} um every {pitch} um"))
        unblocked = [layer for layer in SIGNAL_LAYERS
                     if not any(x0 <= 0.0 and y0 <= 0.0 and x1 >= size[0] and y1 >= size[1]
                                for x0, y0, x1, y1 in macro["obstructions"].get(layer, []))]
        check("lef/obstructions", not unblocked, f"whole block obstructed on {' '.join(sorted(macro['obstructions']))}"
              if not unblocked else f"not obstructed over the whole block: {' '.join(unblocked)}")
        script = (f"read_lef {arguments.tech_lef}\nread_lef {present['shaper.lef'].resolve()}\n"
                  "set master [[ord::get_db] findMaster shaper]\n"
                  "puts \"master [$master getType] [$master getWidth] [$master getHeight]\"\n")
        answer, complaint = tool_answer(["openroad", "-no_init", "-exit"], script, "master ")
        expected = f"master BLOCK {round(size[0] * 1000)} {round(size[1] * 1000)}"
        check("lef/openroad", answer == expected, f"read as {answer} nm" if answer else complaint)

    # PIN ORDER
    if "shaper_pins.csv" in present:
        rows = [line.split(",") for line in present["shaper_pins.csv"].read_text().splitlines()]
        header, rows = rows[0], rows[1:]
        check("pins/header", header == ["name", "direction", "edge", "layer", "x_um", "y_um"], ",".join(header))
        listed = {row[0]: row for row in rows if len(row) == 6}
        absent = [name for name in ports if name not in listed]
        wrong = [name for name in ports if name in listed and listed[name][1] != ports[name]]
        check("pins/ports", not absent and not wrong and len(rows) == len(ports) and ports,
              f"{len(rows)} rows" + (f", missing {missing(absent)}" if absent else "")
              + (f", wrong direction {missing(wrong)}" if wrong else ""))
        edges = {}
        for row in rows:
            edges[row[2]] = edges.get(row[2], 0) + 1
        check("pins/edges", set(edges) <= {"north", "south", "west"},
              " ".join(f"{edge} {count}" for edge, count in sorted(edges.items())))
        if macro is not None:
            apart = []
            for name, row in listed.items():
                x, y = float(row[4]), float(row[5])
                shapes = macro["pins"].get(name, {"shapes": []})["shapes"]
                if not any(layer == row[3] and x0 <= x <= x1 and y0 <= y <= y1 for layer, (x0, y0, x1, y1) in shapes):
                    apart.append(name)
            check("pins/lef", not apart, "every centre inside its LEF pin on its layer" if not apart
                  else f"not on the LEF pin: {missing(apart)}")
    else:
        check("pins/ports", False, "cannot be read, the file is missing or empty")

    # CONSTRAINTS
    periods = {}
    for mode in MODES:
        name = f"shaper_{mode}.sdc"
        source = arguments.constraints / name
        if name in present and source.is_file():
            same = present[name].read_bytes() == source.read_bytes()
            check(f"sdc/{mode}", same, f"equal to {source}" if same else f"differs from {source}")
        else:
            check(f"sdc/{mode}", False, f"{name} or {source} is missing")
        if mode == "func" and source.is_file():
            periods = clock_periods(source.read_text())
    check("sdc/clocks", set(periods) == set(CLOCKS), f"periods {periods}")

    # TIMING MODELS
    models = {}
    for corner, (volts, degrees) in CORNERS.items():
        name = f"shaper_{corner}.lib"
        library = readable(name, read_liberty)
        if library is None:
            continue
        libraries = library.find("library")
        cells = libraries[0].find("cell") if libraries else []
        cell = next((cell for cell in cells if cell.arguments == ["shaper"]), None)
        if cell is None:
            check(f"lib/{corner}/cell", False, "no cell shaper")
            continue
        attributes = libraries[0].attributes
        conditions = (float(attributes.get("nom_voltage", "nan")), float(attributes.get("nom_temperature", "nan")))
        check(f"lib/{corner}/corner", conditions == (volts, degrees),
              f"library {libraries[0].arguments[0]} at {conditions[0]} V and {conditions[1]} C")
        script = (f"read_liberty {present[name].resolve()}\n"
                  f"puts \"pins [llength [get_lib_pins {libraries[0].arguments[0]}/shaper/*]]\"\n")
        answer, complaint = tool_answer(["sta", "-no_init", "-exit"], script, "pins ")
        check(f"lib/{corner}/opensta", answer is not None, f"read with {answer}" if answer else complaint)
        pins = liberty_pins(cell)
        absent = [port for port in ports if port not in pins]
        wrong = [port for port in ports if port in pins and pins[port].attributes.get("direction") != ports[port]]
        check(f"lib/{corner}/pins", not absent and not wrong and ports, f"{len(pins)} pins"
              + (f", missing {missing(absent)}" if absent else "")
              + (f", wrong direction {missing(wrong)}" if wrong else ""))
        supplies = {group.arguments[0]: group.attributes.get("pg_type") for group in cell.find("pg_pin")}
        check(f"lib/{corner}/supplies", supplies == {"VDD": "primary_power", "VSS": "primary_ground"},
              f"pg_pin {supplies}")
        not_clocks = [clock for clock in CLOCKS if clock not in pins or pins[clock].attributes.get("clock") != "true"]
        check(f"lib/{corner}/clocks", not not_clocks, "clock pins " + " ".join(CLOCKS) if not not_clocks
              else f"not a clock pin: {' '.join(not_clocks)}")
        arcs = liberty_arcs(pins)
        models[corner] = arcs
        absent = ([f"{port} clock-to-output" for port in REGISTER_OUTPUTS
                   if not any(key[0] == port and key[2] == "rising_edge" for key in arcs)]
                  + [f"{port} {kind}" for port in REGISTER_INPUTS for kind in ("setup_rising", "hold_rising")
                     if not any(key[0] == port and key[2] == kind for key in arcs)])
        check(f"lib/{corner}/register_arcs", not absent, f"{len(arcs)} arc tables" if not absent
              else f"missing {missing(absent)}")
        outside = [f"{key[0]} {key[2]}" for key, value in arcs.items()
                   if key[1] in periods and abs(value) >= periods[key[1]]]
        check(f"lib/{corner}/period", not outside and periods, "every clock arc within its clock period" if not outside
              else f"beyond the period: {missing(outside)}")

    if len(models) == len(CORNERS):
        keys = [set(arcs) for arcs in models.values()]
        check("lib/same_arcs", all(key == keys[0] for key in keys), f"{len(keys[0])} arc tables in each corner"
              if all(key == keys[0] for key in keys) else "the corners have different arcs")
        delays = [key for key in models["tt"] if key[3] in ("cell_rise", "cell_fall")
                  and key[2] in ("rising_edge", "min_clock_tree_path", "max_clock_tree_path")]
        disordered = [f"{key[0]} {key[2]} {key[3]}" for key in delays if key in models["ss"] and key in models["ff"]
                      and not models["ff"][key] < models["tt"][key] < models["ss"][key]]
        check("lib/corner_order", delays and not disordered, f"clock-to-output and clock tree delay rise from ff to tt "
              f"to ss in all {len(delays)} tables" if not disordered else f"out of order: {missing(disordered)}")
    else:
        check("lib/corner_order", False, "not every corner's model could be read")

    # PARASITICS
    totals = {}
    for corner in CORNERS:
        name = f"shaper_{corner}.spef"
        parasitics = readable(name, read_spef)
        if parasitics is None:
            continue
        design, spef_ports, total, nets = parasitics
        absent = [port for port in ports if port not in spef_ports]
        check(f"spef/{corner}", design == "shaper" and nets > 0 and not absent and ports,
              f"design {design}, {nets} nets, {total:.3f} pF"
              + (f", ports missing {missing(absent)}" if absent else ""))
        totals[corner] = total
    check("spef/corner_order", len(totals) == len(CORNERS) and totals["ff"] < totals["tt"] < totals["ss"],
          "total capacitance " + " ".join(f"{corner} {total:.3f} pF" for corner, total in totals.items()))

    # LAYOUT
    if "shaper.gds" in present:
        with present["shaper.gds"].open("rb") as gds:
            start = gds.read(4)
        check("gds/header", start == b"\x00\x06\x00\x02", "stream header" if start == b"\x00\x06\x00\x02"
              else f"starts with {start.hex()}")
        structure = b"\x00\x0a\x06\x06shaper"
        found = structure in present["shaper.gds"].read_bytes()
        check("gds/top", found, "structure shaper" if found else "no structure shaper")

    print(f"{passes} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
