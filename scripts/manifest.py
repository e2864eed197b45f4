# Hand-off manifest

import argparse
import hashlib
import os
import subprocess
import sys

# Files of each revision's hand-off, by kind
VIEWS = ["almada_tsdf.gds", "almada_tsdf.lef", "almada_tsdf.v", "almada_tsdf.sdc", "almada_tsdf_shift.sdc",
         "almada_tsdf_slow.lib", "almada_tsdf_typ.lib", "almada_tsdf_fast.lib",
         "almada_tsdf_slow.spef", "almada_tsdf_typ.spef", "almada_tsdf_fast.spef"]

parser = argparse.ArgumentParser(description="Write the manifest of the hand-off files")
parser.add_argument("--revision", nargs=3, action="append", metavar=("NAME", "VIEWS", "DEF"), required=True,
                    help="revision name, its views folder and its routed DEF")
parser.add_argument("--output", required=True)
arguments = parser.parse_args()

# Hash each file
rows = []
for name, views, def_file in arguments.revision:
    files = [os.path.join(views, view) for view in VIEWS] + [def_file]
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
