import re

# Settings lists in braces, one entry a line: the spare mix, rows, columns
# and the groups beside units.
def read_list(path, name):
    text = open(path).read()
    match = re.search(r"^set\s+" + name + r"\s+\{([^}]*)\}", text, re.M)
    if not match:
        raise SystemExit(f"{path}: no {name}")
    return match.group(1).split()


def planned_counts(settings_path):
    mix = read_list(settings_path, "spare_mix")
    columns = read_list(settings_path, "spare_columns")
    rows = read_list(settings_path, "spare_rows")
    extra = read_list(settings_path, "spare_extra")
    if len(mix) % 3 or len(extra) % 3:
        raise SystemExit(f"{settings_path}: spare_mix and spare_extra take three words an entry")
    per_group = {}
    for kind, master, number in zip(mix[0::3], mix[1::3], mix[2::3]):
        per_group[master] = per_group.get(master, 0) + int(number)
    return per_group, len(columns) * len(rows) + len(extra) // 3


def read_plan(path):
    plan = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise SystemExit(f"{path}:{number}: {len(fields)} fields, not {len(header)}")
            entry = dict(zip(header, fields))
            plan[entry["instance"]] = entry
    if not plan:
        raise SystemExit(f"{path}: no spare cells")
    return plan


def edited_instances(path):
    """Instances whose pins a list of metal-only edits connects or disconnects."""
    names = set()
    for line in open(path):
        words = line.split("#")[0].split()
        if words and words[0] in ("connect", "disconnect"):
            names.add(words[1])
    return names


def read_connections(path):
    """Component places and each net's pins, from a DEF."""
    components = {}
    nets = {}
    section = None
    statement = []
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] in ("COMPONENTS", "NETS"):
                section = words[0]
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
            continue
        statement.extend(words)
        if statement[-1] != ";":
            continue
        if statement[0] != "-":
            raise SystemExit(f"{path}: unparsed {section} statement {' '.join(statement[:6])}")
        if section == "COMPONENTS":
            place = None
            for index, word in enumerate(statement):
                if word in ("PLACED", "FIXED", "COVER"):
                    place = (word, statement[index + 2], statement[index + 3], statement[index + 5])
            components[statement[1]] = (statement[2], place)
        else:
            pins = []
            index = 2
            while index + 3 < len(statement) and statement[index] == "(":
                pins.append((statement[index + 1], statement[index + 2]))
                index += 4
            nets[statement[1]] = pins
        statement = []
    return components, nets


def read_directions(lef_paths, masters):
    """Signal pins and their directions of the given masters."""
    directions = {master: {} for master in masters}
    master, pin = None, None
    for path in lef_paths:
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1] if words[1] in directions else None
            elif master and len(words) >= 2 and words[0] == "PIN":
                pin = words[1]
            elif master and pin and len(words) >= 2 and words[0] == "DIRECTION":
                directions[master][pin] = words[1]
            elif master and pin and len(words) >= 2 and words[0] == "USE" and words[1] in ("POWER", "GROUND"):
                directions[master].pop(pin, None)
                pin = None
    empty = [master for master, pins in directions.items() if not pins]
    if empty:
        raise SystemExit(f"no pins found for {', '.join(empty)} in {', '.join(lef_paths)}")
    return directions


def check_spares(checker, def_path, plan_path, settings_path, lef_paths, units=1000.0, used=()):
    """Every planned spare is in the layout, unmoved and unresized, fixed, with its inputs on its tie."""
    per_group, groups = planned_counts(settings_path)
    plan = read_plan(plan_path)
    components, nets = read_connections(def_path)
    directions = read_directions(lef_paths, {entry["master"] for entry in plan.values()})

    planned_groups = {entry["group"] for entry in plan.values()}
    per_master = {}
    for entry in plan.values():
        per_master[entry["master"]] = per_master.get(entry["master"], 0) + 1
    checker.check(len(planned_groups) == groups, f"{groups} spare groups planned",
                  f"{len(planned_groups)} spare groups in the plan, the settings give {groups}")
    short = [master for master, number in per_group.items() if per_master.get(master, 0) < number * groups]
    checker.check(not short, "every group's mix is in the plan", f"the plan is short of {', '.join(short)}")

    # places
    missing, moved = [], []
    orientations = {"R0": "N", "MX": "FS", "MY": "FN", "R180": "S"}
    for name, entry in sorted(plan.items()):
        if name not in components:
            missing.append(name)
            continue
        master, place = components[name]
        expected = ("FIXED", str(round(float(entry["x_um"]) * units)), str(round(float(entry["y_um"]) * units)),
                    orientations.get(entry["orient"], entry["orient"]))
        if master != entry["master"] or place != expected:
            moved.append(f"{name} is {master} {place}, planned {entry['master']} {expected}")
    extra = sorted(name for name in components if name.startswith("spare") and name not in plan)
    checker.check(not missing, f"all {len(plan)} spare cells are there", f"spare cells missing: {missing[:5]}")
    checker.check(not extra, "no spare cell outside the plan", f"spare cells outside the plan: {extra[:5]}")
    checker.check(not moved, "no spare cell moved, resized or unfixed",
                  f"{len(moved)} spare cells moved, resized or unfixed, such as {moved[:3]}")

    # ties
    # Every input but the clock and scan pins is on the group's tie, and
    # every output but a flop's, which feeds the scan chain, is open.
    pin_net = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            pin_net[(inst, pin)] = net
    loose = []
    for name, entry in sorted(plan.items()):
        if name in used or name not in components:
            continue
        low = f"{entry['group']}_low"
        for pin, direction in directions[entry["master"]].items():
            net = pin_net.get((name, pin))
            if direction == "OUTPUT":
                if entry["master"].startswith("TIELO") and net != low:
                    loose.append(f"{name}/{pin} not on {low}")
                elif not entry["master"].startswith(("TIELO", "SDFH")) and net is not None:
                    loose.append(f"{name}/{pin} drives {net}")
            elif pin not in ("CLK", "SE", "SI") and net != low:
                loose.append(f"{name}/{pin} on {net}, not {low}")
    checker.check(not loose, "every unused spare has its inputs on its group's tie and its output open",
                  f"{len(loose)} spare pins off their tie or driving a net, such as {loose[:4]}")
    return plan
