#!/usr/bin/env python3
import argparse
import re
import sys

IDENT = r"(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"
MODULE = re.compile(r"^\s*module\s+" + IDENT)
INSTANCE = re.compile(r"^\s*" + IDENT + r"\s+" + IDENT + r"\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}

# state that reset and the init sweep must leave known, with its flop counts
# Synthesis is hierarchical and flattening keeps the names, joined by '/'.
# Names are matched with '/' read as '.', and the cell suffix that Yosys
# appends ($_SDFF_PP0_ and the like) allowed. A count outside the list means
# that synthesis merged or renamed flops, and the check stops.
STATE = {
    "entry valid": (r"u_tier_regs\.g_entry\[\d+\]\.valid_q", range(4, 13)),
    "series enable": (r"u_ingress\.g_enable_group\[\d+\]\.group_q\[\d+\]", [512]),
    "free map": (r"u_free_map\.g_group\[\d+\]\.group_q\[\d+\]", [1024]),
}

# pins cut open in the damaged copy, unless named on the command line
DAMAGE = [
    (r"u_ingress\.upd_ready", "D"),
    (r"u_free_map\.g_group\[5\]\.group_q\[3\]", "D"),
]


def plain(name):
    return name[1:] if name.startswith("\\") else name


def reference(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


def parse(path):
    modules = {}
    current = None
    with open(path) as netlist:
        for number, line in enumerate(netlist):
            found = MODULE.match(line)
            if found:
                current = modules.setdefault(plain(found.group(1)), [])
                continue
            found = INSTANCE.match(line)
            if found and current is not None and found.group(1) not in KEYWORDS:
                current.append((plain(found.group(1)), plain(found.group(2)), number))
    return modules


def leaves(modules, top):
    stack = [(top, [])]
    while stack:
        module, path = stack.pop()
        for cell, name, number in modules.get(module, []):
            if cell in modules:
                stack.append((cell, path + [name]))
            else:
                yield cell, path + [name], number


def logical(path):
    return ".".join(path).replace("/", ".")


def matches(pattern, path):
    return re.fullmatch(r"(.*\.)?" + pattern + r"(\$\S*)?", logical(path)) is not None


def output_pin(cell):
    if re.match(r"(DFFHQN|SDFH|DFFLQN|DFFASRHQN)", cell):
        return "QN"
    if re.match(r"(DFFHQ|DFFLQ|DHL|DLL)", cell):
        return "Q"
    return None


def write_probes(arguments):
    modules = parse(arguments.netlist)
    if arguments.top not in modules:
        sys.exit(f"no module {arguments.top} in {arguments.netlist}")
    found = {group: [] for group in STATE}
    for cell, path, _ in leaves(modules, arguments.top):
        for group, (pattern, _) in STATE.items():
            if matches(pattern, path):
                pin = output_pin(cell)
                if pin is None:
                    sys.exit(f"{logical(path)} is a {cell}, not a flop")
                found[group].append((path, pin))
    for group, flops in found.items():
        print(f"{group}: {len(flops)} flops")
    wrong = [group for group, flops in found.items() if len(flops) not in STATE[group][1]]
    if wrong:
        sys.exit("unexpected flop count for " + ", ".join(f"{group} ({STATE[group][0]})" for group in wrong))

    probes = [(group, path, pin) for group, flops in found.items() for path, pin in sorted(flops)]
    with open(arguments.output, "w") as output:
        output.write(f"localparam int PROBES = {len(probes)};\n")
        output.write("logic [PROBES-1:0] probe;\n")
        output.write("string probe_name [PROBES];\n")
        for index, (group, path, pin) in enumerate(probes):
            hierarchy = ".".join(reference(name) for name in ["dut"] + path)
            output.write(f"assign probe[{index}] = {hierarchy}.{pin};\n")
        output.write("initial begin\n")
        for index, (group, path, pin) in enumerate(probes):
            output.write(f'  probe_name[{index}] = "{group} {logical(path)}";\n')
        output.write("end\n")


def write_damaged(arguments):
    cuts = DAMAGE
    if arguments.cut:
        cuts = [(re.escape(name.replace("\\", "").replace("/", ".")), pin) for name, pin in arguments.cut]
    modules = parse(arguments.netlist)
    targets = {}
    for cell, path, number in leaves(modules, arguments.top):
        for pattern, pin in cuts:
            if matches(pattern, path):
                targets[number] = (logical(path), pin)
    if len(targets) != len(cuts):
        sys.exit(f"found {len(targets)} of the {len(cuts)} instances to damage")

    cutting = None
    with open(arguments.netlist) as netlist, open(arguments.output, "w") as output:
        for number, line in enumerate(netlist):
            if number in targets:
                cutting = targets[number]
            if cutting is not None:
                name, pin = cutting
                line, count = re.subn(r"\." + pin + r"\(\s*[^()]*\)", f".{pin}(damage_open_input)", line)
                if count:
                    print(f"damaged copy: {pin} of {name} left open")
                    cutting = None
            output.write(line)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", default="bookcache")
    commands = parser.add_subparsers(dest="command", required=True)
    probes = commands.add_parser("probes")
    probes.add_argument("netlist")
    probes.add_argument("output")
    probes.set_defaults(run=write_probes)
    damage = commands.add_parser("damage")
    damage.add_argument("--cut", nargs=2, action="append", metavar=("INSTANCE", "PIN"))
    damage.add_argument("netlist")
    damage.add_argument("output")
    damage.set_defaults(run=write_damaged)
    arguments = parser.parse_args()
    arguments.run(arguments)


if __name__ == "__main__":
    main()
