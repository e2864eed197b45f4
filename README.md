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

![Routed layout of revision A, supply straps hidden (run 21, layout of commit 0048cd2)](doc/layout.png)

The SRAMs stand in two columns against the west and east edges with their pins
facing the channels, and the router, queues and register file fill the central
spine under the point and brick pins on the north edge.

## Release 1.0

Release 1.0 is commit 8842ed5, tagged `v1.0`. Its release run is run 23:
`make signoff` on a clean clone of that commit with an empty HOME, which built
both revisions to filled GDS and hand-off views, gave `SIGNOFF PASS` for both with
the release bars and the record compared, and passed every check of the
project's own ([runs/release_1.0.rst](runs/release_1.0.rst)). CI passed on the
same commit. The hand-off files
and their checksums are in [runs/manifest_1.0.tsv](runs/manifest_1.0.tsv), and the
release notes in [doc/release_notes.rst](doc/release_notes.rst).

## Targets and results

The figures are those of the release run (run 23), on layouts built from commit
8842ed5, and equal those recorded with `--record` in run 21. Runs are listed in
[runs/](runs/index.rst).

| Target | Specification | Revision A | Revision B | Source |
|---|---|---|---|---|
| Setup, `func`, slow corner, 5% OCV, 250 ps uncertainty | >= 0 ns at 8.333 ns | +0.788 ns | +0.223 ns | sign-off `slack` |
| Hold, fast corner, 50 ps uncertainty | >= 0 ns | +0.021 ns | +0.034 ns | sign-off `slack` |
| Register clock 60 MHz, synchronous | >= 0 ns | met in the same runs | met | sign-off `slack` |
| Scan shift at 25 MHz | >= 0 ns | setup +22.01 ns, hold +0.021 ns | setup +21.99 ns, hold +0.034 ns | sign-off `slack` |
| Port budgets (3.3, 3.75, 8.3 ns) | as specified | met | met | sign-off `sdc` |
| Spread-scene throughput, lower camera | 500 points per 1,000 cycles | 583 | 583 | bench `workload` |
| Repeated updates of one voxel | 500 per 1,000 cycles | 500 | 500 | bench `repeat` |
| Static IR drop | 3% per rail, 1.5% kept for the block | 0.061% | 0.061% | sign-off `ir` |
| Outline, 1.6:1, long edge north, 52% start | die at most 4,390,000 um2 | die 2649.12 x 1655.64 um = 4,385,989 um2, 57% final | same outline | sign-off `placement`, `goals`, `make check-floorplan` |
| Pin sides and order | north: pt0, pt1, brk; west: the rest | met | frozen | `make check-floorplan`, sign-off `frozen` |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | met | met | sign-off `routing` |
| DRC (main rules), LVS, antenna | clean | 0, 0, 0 | 0, 0, 0 | sign-off `drc`, `lvs`, `antenna` |
| DRC, the kit's extra rules | clean | 0 markers (run 21); the whole deck with density finds only TM2.c (run 22) | same | `signoff/*_deck.toml`, run 22 |
| Density, block filled | the kit's limits | every layer met except TopMetal2, which is the chip's | same | `make density`, run 22 |
| Full scan, 16 chains | every flop | 6,958 scan flops, shift passes on all 16 chains | unchanged | `make scan-shift` |
| Clock gating | throughout | 176 clock gates | unchanged | synthesis |
| Size | about 31,000 cells at 12 banks; corrected plan about 39,700 at 10 | 39,765 logic cells at 10 banks (+28% on 31,000, +0.2% on the corrected plan), 52,647 placed | 52,655 placed | synthesis, sign-off `placement` |
| ECO budget | 400 instances added or moved | | 128 by the project's count (8 added, 120 moved), 137 by sign-off's | `make eco-b`, sign-off `goals` |
| Coverage | 90% lines and branches | 100% lines, 100% branches | 100% lines, 100% branches | sign-off `coverage` |
| Restructured RTL against the first release | every port, every cycle | 0 mismatches over 9 bench runs | | `make cycle-match` |

The flow's extraction of a routed layout is sign-off's, so the flow reads the
same slack as sign-off: +0.788 and +0.227 ns for revisions A and B against
sign-off's +0.788 and +0.223 ns ([runs/extraction_correlation.rst](runs/extraction_correlation.rst)).
The clock report gives for revision A `clk_core` skew 0.270 ns at the slow
corner, and `clk_reg` +0.007 ns (slow) and -0.038 ns (fast) from its core
neighbours at the register file.

## Status

Both revisions are signed off by sign-off's own judgement: `SIGNOFF PASS` with the
release bars in run 23, and with `--record` in run 21. `signoff/pending` holds
only the TopMetal2 density rule of the whole-deck configurations, which the chip
meets (see below).

Closed:

- Specification (with the planned size corrected from the bank-count trials),
  interface, review table (R1 to R12 and five cases of a second review),
  reference model and the two Murphi models.
- Full-size RTL at ten banks, its testbench, mutants (29 of 30, control 20 of 20)
  and coverage (100% of lines and branches).
- The restructured loops against the first release: `make cycle-match`, no
  mismatch at any port in any cycle.
- Extraction: the flow's parasitics equal sign-off's, and the two offsets that
  made up for the old gap are gone.
- Floorplan, scan, clock trees, routing, fill, GDS and hand-off views of both
  revisions, with the views checked and each kind seen to fail once.
- Revision B as a spare-cell ECO of 128 instances, proved equal to the patched RTL.
- The kit's extra DRC rules on both final layouts (run 22).

Open:

- Fill in timing. Sign-off times the routed database, which holds no fill.
  Extracted with the fill as grounded metal, a bound on its effect, revision A
  keeps +0.323 ns of setup and +0.009 ns of hold, but revision B misses setup by
  0.030 ns on its stage B paths ([runs/fill_density.rst](runs/fill_density.rst)).
  The fill should keep farther from signal wires, and the ECO should repair with
  the fill's parasitics.
- The whole deck on the release's fill. Runs 21 and 22 checked the fill before
  its keep-out from the SRAM outlines was widened (commit 33c894c). The release
  run checks the widened fill with the main rules; the extra and density rules
  ran on it only in a trial on an earlier layout, which found TM2.c alone.
- TopMetal2 density. The kit's global minimum of 25% on TopMetal2 (`TM2.c`) fails
  at the block, which draws no TopMetal2 because the layer is the chip's. It is
  listed in `signoff/pending` for the whole-deck configurations only.
- Revision B's setup slack is +0.223 ns. Its ECO aims at the frozen layout's worst
  slack, and stops where the only size of an `a22oi` cell drives 63 fF after the
  rounding select; repair only sizes cells, so it cannot split that net.
- Size: 39,765 logic cells at ten banks against the first estimate of about
  31,000 (+28%). The corrected plan in the specification (about 8,100 cells and
  3,160 a bank) puts ten banks at about 39,700. Nothing was padded or cut.
- One mutant survives: the reset of a queue entry's data, which no port can see
  because an entry is always written before it is read.
- The Murphi models check the first release's form of the accept loop and the lane
  forwarding, not the registered forms of the restructured RTL, which the cycle
  match covers instead.
- The timing models show setup misses of up to 0.12 ns at `scan_out[7]` and
  `scan_out[8]` at the slow corner, and negative input hold, because the
  constraints count port budgets from the registers' mean clock arrival, which a
  model cannot hold ([runs/model_compare.rst](runs/model_compare.rst)). The chip
  must balance its tree to the models' insertion delay.
- `scan_in[15]` and `scan_out[15]` carry the `clk_reg` chain but are budgeted
  against `clk_core` in the constraints.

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
route, simulation and equivalence, with their versions), OpenROAD for
extraction and pictures, KLayout for the GDS merge and fill, Verilator, Python 3, the IHP SG13G2 kit under
`PDK_ROOT`, and the sign-off command `signoff`, which judges every result. Only
`SIGNOFF PASS` from `signoff` counts as signed off.

| Command | What it does |
|---|---|
| `make test` | The test command: CI's checks (model tests, unit benches, sign-off's lock, design, bench, coverage and mutants, the flow through placement, the placed-design checks, equivalence of the placed netlist, early sign-off, floorplan and four-state checks). `.ci/run` installs what it needs and calls it. |
| `make place`, `make route`, `make gds`, `make views` | The flow in `flow/` to placement, routing, GDS and the hand-off views (GDS, LEF, Liberty at three corners, netlist, SPEF, SDC) in `build/`. |
| `make eco-b`, `make eco-b-gds`, `make eco-b-views` | Revision B on a copy of revision A's routed database, its filled GDS and views. |
| `make density`, `make fill-timing`, `make correlation`, `make model-compare` | Layer density of the filled GDS, timing with the fill as grounded metal, the flow's extraction against sign-off's, and the timing models against the flat block (each with an `eco-b-` twin where it applies). |
| `make manifest` | Sizes and SHA-256 of both revisions' hand-off files. |
| `make signoff` | Both revisions from a clean checkout to filled GDS and views, both sign-off runs with the release bars, and the project's own checks (clock report, scan shift, four-state reset run, floorplan and scan check, cycle match, ECO count, frozen list and equivalence, views and their bad cases, model comparison, extraction correlation, density, manifest). |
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
