# usage: eco_new_markers.py RESULT BASELINE ROUTED BUILD_DIR
# Markers of RESULT that BASELINE lacks at the same type, layer and corner
# name their rerouted nets in eco_again.txt and their boxes in eco_keepout.txt.
import re
import sys
from collections import Counter


def load(path):
    markers = {}
    for line in open(path):
        head, _, far = line.strip().partition(' | ')
        match = re.match(r'(\{[^}]*\}|\S+) (\S+) (\S+) (\S+) ?(.*)', head)
        key = (match.group(1).strip('{}'), match.group(2), int(match.group(3)), int(match.group(4)))
        markers[key] = (match.group(5).split(), far.split())
    return markers


result, baseline = load(sys.argv[1]), load(sys.argv[2])
routed = set(open(sys.argv[3]).read().split())
new = {key: value for key, value in result.items() if key not in baseline}
again, boxes = set(), []
for (kind, layer, x0, y0), (sources, far) in new.items():
    names = [source[4:] for source in sources if source.startswith('net:')]
    again.update(name for name in names if name in routed)
    if far:
        boxes.append(f"{layer} {x0} {y0} {far[0]} {far[1]}")
print(f"markers {len(result)}, in the baseline {len(baseline)}, new {len(new)}:",
      dict(Counter((key[0], key[1]) for key in new)), f"nets again {len(again)}")
open(sys.argv[4] + '/eco_again.txt', 'w').write('\n'.join(sorted(again)))
open(sys.argv[4] + '/eco_keepout.txt', 'w').write('\n'.join(boxes))
