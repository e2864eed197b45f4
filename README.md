# Almada-TSDF

Almada-TSDF is a dual-camera point-fusion voxelizer for a fringe-projection scanner
head. It takes triangulated points from both cameras on two 64-bit valid/ready
ports. It turns each point into four weighted signed-distance updates along its
camera's optical axis and spreads them over ten memory banks in capture order.
It folds them into a truncated signed-distance volume held in one 512x48 SRAM per
bank. A 48-bit brick port pages the volume in and out, and AXI4-Lite registers
hold voxel size, origin and truncation. The block is one flat hard macro in IHP
SG13G2 at 120 MHz, delivered in two revisions. Revision A truncates the folded
distance. Revision B rounds it to nearest, as a metal-only stepping of revision A:
it rewires spare cells that A holds and changes no base layer.

![Placed cells of revision A with each SRAM labelled by its bank; wires and supply straps are not drawn (run 32, layout of release 1.2)](doc/layout.png)

The SRAMs stand in two columns against the west and east edges, banks 0 to 4 and
5 to 9 from the north, with their pins facing the channels. Each lane's logic is
the cluster beside its SRAM. The router, queues and register file fill the
central spine under the point and brick pins on the north edge.

## Release 1.2

Release 1.2 is commit ca97655 (tag `v1.2` beside it). Its release run, run 33,
is `make signoff` on a fresh clone of that commit with an empty HOME, and
passed all 20 steps ([runs/release_1.2.rst](runs/release_1.2.rst)); CI passed
on a fresh clone of it (11 of 11 checks in 292 s). The figures below come from run
32, sign-off with `--record` on the layouts of commit 72b8f58, which ca97655
rebuilds byte for byte, and the hand-off files and
checksums are in [runs/manifest_1.2.tsv](runs/manifest_1.2.tsv). The ECO record
is [runs/metal_only_b.rst](runs/metal_only_b.rst); changes and open items in
detail are in [doc/release_notes.rst](doc/release_notes.rst). Release 1.1 is
commit a75d478 (`v1.1`), release 1.0 commit 8842ed5 (`v1.0`).

| Target | Specification | Revision A | Revision B | Source |
|---|---|---|---|---|
| Sign-off | `SIGNOFF PASS` | PASS | PASS | `signoff run` |
| Setup, slow corner, 8.333 ns | >= 0 ns | +0.620 ns | +0.265 ns | sign-off `slack` |
| Hold, fast corner | >= 0 ns | +0.033 ns | +0.033 ns | sign-off `slack` |
| Setup and hold with the delivered fill, grounded | >= 0 ns | +0.619, +0.030 ns | +0.233, +0.030 ns | `make fill-timing`, `eco-b-fill-timing` |
| Metal-only ECO | no cell added, removed, resized or moved | | 0, 0, 0, 0; `[frozen] base_layers` PASS; GDS equal below Metal1 | sign-off `frozen`, `make eco-b-count`, `make base-layers` |
| ECO budget | 400 instances added or moved | | 0 | sign-off `goals` |
| Whole deck on the delivered GDS | clean | only TM2.c, the chip's TopMetal2 | same | `make signoff` deck step |
| Strict antenna deck on the delivered GDS | no marker (the project's check) | 0 markers | 0 markers | `make antenna-strict` |
| Register clock at the register file | within 0.100 ns of the core clock (the project's limit for review finding R8) | +0.047, -0.012, -0.028 ns (slow, typical, fast) | same tree | `make clock-report` |
| Static IR drop | 1.5% kept for the block | 0.067% | 0.067% | sign-off `ir` |
| Power, typical corner | | 91.86 mW | 91.72 mW | sign-off `power` |
| Outline | die at most 4,390,000 um2 | 2649.12 x 1655.64 um = 4,385,989 um2 | same | sign-off `goals` |
| Size | about 31,000 cells at 12 banks; corrected plan about 39,700 at 10 | 39,765 logic cells at 10 banks, 53,693 placed | same cells | synthesis, sign-off `placement` |
| General spares | about 1% of the logic | 420 cells in 42 kits | same | `flow/spares.tcl` |
| Hand-off files rebuilt from a fresh clone | equal to the manifest | 24 of 24 files equal (run 33) | | `make manifest-compare` |

## Status

Closed: both revisions are signed off (`SIGNOFF PASS`, run 32 with `--record`,
run 33 with `--release` from a fresh clone), and meet setup and hold in both
modes with the fill that their GDS carries. Revision B is metal-only against
revision A: sign-off's frozen check keeps `base_layers` with no exception, and
the two GDS files are equal below Metal1. Revision A carries general spares,
listed in the integration notes.

Open (detail in the release notes):

- Revision B's worst path (+0.265 ns) carries two delay cells of revision A's
  hold repair on an SRAM data pin's net, which both revisions' paths share.
- Sign-off's extraction leaves fill out ([runs/fill_extraction.rst](runs/fill_extraction.rst),
  tried again in run 29), so its timing is that of the unfilled block; the
  grounded-fill bound of `make signoff` stands in (`tool:` rows in `signoff/pending`).
- Sign-off's `base_layers` reads the databases, not the GDS (run 28), so
  `make base-layers` compares the GDS files.
- TopMetal2 density (TM2.c) can be met only at the chip.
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
| `make eco-b`, `make eco-b-gds`, `make eco-b-views` | Revision B by a metal-only ECO on a copy of revision A's final database, its filled GDS and views. |
| `make base-layers`, `make eco-b-count` | Both GDS files compared below Metal1, and the ECO's count of changed cells. |
| `make antenna-strict`, `make clock-report` | Both GDS files under the kit's antenna deck made strict, and the clock trees' insertion, skew and match at the register file. |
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
