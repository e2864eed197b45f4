# Hand-off manifest

import argparse
import hashlib
import os
import subprocess
import sys

# Files of each revision's hand-off, by kind
VIEWS = ["{cell}.gds", "{cell}.lef", "{cell}.v", "{cell}.sdc", "{cell}_shift.sdc",
         "{cell}_slow.lib", "{cell}_typ.lib", "{cell}_fast.lib",
         "{cell}_slow.spef", "{cell}_typ.spef", "{cell}_fast.spef"]

parser = argparse.ArgumentParser(description="Write the manifest of the hand-off files")
parser.add_argument("--revision", nargs=3, action="append", metavar=("NAME", "VIEWS", "DEF"), required=True,
                    help="revision name, its views folder and its routed DEF")
parser.add_argument("--cell", default="almada_tsdf", help="cell name of the views")
parser.add_argument("--output", required=True)
parser.add_argument("--compare", metavar="MANIFEST",
                    help="committed manifest of a release, which every file must equal in size and SHA-256")
arguments = parser.parse_args()

# Hash each file
rows = []
for name, views, def_file in arguments.revision:
    files = [os.path.join(views, view.format(cell=arguments.cell)) for view in VIEWS] + [def_file]
    for path in files:
        if not os.path.isfile(path):
            sys.exit(f"manifest: {path} is missing")
        digest = hashlib.sha256()
        with open(path, "rb") as source:
            for chunk in iter(lambda: source.read(1 << 20), b""):
                digest.update(chunk)
        rows.append((name, os.path.basename(path), os.path.getsize(path), digest.hexdigest()))
        print(f"manifest: revision {name} {os.path.basename(path)} {os.path.getsize(path)} bytes")

commit = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True).stdout.strip() or "unknown"
with open(arguments.output, "w") as output:
    output.write(f"# Hand-off files, written by make manifest (scripts/manifest.py) from commit {commit}\n")
    output.write("revision\tfile\tbytes\tsha256\n")
    for row in rows:
        output.write("\t".join(str(field) for field in row) + "\n")
print(f"manifest: {len(rows)} files in {arguments.output}")

# Compare with the committed manifest of the release that was rebuilt
if arguments.compare:
    try:
        with open(arguments.compare) as source:
            lines = [line.rstrip("\n") for line in source if not line.startswith("#")]
    except OSError as error:
        sys.exit(f"manifest: cannot read {arguments.compare}: {error}")
    if not lines or lines[0] != "revision\tfile\tbytes\tsha256":
        sys.exit(f"manifest: {arguments.compare} has no header line")
    committed = {}
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != 4:
            sys.exit(f"manifest: cannot read '{line}' in {arguments.compare}")
        committed[fields[0], fields[1]] = (int(fields[2]), fields[3])
    built = {(name, file): (size, digest) for name, file, size, digest in rows}
    differences = 0
    for key in sorted(set(committed) | set(built)):
        if key not in built:
            print(f"manifest: revision {key[0]} {key[1]} is in {arguments.compare} but was not built")
        elif key not in committed:
            print(f"manifest: revision {key[0]} {key[1]} was built but is not in {arguments.compare}")
        elif built[key] != committed[key]:
            print(f"manifest: revision {key[0]} {key[1]} differs: {built[key][0]} bytes {built[key][1][:16]}, "
                  f"committed {committed[key][0]} bytes {committed[key][1][:16]}")
        else:
            continue
        differences += 1
    if differences:
        sys.exit(f"manifest: FAIL {differences} of {len(committed)} files differ from {arguments.compare}")
    print(f"manifest: PASS all {len(built)} files equal {arguments.compare} byte for byte")
