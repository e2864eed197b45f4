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

Release 1.3 adds a low-power derivative, `almada_tsdf_lp`, beside this design. It
holds each bank's memory in two 256x48 SRAMs, of which only the addressed one is
enabled, and draws 70.35 mW where release 1.2's design draws 91.86 mW, with the
same ports, clocks, registers and behaviour cycle for cycle. A chip takes one
design or the other; their views differ in cell name, footprint and pin positions.

![Placed cells of revision A with each SRAM labelled by its bank; wires and supply straps are not drawn (run 32, layout of release 1.2)](doc/layout.png)

The SRAMs stand in two columns against the west and east edges, banks 0 to 4 and
5 to 9 from the north, with their pins facing the channels. Each lane's logic is
the cluster beside its SRAM. The router, queues and register file fill the
central spine under the point and brick pins on the north edge.

## Release 1.3

Release 1.3 is commit 8092f9f. Its release run, run 39, is `make signoff
VARIANT=lp` and `make signoff` on fresh clones of commit c2f4c40 with an empty
HOME and an empty build folder ([runs/release_1.3.rst](runs/release_1.3.rst)).
Both runs passed every step but the failing case of the manifest comparison,
whose recipe had lost a quote; the comparisons themselves passed, 24 of 24 files
for each design. Commit 8092f9f restores the quote, and on fresh clones of it
both designs rebuilt to their manifests and the failing case failed as it must;
the whole `make signoff` of 8092f9f was not run. CI passed 13 of 13 on a fresh
clone of commit e744662 (418 s).
Release 1.2's design rebuilds to [runs/manifest_1.2.tsv](runs/manifest_1.2.tsv)
byte for byte, and the derivative to [runs/manifest_1.3.tsv](runs/manifest_1.3.tsv).
The derivative's figures come from run 38, sign-off with `--record` on the layouts
that the release commit rebuilds; its record is
[runs/low_power.rst](runs/low_power.rst). Changes and open items in detail are in
[doc/release_notes.rst](doc/release_notes.rst). Release 1.2 is commit ca97655
(`v1.2`), release 1.1 commit a75d478 (`v1.1`), release 1.0 commit 8842ed5 (`v1.0`).

![Low-power derivative, revision A: placed cells and fill, with each SRAM labelled by its bank; wires and supply straps are not drawn (run 38)](doc/layout_lp.png)

The derivative's twenty SRAMs stand in stacked pairs, each pair facing its lane's
channel: four banks in each side column and banks 4 and 5 in a middle column on
the south edge, under the spine.

| Target | Specification | 1.2 design, A | 1.2 design, B | Derivative, A | Derivative, B | Source |
|---|---|---|---|---|---|---|
| Sign-off | `SIGNOFF PASS` | PASS | PASS | PASS | PASS | `signoff run` (runs 32, 38; `--release` in runs 33, 39) |
| Setup, slow corner, 8.333 ns | >= 0 ns | +0.620 ns | +0.265 ns | +1.032 ns | +0.391 ns | sign-off `slack` |
| Hold, fast corner | >= 0 ns | +0.033 ns | +0.033 ns | +0.033 ns | +0.033 ns | sign-off `slack` |
| Setup and hold with the delivered fill, grounded | >= 0 ns | +0.619, +0.030 ns | +0.233, +0.030 ns | +0.977, +0.028 ns | +0.336, +0.027 ns | `make fill-timing`, `eco-b-fill-timing` |
| Shortest period of the worst path | | 7.713 ns | 8.068 ns | 7.301 ns | 7.942 ns | period less setup slack |
| Power, typical corner | derivative at most 73.5 mW | 91.86 mW | 91.72 mW | 70.35 mW | 70.17 mW | sign-off `power` |
| Metal-only ECO | no cell added, removed, resized or moved | | 0, 0, 0, 0; GDS equal below Metal1 | | 0, 0, 0, 0; GDS equal below Metal1 | sign-off `frozen`, `make eco-b-count`, `make base-layers` |
| Revision A's delay cells on revision B's 200 worst stage-B paths | | | 2 on the worst path | | 0 | `scripts/delay_cells_on_paths.tcl` |
| Whole deck on the delivered GDS | clean | only TM2.c | only TM2.c | only TM2.c | only TM2.c | deck step of `make signoff` |
| Strict antenna deck on the delivered GDS | no marker | 0 | 0 | 0 | 0 | `make antenna-strict` |
| Register clock at the register file (slow, typical, fast) | within 0.100 ns | +0.047, -0.012, -0.028 ns | same tree | +0.045, -0.039, -0.073 ns | same tree | `make clock-report` |
| Static IR drop | 1.5% kept for the block | 0.067% | 0.067% | 0.055% | 0.055% | sign-off `ir` |
| Outline | die at most 4,390,000 um2 | 2649.12 x 1655.64 um = 4,385,989 um2 | same | 2606.88 x 1629.18 um = 4,247,077 um2 | same | sign-off `goals` |
| Macro area | | 1,501,024 um2 (10) | same | 1,416,998 um2 (20) | same | sign-off `placement` |
| Size | about 31,000 cells at 12 banks; corrected plan about 39,700 at 10 | 39,765 logic cells, 53,693 placed | same cells | 40,724 logic cells, 56,288 placed | same cells | synthesis, sign-off `placement` |
| General spares | about 1% of the logic | 420 cells in 42 kits | same | 420 cells in 42 kits | same | `flow/spares.tcl` |
| Hand-off files rebuilt from a fresh clone | equal to the manifest | 24 of 24 (run 39) | | 24 of 24 (run 39) | | `make manifest-compare` |

## Status

Closed, for both designs: both revisions are signed off (`SIGNOFF PASS` with
`--record` and with `--release` from a fresh clone) and meet setup and hold in
both modes with the fill that their GDS carries; revision B is metal-only against
revision A by sign-off's frozen check, the ECO count and the GDS comparison. The
derivative meets the power bound of 73.5 mW in both revisions, matches release
1.2's RTL cycle for cycle over the full regression in both revisions, and runs the
locked testbench unchanged (`lock` passes in CI and in run 38). Its revision B's
worst paths carry none of revision A's delay cells.

Open (detail in the release notes):

- Derivative: sign-off judges its layout under the RTL top's name, `almada_tsdf`,
  because its LVS finds the GDS cell by that name (run 36); the delivered views
  carry `almada_tsdf_lp`, and `make views` proves the delivered GDS equal to the
  signed-off one but for the top cell's name (`tool:` rows in `signoff/pending`).
- Release 1.2 design: revision B's worst path (+0.265 ns) carries two delay cells
  of revision A's hold repair on an SRAM data pin's net; the derivative avoids it,
  but release 1.2's layouts stay as released.
- Both designs: sign-off's extraction leaves fill out (the grounded-fill bound of
  `make signoff` stands in), and its `base_layers` reads the databases, not the
  GDS (`make base-layers` compares the GDS files).
- Both designs: TopMetal2 density (TM2.c) can be met only at the chip.
- Both designs: size is +28% (+31% for the derivative) on the first estimate of
  31,000 cells; one mutant survives; the Murphi models cover the first release's
  loop forms; the timing models cannot carry budgets counted from the registers'
  mean clock arrival.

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
| `make VARIANT=lp ...` | The same targets for the low-power derivative, into `build/lp`, for example `make signoff VARIANT=lp`. |
| `make help` | Every target. |

Each flow stage saves its database in `build/flow` and runs again only when the
content of its inputs changes. Runs repeat exactly at a fixed `THREADS` (8 by
default).

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog RTL, one module per file (frozen since commit c00bfde) |
| `rtl_lp/` | The low-power derivative's memory wrapper, which `design_lp.json` lists in place of `rtl/voxel_sram.v` |
| `tb/`, `tests/` | Testbenches, and the faults that the project's checks must find (`tests/cases/`) |
| `model/` | Python reference model and the Murphi models |
| `constraints/` | SDC for both modes and for the hand-off views |
| `flow/`, `eco/` | Layout scripts and settings, fill, and the revision B ECO |
| `signoff/` | Sign-off configurations of both revisions of both designs (`almada_tsdf*`, `almada_tsdf_lp*`), the locked limits and the pending list |
| `doc/` | Specification, interface, design review, integration notes and release notes |
| `runs/` | Run table and records |
| `tools/` | Everything that names the team's tools |
| `scripts/` | CI, sign-off sequence and the project's own checks |
