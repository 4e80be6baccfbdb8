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

Both levels are signed off. The figures come from the closing run (R12),
`make signoff SIGNOFF_FLAGS=--release` of commit 0957c96 in a clean checkout,
which built both levels from RTL to GDS, ran the sign-off command on each
with its release bars, and then ran our own checks. Rows that name another
source say so. Records are in [runs/](runs/).

| target | limit | me_tile | cassiopeia_me | run |
| --- | --- | --- | --- | --- |
| pixel clock at SS, 5 % OCV, 25 ps uncertainty | setup slack >= 0 at 842 ps | +82.9 ps | +68.8 ps (own block), +69.0 ps flat across both levels | R12, own flat timing |
| hold at FF, 8 ps uncertainty | >= 0 | +18.6 ps | +5.3 ps at FF, +12.1 ps at SS; +5.8 ps at FF, +11.8 ps at SS flat | R12, own flat timing |
| shift mode at 10 ns | slack >= 0 | met (setup +5.76 ns, hold +18.6 ps) | met (setup +338.7 ps at SS, hold +5.3 ps at FF) | R12 |
| throughput | 2 pixels a clock a row | | 2.000 (bench workload) | R12 bench |
| tile latency | at most 15 clocks, equal in all instances | 10 clocks (RTL, synthesized and final netlists) | 10 clocks in each of the eight instances, measured at their ports on the final top netlist linked with the tile's | R12, `make sim-gate-latency` |
| tile outline | 2:1 tall at 58 % | 37.530 x 75.060 um (2.000), core held at the RTL freeze's 58 % outline, 60.5 % after routing | | R12 |
| top outline | about 1.6:1 | | 467.856 x 291.600 um (1.604) | R12, floorplan check |
| plain channels between tiles | at most 12 um | | 11.72 um and 11.88 um | floorplan check |
| SLVT share | at most 28 % of cells | 2.5 % | 8.0 % | own SLVT check on R12 |
| static IR drop | 3 % a rail in all (tile 0.5 %, top 2.5 %) | 0.35 % (VDD), 0.24 % (VSS) | 1.32 % (VSS), 1.17 % (VDD); 1.67 % for both levels | R12, own IR sum |
| DRC | no class beyond a stock block's | 0 | 0 (sampled windows) | R12 |
| LVS | pass | pass | pass | R12 |
| port registers' clock | within the sign-off skew limit | 3.5 ps | 24.8 ps of the mean at SS (limit 42.1 ps); flat timing 25.6 ps | R12, own port skew |
| scan | full scan, 4 chains a tile, 33 at the top | 4 chains of 375 or 376 flops shift | 33 chains shift, each pixel chain from its port through its tile and then its top segment (1,021 to 1,023 flops, 120 on APB) | own scan shift on R12 |
| cells | planned 27,000 a tile, 18,000 at the top | 8,328 synthesized, 10,405 in the final netlist | 51,158 synthesized, 67,275 placed (macros aside), 5,768 of them hold cells | R12 |
| power at 842 ps, TT | | 4.37 mW | 154.6 mW, an estimate (each SRAM taken as its Liberty and 2.0 mW, each tile at its own run's power) | R12 |

## Status

- **me_tile is signed off**: SIGNOFF PASS in the closing run (R12), with
  the release bars. Its layout is byte for byte the one that R09 signed off.
- **cassiopeia_me is signed off**: SIGNOFF PASS in the closing run (R12),
  with the release bars. Its figures in runs/signoff.csv come from a run of
  its own on the same layout with `--record` (the sign-off command refuses
  `--record` together with `--release`), and the closing run's record check
  holds them within 2 %.
- Our own checks (`make signoff`): every one passes on the closing run's netlists and
  parasitics: flat timing across both levels (setup +69.0 ps at SS, hold
  +5.8 ps at FF), port-register skew (25.6 ps against 42.1 ps), clock-path
  slew, the scan shift through the tile's 4 and the top's 33 chains, the
  four-state reset simulation, the SLVT share, the IR sum of both levels
  (1.67 %), the latency of each of the eight tile instances on the final
  netlist (10 clocks, as the model) and the floorplan and scan check.
- The first closing attempt (R11) failed the top's crossings (the 32 scan
  inputs that now enter the tiles straight from their ports) and electrical
  checks (three pins of one scan enable net 4 ps over the slew limit). R11
  gives the causes and fixes. The closing run then resumed in the same build
  folder, which R11 had begun empty: the synthesized netlists, whose inputs
  had not changed, were kept, and every place-and-route stage of both levels
  ran again. The crossing of the scan inputs into the tiles is listed as
  static with its reason, which the sign-off command does not verify.
- The top holds 5,768 hold cells, 3,543 of them on the north inputs, whose
  minimum input delay of 0 counts from the mean register arrival. R10 and
  R12 give the count by class; three attempts to reduce the input class are
  in R10.
- The RTL is frozen at commit 05f91b9, after the tile's register copies were
  merged back into single registers. The layout now duplicates registers
  from placed timing (clone record). The tile is about a third and the top
  about three times their planned sizes; the specification records why.
- Known weaknesses are listed in the design review, the verification plan and
  the run records: the tile's register copies gain at placement, but their
  gain on the routed tile is within the spread of the clock tree (clone
  record); S-1 cannot be shown inside the minimum reset length; at
  `KEYERS` = 3 the benches pass, but the top does not pass `KEYERS` to its
  tiles and keeps three SRAMs a row (verification plan); power is an
  estimate, with the SRAMs from their Liberty and a fixed figure.

## Release 1.0

Release 1.0 is commit 0957c96 (tag 1.0), the design and flow that the closing run
(R12) built from a clean checkout. Its verdicts, with the release bars:

| level | verdict | run |
| --- | --- | --- |
| me_tile | SIGNOFF PASS, 28 checks passed | R12, `make signoff SIGNOFF_FLAGS=--release` |
| cassiopeia_me | SIGNOFF PASS, 30 checks passed | R12, same run |
| own checks | all pass | R12, same run |

Closed: every check of the sign-off command at both levels, our own checks,
the hand-off views and their read-back (`make handoff`), the integration
notes, the latency of every tile on the final netlist and the benches at
`KEYERS` = 3. Open: nothing in signoff/pending. The weaknesses above stay
listed.

Hand-off items:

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
