"""Markers of an ECO route that its placed input lacks.

usage: eco_markers.py RESULT BASELINE BUILD

RESULT and BASELINE are the rule check's marker lists over the same strips.
Every net of a new marker is named in BUILD/eco_again.txt, so that the next
try routes it again.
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
build = sys.argv[3]

new = {key: value for key, value in result.items() if key not in baseline}
again = set()
for (kind, layer, x0, y0), (x1, y1, names) in sorted(new.items()):
    again.update(names)
    print(f"eco check: new {kind} on {layer} at ({x0}, {y0}) to ({x1}, {y1}): {' '.join(names)}")

with open(os.path.join(build, "eco_again.txt"), "w") as out:
    out.write("\n".join(sorted(again)))
kinds = collections.Counter(f"{key[0]} {key[1]}" for key in new)
summary = ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items()))
print(f"eco check: {len(result)} markers, {len(new)} new ({summary or 'none'}), {len(again)} nets to route again")
