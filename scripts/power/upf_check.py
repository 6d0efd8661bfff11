import argparse
import re
import sys
from collections import Counter

import odb

KNOWN_COMMANDS = {
    "upf_version", "set_design_top", "set_scope", "create_supply_port", "create_supply_net",
    "connect_supply_net", "create_supply_set", "create_power_domain", "set_isolation", "add_port_state",
    "create_pst", "add_pst_state",
}
REPEATABLE = {"-function", "-state"}
FLAGS = {"-include_scope"}

misses = []


def report(ok, what, details=()):
    print(("ok   " if ok else "MISS ") + what)
    for line in list(details)[:12]:
        print("     " + line)
    if not ok:
        misses.append(what)


def fail(message):
    print("MISS " + message)
    print("UPF CHECK FAIL: the check could not run")
    sys.exit(1)


# UPF READER
# A Tcl subset: words, braces, double quotes, comments and backslash continuation. Nothing is
# substituted, so a $ or [ in the file is an error.
def tokenize(text, path):
    commands = []
    words = []
    line_number = 1
    start_line = 1
    position = 0
    while position < len(text):
        char = text[position]
        if char == "\\" and text[position + 1:position + 2] == "\n":
            position += 2
            line_number += 1
        elif char == "\n" or char == ";":
            if words:
                commands.append((start_line, words))
                words = []
            if char == "\n":
                line_number += 1
            position += 1
        elif char in " \t\r":
            position += 1
        elif char == "#" and not words:
            while position < len(text) and text[position] != "\n":
                position += 1
        elif char == "{":
            depth = 0
            end = position
            while end < len(text):
                if text[end] == "{":
                    depth += 1
                elif text[end] == "}":
                    depth -= 1
                    if depth == 0:
                        break
                end += 1
            if end >= len(text):
                fail(f"{path}:{line_number}: unbalanced brace")
            if not words:
                start_line = line_number
            words.append(text[position + 1:end])
            line_number += text.count("\n", position, end)
            position = end + 1
        elif char == '"':
            end = text.find('"', position + 1)
            if end < 0:
                fail(f"{path}:{line_number}: unbalanced quote")
            if not words:
                start_line = line_number
            words.append(text[position + 1:end])
            line_number += text.count("\n", position, end)
            position = end + 1
        elif char in "$[":
            fail(f"{path}:{line_number}: substitution ({char}) is not supported in the power intent")
        else:
            end = position
            while end < len(text) and text[end] not in " \t\r\n;":
                end += 1
            if not words:
                start_line = line_number
            words.append(text[position:end])
            position = end
    if words:
        commands.append((start_line, words))
    return commands


def parse_options(line, words, path):
    positional = []
    options = {}
    index = 1
    while index < len(words):
        word = words[index]
        if word.startswith("-") and not re.match(r"^-?[0-9.]+$", word):
            if word in FLAGS:
                options[word] = True
                index += 1
                continue
            if index + 1 >= len(words):
                fail(f"{path}:{line}: {words[0]} {word} has no value")
            value = words[index + 1]
            if word in REPEATABLE:
                options.setdefault(word, []).append(value)
            elif word in options:
                fail(f"{path}:{line}: {words[0]} gives {word} twice")
            else:
                options[word] = value
            index += 2
        else:
            positional.append(word)
            index += 1
    return positional, options


def read_upf(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    intent = {"ports": {}, "nets": set(), "connections": {}, "sets": {}, "domains": {}, "isolation": {},
              "port_states": {}, "pst": {}, "pst_states": {}, "version": None, "top": None}
    for line, words in tokenize(text, path):
        command = words[0]
        if command not in KNOWN_COMMANDS:
            fail(f"{path}:{line}: unknown or unsupported command {command}")
        positional, options = parse_options(line, words, path)
        if command == "upf_version":
            intent["version"] = positional[0] if positional else None
        elif command == "set_design_top":
            intent["top"] = positional[0] if positional else None
        elif command == "create_supply_port":
            intent["ports"][positional[0]] = options.get("-direction", "in")
        elif command == "create_supply_net":
            intent["nets"].add(positional[0])
        elif command == "connect_supply_net":
            intent["connections"][positional[0]] = options.get("-ports", "").split()
        elif command == "create_supply_set":
            functions = {}
            for item in options.get("-function", []):
                parts = item.split()
                if len(parts) != 2:
                    fail(f"{path}:{line}: supply set function '{item}' is not 'function net'")
                functions[parts[0]] = parts[1]
            intent["sets"][positional[0]] = functions
        elif command == "create_power_domain":
            supply = options.get("-supply", "").split()
            intent["domains"][positional[0]] = {
                "elements": options.get("-elements", "").split(),
                "include_scope": options.get("-include_scope", False),
                "primary": supply[1] if len(supply) == 2 and supply[0] == "primary" else None,
            }
        elif command == "set_isolation":
            intent["isolation"][positional[0]] = options
        elif command == "add_port_state":
            states = {}
            for item in options.get("-state", []):
                parts = item.split()
                if len(parts) != 2:
                    fail(f"{path}:{line}: port state '{item}' is not 'name value'")
                states[parts[0]] = parts[1]
            intent["port_states"][positional[0]] = states
        elif command == "create_pst":
            intent["pst"][positional[0]] = options.get("-supplies", "").split()
        elif command == "add_pst_state":
            intent["pst_states"][positional[0]] = (options.get("-pst"), options.get("-state", [""])[0].split())
    return intent


# RTL FACTS
def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def instance_block(text, instance):
    match = re.search(r"\b(\w+)\s+" + re.escape(instance) + r"\s*\((.*?)\);", text, re.S)
    if not match:
        return None, {}
    connections = dict(re.findall(r"\.(\w+)\s*\(([^()]*)\)", match.group(2)))
    return match.group(1), {port: value.strip() for port, value in connections.items()}


def module_ports(text, module):
    match = re.search(r"\bmodule\s+" + module + r"\b(.*?)\);", text, re.S)
    if not match:
        return {}
    ports = {}
    for direction, name in re.findall(r"\b(input|output)\s+(?:logic\s+)?(?:\[[^\]]*\]\s*)?(\w+)", match.group(1)):
        ports[name] = direction
    return ports


def read_rtl(rtl_dir, top):
    sources = {}
    for module in (top, "eq_clamp", "eq_core"):
        path = f"{rtl_dir}/{module}.sv"
        try:
            sources[module] = strip_comments(open(path).read())
        except OSError as error:
            fail(f"cannot read {path}: {error}")
    return sources


def clamp_facts(sources, top):
    """The clamp instance, its enable net, the sense that isolates and the clamped value."""
    match = re.search(r"\beq_clamp\s+(\w+)\s*\(", sources[top])
    if not match:
        fail(f"{top}.sv instantiates no eq_clamp")
    instance = match.group(1)
    _, connections = instance_block(sources[top], instance)
    enable = connections.get("pass", "")
    enable_match = re.fullmatch(r"(~?)\s*(\w+)", enable)
    if not enable_match:
        fail(f"cannot read the clamp enable '.pass ({enable})' of {instance}")
    sense = "high" if enable_match.group(1) == "~" else "low"

    body = sources["eq_clamp"]
    clamp_values = set()
    for output, expression in re.findall(r"\bassign\s+(\w+)\s*=\s*([^;]+);", body):
        if re.fullmatch(r"\w+_in\s*&\s*(\{\s*\d+\s*\{\s*pass\s*\}\s*\}|pass)", expression.strip()):
            clamp_values.add("0")
        elif re.fullmatch(r"\w+_in\s*\|\s*(\{\s*\d+\s*\{\s*~pass\s*\}\s*\}|~pass)", expression.strip()):
            clamp_values.add("1")
        else:
            fail(f"eq_clamp.sv: cannot read the clamp of {output} ({expression.strip()})")
    if len(clamp_values) != 1:
        fail(f"eq_clamp.sv clamps to {sorted(clamp_values)}, not one value")
    return instance, connections, enable_match.group(2), sense, clamp_values.pop()


# DATABASE FACTS
def supply(inst):
    nets = set()
    for iterm in inst.getITerms():
        if iterm.getSigType() == "POWER":
            net = iterm.getNet()
            nets.add(net.getName() if net is not None else "unconnected")
    if not nets:
        return "none"
    return nets.pop() if len(nets) == 1 else "mixed"


def tally(cells):
    return ", ".join(f"{count} {net}" for net, count in Counter(supply(inst) for inst in cells).most_common())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--upf", required=True)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--group", default="VDD_EQ")
    parser.add_argument("--allow-unconnected", action="store_true",
                        help="a database from before the final report, whose repair cells have no supply yet")
    args = parser.parse_args()

    intent = read_upf(args.upf)
    top = intent["top"]
    if top is None:
        fail("the power intent has no set_design_top")
    print(f"power intent {args.upf} (UPF {intent['version']}, top {top}), database {args.odb}")

    # SUPPLY NETWORK
    for name in ("VDD", "VDD_EQ", "VSS"):
        report(name in intent["ports"] and name in intent["nets"] and name in intent["connections"].get(name, []),
               f"supply port and net {name} declared and connected")

    def set_power(set_name):
        return intent["sets"].get(set_name, {}).get("power")

    def set_ground(set_name):
        return intent["sets"].get(set_name, {}).get("ground")

    # DOMAINS
    scope_domains = [name for name, domain in intent["domains"].items() if domain["include_scope"]]
    element_domains = [name for name, domain in intent["domains"].items() if domain["elements"]]
    report(len(scope_domains) == 1, f"one domain holds the top scope ({', '.join(scope_domains) or 'none'})")
    report(len(element_domains) == 1, f"one switched domain with elements ({', '.join(element_domains) or 'none'})")
    if len(scope_domains) != 1 or len(element_domains) != 1:
        fail("the domains cannot be matched with the database")
    top_domain = intent["domains"][scope_domains[0]]
    eq_name = element_domains[0]
    eq_domain = intent["domains"][eq_name]
    always_on = set_power(top_domain["primary"])
    switched = set_power(eq_domain["primary"])
    report(always_on == "VDD" and set_ground(top_domain["primary"]) == "VSS",
           f"{scope_domains[0]} primary supply is VDD/VSS (power {always_on})")
    report(switched == "VDD_EQ" and set_ground(eq_domain["primary"]) == "VSS",
           f"{eq_name} primary supply is VDD_EQ/VSS (power {switched})")

    # RTL
    sources = read_rtl(args.rtl, top)
    element_modules = {}
    for element in eq_domain["elements"]:
        module, _ = instance_block(sources[top], element)
        element_modules[element] = module
    report(eq_domain["elements"] == ["u_eq_core"] and element_modules.get("u_eq_core") == "eq_core",
           f"{eq_name} elements {eq_domain['elements']} are the RTL instance u_eq_core of eq_core",
           [f"{element}: module {module}" for element, module in element_modules.items()])

    clamp_instance, clamp_connections, enable_net, rtl_sense, rtl_clamp = clamp_facts(sources, top)
    print(f"     RTL clamps: {clamp_instance}, enable {enable_net}, isolating when {rtl_sense}, clamp {rtl_clamp}")
    _, core_connections = instance_block(sources[top], "u_eq_core")
    core_outputs = [port for port, direction in module_ports(sources["eq_core"], "eq_core").items()
                    if direction == "output"]
    clamp_inputs = {value for port, value in clamp_connections.items() if port != "pass"}
    unclamped = [f"{port} ({core_connections.get(port, 'open')})" for port in core_outputs
                 if core_connections.get(port) not in clamp_inputs]
    report(bool(core_outputs) and not unclamped,
           f"all {len(core_outputs)} outputs of u_eq_core end at {clamp_instance} in the RTL", unclamped)
    ctrl_module, ctrl_connections = instance_block(sources[top], "u_ctrl_regs")
    report(ctrl_module == "ctrl_regs" and ctrl_connections.get(enable_net) == enable_net,
           f"the clamp enable {enable_net} is driven by u_ctrl_regs")

    # ISOLATION
    strategies = {name: options for name, options in intent["isolation"].items()
                  if options.get("-domain") == eq_name}
    report(len(strategies) == 1, f"one isolation strategy on {eq_name} ({', '.join(strategies) or 'none'})")
    for name, options in strategies.items():
        checks = [
            ("-applies_to", "outputs"),
            ("-clamp_value", rtl_clamp),
            ("-isolation_signal", enable_net),
            ("-isolation_sense", rtl_sense),
            ("-location", "parent"),
        ]
        for option, expected in checks:
            value = options.get(option)
            report(value == expected, f"{name} {option} {value} (expected {expected})")
        iso_set = options.get("-isolation_supply")
        report(set_power(iso_set) == always_on, f"{name} isolation supply {iso_set} is on {always_on}")

    # POWER STATES
    states = {}
    for state, (pst, values) in intent["pst_states"].items():
        supplies = intent["pst"].get(pst)
        if supplies is None or len(supplies) != len(values):
            report(False, f"power state {state} does not fit its table {pst}")
            continue
        for net, value in zip(supplies, values):
            if value not in intent["port_states"].get(net, {}):
                report(False, f"power state {state} gives {net} the undeclared state {value}")
        states[state] = dict(zip(supplies, values))

    def is_off(net, value):
        return intent["port_states"].get(net, {}).get(value) == "off"

    on_states = [s for s, v in states.items() if not is_off("VDD", v.get("VDD")) and not is_off("VDD_EQ", v.get("VDD_EQ"))]
    off_states = [s for s, v in states.items() if not is_off("VDD", v.get("VDD")) and is_off("VDD_EQ", v.get("VDD_EQ"))]
    dead_aon = [s for s, v in states.items() if is_off("VDD", v.get("VDD"))]
    report(on_states and off_states and not dead_aon,
           f"power states: VDD_EQ on in {on_states}, off in {off_states}, VDD never off")

    # DATABASE
    db = odb.dbDatabase.create()
    try:
        odb.read_db(db, args.odb)
        block = db.getChip().getBlock()
    except Exception as error:
        fail(f"cannot read {args.odb}: {error}")
    for name, sig_type in (("VDD", "POWER"), ("VDD_EQ", "POWER"), ("VSS", "GROUND")):
        net = block.findNet(name)
        report(net is not None and net.getSigType() == sig_type and net.isSpecial() and len(net.getBTerms()) > 0,
               f"database supply net {name} ({sig_type}, special, with a block pin)")

    insts = list(block.getInsts())
    dbu = block.getDbUnitsPerMicron()
    unconnected = Counter()

    def judge(cells, expected, what):
        wrong = []
        for inst in cells:
            net = supply(inst)
            if net == "unconnected" and args.allow_unconnected:
                unconnected[what] += 1
            elif net != expected:
                wrong.append(f"{inst.getName()} ({inst.getMaster().getName()}) on {net}")
        report(bool(cells) and not wrong, f"{len(cells)} {what} on {expected} ({tally(cells)})", wrong)

    for element in eq_domain["elements"]:
        judge([inst for inst in insts if inst.getName().startswith(element + "/")], switched, f"cells of {element}")

    group = block.findGroup(args.group)
    if group is None:
        report(False, f"database group {args.group}")
        members = []
    else:
        members = list(group.getInsts())
        judge(members, switched, f"cells of group {args.group}")
        outside = [inst.getName() for inst in members
                   if not any(inst.getName().startswith(element + "/") for element in eq_domain["elements"])]
        print(f"     {len(outside)} group members are implementation cells outside {eq_domain['elements']}: "
              + " ".join(outside[:8]))
    judge([inst for inst in insts if inst.getName().startswith(clamp_instance + "/")], always_on,
          f"clamp cells of {clamp_instance}")

    # Cells inside the fence (fill, taps, diodes) join VDD_EQ by location.
    region = block.findRegion(args.group)
    fence = region.getBoundaries()[0] if region is not None and region.getBoundaries() else None
    member_names = {inst.getName() for inst in members}

    def in_domain(inst):
        if inst.getName() in member_names:
            return True
        if any(inst.getName().startswith(element + "/") for element in eq_domain["elements"]):
            return True
        return inside_fence(inst)

    def inside_fence(inst):
        box = inst.getBBox()
        return (fence is not None and box.xMin() >= fence.xMin() and box.xMax() <= fence.xMax()
                and box.yMin() >= fence.yMin() and box.yMax() <= fence.yMax())

    for element in eq_domain["elements"]:
        cells = [inst for inst in insts if inst.getName().startswith(element + "/")]
        outside = [f"{inst.getName()} ({inst.getMaster().getName()}) at ({inst.getBBox().xMin() / dbu:.2f}, "
                   f"{inst.getBBox().yMin() / dbu:.2f}) um" for inst in cells if not inside_fence(inst)]
        report(not outside, f"{len(cells) - len(outside)} of {len(cells)} cells of {element} inside the "
               f"{args.group} region", outside)

    strays = [f"{inst.getName()} ({inst.getMaster().getName()})" for inst in insts
              if supply(inst) == switched and not in_domain(inst)]
    report(not strays, f"no cell outside {eq_name} is on {switched}", strays)

    for what, count in unconnected.items():
        print(f"note: {count} {what} have unconnected supply pins; allowed on a database from before the final "
              "report, where the flow connects them")

    if misses:
        print(f"UPF CHECK FAIL: {len(misses)} misses")
        sys.exit(1)
    print("UPF CHECK PASS")


main()
