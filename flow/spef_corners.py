# Corner copies of an extracted SPEF
#
# The kit has one extraction model, and each timing corner scales every capacitance (1.12 at the
# slow corner, 0.88 at the fast one). The flow writes the scale into the *C_UNIT line, as sign-off
# does, so that its parasitics equal sign-off's. The hand-off views are written with --plain
# instead: every capacitance is multiplied by the scale and the unit stays 1 PF, which any reader
# takes as it is. The *DATE line holds no time either way, so that a rebuild gives the same bytes.
#
#   python3 flow/spef_corners.py RAW.spef PREFIX slow=1.12 typ=1.0 fast=0.88 [--plain]
#
# writes PREFIX_slow.spef and so on.

import re
import sys

DATE_LINE = '*DATE "0"\n'


def scaled_value(text, scale):
    return f"{float(text) * scale:.6g}"


def write_corner(lines, target, scale, plain):
    in_cap = False
    seen_unit = seen_date = False
    with open(target, "w") as output:
        for line in lines:
            if line.startswith("*DATE "):
                output.write(DATE_LINE)
                seen_date = True
                continue
            if line.startswith("*C_UNIT "):
                if line.strip() != "*C_UNIT 1 PF":
                    sys.exit(f"spef_corners: expected '*C_UNIT 1 PF', found '{line.strip()}'")
                output.write("*C_UNIT 1 PF\n" if plain else f"*C_UNIT {scale:g} PF\n")
                seen_unit = True
                continue
            if plain:
                if line.startswith("*D_NET "):
                    fields = line.split()
                    if len(fields) != 3:
                        sys.exit(f"spef_corners: cannot read '{line.strip()}'")
                    line = f"*D_NET {fields[1]} {scaled_value(fields[2], scale)}\n"
                elif line.startswith("*CAP"):
                    in_cap = True
                elif line.startswith("*"):
                    in_cap = False
                elif in_cap and line.strip():
                    fields = line.split()
                    if len(fields) not in (3, 4):
                        sys.exit(f"spef_corners: cannot read the capacitance '{line.strip()}'")
                    fields[-1] = scaled_value(fields[-1], scale)
                    line = " ".join(fields) + "\n"
            output.write(line)
    if not (seen_unit and seen_date):
        sys.exit(f"spef_corners: no *C_UNIT or *DATE line in the extracted SPEF")


def main():
    arguments = [argument for argument in sys.argv[1:] if argument != "--plain"]
    plain = "--plain" in sys.argv[1:]
    raw, prefix = arguments[:2]
    corners = []
    for pair in arguments[2:]:
        match = re.fullmatch(r"(\w+)=([0-9.]+)", pair)
        if not match:
            sys.exit(f"spef_corners: cannot read the corner '{pair}'")
        corners.append((match.group(1), float(match.group(2))))
    if not corners:
        sys.exit("spef_corners: no corners given")
    with open(raw) as stream:
        lines = stream.readlines()
    for corner, scale in corners:
        write_corner(lines, f"{prefix}_{corner}.spef", scale, plain)
    print(f"spef_corners: wrote {', '.join(f'{prefix}_{corner}.spef' for corner, _ in corners)}"
          f"{' with scaled values under a unit of 1 PF' if plain else ' with each scale in *C_UNIT'}")


if __name__ == "__main__":
    main()
