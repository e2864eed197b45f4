# Frozen exception list of revision B

import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Write or check the [frozen] except list from the ECO's change list")
parser.add_argument("changes", help="change list that eco/count_changes.py writes")
parser.add_argument("config", help="revision B's sign-off configuration")
parser.add_argument("--write", action="store_true", help="rewrite the list in the configuration")
arguments = parser.parse_args()

# Read the moved cells
moved = []
with open(arguments.changes) as changes:
    for line in changes:
        fields = line.split()
        if len(fields) < 2 or fields[0] not in ("added", "moved", "rewired", "sized", "removed"):
            sys.exit(f"frozen_except: unparsed line in {arguments.changes}: {line.strip()}")
        if fields[0] in ("moved", "removed"):
            moved.append(fields[1])
moved = sorted(set(moved))

# Find the list in the configuration
text = open(arguments.config).read()
match = re.search(r"^except = \[(.*?)\]\n", text, re.M | re.S)
if not match:
    sys.exit(f"frozen_except: no except list in {arguments.config}")
listed = sorted(re.findall(r'"([^"]+)"|\'([^\']+)\'', match.group(1)))
listed = sorted(double or single for double, single in listed)

if arguments.write:
    # Names with DEF escapes go in literal strings, which keep the backslashes
    quoted = [f"'{name}'" if "\\" in name else f'"{name}"' for name in moved]
    lines = []
    line = ""
    for name in quoted:
        if line and len(line) + len(name) + 2 > 88:
            lines.append(line)
            line = ""
        line += (", " if line else "") + name
    lines.append(line)
    block = "except = [" + ",\n          ".join(lines) + "]\n"
    with open(arguments.config, "w") as config:
        config.write(text[:match.start()] + block + text[match.end():])
    print(f"frozen_except: wrote {len(moved)} moved or removed cells into {arguments.config}")
elif listed != moved:
    missing = sorted(set(moved) - set(listed))
    extra = sorted(set(listed) - set(moved))
    print(f"frozen_except: FAIL, {len(missing)} moved cells not listed {missing[:5]}, "
          f"{len(extra)} listed cells not moved {extra[:5]}; run make eco-b-except")
    sys.exit(1)
else:
    print(f"frozen_except: PASS, the {len(moved)} moved or removed cells are listed")
