import gzip
import re


class InputError(Exception):
    pass


def open_text(path):
    try:
        if str(path).endswith(".gz"):
            return gzip.open(path, "rt")
        return open(path)
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")


def clean(name):
    return name.replace("\\", "")


# LEF

def read_lef(paths):
    macros = {}
    for path in paths:
        macro = pin = None
        definitions = False
        for line in open_text(path):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] in ("PROPERTYDEFINITIONS", "END") and words[-1] == "PROPERTYDEFINITIONS":
                definitions = words[0] != "END"
            elif definitions:
                continue
            elif words[0] == "MACRO":
                macro = {"class": None, "size": None, "pins": {}}
                macros[words[1]] = macro
                name = words[1]
            elif macro is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                macro["class"] = " ".join(words[1:])
            elif words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = {"direction": None, "use": "SIGNAL", "centres": []}
                macro["pins"][words[1]] = pin
                pin_name = words[1]
            elif pin is not None and words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif pin is not None and words[0] == "USE":
                pin["use"] = words[1]
            elif pin is not None and words[0] == "RECT":
                x1, y1, x2, y2 = map(float, words[-4:])
                pin["centres"].append(((x1 + x2) / 2, (y1 + y2) / 2))
            elif words[0] == "END" and len(words) > 1:
                if pin is not None and words[1] == pin_name:
                    pin = None
                elif words[1] == name:
                    macro = None
    for name, macro in macros.items():
        if macro["size"] is None:
            raise InputError(f"LEF macro {name} has no size")
    return macros


def signal_pins(macro):
    return [name for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")]


# DEF

def def_sections(path):
    text = open_text(path).read()
    match = re.search(r"^\s*UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
    if not match:
        raise InputError(f"{path}: no UNITS DISTANCE MICRONS")
    units = int(match.group(1))
    match = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    if not match:
        raise InputError(f"{path}: no rectangular DIEAREA")
    die = tuple(int(value) for value in match.groups())
    return text, units, die


def def_section(text, name, path):
    match = re.search(rf"^\s*{name}\s+(\d+)\s*;(.*?)^\s*END {name}\b", text, re.S | re.M)
    if not match:
        return 0, []
    statements = [part.strip() for part in match.group(2).split(";")]
    statements = [part for part in statements if part]
    if len(statements) != int(match.group(1)):
        raise InputError(f"{path}: {name} declares {match.group(1)} entries, {len(statements)} found")
    return int(match.group(1)), statements


def read_def(path, nets=True):
    text, units, die = def_sections(path)
    design = {"path": path, "units": units, "die": die, "rows": [], "components": {}, "nets": {}}

    for match in re.finditer(r"^\s*ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)"
                             r"\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        site, x, y, orient, count_x, count_y, step_x, step_y = match.groups()
        design["rows"].append({"site": site, "x": int(x), "y": int(y), "count_x": int(count_x),
                               "count_y": int(count_y), "step_x": int(step_x), "step_y": int(step_y)})

    _, statements = def_section(text, "COMPONENTS", path)
    for statement in statements:
        match = re.match(r"-\s+(\S+)\s+(\S+)(.*)", statement, re.S)
        if not match:
            raise InputError(f"{path}: cannot parse component '{statement[:80]}'")
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", match.group(3))
        design["components"][clean(match.group(1))] = {
            "master": match.group(2),
            "place": (int(place.group(2)), int(place.group(3)), place.group(4)) if place else None,
        }

    if nets:
        _, statements = def_section(text, "NETS", path)
        for statement in statements:
            match = re.match(r"-\s+(\S+)(.*)", statement, re.S)
            if not match:
                raise InputError(f"{path}: cannot parse net '{statement[:80]}'")
            rest = match.group(2)
            plus = rest.find("+")
            connections = rest if plus < 0 else rest[:plus]
            pairs = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections)
            leftover = re.sub(r"\(\s*\S+\s+\S+\s*\)", "", connections).strip()
            if leftover:
                raise InputError(f"{path}: cannot parse the connections of net {match.group(1)}: '{leftover[:60]}'")
            design["nets"][clean(match.group(1))] = [(clean(inst), clean(pin)) for inst, pin in pairs]
    return design


def placed_box(component, macros, units):
    x, y, orient = component["place"]
    width, height = macros[component["master"]]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + round(width * units), y + round(height * units))


def read_lef_sites(paths):
    sites = {}
    for path in paths:
        site = None
        for line in open_text(path):
            words = line.replace(";", " ").split()
            if len(words) >= 2 and words[0] == "SITE" and site is None and words[1] not in sites:
                site = words[1]
            elif site and words[0:1] == ["SIZE"]:
                sites[site] = (float(words[1]), float(words[3]))
            elif site and words[0:1] == ["END"]:
                site = None
    return sites


# The bounding box of the placement rows.
def row_box(design, sites):
    if not design["rows"]:
        raise InputError(f"{design['path']}: no ROW statements")
    boxes = []
    for row in design["rows"]:
        if row["site"] not in sites:
            raise InputError(f"{design['path']}: site {row['site']} is in no LEF")
        height = round(sites[row["site"]][1] * design["units"])
        boxes.append((row["x"], row["y"], row["x"] + row["count_x"] * row["step_x"],
                      row["y"] + (row["count_y"] - 1) * row["step_y"] + height))
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


# VERILOG

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1",
            "tri", "parameter", "localparam"}


# Instances of a flat structural netlist, as {instance: cell}. Every line must
# be a declaration, an instance, a connection or a closing bracket.
def read_verilog_instances(path):
    instances = {}
    modules = []
    statement = ""
    for number, line in enumerate(open_text(path), 1):
        line = re.sub(r"//.*", "", line).strip()
        if not line:
            continue
        statement = f"{statement} {line}".strip()
        if statement == "endmodule":
            statement = ""
            continue
        if not statement.endswith(";"):
            continue
        words = statement.split()
        if words[0] == "module":
            modules.append(words[1].split("(")[0])
        elif words[0] not in KEYWORDS:
            match = re.match(r"([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*;$", statement, re.S)
            if not match:
                raise InputError(f"{path}:{number}: cannot parse '{statement[:80]}'")
            instances[clean(match.group(2))] = match.group(1)
        statement = ""
    if statement:
        raise InputError(f"{path}: unfinished statement '{statement[:80]}'")
    if len(modules) != 1:
        raise InputError(f"{path}: {len(modules)} modules; a flat netlist of one module is expected")
    return modules[0], instances


def read_instances(path):
    if str(path).endswith((".v", ".v.gz")):
        return read_verilog_instances(path)[1]
    return {name: component["master"] for name, component in read_def(path, nets=False)["components"].items()}


# LIBERTY

# The kind of each cell: register, clock gate, buffer, inverter or logic.
def read_liberty_kinds(paths):
    kinds = {}
    for path in paths:
        text = open_text(path).read()
        starts = [match for match in re.finditer(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text)]
        if not starts:
            raise InputError(f"{path}: no cells")
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[match.end():end]
            kinds[match.group(1)] = cell_kind(body)
    return kinds


def cell_kind(body):
    if "clock_gating_integrated_cell" in body:
        return "clock gate"
    if re.search(r"\b(ff|latch|ff_bank|latch_bank)\s*\(", body):
        return "register"
    inputs = []
    functions = []
    pins = list(re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body))
    for index, pin in enumerate(pins):
        end = pins[index + 1].start() if index + 1 < len(pins) else len(body)
        text = body[pin.end():end]
        direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", text)
        function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", text)
        if direction and direction.group(1) == "input":
            inputs.append(pin.group(1))
        elif direction and direction.group(1) == "output" and function:
            functions.append(re.sub(r"[\s()]", "", function.group(1)))
    if len(inputs) == 1 and len(functions) == 1:
        if functions[0] == inputs[0]:
            return "buffer"
        if functions[0] in (f"!{inputs[0]}", f"{inputs[0]}'"):
            return "inverter"
    return "logic"
