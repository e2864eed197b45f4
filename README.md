# Almada-TSDF

Almada-TSDF is a dual-camera point-fusion voxelizer for a fringe-projection scanner
head. It takes triangulated points from both cameras on two 64-bit valid/ready
ports. It turns each point into four weighted signed-distance updates along its
camera's optical axis and spreads them over ten memory banks in capture order.
It folds them into a truncated signed-distance volume held in one 512x48 SRAM per
bank. A 48-bit brick port pages the volume in and out, and AXI4-Lite registers
hold voxel size, origin and truncation. The block is one flat hard macro in IHP
SG13G2 at 120 MHz, delivered in two revisions. Revision A truncates the folded
distance. Revision B rounds it to nearest, by a spare-cell ECO on A's routed
database.

![Routed layout of revision A with each SRAM labelled by its bank, supply straps hidden (run 24, layout of release 1.1)](doc/layout.png)

The SRAMs stand in two columns against the west and east edges, banks 0 to 4 and
5 to 9 from the north, with their pins facing the channels. The router, queues
and register file fill the central spine under the point and brick pins on the
north edge.

## Release 1.1

Release 1.1 is commit a75d478, tagged `v1.1`. Its release run is run 26:
`make signoff` on a fresh clone of that commit with an empty HOME, all 17 steps
passed in 62 minutes ([runs/release_1.1.rst](runs/release_1.1.rst)); CI passed on
it too. The figures below come from the
layouts of that commit, which runs 24 (revision A) and 25 (revision B) recorded
with `--record`. The hand-off files
and their checksums are in [runs/manifest_1.1.tsv](runs/manifest_1.1.tsv). What
changed since 1.0, and the open items in detail, are in the release notes
([doc/release_notes.rst](doc/release_notes.rst)).

| Target | Specification | Revision A | Revision B | Source |
|---|---|---|---|---|
| Sign-off | `SIGNOFF PASS` | PASS | PASS | `signoff run` |
| Setup, slow corner, 8.333 ns | >= 0 ns | +0.782 ns | +0.219 ns | sign-off `slack` |
| Hold, fast corner | >= 0 ns | +0.033 ns | +0.030 ns | sign-off `slack` |
| Setup and hold with the delivered fill, grounded (both modes, slow and fast) | >= 0 ns | +0.771, +0.034 ns | +0.200, +0.033 ns | `make fill-timing`, `eco-b-fill-timing` |
| Scan shift at 25 MHz | >= 0 ns | setup +21.93 ns, hold +0.033 ns | setup +21.93 ns, hold +0.030 ns | sign-off `slack` |
| Whole deck (main, extra, density rules) on the delivered GDS | clean | only TM2.c, the chip's TopMetal2 (runs 24, 26) | same (runs 25, 26) | `make signoff` deck step |
| Static IR drop | 1.5% kept for the block | 0.061% | 0.061% | sign-off `ir` |
| Power, typical corner | | 91.42 mW | 91.30 mW | sign-off `power` |
| Outline | die at most 4,390,000 um2 | 2649.12 x 1655.64 um = 4,385,989 um2 | same | sign-off `goals` |
| Size | about 31,000 cells at 12 banks; corrected plan about 39,700 at 10 | 39,765 logic cells at 10 banks, 52,643 placed | 52,647 placed | synthesis, sign-off `placement` |
| ECO budget | 400 instances added or moved | | 133 (4 added, 129 moved); 142 by sign-off's count | `make eco-b`, sign-off `goals` |
| Coverage, mutants | 90%; 85% and 70% | 100% lines and branches; 29 of 30, 20 of 20 | same | sign-off |
| Hand-off files rebuilt from a fresh clone | equal to the manifest | all 24 files byte for byte, both revisions (run 26, fresh clone) | | `make manifest-compare` |

## Status

Closed: both revisions are signed off by sign-off (`SIGNOFF PASS`, release bars).
Both meet setup and hold in both modes with the fill that their GDS carries, as
bounded with that fill extracted as grounded shapes. The whole deck ran on the
delivered GDS of both, with only TM2.c failing, as listed. Chain 15's scan pins
are budgeted against `clk_reg`. A fresh-clone rebuild gives the manifest's files
byte for byte.

Open (detail in the release notes):

- Sign-off's extraction leaves fill out ([runs/fill_extraction.rst](runs/fill_extraction.rst)),
  so sign-off's own timing is that of the unfilled block. The grounded-fill bound
  of `make signoff` stands in. `signoff/pending` lists it as a tool fault for
  both revisions.
- TopMetal2 density (TM2.c) can be met only at the chip; it is listed for the
  whole-deck configurations.
- Revision B's setup is limited by the `a22oi_1` after the rounding select (the
  library's only size).
- Size: +28% on the first estimate of 31,000 cells (+0.2% on the corrected plan).
- One mutant survives; the Murphi models cover the first release's loop forms;
  the timing models cannot carry budgets counted from the registers' mean clock
  arrival.

## Building and testing

You need the installed tools that `tools/README.rst` lists (synthesis, place and
route, simulation and equivalence, with their versions), OpenROAD for extraction,
fill timing and pictures, and KLayout for the GDS merge and fill. You also need
Verilator, Python 3, the IHP SG13G2 kit under `PDK_ROOT`, and the sign-off command
`signoff`, which judges every result. Only `SIGNOFF PASS` from `signoff` counts as
signed off.

| Command | What it does |
|---|---|
| `make test` | The test command: CI's checks. `.ci/run` installs what it needs and calls it. |
| `make route`, `make gds`, `make views` | The flow in `flow/` to routing, filled GDS and hand-off views in `build/`. |
| `make eco-b`, `make eco-b-gds`, `make eco-b-views` | Revision B by a two-pass ECO on a copy of revision A's routed database, its filled GDS and views. |
| `make fill-timing`, `make density`, `make correlation`, `make model-compare` | Timing with the delivered fill as grounded shapes, layer density, the flow's extraction against sign-off's, the timing models against the flat block (each with an `eco-b-` twin). |
| `make manifest`, `make manifest-compare` | Sizes and SHA-256 of both revisions' hand-off files, and their comparison with the release's manifest. |
| `make signoff` | Both revisions from a clean checkout, both sign-off runs with the release bars, the whole deck on both GDS files, and every check of the project's own. |
| `make help` | Every target. |

Each flow stage saves its database in `build/flow` and runs again only when the
content of its inputs changes. Runs repeat exactly at a fixed `THREADS` (8 by
default).

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog RTL, one module per file (frozen since commit c00bfde) |
| `tb/`, `tests/` | Testbenches, and the faults that the project's checks must find (`tests/cases/`) |
| `model/` | Python reference model and the Murphi models |
| `constraints/` | SDC for both modes and for the hand-off views |
| `flow/`, `eco/` | Layout scripts and settings, fill, and the revision B ECO |
| `signoff/` | Sign-off configurations of both revisions, the locked limits and the pending list |
| `doc/` | Specification, interface, design review, integration notes and release notes |
| `runs/` | Run table and records |
| `tools/` | Everything that names the team's tools |
| `scripts/` | CI, sign-off sequence and the project's own checks |
