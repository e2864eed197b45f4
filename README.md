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
enabled, and draws 70.11 mW where release 1.2's design draws 91.32 mW, with the
same ports, clocks, registers and behaviour cycle for cycle. A chip takes one
design or the other; their views differ in cell name, footprint and pin positions.

Release 1.4 adds `almada_tsdf_140`, a 140 MHz speed grade of the derivative. It
keeps the derivative's ports, registers, memories, behaviour, outline and pins, so
a chip can take either part in the same place, and draws 83.49 mW at 140 MHz.

Release 1.5 lays out all three designs again, with the same RTL, ports, outlines
and pins, so that the paths from each reset synchronizer through the flops'
clears meet timing at the SRAMs, the ports and the other clock's registers.

![Placed cells of revision A with each SRAM labelled by its bank; wires and supply straps are not drawn (run 52, layout of release 1.5)](doc/layout.png)

The SRAMs stand in two columns against the west and east edges, banks 0 to 4 and
5 to 9 from the north, with their pins facing the channels. Each lane's logic is
the cluster beside its SRAM. The router, queues and register file fill the
central spine under the point and brick pins on the north edge.

## Release 1.5

Release 1.5 carries the local tag `v1.5`. Its flow, scripts and records are those
of commit 9807d96, and the release commit adds the documents. Its release runs
are `make signoff VARIANT=140` on commit 540ca63 and `make signoff` on commit
29dae07 (run 52), and `make signoff VARIANT=lp` on commit ef6225c with the
manifest of 9807d96 (run 53), each in the working tree with the build folder of
the run before ([runs/release_1.5.rst](runs/release_1.5.rst)). The later
commits change the flow in steps that the speed grade and release 1.2's design
skip, and on a copy of the tree their hand-off files rebuilt byte for byte. Each
design passed every step, with both revisions `SIGNOFF PASS` under `--release`
and its 24 hand-off files equal to its manifest. No fresh clone of the release
commit was run. CI passed 16 of 16 checks in 867 s on a fresh clone of 9807d96. The reset timing is recorded in
[runs/reset_clear_timing.rst](runs/reset_clear_timing.rst).

| Target | Specification | 1.2 design, A / B | Derivative, A / B | Speed grade, A / B | Source |
|---|---|---|---|---|---|
| Sign-off | `SIGNOFF PASS` | PASS / PASS | PASS / PASS | PASS / PASS | `signoff run --release` in `make signoff` (runs 52 and 53) |
| Core clock | 120 MHz; speed grade 140 MHz | 8.333 ns | 8.333 ns | 7.142 ns | specification |
| Setup, slow corner | >= 0 ns | +0.904 / +0.234 ns | +1.295 / +0.463 ns | +0.386 / +0.386 ns | sign-off `slack` |
| Hold, fast corner | >= 0 ns | +0.031 / +0.031 ns | +0.041 / +0.041 ns | +0.041 / +0.041 ns | sign-off `slack` |
| Setup and hold with the delivered fill, grounded | >= 0 ns | +0.883, +0.029 / +0.205, +0.028 ns | +0.923, +0.034 / +0.372, +0.032 ns | +0.371, +0.046 / +0.371, +0.046 ns | `make fill-timing`, `eco-b-fill-timing` |
| Reset paths through the clears, setup (SRAM controls, other clock, ports) | >= 0 ns | +1.574, +1.971, +1.435 / +1.574, +1.970, +1.435 ns | +1.670, +1.863, +1.717 / +1.668, +1.860, +1.718 ns | +0.498, +0.521, +0.793 / +0.499, +0.516, +0.793 ns | `make reset-clear-timing` |
| Shortest period of the worst path | | 7.429 / 8.099 ns | 7.038 / 7.870 ns | 6.756 / 6.756 ns | period less setup slack |
| Power, typical corner | derivative at most 73.5 mW, speed grade at most 86.2 mW | 91.32 / 91.19 mW | 70.11 / 69.92 mW | 83.49 / 83.24 mW | sign-off `power` and `goals` |
| Energy over the spread-scene workload | | 1,850.8 / 1,848.0 nJ | 1,420.8 / 1,417.1 nJ | 1,450.2 / 1,445.9 nJ | sign-off `power` |
| Points per second, spread scene | one point per camera every two cycles | 69.96 M | 69.96 M | 81.62 M | bench, 583 per 1,000 cycles |
| Metal-only ECO | at most 400 instances added or moved | 0 changed cells; GDS equal below Metal1 | the same | the same | sign-off `frozen`, `make eco-b-count`, `make base-layers` |
| Revision A's delay cells on revision B's 200 worst stage-B paths | | none on the worst path, 28 in all | none on the worst path, 2 in all | | `scripts/delay_cells_on_paths.tcl` |
| Whole deck on the delivered GDS | clean | only TM2.c / only TM2.c | only TM2.c / only TM2.c | only TM2.c / only TM2.c | deck step of `make signoff` |
| Strict antenna deck on the delivered GDS | no marker | 0 / 0 | 0 / 0 | 0 / 0 | `make antenna-strict` |
| Register clock at the register file (slow, typical, fast) | within 0.100 ns | -0.021, -0.047, -0.048 ns | +0.031, -0.026, -0.050 ns | +0.045, -0.039, -0.062 ns | `make clock-report` |
| Static IR drop | 1.5% kept for the block | 0.070% / 0.071% | 0.069% / 0.069% | 0.054% / 0.054% | sign-off `ir` |
| Die | 1.6:1; 4,390,000 um2, derivative and speed grade 4,247,100 um2 | 2649.12 x 1655.64 um = 4,385,989 um2 | 2606.88 x 1629.18 um = 4,247,077 um2 | the derivative's outline and pins | sign-off `goals`, `make lef-compare` |
| Standard-cell area, placed instances | | 894,035 um2, 53,499 | 922,299 um2, 57,006 | 943,421 um2, 59,233 | sign-off `placement` |
| Size | about 31,000 cells at 12 banks; corrected plan about 39,700 at 10 | 39,765 logic cells | 40,724 | 42,388 | synthesis |
| Hand-off files rebuilt | equal to the manifest | 24 of 24 | 24 of 24 | 24 of 24 | `make manifest-compare` in `make signoff` |

![140 MHz speed grade, revision A: placed cells and fill, with each SRAM labelled by its bank; wires and supply straps are not drawn (run 52's layout)](doc/layout_140.png)

![Low-power derivative, revision A: placed cells and fill, with each SRAM labelled by its bank; wires and supply straps are not drawn (run 53's layout)](doc/layout_lp.png)

The derivative's twenty SRAMs stand in stacked pairs, each pair facing its lane's
channel: four banks in each side column and banks 4 and 5 in a middle column on
the south edge, under the spine.

## Status

Closed, for all three designs (runs 52 and 53): both revisions of each are
signed off (`SIGNOFF PASS` with `--release`) and meet setup and hold in both modes with the
fill that their GDS carries. The paths from each reset synchronizer through the
flops' clears meet setup and hold at the SRAMs' enables, write enable and
address, the ports and the other clock's registers, in both modes at the slow and
fast corners (`make reset-clear-timing`, with its failing twin). Revision B is
metal-only against revision A by sign-off's frozen check, the ECO count and the
GDS comparison. The derivative and the speed grade meet their power bounds of
73.5 and 86.2 mW in both revisions, which sign-off's `goals` judge, match release
1.2's RTL cycle for cycle over the full regression in both revisions, and run the
locked testbench unchanged. The speed grade closes at 140 MHz in the
derivative's outline with its pins.

Open (detail in the release notes):

- Release 1.5: runs 52 and 53 ran in the working tree on three commits, not on
  fresh clones of the release commit.
- Reset paths: the SRAMs' data and bit mask are reported, not judged, because an
  SRAM ignores them while its enable is low; through the clears they miss setup
  by up to 4.24 ns. The registers and clock gates of a reset's own clock are not
  timed through its clears. The check reads sign-off's parasitics, which leave
  fill out, and the grounded-fill bound does not time the paths through the
  clears. In the derivative's hold repair, revision B's cone starts from a lower
  bit than the sign in four lanes (runs/reset_clear_timing.rst).
- Derivative and speed grade: sign-off judges the layout under the RTL top's
  name, `almada_tsdf`, because its LVS finds the GDS cell by that name (runs 36
  and 45); the delivered views carry `almada_tsdf_lp` or `almada_tsdf_140`, and
  `make views` proves the delivered GDS equal to the signed-off one but for the
  top cell's name (`tool:` rows in `signoff/pending`).
- Speed grade: synthesis is timed at 7.5 ns, so that the cells start at 52% of
  the derivative's core; sign-off lists three surviving mutants in its rounding,
  two in logic that revision A's low bias holds constant and one that the lane
  unit test kills but the locked testbench does not reach.
- All designs: sign-off's extraction leaves fill out (the grounded-fill bound of
  `make signoff` stands in, tried again in run 45), and its `base_layers` reads
  the databases, not the GDS (`make base-layers` compares the GDS files).
- All designs: TopMetal2 density (TM2.c) can be met only at the chip.
- All designs: size is +28%, +31% and +37% on the first estimate of 31,000 cells;
  one mutant of the queue survives; the Murphi models cover the first release's
  loop forms; the timing models cannot carry budgets counted from the registers'
  mean clock arrival.

## Earlier releases

Release 1.4 is commit 5ba0859 (local tag `v1.4`), release 1.3 commit 8092f9f
(`v1.3`), release 1.2 commit ca97655 (`v1.2`), release 1.1 commit a75d478
(`v1.1`) and release 1.0 commit 8842ed5 (`v1.0`). Their records are
[runs/release_1.4.rst](runs/release_1.4.rst), [runs/release_1.3.rst](runs/release_1.3.rst)
and the run table [runs/index.rst](runs/index.rst), and their changes and open
items are in [doc/release_notes.rst](doc/release_notes.rst). Their layouts miss
setup on the reset paths through the clears (run 49), so a chip should take
release 1.5's.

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
| `make reset-clear-timing` | Both revisions' reset paths through the flops' clears to the SRAM controls, the ports and the other clock's registers, on the parasitics of `make signoff`'s sign-off runs. |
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
