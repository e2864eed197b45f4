# Almada-TSDF

Almada-TSDF is a dual-camera point-fusion voxelizer for a fringe-projection scanner
head. It takes triangulated points from both cameras on two 64-bit valid/ready
ports, turns each point into four weighted signed-distance updates along its
camera's optical axis, spreads them over ten memory banks in capture order, and
folds them into a truncated signed-distance volume held in one 512x48 SRAM per
bank. A 48-bit brick port pages the volume in and out, and AXI4-Lite registers
hold voxel size, origin and truncation. The block is one flat hard macro in IHP
SG13G2 at 120 MHz, delivered in two revisions: A truncates the folded distance,
and B rounds it to nearest by a spare-cell ECO on A's routed database.

![Routed layout of revision A, supply straps hidden (run 9, make doc-picture)](doc/layout.png)

The SRAMs stand in two columns against the west and east edges with their pins
facing the channels, and the router, queues and register file fill the central
spine under the point and brick pins on the north edge.

## Targets and results

Figures come from commit 2555530: the whole sign-off runs 13 (revision A)
and 14 (revision B) and the project's own checks on the same build. The runs are
recorded in [runs/](runs/index.rst).

| Target | Specification | Revision A | Revision B | Source |
|---|---|---|---|---|
| Setup, `func`, slow corner, 5% OCV, 250 ps uncertainty | >= 0 ns at 8.333 ns | +0.666 ns | +0.064 ns | sign-off `slack` |
| Hold, fast corner, 50 ps uncertainty | >= 0 ns | +0.023 ns | +0.022 ns | sign-off `slack` |
| Register clock 60 MHz, synchronous | >= 0 ns | met in the same runs | met | sign-off `slack` |
| Scan shift at 25 MHz | >= 0 ns | setup +22.2 ns, hold +0.023 ns | setup +22.2 ns, hold +0.022 ns | sign-off `slack` |
| Port budgets (3.3, 3.75, 8.3 ns) | as specified | met | met | sign-off `sdc` |
| Spread-scene throughput, lower camera | 500 points per 1,000 cycles | 583 | 583 | bench `workload` |
| Repeated updates of one voxel | 500 per 1,000 cycles | 500 | 500 | bench `repeat` |
| Static IR drop | 3% per rail, 1.5% kept for the block | 0.062% | 0.063% | sign-off `ir` |
| Outline, 1.6:1, long edge north, 52% start | | die 2649.12 x 1655.64 um (1.600), 56.7% final | same outline | sign-off `placement`, `make check-floorplan` |
| Pin sides and order | north: pt0, pt1, brk; west: the rest | met | frozen | `make check-floorplan`, sign-off `frozen` |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | met | met | sign-off `routing` |
| DRC, LVS, antenna | clean | 0, 0, 0 | 0, 0, 0 | sign-off `drc`, `lvs`, `antenna` |
| Full scan, 16 chains | every flop | 6,958 scan flops, shift passes on all 16 chains | unchanged | `make scan-shift` |
| Clock gating | throughout | 176 clock gates | unchanged | synthesis |
| Size | about 31,000 cells at 12 banks | 39,765 logic cells at 10 banks (+28%), 52,439 placed | 52,442 placed | synthesis, sign-off `placement` |
| ECO budget | 400 instances added or moved | | 101 by the project's count (3 added, 98 moved), 110 by sign-off's | `make eco-b`, sign-off `goals` |
| Coverage | 90% lines and branches | 100% lines, 99.6% branches | 100% lines, 99.6% branches | sign-off `coverage` |
| Restructured RTL against the first release | every port, every cycle | 0 mismatches over 9 bench runs | | `make cycle-match` |

The clock report (`make clock-report` on sign-off's parasitics) gives for
revision A: `clk_core` skew 0.280 ns at the slow corner over 6,844 registers,
insertion delay 1.39 to 1.67 ns, and `clk_reg` 0.035 ns (slow) and -0.040 ns (fast)
from its core neighbours at the register file. Port registers lie within 0.13 ns
of their clock's mean arrival.

`BANKS` is 10, the count within the accepted 10 to 14 that comes nearest 31,000
logic cells. The design is 28% over that estimate with every unit at full
function (see [runs/bank_count.rst](runs/bank_count.rst)).

## Status

Both revisions are signed off. They give `SIGNOFF PASS` in whole sign-off runs 13
and 14, on layouts built from commit 2555530, with `--record` into
`runs/signoff.csv`. `make signoff` on a clean clone of commit beb23e3 (run 15,
[runs/make_signoff.rst](runs/make_signoff.rst)) rebuilt both revisions, repeated
those figures and passed every step in 23 minutes. Both configurations also pass
with the release bars (`--release`, run 16). The project's own
checks (clock report, scan shift, four-state reset run, floorplan and scan check,
cycle match, ECO count, hand-off views) pass on the same build. There is no
`signoff/pending` file, because nothing that the sign-off command or those checks
judge is failing.

Closed:

- Specification, interface, review table (R1 to R12 and five cases of a second
  review), reference model and the two Murphi models.
- Full-size RTL at ten banks, its testbench (13 runs, about 12 s together), mutants
  (29 of 30, control 20 of 20) and coverage (100% lines, 99.6% branches).
- The restructured loops against the first release: `make cycle-match`, no
  mismatch at any port in any cycle.
- Floorplan, scan, clock trees, routing, GDS and hand-off views of both revisions.
- Revision B as a spare-cell ECO of 101 instances, proved equal to the patched RTL.
- CI (`make test`): 11 checks in 255 s from a clean clone of commit 935a929.

Open:

- Size: 39,765 logic cells at ten banks against the estimate of about 31,000
  (+28%). Every unit is at full function, and the count was neither padded nor
  cut.
- Revision B's setup slack of +0.064 ns is thin. It rests on the ECO's aim of
  +0.25 ns in the flow's extraction, set from this layout's gap to sign-off's.
- The kit's extra DRC rules and metal density were not run at this size.
- One mutant survives: the reset of a queue entry's data, which no port can see
  because an entry is always written before it is read. One branch is not
  covered: a page acknowledge that ends with an apply already pending.
- The Murphi models check the first release's form of the accept loop and the lane
  forwarding, not the registered forms of the restructured RTL, which the cycle
  match covers instead.
- Revision B's `[frozen]` exception list names the cells that its ECO moved, so it
  must be written again whenever the ECO's result changes.

## RTL freeze

The RTL is frozen as of commit c00bfde: no file under `rtl/` has changed since. At 52% starting utilization the floorplan gives:

| | Width (um) | Height (um) | Area (um2) |
|---|---|---|---|
| Die | 2649.12 | 1655.64 | 4,385,989 |
| Core | 2588.64 | 1617.84 | 4,188,005 |

Later RTL changes need a reason from a report, a review or a failing test.
Revision B is not an RTL change of this tree: it is the patch
`eco/revision_b.patch`, applied by make to a copy.

The first RTL release, against which the restructured RTL is matched cycle for
cycle, is commit b57ba0301627e467e190ff78145efe782695f476.

## Building and testing

You need the installed tools that `tools/README.rst` lists (synthesis, place and
route, simulation and equivalence, with their versions), OpenROAD and KLayout
for pictures and the GDS merge, Verilator, Python 3, the IHP SG13G2 kit under
`PDK_ROOT`, and the sign-off command `signoff`, which judges every result. Only
`SIGNOFF PASS` from `signoff` counts as signed off.

| Command | What it does |
|---|---|
| `make test` | The test command: CI's checks (model tests, unit benches, sign-off's lock, design, bench, coverage and mutants, the flow through placement, the placed-design checks, equivalence of the placed netlist, early sign-off, floorplan and four-state checks). `.ci/run` installs what it needs and calls it. |
| `make place`, `make route`, `make gds`, `make views` | The flow in `flow/` to placement, routing, GDS and the hand-off views (GDS, LEF, Liberty at three corners, netlist, SPEF, SDC) in `build/`. |
| `make eco-b`, `make eco-b-gds` | Revision B on a copy of revision A's routed database. |
| `make signoff` | Both revisions from a clean checkout to GDS, both sign-off runs, and the project's own checks (clock report, scan shift, four-state reset run, floorplan and scan check, cycle match, ECO count and equivalence). |
| `make model` | The two Murphi models, outside CI. |
| `make help` | Every target. |

Each flow stage saves its database in `build/flow` and runs again only when the
content of its inputs changes. Runs repeat exactly at a fixed `THREADS` (8 by
default).

The block is flat, so there is no hierarchy to time flat across.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog RTL, one module per file |
| `tb/`, `tests/` | Top-level testbench, unit benches, the four-state and scan shift benches, and the faults that the project's checks must find (`tests/cases/`) |
| `model/` | Python reference model and the Murphi models |
| `constraints/` | SDC for both modes and for the hand-off views |
| `flow/`, `eco/` | Layout scripts and settings, and the revision-B ECO |
| `signoff/` | Sign-off configurations of both revisions and the locked limits |
| `doc/` | Specification, interface, design review and integration notes |
| `runs/` | Run table and records |
| `tools/` | Everything that names the team's tools: make include, synthesis script, check recipes and versions |
| `scripts/` | CI, sign-off sequence and the project's own checks |
