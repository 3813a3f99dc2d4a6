#!/usr/bin/env python3
import argparse
import collections
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist_flops import leaves, parse

LIMIT_PERCENT = 25.0
FLAVOUR = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")

# Taps, fill and decap are physical cells of one flavour each, and would
# dilute the share, so they are left out of the count.
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")

DUMP = """read_db {database}
set block [ord::get_db_block]
set db [ord::get_db]
if {{{damage}}} {{
  set swapped 0
  foreach inst [$block getInsts] {{
    set name [[$inst getMaster] getName]
    if {{[regexp {{^(\\w+)_ASAP7_75t_R$}} $name -> base] && ![regexp {{^(TAPCELL|FILLER|DECAP)}} $name]}} {{
      set twin [$db findMaster ${{base}}_ASAP7_75t_SL]
      if {{$twin ne "NULL"}} {{
        $inst swapMaster $twin
        incr swapped
      }}
    }}
  }}
  puts "damaged copy: $swapped RVT cells swapped for SLVT in memory"
}}
set file [open {output} w]
foreach inst [$block getInsts] {{
  puts $file [[$inst getMaster] getName]
}}
close $file
"""


def masters_of_database(path, work, damage):
    script = os.path.join(work, "masters.tcl")
    listing = os.path.join(work, "masters.txt")
    with open(script, "w") as tcl:
        tcl.write(DUMP.format(database=path, output=listing, damage=int(damage)))
    log = os.path.join(work, "masters.log")
    with open(log, "w") as output:
        status = subprocess.call(["openroad", "-exit", "-no_init", "-no_splash", "-threads", "2", script],
                                 stdout=output, stderr=subprocess.STDOUT)
    if status != 0 or not os.path.exists(listing):
        cannot_run(f"openroad could not list the cells, see {log}")
    with open(log) as output:
        for line in output:
            if line.startswith("damaged copy"):
                print(line.strip())
    with open(listing) as names:
        return collections.Counter(line.strip() for line in names if line.strip())


def masters_of_netlist(path, damage):
    modules = parse(path)
    if "bookcache" not in modules:
        cannot_run(f"no module bookcache in {path}")
    counts = collections.Counter(cell for cell, _, _ in leaves(modules, "bookcache"))
    if damage:
        damaged = collections.Counter()
        for cell, count in counts.items():
            if cell.endswith("_ASAP7_75t_R") and not PHYSICAL.match(cell):
                cell = cell[:-1] + "SL"
            damaged[cell] += count
        print("damaged copy: every RVT cell renamed to SLVT")
        counts = damaged
    return counts


def cannot_run(message):
    print(f"SLVT share check cannot run: {message}", file=sys.stderr)
    sys.exit(2)


def share(counts):
    flavours = collections.Counter()
    left_out = collections.Counter()
    for cell, count in counts.items():
        found = FLAVOUR.match(cell)
        if found is None:
            left_out["macros and other cells"] += count
        elif PHYSICAL.match(cell):
            left_out["taps, fill and decap"] += count
        else:
            flavours[found.group(2)] += count
    return flavours, left_out


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--damage", action="store_true")
    parser.add_argument("design", nargs="?", default="build/bookcache/placed.odb")
    arguments = parser.parse_args()

    if not os.path.isfile(arguments.design):
        cannot_run(f"no database or netlist {arguments.design}")
    work = "build/checks/vt_share_damaged" if arguments.damage else "build/checks/vt_share"
    os.makedirs(work, exist_ok=True)
    if arguments.design.endswith(".odb"):
        counts = masters_of_database(arguments.design, work, arguments.damage)
    elif arguments.design.endswith(".v"):
        counts = masters_of_netlist(arguments.design, arguments.damage)
    else:
        cannot_run(f"{arguments.design} is neither a database nor a netlist")

    flavours, left_out = share(counts)
    total = sum(flavours.values())
    if total == 0:
        cannot_run(f"no standard cell in {arguments.design}")
    for flavour, name in (("SL", "SLVT"), ("L", "LVT"), ("R", "RVT")):
        print(f"{name:5} {flavours[flavour]:7} {100.0 * flavours[flavour] / total:6.2f}%")
    print(f"total {total:7} standard cells")
    for what, count in sorted(left_out.items()):
        print(f"not counted: {count} {what}")

    percent = 100.0 * flavours["SL"] / total
    passed = percent <= LIMIT_PERCENT
    print(f"SLVT share {percent:.2f}% against at most {LIMIT_PERCENT:.0f}%: {'PASS' if passed else 'FAIL'}")
    if arguments.damage:
        if passed:
            print("SLVT share check did not fail the damaged copy")
            sys.exit(1)
        print("SLVT share check failed the damaged copy, as it must")
        sys.exit(0)
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
