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

Both levels are signed off. The figures come from the closing run of release
1.1 (R15), `make signoff SIGNOFF_FLAGS=--release` of commit 163b16b in a clean
checkout with an empty build folder, which built both levels from RTL to GDS,
ran the sign-off command on each with its release bars, and then ran our own
checks. Rows that name another source say so. Records are in [runs/](runs/).

| target | limit | me_tile | cassiopeia_me | run |
| --- | --- | --- | --- | --- |
| pixel clock at SS, 5 % OCV, 25 ps uncertainty | setup slack >= 0 at 842 ps | +82.9 ps | +35.0 ps (own block), +30.2 ps flat across both levels | R15, own flat timing |
| hold at FF, 8 ps uncertainty | >= 0 | +18.6 ps | +1.6 ps at FF, +5.6 ps at SS; +1.8 ps at FF, +6.5 ps at SS flat | R15, own flat timing |
| shift mode at 10 ns | slack >= 0 | met (setup +5.76 ns, hold +18.6 ps) | met (setup +331.1 ps at SS, hold +1.6 ps at FF) | R15 |
| throughput | 2 pixels a clock a row | | 2.000 (bench workload) | R15 bench |
| tile latency | at most 15 clocks, equal in all instances | 10 clocks (RTL, synthesized and final netlists) | 10 clocks in each of the eight instances, measured at their ports on the final top netlist linked with the tile's | R15, `make sim-gate-latency` |
| tile outline | 2:1 tall at 58 % | 37.530 x 75.060 um (2.000), core held at the RTL freeze's 58 % outline, 60.5 % after routing | | R15 |
| top outline | about 1.6:1 | | 467.856 x 291.600 um (1.604) | R15, floorplan check |
| plain channels between tiles | at most 12 um | | 11.72 um and 11.88 um | floorplan check |
| SLVT share | at most 28 % of cells | 2.5 % | 9.5 % | own SLVT check on R15 |
| static IR drop | 3 % a rail in all (tile 0.5 %, top 2.5 %) | 0.35 % (VDD), 0.24 % (VSS) | 1.17 % (VDD), 1.12 % (VSS); 1.52 % for both levels | R15, own IR sum |
| DRC | no class beyond a stock block's | 0 | 0 (sampled windows) | R15 |
| LVS | pass | pass | pass | R15 |
| port registers' clock | within the sign-off skew limit | 3.5 ps | 26.3 ps of the mean at SS (limit 42.1 ps) | R15 |
| scan | full scan, 4 chains a tile, 33 at the top | 4 chains of 375 or 376 flops shift | 33 chains shift, each pixel chain from its port through its tile and then its top segment (1,021 to 1,023 flops, 120 on APB) | own scan shift on R15 |
| cells | planned 27,000 a tile, 18,000 at the top | 8,328 synthesized, 10,405 in the final netlist | 35,869 synthesized, 59,525 placed (macros aside), 9,500 of them hold cells | R15 |
| power at 842 ps, TT | | 4.37 mW | 152.2 mW, an estimate (each SRAM taken as its Liberty and 2.0 mW, each tile at its own run's power); 50.8 mW of it the top's own cells | R14 record, R15 |

## Status

- **Release 1.2 is not signed off**: its closing run (R17) passed the tile
  and failed the top's hold at FF by 0.8 ps on one key input. Release 1.1
  remains the signed-off block (see Release 1.2 below).
- **Release 1.1 is signed off** at both levels: SIGNOFF PASS in its closing
  run (R15) with the release bars, and every own check passes. The tile is
  the released one, by hash.
- **Three targets of release 1.1 are missed** and stand in signoff/pending as
  rows of the project's own, with their best figures and causes: inverters
  after synthesis (4,621 against at most 3,000), the top's own power (50.8 mW,
  4.8 % below release 1.0 against the 10 % asked) and the hold cells (9,500
  against no more than 5,768). The attempts are in R13 and R14.
- The hand-off's timing read-back of the top in function mode reads setup
  5.5 ps worse than sign-off on one decimator path, over its 3.0 ps bound;
  nine of the ten read-backs pass (R15).
- The top's smallest margin is hold at its key inputs (+1.6 ps at FF at
  sign-off): every register hop without an inverter sits near its hold limit,
  and the flow repairs the inputs 15 ps and the hops 6 ps past it (R14).
- The crossing of the scan inputs into the tiles is listed as static with
  its reason, which the sign-off command does not verify.
- Known weaknesses are listed in the design review, the verification plan and
  the run records: the tile's register copies gain at placement, but their
  gain on the routed tile is within the spread of the clock tree (clone
  record); S-1 cannot be shown inside the minimum reset length; at
  `KEYERS` = 3 the benches pass, but the top does not pass `KEYERS` to its
  tiles and keeps three SRAMs a row (verification plan); power is an
  estimate, with the SRAMs from their Liberty and a fixed figure; the
  register activity list counts a change of value as a load.

## Release 1.2

Release 1.2 plans the top's clock tree for hold and setup and places spare
cells at both levels, since the release after it is a metal-only change on
its base layers (specification, Clocks and test and Spare cells). The RTL of
both levels is that of release 1.1; the tile is placed again with its spare
cells. **Release 1.2 is not signed off.** Its closing run (R17), `make
signoff SIGNOFF_FLAGS=--release` of commit 376a897 in a clean checkout with
an empty build folder, gave:

| level | verdict | run |
| --- | --- | --- |
| me_tile | SIGNOFF PASS, 28 checks passed | R17 |
| cassiopeia_me | slack FAIL: hold at FF -0.8 ps on one endpoint (`vin_key_a1[89]` to `g_row[2].u_north.n0_key[39]`, whose delay cell a repair had sized down to a fast buffer); 15 other checks had passed when the record was written, the rest had not reported | R17 |
| own checks | not reported when the record was written | R17 |

Release 1.1 (commit 163b16b) therefore stays the signed-off block, and the
table under Targets and results is still its closing run's. The fix (holding
the key ports' delay cells against the repairs) and a new closing run are
open.

Figures of release 1.2's layouts, against releases 1.0 (commit 0957c96, R12)
and 1.1 (R15):

| figure | 1.0 | 1.1 | 1.2 | target of 1.2 |
| --- | --- | --- | --- | --- |
| hold cells at the top | 5,768 | 9,500 | 6,403 in R17's layout (ports 2,670, of them 1,088 delay cells ahead of the key ports' fanout; register hops 2,682; scan hops 565; SRAM inputs 480); 5,977 at best (R16) | at most 4,000: missed |
| top setup at SS, function mode | +68.8 ps | +35.0 ps | +86.2 ps by sign-off and +68.3 ps by our flat timing (a path inside a tile) on R16's record layout | at least +60 ps in both: met there |
| top hold at FF | +5.3 ps | +1.6 ps | +4.9 ps on R16's record layout; -0.8 ps in R17 | at least +5 ps: missed |
| top's own power at TT, bench workload | 53.4 mW | 50.8 mW | 51.8 mW (registers 28.5, clock network 13.6), R16 | at most 48.1 mW: missed |
| `pix_clk` insertion delay at SS / TT / FF, mean of the registers by sign-off | | 393.9 / 300.5 / 247.5 ps | 347.6 / 266.3 / 220.4 ps on R16's record layout | reported |
| spare cells | none | none | tile 10 groups, 150 cells (1.45 %); top 80 groups, 1,120 cells (1.94 %); every cell within 28.5 um of a group; spare flops on leaves and chains (R17 layout) | met in the layout, not signed off |
| hand-off read-backs | 10 of 10 | 9 of 10 | not run on R17; the cause of 1.1's miss is recorded (runs/timer-compare-R15.txt) | the cause: recorded |
| every target of the requirements, both levels | SIGNOFF PASS | SIGNOFF PASS | tile SIGNOFF PASS, top slack FAIL (R17) | SIGNOFF PASS from one clean `make signoff`: missed |
| top `synth_cells` | 51,158 | 35,869 | 35,942 (synthesis for area) | at most 36,000 |

The missed targets stand in signoff/pending as rows of the project's own,
with their best figures and causes. The clock plan and spare cell trials and
the record runs are R16, the timer comparison behind 1.1's read-back miss is
runs/timer-compare-R15.txt, the closing run R17, and the review findings of
this release DR-14 to DR-18 in the design review.

## Release 1.1

Release 1.1 is commit 163b16b. It takes cells and power out of the top and
leaves the tile as released: the top's RTL names each register that stores
its complement (suffix `_n`), the older sample of each SRAM word comes from a
second north register, and every bank that loads in fewer than every cycle is
behind a clock gate (specification, Register polarity and Clocks and test).
Its closing run (R15) built it from a clean checkout with an empty build
folder:

| level | verdict | run |
| --- | --- | --- |
| me_tile | SIGNOFF PASS, 28 checks passed | R15, `make signoff SIGNOFF_FLAGS=--release` |
| cassiopeia_me | SIGNOFF PASS, 30 checks passed | R15, same run |
| own checks | all pass | R15, same run |

Before and after, against release 1.0 (commit 0957c96, closing run R12):

| figure | release 1.0 | release 1.1 | target |
| --- | --- | --- | --- |
| top `synth_cells` (sign-off report) | 51,158 | 35,869 | at most 36,000: met |
| inverters after synthesis at the top | 19,956 | 4,621 | at most 3,000: missed, listed by cause in R14 |
| top's own power at TT, bench workload | 53.4 mW | 50.8 mW (-4.8 %) | at least 10 % lower: missed |
| hold cells at the top | 5,768 | 9,500 | no more: missed, by class in R14 |
| tile | SIGNOFF PASS | the same netlist, DEF and GDS by hash | met |
| every target of the requirements, both levels | SIGNOFF PASS | SIGNOFF PASS from one clean `make signoff` | met |
| top placed cells, macros aside | 67,275 | 59,525 | |
| top power in all | 154.6 mW | 152.2 mW | |

The register polarity trial is R13, the RTL, clock gating and hold work R14,
the closing run R15, and the review findings of this release DR-9 to DR-13 in
the design review.

## Release 1.0

Release 1.0 is commit 0957c96, the design and flow that its closing run
(R12) built from a clean checkout. Its verdicts, with the release bars:

| level | verdict | run |
| --- | --- | --- |
| me_tile | SIGNOFF PASS, 28 checks passed | R12, `make signoff SIGNOFF_FLAGS=--release` |
| cassiopeia_me | SIGNOFF PASS, 30 checks passed | R12, same run |
| own checks | all pass | R12, same run |

Hand-off items of both releases:

| item | where |
| --- | --- |
| GDS, LEF, final netlists, tile Liberty at SS, TT and FF, SPEF, SDC of both modes | `make handoff`, in build/handoff with MANIFEST.json |
| integration notes | [doc/integration.rst](doc/integration.rst) |
| stage table | [doc/stage_table.rst](doc/stage_table.rst) |
| clone record | [doc/clone_record.rst](doc/clone_record.rst) |
| sign-off configurations and locked limits | [signoff/](signoff/) |
| run records | [runs/](runs/) |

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
self-test, the self-tests of our own checks, the hand-off read-backs, the
inverter count and the activity script. It ends with one `N passed, N failed`
line.

Other targets:

| target | what it does |
| --- | --- |
| `make me_tile-gds` | the tile from RTL to GDS |
| `make cassiopeia_me-detail` | the top through detailed placement (tile views included) |
| `make signoff` | both levels from a clean checkout to GDS, the sign-off command on each, then our own checks |
| `make ci-floorplan` | our floorplan and scan target check of the placed levels |
| `make handoff` | the hand-off views of both levels in build/handoff, each read back, and their manifest (integration notes: [doc/integration.rst](doc/integration.rst)) |
| `make timer-compare` | one setup path of the top timed on the hand-off views by the read-back's timer and by sign-off's, compared arc by arc (`HANDOFF_DIR` points at a build's views) |
| `make own-tile-release` | the tile's netlist, final DEF and GDS against the hashes of release 1.0 (a check of release 1.1, no longer in `make signoff`) |
| `make own-spare-cells` | each level's spare groups in its final DEF: contents, places, tie net, flop clock and chain, 1 to 2 % of the cells, every cell within 30 um |
| `make release-hashes` | writes each level's netlist, final DEF and GDS hashes of a release into runs/ |
| `make cassiopeia_me-inverters` | the top's inverters after synthesis by cause |
| `make cassiopeia_me-activity` | clock and load activity of the top's register banks on the bench workload |
| `make help` | the flow's stage targets |

`build/` holds every generated file and is never committed.
