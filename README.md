# Cassiopeia-ME

Cassiopeia-ME is the mix/effect compositing block of an 8K production switcher,
built in ASAP7 for a 1.188 GHz pixel clock (842 ps). It composites four M/E
rows, each a background and four shaped keys ranked by a per-pixel priority, at
two pixels per clock per row with no backpressure. The design has two levels:
`me_tile`, a ten-stage compositing pipeline hardened once and placed eight
times, and the top level `cassiopeia_me`, which holds the key delay buffers
(twelve 256x256 SRAMs), chroma upsampling and decimation, the tile feeders,
a 640-bit pass-through bus and the APB configuration registers.

<img src="doc/images/cassiopeia_me.png" alt="Routed top level: eight tiles in the middle, SRAM columns at the sides" width="480">

The specification is in [doc/specification.rst](doc/specification.rst), the
ports and registers in [doc/interface.rst](doc/interface.rst), the design
review in [doc/design_review.rst](doc/design_review.rst) and the verification
plan in [doc/verification.rst](doc/verification.rst). The tile's stage table
and clone record are in [doc/stage_table.rst](doc/stage_table.rst) and
[doc/clone_record.rst](doc/clone_record.rst). Runs that decided something are
recorded in [runs/](runs/).

## Targets and results

Figures come from the whole sign-off runs unless the row says otherwise. The
tile's run (R09) is of commit 9ac8a77, with registers duplicated from placed
timing. The top's first whole run (R07) is of the layout of commit 5a0163a.
R10 is the top's layout after the scan restitch, on the R06 tile, judged by
sign-off's equiv, rtl, slack and electrical checks only. Records are in
[runs/](runs/).

| target | limit | me_tile | cassiopeia_me | run |
| --- | --- | --- | --- | --- |
| pixel clock at SS, 5 % OCV, 25 ps uncertainty | setup slack >= 0 at 842 ps | +82.9 ps | +81.6 ps (own block), +65.7 ps flat across both levels | R09, R10, own flat timing on R10 |
| hold at FF, 8 ps uncertainty | >= 0 | +18.6 ps | +10.1 ps at FF, +27.0 ps at SS; +10.0 ps flat | R09, R10, own flat timing on R10 |
| shift mode at 10 ns | slack >= 0 | met (setup +5.8 ns, hold +18.6 ps) | met (setup +336.3 ps at SS, hold +10.1 ps at FF) | R09, R10 |
| throughput | 2 pixels a clock a row | | 2.000 (bench workload) | R07 bench |
| tile latency | at most 15 clocks, equal in all instances | 10 clocks (RTL, synthesized and final netlists) | every instance checked by the top bench | R09, R07 |
| tile outline | 2:1 tall at 58 % | 37.530 x 75.060 um (2.000), core sized at 58 % at RTL freeze and held, 59.7 % after routing | | R09 |
| top outline | about 1.6:1 | | 467.856 x 291.600 um (1.604) | R07, floorplan check |
| plain channels between tiles | at most 12 um | | 11.72 um and 11.88 um | floorplan check |
| SLVT share | at most 28 % of cells | 2.5 % (flow's final report) | 5.9 % | R09, own SLVT check on R07 |
| static IR drop | 3 % a rail in all (tile 0.5 %, top 2.5 %) | 0.35 % (VDD) | 1.31 % (VSS); 1.64 % for both levels | R09, R07, own IR sum (on R06) |
| DRC | no class beyond a stock block's | 0 | 0 (R08); not run on R10 | R09, R08 |
| LVS | pass | pass | pass | R09, R07 |
| port registers' clock | within the sign-off skew limit | 3.5 ps | 12.4 ps of the flat mean at SS (limit 42.1 ps) | R09, own port skew on R10 |
| scan | full scan, 4 chains a tile, 33 at the top | 4 chains of 375 or 376 flops shift (R09 netlist) | 33 chains shift, each pixel chain from its port through its tile and then its top segment (R10, R06 tile) | own scan shift |
| cells | planned 27,000 a tile, 18,000 at the top | 8,328 synthesized, 10,405 in the final netlist | 50,976 synthesized, 67,724 in the final netlist (macros aside), 6,174 of them hold cells | R09, R10 |
| power at 842 ps, TT | | 4.4 mW | 157 mW, an estimate (each SRAM taken as 2.0 mW, each tile at its own run's power) | R09, R07 |


## Status

- **me_tile is signed off**: its whole sign-off run gives SIGNOFF PASS (R09).
  The top has not yet been rebuilt on this tile, so the top's figures below
  and its flat timing are of the R06 tile.
- **cassiopeia_me is not signed off.** Its first whole run (R07) failed on
  hold (-2.8 ps), 67 sampled M6 width markers and four configuration items.
  The second whole run (R08) was DRC clean, met setup and hold and listed
  every crossing, but failed equivalence and the RTL check on the 32 tile scan
  inputs that stitching had rewired. After the scan restitch (R10) each tile
  scan input keeps its RTL driver, and equiv, rtl, slack and electrical pass
  on the new layout. No whole run has judged that layout yet, and its record
  row is open in [signoff/pending](signoff/pending).
- Our own checks on the R10 layout: flat timing across both levels (setup
  +65.7 ps at SS, hold +10.0 ps at FF), the port-register skew, the scan
  shift through all 33 chains of the top and the floorplan check pass.
- The top holds 6,174 hold cells, 3,951 of them on the north inputs, whose
  minimum input delay of 0 counts from the mean register arrival. R10 gives
  the count by class and the attempts to reduce it.
- The RTL is frozen at commit 05f91b9, after the tile's register copies were
  merged back into single registers. The layout now duplicates registers
  from placed timing (clone record). The tile is about a third and the top
  about three times their planned sizes; the specification records why.
- Known weaknesses are listed in the design review, the verification plan and
  the run records: the tile's register copies gain at placement, but their
  gain on the routed tile is within the spread of the clock tree (clone
  record), S-1 cannot be shown inside the minimum reset
  length, and `KEYERS` = 3 is not run in the benches.


## Tools

The project needs these installed tools:

- `signoff`, the machine's sign-off command, which judges both levels
  (`signoff/me_tile.toml`, `signoff/cassiopeia_me.toml`). Nothing in this
  repository wraps or re-implements its checks.
- the synthesis, place-and-route, simulation and equivalence tools named in
  [tools/README.rst](tools/README.rst), which also says which tool runs each
  step and gives their versions;
- Verilator, Yosys, OpenROAD and KLayout, as the sign-off command and the
  pictures use them, and Python 3.

## Running

The test command is `bash .ci/run`. It runs the sign-off command's function
checks on both levels (lock, design, bench, coverage, mutants), the tile flow
through global placement with its checks and equivalence of that netlist, the
early sign-off of both levels, and our floorplan and scan check with its
self-test. It ends with one `N passed, N failed` line.

Other targets:

| target | what it does |
| --- | --- |
| `make me_tile-gds` | the tile from RTL to GDS |
| `make cassiopeia_me-detail` | the top through detailed placement (tile views included) |
| `make signoff` | both levels from a clean checkout to GDS, the sign-off command on each, then our own checks |
| `make ci-floorplan` | our floorplan and scan target check of the placed levels |
| `make handoff` | the hand-off views of both levels in build/handoff, each read back, and their manifest (integration notes: [doc/integration.rst](doc/integration.rst)) |
| `make help` | the flow's stage targets |

`build/` holds every generated file and is never committed.
