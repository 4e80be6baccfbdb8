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
timing. The top's first whole run (R07) is of
the layout of commit 5a0163a, and its misses have fixes committed in d438ee6
that no whole run has judged yet. Records are in [runs/](runs/).

| target | limit | me_tile | cassiopeia_me | run |
| --- | --- | --- | --- | --- |
| pixel clock at SS, 5 % OCV, 25 ps uncertainty | setup slack >= 0 at 842 ps | +82.9 ps | +92.6 ps (own block), +68.2 ps flat across both levels | R09, R07, own flat timing (on R06) |
| hold at FF, 8 ps uncertainty | >= 0 | +18.6 ps | **-0.1 ps** at FF, **-2.8 ps** at SS, one scan-input endpoint | R09, R07 |
| shift mode at 10 ns | slack >= 0 | met (setup +5.8 ns, hold +18.6 ps) | hold miss as above | R09, R07 |
| throughput | 2 pixels a clock a row | | 2.000 (bench workload) | R07 bench |
| tile latency | at most 15 clocks, equal in all instances | 10 clocks (RTL, synthesized and final netlists) | every instance checked by the top bench | R09, R07 |
| tile outline | 2:1 tall at 58 % | 37.530 x 75.060 um (2.000), core sized at 58 % at RTL freeze and held, 59.7 % after routing | | R09 |
| top outline | about 1.6:1 | | 467.856 x 291.600 um (1.604) | R07, floorplan check |
| plain channels between tiles | at most 12 um | | 11.72 um and 11.88 um | floorplan check |
| SLVT share | at most 28 % of cells | 2.5 % (flow's final report) | 5.9 % | R09, own SLVT check on R07 |
| static IR drop | 3 % a rail in all (tile 0.5 %, top 2.5 %) | 0.35 % (VDD) | 1.31 % (VSS); 1.64 % for both levels | R09, R07, own IR sum (on R06) |
| DRC | no class beyond a stock block's | 0 | **67 markers of M6.W.2** (sampled windows) | R09, R07 |
| LVS | pass | pass | pass | R09, R07 |
| port registers' clock | within the sign-off skew limit | 3.5 ps | 18.6 ps of the flat mean at SS (limit 42.1 ps) | R09, own port skew (on R06) |
| scan | full scan, 4 chains a tile, 33 at the top | 4 chains of 375 or 376 flops shift (R09 netlist) | 33 chains shift (1,064 or 1,065 flops through each tile, 120 on APB, R06 tile) | own scan shift |
| cells | planned 27,000 a tile, 18,000 at the top | 8,328 synthesized, 10,405 in the final netlist | 50,976 synthesized, 68,342 in the final netlist (macros aside) | R09, R07 |
| power at 842 ps, TT | | 4.4 mW | 157 mW, an estimate (each SRAM taken as 2.0 mW, each tile at its own run's power) | R09, R07 |


## Status

- **me_tile is signed off**: its whole sign-off run gives SIGNOFF PASS (R09).
  The top has not yet been rebuilt on this tile, so the top's figures below
  and its flat timing are of the R06 tile.
- **cassiopeia_me is not signed off.** Its first whole run (R07) failed on
  hold (-2.8 ps), 67 sampled M6 width markers and four configuration items.
  The second whole run, on the layout of commit d438ee6, is DRC clean, meets
  setup (+111.3 ps at SS) and hold (+3.75 ps at FF), lists every crossing and
  passes structure. Open are the 32 tile scan inputs that stitching rewires
  (the sign-off configuration can name only top ports as inserted, a `tool:`
  row), the 746 registers left undecided because of them, and the record of
  the second run's figures. Each stands in [signoff/pending](signoff/pending).
- Our own checks (`make signoff`): flat timing across both levels misses hold
  on the same scan-input endpoint (-5.1 ps at SS, -2.5 ps at FF); the scan
  shift through all 37 chains, the four-state reset simulation, the SLVT share,
  the port-register skew, the IR sum of both levels (1.64 %) and the
  floorplan check pass.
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
| `make help` | the flow's stage targets |

`build/` holds every generated file and is never committed.
