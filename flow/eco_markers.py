"""Markers of an ECO round that its placed input lacks.

usage: eco_markers.py RESULT BASELINE ROUTED BUILD

RESULT and BASELINE are the rule check's marker lists over the same strips.
A new marker names the rerouted nets among its sources in BUILD/eco_again.txt,
and its box is added to BUILD/eco_keepout.txt. It names every source if none
was rerouted, or if a rerouted one was named by an earlier round already
(BUILD/eco_named.txt), since that net then tends to move from one held
neighbour to the next.
"""
import collections
import os
import sys


def load(path):
    markers = {}
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 7:
            sys.exit(f"eco: unparsed marker line in {path}: {line!r}")
        kind, layer, x0, y0, x1, y1, sources = fields
        names = [source[4:] for source in sources.split() if source.startswith("net:")]
        markers[(kind, layer, int(x0), int(y0))] = (int(x1), int(y1), names)
    return markers


result = load(sys.argv[1])
baseline = load(sys.argv[2])
routed = set(open(sys.argv[3]).read().split())
build = sys.argv[4]
named_path = os.path.join(build, "eco_named.txt")
named = set(open(named_path).read().split()) if os.path.exists(named_path) else set()

new = {key: value for key, value in result.items() if key not in baseline}
again = set()
boxes = []
for (kind, layer, x0, y0), (x1, y1, names) in sorted(new.items()):
    own = [name for name in names if name in routed]
    again.update(names if not own or named.intersection(own) else own)
    boxes.append(f"{layer} {x0} {y0} {x1} {y1}")

with open(os.path.join(build, "eco_again.txt"), "w") as out:
    out.write("\n".join(sorted(again)))
with open(named_path, "a") as out:
    out.writelines(name + "\n" for name in sorted(again))
with open(os.path.join(build, "eco_keepout.txt"), "a") as out:
    out.writelines(box + "\n" for box in boxes)
kinds = collections.Counter(f"{key[0]} {key[1]}" for key in new)
summary = ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items()))
print(f"eco check: {len(result)} markers, {len(new)} new ({summary or 'none'}), {len(again)} nets to route again")
