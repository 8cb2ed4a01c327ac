# Damaged layout for the metal-only check: one logic cell moved by a site

import re
import sys

SITE_WIDTH = 480

source, target = sys.argv[1], sys.argv[2]
moved = None
inside = False
with open(source) as handle, open(target, "w") as output:
    for line in handle:
        if line.startswith("COMPONENTS "):
            inside = True
        elif line.startswith("END COMPONENTS"):
            inside = False
        elif inside and moved is None:
            match = re.match(r"(\s*- (\S+) (sg13g2_\S+) \+ PLACED \( )(-?\d+) (-?\d+)( \) .*)", line, re.S)
            if match and not re.match(r"sg13g2_(fill|decap|tie|antenna)", match.group(3)):
                x = int(match.group(4)) + SITE_WIDTH
                line = f"{match.group(1)}{x} {match.group(5)}{match.group(6)}"
                moved = f"{match.group(2)} ({match.group(3)})"
        output.write(line)
if moved is None:
    print("damage: no placed logic cell found")
    sys.exit(1)
print(f"damage: moved {moved} by one site")
