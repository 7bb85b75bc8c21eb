#!/usr/bin/env python3
"""Power-virus activity of the sign-off workload run, as backward SAIF.

The sign-off activity table writes every hierarchy divider, and every slash
inside a flat instance name, as a dot, so the netlist gives back the names.
"""
import argparse
import re
import sys

TABLE_LINE = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
SAIF_TOKEN = re.compile(r'\(|\)|"[^"]*"|(?:\\.|[^\s()\\])+')


def fail(message):
    sys.exit(f"handoff activity: FAIL, {message}")


def escape(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_table(path):
    activity = {}
    with open(path) as table:
        for line in table:
            if not line.startswith('set "::so::activity('):
                continue
            match = TABLE_LINE.match(line.rstrip("\n"))
            if not match:
                fail(f"unparsed line in {path}: {line.strip()}")
            name = unescape(match.group(1))
            activity[name] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        fail(f"{path} holds no activity")
    return activity


def read_window(path):
    figures = {}
    scope = None
    with open(path) as log:
        for line in log:
            words = line.split()
            if len(words) == 3 and words[0] == "FIGURE":
                figures[words[1]] = float(words[2])
            elif len(words) == 3 and words[:2] == ["SIGNOFF", "place"] and scope is None:
                scope = words[2].rsplit(".", 1)[0]
    for name in ("virus_start_ns", "virus_end_ns"):
        if name not in figures:
            fail(f"{path} prints no FIGURE {name}")
    if scope is None:
        fail(f"{path} names no sampled instance")
    start, end = figures["virus_start_ns"], figures["virus_end_ns"]
    if end <= start:
        fail(f"window {start} to {end} ns is empty")
    return start, end, scope


def read_netlist(path):
    """The design's name, its port bits and its leaf instances, by the table's key."""
    with open(path) as netlist:
        text = netlist.read()
    body = re.search(r"^module\s+(\S+)\s*\(.*?\);(.*)^endmodule", text, re.S | re.M)
    if not body:
        fail(f"{path} holds no module")
    ports = set()
    instances = {}
    for statement in body.group(2).split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] in ("wire", "assign", "supply0", "supply1"):
            continue
        if words[0] in ("input", "output", "inout"):
            bits = re.match(r"\[(\d+):(\d+)\]", words[1]) if len(words) > 2 else None
            if bits:
                high, low = sorted((int(bits.group(1)), int(bits.group(2))), reverse=True)
                ports.update(f"{words[-1]}[{index}]" for index in range(low, high + 1))
            else:
                ports.add(words[-1])
            continue
        instance = words[1].lstrip("\\")
        key = instance.replace("/", ".")
        if instances.setdefault(key, instance) != instance:
            fail(f"instances {instance} and {instances[key]} share the key {key}")
    return body.group(1), ports, instances


def locate(key, ports, instances):
    """(instance, pin) of a table key, with '' as the instance of a top port."""
    if key in ports:
        return "", key
    instance, _, pin = key.rpartition(".")
    if instance in instances:
        return instances[instance], pin
    return None


def write(args):
    activity = read_table(args.activity)
    start, end, scope = read_window(args.run_log)
    design, ports, netlist_instances = read_netlist(args.netlist)
    duration = round((end - start) * 1000)

    instances = {}
    for key, (rate, high) in activity.items():
        place = locate(key, ports, netlist_instances)
        if place is None:
            fail(f"{key} of the table is neither a port nor a pin of an instance in {args.netlist}")
        instance, pin = place
        toggles = round(rate * duration * 1e-12)
        high_ps = min(duration, max(0, round(high * duration)))
        instances.setdefault(instance, []).append((pin, duration - high_ps, high_ps, toggles))

    scopes = scope.split(".")
    with open(args.saif, "w") as saif:
        saif.write('(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n')
        saif.write(f'(DESIGN "{design}")\n(PROGRAM_NAME "handoff_activity.py")\n')
        saif.write(f"(DIVIDER / )\n(TIMESCALE 1 ps)\n(DURATION {duration})\n")
        for depth, name in enumerate(scopes):
            saif.write(f"{'  ' * depth}(INSTANCE {escape(name)}\n")
        indent = "  " * len(scopes)
        for instance in sorted(instances):
            inner = indent
            if instance:
                saif.write(f"{indent}(INSTANCE {escape(instance)}\n")
                inner = indent + "  "
            saif.write(f"{inner}(PORT\n")
            for pin, low_ps, high_ps, toggles in sorted(instances[instance]):
                saif.write(f"{inner}  ({escape(pin)} (T0 {low_ps}) (T1 {high_ps}) (TC {toggles}))\n")
            saif.write(f"{inner})\n")
            if instance:
                saif.write(f"{indent})\n")
        for depth in reversed(range(len(scopes))):
            saif.write(f"{'  ' * depth})\n")
        saif.write(")\n")
    pins = sum(len(entries) for entries in instances.values())
    print(f"handoff activity: {args.saif}: {pins} pins of {len(instances) - ('' in instances)} instances "
          f"and {len(instances.get('', []))} ports, window {start} to {end} ns, scope {scope}")


def parse_saif(path):
    with open(path) as saif:
        tokens = SAIF_TOKEN.findall(saif.read())
    position = 0

    def node():
        nonlocal position
        if tokens[position] != "(":
            fail(f"{path}: '(' expected at token {position}, found {tokens[position]}")
        position += 1
        items = []
        while position < len(tokens) and tokens[position] != ")":
            if tokens[position] == "(":
                items.append(node())
            else:
                items.append(tokens[position])
                position += 1
        if position == len(tokens):
            fail(f"{path}: unbalanced parentheses")
        position += 1
        return items

    tree = node()
    if position != len(tokens) or tree[:1] != ["SAIFILE"]:
        fail(f"{path} is not one SAIFILE")
    return tree


def check(args):
    activity = read_table(args.activity)
    start, end, scope = read_window(args.run_log)
    tree = parse_saif(args.saif)
    header = {item[0]: item[1:] for item in tree[1:] if isinstance(item, list) and item[0] != "INSTANCE"}
    duration = int(header["DURATION"][0])
    if header.get("TIMESCALE") != ["1", "ps"]:
        fail(f"timescale {header.get('TIMESCALE')} is not 1 ps")
    if duration != round((end - start) * 1000):
        fail(f"duration {duration} ps is not the window {start} to {end} ns")

    found = {}

    def visit(item, path):
        for child in item:
            if not isinstance(child, list):
                continue
            if child[0] == "INSTANCE":
                visit(child[2:], path + [unescape(child[1])])
            elif child[0] == "PORT":
                for entry in child[1:]:
                    states = {state[0]: int(state[1]) for state in entry[1:]}
                    found[tuple(path + [unescape(entry[0])])] = states

    visit([item for item in tree[1:] if isinstance(item, list) and item[0] == "INSTANCE"], [])
    scopes = scope.split(".")
    pins = {}
    for path, states in found.items():
        if list(path[:len(scopes)]) != scopes or len(path) not in (len(scopes) + 1, len(scopes) + 2):
            fail(f"{'/'.join(path)} lies outside the scope {scope}")
        key = ".".join(part.replace("/", ".") for part in path[len(scopes):])
        pins[key] = states

    faults = []
    for key, (rate, high) in activity.items():
        states = pins.pop(key, None)
        if states is None:
            faults.append(f"{key} has no entry")
            continue
        if states["T0"] + states["T1"] != duration:
            faults.append(f"{key}: T0 and T1 do not add up to the duration")
        expected = rate * duration * 1e-12
        if abs(states["TC"] - expected) > 0.5 + 1e-5 * expected:
            faults.append(f"{key}: TC {states['TC']} against {expected:.1f} toggles")
        if abs(states["T1"] / duration - high) > 1e-5:
            faults.append(f"{key}: T1 {states['T1']} ps against {high:.6f} of the window")
    faults += [f"{key} is not in the table" for key in sorted(pins)]
    for fault in faults[:10]:
        print(f"  {fault}")
    if faults:
        fail(f"{args.saif}: {len(faults)} entries differ from {args.activity}")
    print(f"handoff activity: {args.saif} matches {args.activity}: {len(activity)} entries, "
          f"window {start} to {end} ns")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("action", choices=("write", "check"))
    parser.add_argument("--activity", required=True, help="sign-off activity table (activity.tcl)")
    parser.add_argument("--run-log", required=True, help="log of the workload run, with its window figures")
    parser.add_argument("--netlist", help="the level's netlist, for write")
    parser.add_argument("--saif", required=True)
    args = parser.parse_args()
    if args.action == "write":
        if not args.netlist:
            parser.error("write needs --netlist")
        write(args)
    else:
        check(args)


if __name__ == "__main__":
    main()
