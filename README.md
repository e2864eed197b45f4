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

Release 1.4 adds `almada_tsdf_140`, a 140 MHz speed grade of the derivative. It
keeps the derivative's ports, registers, memories, behaviour, outline and pins, so
a chip can take either part in the same place, and draws 83.21 mW at 140 MHz.

![Placed cells of revision A with each SRAM labelled by its bank; wires and supply straps are not drawn (run 32, layout of release 1.2)](doc/layout.png)

The SRAMs stand in two columns against the west and east edges, banks 0 to 4 and
5 to 9 from the north, with their pins facing the channels. Each lane's logic is
the cluster beside its SRAM. The router, queues and register file fill the
central spine under the point and brick pins on the north edge.

## Release 1.4

Release 1.4 is commit 5ba0859 (local tag `v1.4`). Its release run, run 47, is
`make signoff VARIANT=140`, `make signoff VARIANT=lp` and `make signoff` on fresh
clones of commit 033aa9f with an empty HOME and an empty build folder, started 40
minutes apart so that no two designs' sign-off runs and decks overlap
([runs/release_1.4.rst](runs/release_1.4.rst)). The speed grade passed all 21
steps in 63 min, with both revisions `SIGNOFF PASS` under `--release` and its 24
hand-off files equal to [runs/manifest_1.4.tsv](runs/manifest_1.4.tsv).
The derivative and release 1.2's design passed every step but the manifest
comparison: the ready stage had counted an antenna diode on an AXI4-Lite input's
net as logic and added a port buffer to each. Commit 5ba0859 counts no antenna
diode as logic, which leaves the speed grade's layout as it was. The rebuild of
the three designs' hand-off files from fresh clones of 5ba0859 (run 48, `make
views eco-b-views manifest-compare`) gave 24 of 24 files equal to
`runs/manifest_1.2.tsv`, `runs/manifest_1.3.tsv` and `runs/manifest_1.4.tsv` for
each design. The whole `make signoff` of 5ba0859 was not run and stays open.
CI passed 16 of 16 checks in 1,004 s on a fresh clone of 033aa9f. The speed
grade's records are [runs/speed_grade.rst](runs/speed_grade.rst) and
[runs/first_placement_140.rst](runs/first_placement_140.rst).

| Figure | 1.2 design, A / B | Derivative, A / B | Speed grade, A / B | Source |
|---|---|---|---|---|
| Core clock | 120 MHz | 120 MHz | 140 MHz | specification |
| Sign-off | PASS / PASS | PASS / PASS | PASS / PASS | `signoff run --release` (runs 39, 47 on 033aa9f) |
| Setup, slow corner | +0.620 / +0.265 ns | +1.032 / +0.391 ns | +0.316 / +0.316 ns | sign-off `slack` |
| Hold, fast corner | +0.033 / +0.033 ns | +0.033 / +0.033 ns | +0.044 / +0.044 ns | sign-off `slack` |
| Setup and hold with the delivered fill | +0.619, +0.030 / +0.233, +0.030 ns | +0.977, +0.028 / +0.336, +0.027 ns | +0.258, +0.037 / +0.258, +0.037 ns | `make fill-timing`, `eco-b-fill-timing` |
| Shortest period of the worst path | 7.713 / 8.068 ns | 7.301 / 7.942 ns | 6.826 / 6.826 ns | period less setup slack |
| Power, typical corner | 91.86 / 91.72 mW | 70.35 / 70.17 mW (bound 73.5) | 83.21 / 82.96 mW (bound 86.2) | sign-off `power` |
| Energy over the spread-scene workload | 1,861.6 nJ (A) | 1,425.8 / 1,422.1 nJ | 1,445.3 / 1,441.0 nJ | sign-off `power` |
| Points per second, spread scene | 69.96 M | 69.96 M | 81.62 M | bench, 583 per 1,000 cycles |
| Die | 4,385,989 um2 | 4,247,077 um2 | 4,247,077 um2, the derivative's outline and pins | sign-off `goals`, `make lef-compare` |
| Standard-cell area, placed instances | 896,403 um2, 53,693 | 916,869 um2, 56,288 | 933,547 um2, 57,660 | sign-off `placement` |
| Logic cells from synthesis | 39,765 | 40,724 | 42,388 | synthesis |

![140 MHz speed grade, revision A: placed cells and fill, with each SRAM labelled by its bank; wires and supply straps are not drawn (run 47's layout)](doc/layout_140.png)

## Release 1.3

Release 1.3 is commit 8092f9f. Its release run, run 39, is `make signoff
VARIANT=lp` and `make signoff` on fresh clones of commit c2f4c40 with an empty
HOME and an empty build folder ([runs/release_1.3.rst](runs/release_1.3.rst)).
Both runs passed every step but the failing case of the manifest comparison,
whose recipe had lost a quote; the comparisons themselves passed, 24 of 24 files
for each design. Commit 8092f9f restores the quote, and on fresh clones of it
both designs rebuilt to their manifests and the failing case failed as it must.
Release 1.4's run 47 runs the whole `make signoff` of both designs again, on its
own commit. CI passed 13 of 13 on a fresh clone of commit e744662 (418 s).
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

Closed, for all three designs (run 47, commit 033aa9f): both revisions of each are signed off
(`SIGNOFF PASS` with `--record` and with `--release` from a fresh clone) and meet
setup and hold in both modes with the fill that their GDS carries; revision B is
metal-only against revision A by sign-off's frozen check, the ECO count and the
GDS comparison. The derivative and the speed grade meet their power bounds (73.5
and 86.2 mW) in both revisions, match release 1.2's RTL cycle for cycle over the
full regression in both revisions, and run the locked testbench unchanged
(`lock` passes in CI and in runs 38 and 46). The speed grade closes at 140 MHz in
the derivative's outline with its pins.

Open (detail in the release notes):

- Release 1.4: the whole `make signoff` of commit 5ba0859 was not run; its three
  designs rebuild to their manifests from fresh clones (run 48).
- Derivative and speed grade: sign-off judges the layout under the RTL top's
  name, `almada_tsdf`, because its LVS finds the GDS cell by that name (runs 36
  and 45); the delivered views carry `almada_tsdf_lp` or `almada_tsdf_140`, and
  `make views` proves the delivered GDS equal to the signed-off one but for the
  top cell's name (`tool:` rows in `signoff/pending`).
- Speed grade: synthesis is timed at 7.5 ns, so that the cells start at 52% of
  the derivative's core, and its worst path, in a voxelizer, has +0.316 ns;
  sign-off lists three surviving mutants in its rounding, two in logic that
  revision A's low bias holds constant and one that the lane unit test kills but
  the locked testbench does not reach.
- Release 1.2 design: revision B's worst path (+0.265 ns) carries two delay cells
  of revision A's hold repair on an SRAM data pin's net; the later designs avoid
  it, but release 1.2's layouts stay as released.
- All designs: sign-off's extraction leaves fill out (the grounded-fill bound of
  `make signoff` stands in, tried again in run 45), and its `base_layers` reads
  the databases, not the GDS (`make base-layers` compares the GDS files).
- All designs: TopMetal2 density (TM2.c) can be met only at the chip.
- All designs: size is +28%, +31% and +37% on the first estimate of 31,000 cells;
  one mutant of the queue survives; the Murphi models cover the first release's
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
| `make VARIANT=140 ...` | The same targets for the 140 MHz speed grade, into `build/140`, for example `make signoff VARIANT=140`. |
| `make help` | Every target. |

Each flow stage saves its database in `build/flow` and runs again only when the
content of its inputs changes. Runs repeat exactly at a fixed `THREADS` (8 by
default).

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog RTL, one module per file (frozen since commit c00bfde) |
| `rtl_lp/` | The low-power derivative's memory wrapper, which `design_lp.json` lists in place of `rtl/voxel_sram.v` |
| `rtl_140/` | The speed grade's top, brick engine and multiply-add, which `design_140.json` lists in place of release 1.2's |
| `tb/`, `tests/` | Testbenches, and the faults that the project's checks must find (`tests/cases/`) |
| `model/` | Python reference model and the Murphi models |
| `constraints/` | SDC for both modes and for the hand-off views |
| `flow/`, `eco/` | Layout scripts and settings, fill, and the revision B ECO |
| `signoff/` | Sign-off configurations of both revisions of the three designs (`almada_tsdf*`, `almada_tsdf_lp*`, `almada_tsdf_140*`), the locked limits and the pending list |
| `doc/` | Specification, interface, design review, integration notes and release notes |
| `runs/` | Run table and records |
| `tools/` | Everything that names the team's tools |
| `scripts/` | CI, sign-off sequence and the project's own checks |
