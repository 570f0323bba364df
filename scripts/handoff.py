#!/usr/bin/env python3
import argparse
import bisect
import json
import re
import sys


def fail(message):
    sys.exit(f"FAIL: {message}")


# LIBERTY
TOKEN = re.compile(r'\s+|\\\n|/\*.*?\*/|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokens(text):
    for match in TOKEN.finditer(text):
        token = match.group()
        if token.isspace() or token == "\\\n" or token.startswith("/*"):
            continue
        yield token[1:-1] if token.startswith('"') else token


def parse_liberty(path):
    stream = tokens(open(path).read())
    root = Group("root", [])
    stack = [root]
    statement = []
    for token in stream:
        if token == "{":
            name, args = statement[0], [item for item in statement[2:-1] if item != ","]
            group = Group(name, args)
            stack[-1].groups.append(group)
            stack.append(group)
            statement = []
        elif token == "}":
            stack.pop()
            statement = []
        elif token == ";":
            if len(statement) >= 3 and statement[1] == ":":
                stack[-1].attributes[statement[0]] = " ".join(statement[2:])
            elif len(statement) >= 2 and statement[1] == "(":
                stack[-1].attributes[statement[0]] = [item for item in statement[2:-1] if item != ","]
            statement = []
        else:
            statement.append(token)
    libraries = root.find("library")
    if len(libraries) != 1:
        fail(f"{path} holds {len(libraries)} libraries, not one")
    return libraries[0]


def numbers(text):
    return [float(value) for value in text.replace(",", " ").split()]


def interpolate(axis, values, point):
    # Linear within the axis and extrapolated beyond it, as the timer does.
    if len(axis) == 1:
        return values[0]
    at = min(max(bisect.bisect_right(axis, point) - 1, 0), len(axis) - 2)
    fraction = (point - axis[at]) / (axis[at + 1] - axis[at])
    return values[at] + fraction * (values[at + 1] - values[at])


def table_value(table, templates, point):
    template = templates.get(table.args[0] if table.args else "", {})
    variables = [template.get(f"variable_{n}") for n in (1, 2)]
    axes = [numbers(table.attributes[f"index_{n}"][0]) if f"index_{n}" in table.attributes
            else numbers(template[f"index_{n}"][0]) if f"index_{n}" in template else None for n in (1, 2)]
    rows = [numbers(row) for row in table.attributes["values"]]
    if variables[1] is None:
        return interpolate(axes[0], rows[0], point[variables[0]])
    column = [interpolate(axes[1], row, point[variables[1]]) for row in rows]
    return interpolate(axes[0], column, point[variables[0]])


def pins(library):
    for cell in library.find("cell"):
        for pin in cell.find("pin"):
            yield pin
        for bus in cell.find("bus"):
            for pin in bus.find("pin"):
                yield pin


# PORT GROUPS
# The unit's interfaces by port name; a port that matches none is its own group.
GROUPS = [("d2h_req", r"d2h_req_"), ("d2h_data", r"d2h_data_"), ("h2d_rsp", r"h2d_rsp_"),
          ("snp_req", r"snp_req_"), ("snp_rsp", r"snp_rsp_"), ("mesh_tx", r"mesh_tx_"),
          ("mesh_cpl", r"mesh_cpl_"), ("apb", r"apb_p"), ("scan", r"scan_(in|out)\b"),
          ("reset", r"(core|apb)_rst_n$"), ("test", r"(scan_en|test_mode)$")]


def group_of(port):
    for name, pattern in GROUPS:
        if re.match(pattern, port):
            return name
    return re.sub(r"\[\d+\]$", "", port)


# Table points of the comparison: ideal clock and data edges, as without a driving cell, and the
# constraints' output load.
POINT = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0,
         "input_net_transition": 0.0, "total_output_net_capacitance": 10.0}


# The clock port's own arcs: its latency, pulse width and period.
CLOCK_PIN_ARCS = ("max_clock_tree_path", "min_clock_tree_path", "min_pulse_width", "minimum_period")


def arcs(path):
    library = parse_liberty(path)
    if library.attributes.get("time_unit") != "1ps" or library.attributes.get("capacitive_load_unit") != ["1", "fF"]:
        fail(f"{path} is not in ps and fF")
    templates = {group.args[0]: group.attributes for group in library.find("lu_table_template")}
    for pin in pins(library):
        port = pin.args[0]
        direction = "in" if pin.attributes.get("direction") == "input" else "out"
        for timing in pin.find("timing"):
            kind = timing.attributes.get("timing_type", "")
            if kind in ("setup_rising", "hold_rising"):
                check = kind.split("_")[0]
                tables = timing.find("rise_constraint") + timing.find("fall_constraint")
            elif kind == "rising_edge":
                check = "early" if "sdf_cond" in timing.attributes else "late"
                tables = timing.find("cell_rise") + timing.find("cell_fall")
            elif kind in CLOCK_PIN_ARCS:
                continue
            else:
                fail(f"{path}: the comparison has no rule for the {kind} arc of {port}")
            if not tables:
                fail(f"{path}: the {kind} arc of {port} has no table")
            values = [table_value(table, templates, POINT) for table in tables]
            value = min(values) if check == "early" else max(values)
            yield group_of(port), direction, timing.attributes.get("related_pin", ""), check, value, port


def model_figures(path):
    figures = {}
    for group, direction, clock, check, value, port in arcs(path):
        key = (group, direction, clock, check)
        worse = min if check == "early" else max
        if key not in figures or worse(value, figures[key][0]) == value:
            figures[key] = (value, port)
    if not figures:
        fail(f"{path} has no arc at any port")
    return figures


def command_groups(args):
    ports = {}
    for group, direction, clock, check, value, port in arcs(args.liberty):
        ports.setdefault((group, direction, clock), set()).add(port)
    if not ports:
        fail(f"{args.liberty} has no arc at any port")
    with open(args.out, "w") as out:
        for (group, direction, clock), members in sorted(ports.items()):
            print(group, direction, clock, " ".join("{" + port + "}" for port in sorted(members)), file=out)


def command_compare(args):
    model = model_figures(args.liberty)
    flat = {}
    for line in open(args.flat):
        fields = line.split()
        flat[tuple(fields[:5])] = fields[5:]
    order = {"setup": 0, "hold": 1, "late": 2, "early": 3}
    lines = []
    for key in sorted(model, key=lambda key: (key[0], key[1], key[2], order[key[3]])):
        group, direction, clock, check = key
        value, port = model[key]
        row = [group, direction, check, clock, f"{value:.1f}"]
        notes = set()
        flat_port = ""
        for variation in ("ocv", "none"):
            found = flat.get((variation, *key))
            if found is None:
                fail(f"the flat figures have no {check} of {group} {direction} against {clock}")
            if found[0] == "none":
                row += ["none", ""]
                notes.add("no flat path")
                continue
            if found[1] == "clock":
                row += [found[0], f"{value - float(found[0]):+.1f}"]
            else:
                row += [found[0], ""]
                notes.add("flat is a set_max_delay bound without clock latency")
            if variation == "ocv":
                flat_port = found[2].strip("{}")
        lines.append(row + [port, flat_port, ", ".join(sorted(notes))])
    header = ["group", "dir", "check", "clock", "Liberty", "flat OCV", "diff", "flat no OCV", "diff",
              "worst port (Liberty)", "worst port (flat)", "note"]
    widths = [max(len(row[n]) for row in lines + [header]) for n in range(len(header))]
    with open(args.out, "w") as out:
        print(f"Timing model {args.liberty.split('/')[-1]} against flat timing of the same layout, in ps.", file=out)
        print("Setup and hold are the port's checks against the rising clock edge, late and early its", file=out)
        print("clock-to-output delays. Model values are read at ideal clock and data edges and a 10 fF load.", file=out)
        print("Flat values come from both netlists with the sign-off parasitics, the layout constraints", file=out)
        print("without a driving cell, every port at a delay of 0 against its clock and no uncertainty,", file=out)
        print("once with the constraints' OCV derate and once without. diff is Liberty less flat, so a", file=out)
        print("positive diff is pessimistic for setup, hold and late, and optimistic for early. A parent", file=out)
        print("design derates the model's late and early delays with its own OCV, but not its checks.", file=out)
        print(file=out)
        for row in [header] + lines:
            print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip(), file=out)


# POWER AND IR DROP
POWER = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
         "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "workload_ns", "workload_energy_nj"]
DROP = ["ir_drop_pct", "ir_drop_mv"]


def command_power(args):
    try:
        report = json.load(open(args.report))
    except (OSError, ValueError) as error:
        fail(f"cannot read the sign-off report {args.report}: {error}")
    missing = []
    checks = report.get("checks", {})
    for check in ("power", "ir"):
        if check not in checks or check in report.get("not_run", []):
            missing.append(f"the {check} check did not run")
    figures = report.get("figures", {})
    missing += [f"figure {name}" for name in POWER + DROP if not isinstance(figures.get(name), (int, float))]

    items = {item["name"]: item for check in ("power", "ir") for item in checks.get(check, {}).get("items", [])}
    workload = re.search(r"on the run (\S+), mode (\S+), corner (\S+)$", items.get("total", {}).get("text", ""))
    if not workload:
        missing.append("the workload, mode and corner of the power figure (item total)")
    rails = {name.split("/", 1)[1]: item for name, item in items.items() if name.startswith("drop/")}
    if not rails:
        missing.append("the drop of each rail (items drop/*)")
    drops = {}
    for rail, item in rails.items():
        found = re.match(r"([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (.+)$", item["text"])
        if not found:
            missing.append(f"the drop of {rail} ({item['text']})")
            continue
        drops[rail] = {"drop_pct": float(found[1]), "limit_pct": float(found[2]), "drop_mv": float(found[3]),
                       "worst_at": found[4], "status": item["status"]}
    if report.get("top") != args.design:
        missing.append(f"a report of {args.design} (it is of {report.get('top')})")
    if missing:
        fail(f"{args.report}: missing " + "; ".join(missing))

    summary = {
        "design": args.design,
        "source": args.report,
        "signoff_version": report.get("version"),
        "signoff_verdict": report.get("verdict"),
        "workload": workload[1], "mode": workload[2], "corner": workload[3],
        **{name: figures[name] for name in POWER},
        "power_status": checks["power"]["status"],
        **{name: figures[name] for name in DROP},
        "ir_status": checks["ir"]["status"],
        "rails": drops,
        "notes": checks["power"].get("notes", []) + checks["ir"].get("notes", []),
    }
    with open(args.out, "w") as out:
        json.dump(summary, out, indent=2)
        out.write("\n")


# LEF AGAINST DEF
def def_pins(path):
    pins = {}
    inside = False
    entry = []
    with open(path) as def_file:
        for line in def_file:
            if not inside:
                inside = line.startswith("PINS ")
                continue
            if line.startswith("END PINS"):
                break
            entry += line.split()
            if entry and entry[-1] == ";":
                name = entry[1]
                use = entry[entry.index("USE") + 1] if "USE" in entry else "SIGNAL"
                layers = {entry[n + 1] for n, word in enumerate(entry) if word == "LAYER"}
                pins.setdefault(name, [use, set()])[1].update(layers)
                entry = []
    if not pins:
        fail(f"{path} has no PINS section")
    return pins


def command_lef(args):
    text = open(args.lef).read()
    macro = re.search(r"^MACRO (\S+)$(.*?)^END \1$", text, re.S | re.M)
    if not macro or macro[1] != args.design:
        fail(f"{args.lef} has no MACRO {args.design}")
    lef = {}
    for pin in re.finditer(r"^  PIN (\S+)$(.*?)^  END \1$", macro[2], re.S | re.M):
        use = re.search(r"USE (\S+) ;", pin[2])
        lef[pin[1]] = [use[1] if use else "SIGNAL", set(re.findall(r"LAYER (\S+) ;", pin[2]))]
    if not re.search(r"^  OBS$", macro[2], re.M):
        fail(f"{args.lef} has no obstructions")
    faults = []
    for name, (use, layers) in def_pins(args.def_file).items():
        if name not in lef:
            faults.append(f"{name} is missing")
        elif use in ("POWER", "GROUND") and (lef[name][0] != use or not layers <= lef[name][1]):
            faults.append(f"{name} is {lef[name][0]} on {sorted(lef[name][1])}, the layout's {use} pin on {sorted(layers)}")
    supplies = [name for name, (use, layers) in lef.items() if use in ("POWER", "GROUND")]
    if not {"POWER", "GROUND"} <= {lef[name][0] for name in supplies}:
        faults.append("a power or a ground pin is missing")
    if faults:
        fail(f"{args.lef}: " + "; ".join(faults[:10]) + (f" and {len(faults) - 10} more" if len(faults) > 10 else ""))
    print(f"{args.lef}: {len(lef)} pins, supplies " + ", ".join(f"{name} on {' '.join(sorted(lef[name][1]))}" for name in supplies))


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(required=True)
command = commands.add_parser("power")
command.add_argument("report")
command.add_argument("design")
command.add_argument("out")
command.set_defaults(run=command_power)
command = commands.add_parser("lef")
command.add_argument("lef")
command.add_argument("def_file")
command.add_argument("design")
command.set_defaults(run=command_lef)
command = commands.add_parser("groups")
command.add_argument("liberty")
command.add_argument("out")
command.set_defaults(run=command_groups)
command = commands.add_parser("compare")
command.add_argument("liberty")
command.add_argument("flat")
command.add_argument("out")
command.set_defaults(run=command_compare)
args = parser.parse_args()
args.run(args)
