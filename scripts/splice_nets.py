"""Write a DEF whose NETS entries for the named nets come from a second DEF, with every other
line of the first DEF kept as it is. Each named net must have the same pins in both.

splice_nets.py EDITED.def ROUTED.def NETS.txt OUT.def
"""
import re
import sys

if len(sys.argv) != 5:
    sys.exit(__doc__)
edited_path, routed_path, names_path, out_path = sys.argv[1:]
names = open(names_path).read().split()


def nets_section(text, path):
    match = re.search(r"^NETS (\d+) ;\n(.*?)^END NETS\n", text, re.M | re.S)
    if not match:
        sys.exit(f"no NETS section in {path}")
    return match


def entries(section):
    found = {}
    for match in re.finditer(r"^    - (\S+) .*?;\n(?=    - |\Z)", section, re.M | re.S):
        found[match.group(1)] = match
    return found


def pins(entry):
    head = entry.split("+ ROUTED")[0]
    return sorted(re.findall(r"\( (\S+) (\S+) \)", head))


edited = open(edited_path).read()
routed = open(routed_path).read()
edited_nets = nets_section(edited, edited_path)
routed_nets = nets_section(routed, routed_path)
edited_entries = entries(edited_nets.group(2))
routed_entries = entries(routed_nets.group(2))

section = edited_nets.group(2)
for name in sorted(names, key=lambda name: -edited_entries[name].start() if name in edited_entries else 0):
    if name not in edited_entries or name not in routed_entries:
        sys.exit(f"net {name} is not in both DEFs")
    old, new = edited_entries[name].group(0), routed_entries[name].group(0)
    if "+ ROUTED" in old:
        sys.exit(f"net {name} is still routed in {edited_path}")
    if "+ ROUTED" not in new:
        sys.exit(f"net {name} is not routed in {routed_path}")
    if pins(old) != pins(new):
        sys.exit(f"net {name} has other pins in {routed_path}")
    start = edited_entries[name].start()
    section = section[:start] + new + section[start + len(old):]
    print(f"spliced {name}: {new.count('NEW') + 1} wires and vias")

start, end = edited_nets.span(2)
open(out_path, "w").write(edited[:start] + section + edited[end:])
