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

The figures below come from the closing run of release 1.4 (R27), which
signed off the tile and release 1.4's top with the release bars; every one of
them equals release 1.3's (R22) but for the changed top's spare cells. Rows
that name another source say so. Records are in [runs/](runs/).

| target | limit | me_tile | cassiopeia_me | run |
| --- | --- | --- | --- | --- |
| pixel clock at SS, 5 % OCV, 25 ps uncertainty | setup slack >= 0 at 842 ps | +68.4 ps | +78.0 ps (own block), +68.3 ps (a path inside a tile) flat across both levels | R27, own flat timing |
| hold at FF, 8 ps uncertainty | >= 0 | +16.4 ps | +6.6 ps at FF, +20.3 ps at SS; +6.6 ps at FF, +20.2 ps at SS flat | R27, own flat timing |
| shift mode at 10 ns | slack >= 0 | met (setup +5.82 ns, hold +16.4 ps) | met (setup +315.7 ps at SS, hold +6.6 ps at FF) | R27 |
| throughput | 2 pixels a clock a row | | 2.000 (bench workload) | R27 bench |
| tile latency | at most 15 clocks, equal in all instances | 10 clocks (RTL, synthesized and final netlists) | 10 clocks in each of the eight instances, measured at their ports on the final top netlist linked with the tile's | R27, `make sim-gate-latency` |
| tile outline | 2:1 tall at 58 % | 37.530 x 75.060 um (2.000), core held at the RTL freeze's 58 % outline, 61.0 % after routing | | R27 |
| top outline | about 1.6:1 | | 467.856 x 291.600 um (1.604) | R27, floorplan check |
| plain channels between tiles | at most 12 um | | 11.72 um and 11.88 um | floorplan check |
| SLVT share | at most 28 % of cells | 2.4 % | 11.1 % | own SLVT check on R27 |
| static IR drop | 3 % a rail in all (tile 0.5 %, top 2.5 %) | 0.35 % (VDD), 0.26 % (VSS) | 1.19 % (VDD), 1.13 % (VSS); 1.54 % for both levels | R27, own IR sum |
| DRC | no class beyond a stock block's | 0 | 0 (sampled windows) | R27 |
| LVS | pass | pass | pass | R27 |
| port registers' clock | within the sign-off skew limit | 2.8 ps | 29.4 ps of the mean at SS (limit 42.1 ps) | R27 |
| scan | full scan, 4 chains a tile, 33 at the top | 4 chains of 380 or 381 flops shift | 33 chains shift, each pixel chain from its port through its tile and then its top segment (1,031 to 1,033 flops, 121 on APB) | own scan shift on R27 |
| cells | planned 27,000 a tile, 18,000 at the top | 8,328 synthesized, 10,520 placed | 35,800 synthesized from release 1.4's RTL, 57,728 placed (macros aside), 4,862 of them hold cells | R27; hold cells R19 |
| spare cells | 1 to 2 % of the standard cells, each cell within 30 um of a group | 10 groups, 150 cells (1.45 %) | 80 groups, 1,109 free cells (1.96 %; 11 used by the two metal changes), every cell within 28.5 um | R27, own spare cell check |
| power at 842 ps, TT | | 4.43 mW | 153.5 mW, an estimate (each SRAM taken as its Liberty and 2.0 mW, each tile at its own run's power); 51.5 mW of it the top's own cells | R27 |

## Status

- **Release 1.4 (commit 8240274) is signed off at both levels with the
  release bars.** Its closing run (R27), `make signoff
  SIGNOFF_FLAGS=--release` in a clone with an empty build folder, gave
  SIGNOFF PASS for the tile (28 checks) and for release 1.4's top (31
  checks, the record included: every figure within 2 % of runs/signoff.csv),
  and every own check passed (`make signoff: every level and check
  passes`). Commit 8240274 differs from 0739a74, where release 1.4's
  design was first closed, in documents and run records, the sign-off
  configurations' path to the tile's run and the power record (R27).
- The 13 windows that release 1.4 changes are checked by the sign-off DRC
  where a passing run's draw holds them: 10 of them, 0 1, 1 1, 3 1, 4 1 and
  5 1 on the closing GDS and 0 0, 1 0, 2 0, 2 1 and 5 0 on a GDS that equals
  it but for its write times (R27, R28). Windows 3 0, 3 2 and 4 0 lie in no
  draw of the 30 seeds and the default draw read so far, so release 1.4's
  changed windows are not all checked (signoff/pending,
  release-1.4:drc_windows).
- The hand-off views of release 1.4 (`make handoff-eco2`) were written from
  the closing run and read back: 9 of 10 read-backs pass, and the miss is
  release 1.2's tile in shift mode (below) (R27).
- Release 1.3 (commit 791204d) was signed off level by level on its closing
  build (R22), where its one `make signoff` exited 2 on a full disk
  (signoff/pending, release-1.3:closing_run). Release 1.2 (commit e09360e,
  R19), 1.1 (commit 163b16b, R15) and 1.0 (commit 0957c96, R12) stay
  buildable from their commits; releases 1.2 and 1.3 are also the bases that
  `make` rebuilds and holds to their hashes.
- **Two targets of release 1.2 are missed** and stand in signoff/pending as
  rows of the project's own, with their best figures and causes: the hold
  cells at the top (4,862 against at most 4,000) and the top's own power
  (51.5 mW against at most 48.1 mW). The misses of release 1.1 (inverters
  after synthesis, its own power and hold cells) keep their rows.
- The hand-off's timing read-back of the tile in shift mode reads setup
  5.7 ps below sign-off, over its 3.0 ps bound, on a path with 5.8 ns to
  spare: the hand-off SDC and sign-off count the port budgets from different
  reference registers. Nine of the ten read-backs pass (R19, and in the
  changed tops' hand-offs, R22 and R27).
- The sign-off DRC checks a drawn fifth of the top's windows in each run.
  The 11 windows that release 1.3 changes were all checked by passing runs
  on its closing GDS (R23).
- The flow's final timing is compared with sign-off's endpoint by endpoint
  (runs/flow-vs-signoff-R18.txt). The flow still reads the SRAM inputs about
  5 ps and the input ports about 6 ps better than sign-off in hold at FF, for
  reasons not yet found beyond the via resistance that the flow now sets.
  Taken by each class's largest difference, rather than its mean, the flow's
  hold on the register and scan hops (+6.9 and +7.2 ps) would not clear the
  closing gate (R18).
- The crossing of the scan inputs into the tiles is listed as static with
  its reason, which the sign-off command does not verify.
- Known weaknesses are listed in the design review, the verification plan and
  the run records: the tile's register copies gain 2.2 ps at placement, but
  the routed tile built without them reads 4.6 ps more setup slack at
  sign-off (+73.0 against +68.4 ps, R24), so they show no gain on the routed
  layout (clone record); S-1 cannot be shown inside the minimum reset length; at
  `KEYERS` = 3 the benches pass, but the top does not pass `KEYERS` to its
  tiles and keeps three SRAMs a row (verification plan); power is an
  estimate, with the SRAMs from their Liberty and a fixed figure; the
  register activity list counts a change of value as a load; the hold
  repair, not the clock tree, keeps the capture bank's scan hops above
  their limit (R18); the APB clock's stub to the refused flag's flop keeps
  the default spacing (18 nm) to a neighbour over 2.74 um, as every leaf
  net does, and sign-off has no crosstalk analysis to judge it (R22); with
  two resets, `STATUS` reads 3 at the first access only where the pixel
  reset began two APB cycles before the APB reset ended, the two-cycle
  overlap bound is shown at zero delay only, and a pulse on `apb_rst_n`
  shorter than the minimum can repeat a load (DR-24); the top's mutants
  check on release 1.4's configuration leaves three survivors inside the
  tiles' saturation and clamp logic, which the top bench does not reach
  (verification plan).

## Release 1.4

Release 1.4 is commit 8240274 (its design as first closed at commit 0739a74;
the later commits add records and documents, and name the tile's run in
the sign-off configurations). It mends the configuration handshake under two
short resets in metal alone, on release 1.3's layout. With both resets at their
minimum lengths, falling together while a transfer was in flight or at
power-up, the pixel side of releases 1.2 and 1.3 left its reset long before
the APB side cleared its request, loaded the set from before the resets, and
showed picture on enabled rows for up to about 3,600 cycles; `STATUS` read 1,
not 3. The request now reaches the pixel side's synchronizer ANDed with
`apb_rst_n`, so no row leaves black before software enables it and `STATUS`
reads 3 until the first load (specification, Configuration and Resets; design
review, DR-24). `ID[15:8]` reads 2, so `ID` reads 0x4D450244.

Release 1.3 stays the base: `make` rebuilds release 1.2's tile and top,
applies release 1.3's change, holds each to its release hashes and then
applies this change. Its RTL, model and bench are patches in eco2/ applied
after eco/'s to a copy; its change list is eco2/change_list.tsv, and its
configuration signoff/cassiopeia_me_eco2.toml, with a `[frozen]` table against
release 1.3's layout. The AND2 is the spare of group 59; the request net,
which ran on M6, is routed again on M2 to M5, so the change's masks are M1 to
M6 and V1 to V5 (integration notes, Release 1.4 metal change; DR-25).

<img src="doc/images/cassiopeia_me_eco2_change.png" alt="Release 1.4's change at the south-west corner: added shapes in red, removed in blue, the 13 changed windows named by column and row, the two used spares, the request net and the new net to the synchronizer" width="900">

The closing run (R27), `make signoff SIGNOFF_FLAGS=--release` of commit
8240274 in a clone with an empty build folder:

| level | verdict | run |
| --- | --- | --- |
| me_tile | SIGNOFF PASS, 28 checks passed (lock included) | R27 |
| cassiopeia_me_eco2 (release 1.4's top) | SIGNOFF PASS, 31 checks passed (lock and record included) | R27 |
| own checks of the changed top | all pass (110 lines PASS, none FAIL): flat timing +68.3 ps setup and +6.6 ps hold, port skew, 33 chains shift, tile latency 10 in all eight instances, SLVT, IR sum, spare cells, the four-state minimum-reset check, the GDS comparison against 1.3 | R27, `make own-signoff-eco2` within `make signoff` |
| hand-off | 19 files, 9 of 10 read-backs pass; the miss is release 1.2's tile in shift mode (5.7 ps over, port budgets from different reference registers) | R27, `make handoff-eco2` |

The record of the changed top (runs/signoff.csv) holds R25's figures but the
power, which a record run of the power check wrote again (153.48 mW, R27),
once the configurations named the tile's run: R25's record run, in a folder
of its own, had counted the tiles as their Liberty alone (118.04 mW).

Against release 1.3:

| figure | 1.3 | 1.4 | target |
| --- | --- | --- | --- |
| `ID` | 0x4D450144 | 0x4D450244 | bench on the patched RTL and the netlists |
| both resets at their minimum lengths, together during a transfer | rows show picture for 40 to 45 cycles, `STATUS` reads 1 | every row black until a write, `STATUS` 3 (135 overlap cases; 65 fail on 1.3) | met (bench, `make sim-reset-tests`) |
| both resets from power-up, random start | picture at 12 of 24 seeds and 4 of 7 longer pairs | black at all of them | met (`make sim-reset-tests`, `sim-reset-tests-unmended`) |
| four-state run from unknown state at the minimum lengths | `STATUS[1]` unknown, `vout_` unknown | `STATUS` 3, `vout_` black | met on the final netlist (R27, `make own-four-state-min`) |
| cells added, removed, moved, resized | | none in the layout: the final DEFs of 1.3 and 1.4 hold the same 2,053,341 components with the same masters; frozen check 14 of 14 (its figures count one cell added and one removed, which the DEFs do not show; not traced) | met (R27) |
| mask layers that differ from 1.3 | | M1 to M6 and V1 to V5, in 13 windows at the south-west corner | met (R25, R27, `make eco-gds-compare`) |
| DRC over the changed windows | all 11 checked (R23) | 10 of 13 checked by passing runs, 5 of them on the closing GDS as written (R27, R28); 3 0, 3 2 and 4 0 in no draw of 31 | open (release-1.4:drc_windows) |
| top setup at SS, hold at FF | +78.0 ps, +6.6 ps | +78.0 ps, +6.6 ps (R27) | at least +60 and +5 ps: met |
| tile | release 1.2's | release 1.2's by hash (runs/me_tile-release-1.4.hashes), signed off | met (R27) |
| hand-off read-backs | 9 of 10 (R22) | 9 of 10, the same miss (R27, `make handoff-eco2`) | all pass or the cause recorded: recorded |
| release hashes | runs/*-release-1.3.hashes | runs/me_tile-release-1.4.hashes, runs/cassiopeia_me_eco2-release-1.4.hashes | written (R27) |

## Release 1.3

Release 1.3 is commit 791204d. It changes the top's APB registers in metal
alone, on release 1.2's base layers: `ID[15:8]` reads the metal revision (1,
so `ID` reads 0x4D450144), and `STATUS[2]` is a sticky refused flag, set by
every access that completes with PSLVERR and cleared by a write of `STATUS`
with bit 2 set (interface notes, APB registers). Release 1.2 stays the frozen
design: its RTL, bench, model, flow and sign-off configurations are as
released, and `make` rebuilds and hash-checks it before the change. The
change is eco/: patches of the RTL, model and bench that make applies to a
copy, the change list (one connection a line), and the stage that applies it
to a copy of release 1.2's database and routes the touched nets on M2 to M5
with every other net held. It has its own sign-off configuration,
signoff/cassiopeia_me_eco.toml, with the locked limits and a `[frozen]` table
(specification, Release 1.3 metal change).

<img src="doc/images/cassiopeia_me_eco_change.png" alt="The change at the south-west corner: added wires in red, removed in blue, the 11 changed windows named by column and row, the ten used spares and the two edited clock leaves" width="900">

The change uses ten spares: nine gates of group 25 beside the APB registers
and the flop `spare_59_flop1`, whose pixel leaf keeps its other sinks; its
clock is a stub on M2 and M3 from the APB leaf of the synchronizers' first
stages (integration notes, Release 1.3 metal change). The run record R20
gives the three layouts that it took, the trial of the change list and the
record run; R22 is the closing run and R23 the sign-off DRC over the changed
windows.

The closing run (R22), `make signoff SIGNOFF_FLAGS=--release` of commit
791204d in a clean checkout with an empty build folder, did not end in one
piece: the disk filled while the two tops ran and stopped the changed top's
run after 28 checks had passed. That run was repeated alone on the same build,
and the own checks after it:

| level | verdict | run |
| --- | --- | --- |
| me_tile | SIGNOFF PASS, 27 checks passed; lock not applicable (no lock beside the checkout), passed in a run of its own | R22, `make signoff` |
| cassiopeia_me (release 1.2's top) | SIGNOFF PASS, 29 checks passed; lock as the tile's | R22, `make signoff` |
| cassiopeia_me_eco (changed top) | SIGNOFF PASS, 31 checks passed (lock included) | R22, `signoff run signoff/cassiopeia_me_eco.toml --release` on the same build |
| own checks of both tops | all pass | R22, `make own-signoff`, `make own-signoff-eco` |
| one `make signoff` of all three | exit 2, the disk full | R22; signoff/pending, release-1.3:closing_run |

Against release 1.2:

| figure | 1.2 | 1.3 | target |
| --- | --- | --- | --- |
| `ID` | 0x4D450044 | 0x4D450144 | met (bench on RTL and netlists) |
| `STATUS[2]` | none | refused flag as specified; bench on the patched RTL, the synthesized and the final netlists (gatesim 24 of 24) | met |
| cells added, removed, moved, resized | | 0, 0, 0, 0; no rename (frozen check, one exception: the flag's flop's clock) | met |
| base layers, placement, pins, outline, ports, clock tree but the flag's flop | | unchanged (frozen check, 17 of 17) | met |
| mask layers that differ | | M1 to M5 and V1 to V4 only: 468 shapes added and 155 removed, in 11 windows at the south-west corner | met (R22, `make eco-gds-compare`) |
| DRC over the changed windows | | all 11 changed windows checked by passing sign-off DRC runs on the closing GDS: the default draw and seeds 3, 7, 10 and 12, chosen from 13 seeds scanned | met (R23, `make eco-drc-windows`) |
| tile | signed off | same netlist, DEF and GDS hashes as 1.2 (runs/me_tile-release-1.3.hashes), signed off | met (R22) |
| top setup at SS, hold at FF | +78.0 ps, +6.6 ps | +78.0 ps, +6.6 ps by sign-off (R22); +68.3 ps and +6.6 ps flat | at least +60 and +5 ps: met |
| clock arrivals at the edited nets' sinks | | pixel leaf -0.4 ps, APB leaf +3.4 ps at SS | reported (R20, R22) |
| APB clock stub | | 13.32 um on M2 and M3, 18 nm from a neighbour over 2.74 um (the clock rule's 36 nm is the trunks'; no trunk within 200 nm) | reported, a weakness (R22, `make eco-clock-stub`) |
| hand-off read-backs of the changed top | | 9 of 10 pass: the changed top's four agree with sign-off; the miss is release 1.2's tile shift-mode read-back (5.7 ps, port budgets from different reference registers) | all pass or the cause recorded: recorded (R22, `make handoff-eco`) |
| release hashes | runs/*-release-1.2.hashes | runs/me_tile-release-1.3.hashes (equal to 1.2's), runs/cassiopeia_me_eco-release-1.3.hashes | written (R22) |

The used spares, changed nets, chains, clock arrivals and the stub are in the
integration notes; the review findings of this release are DR-19 to DR-23.

## Release 1.2

Release 1.2 is commit e09360e. It plans the top's clock tree for hold and
setup and places spare cells at both levels, since the release after it is a
metal-only change on its base layers (specification, Clocks and test and
Spare cells). The RTL of both levels is that of release 1.1; the tile is
placed again with its spare cells. Its first closing run (R17) failed the
top's hold at FF by 0.8 ps, where a repair had sized down a key input's delay
cell. The cells that the clock plan places are now held against the repairs
and checked by the flow, and the flow's timing is compared with sign-off's by
class (R18). The closing run (R19) built it from a clean checkout with an
empty build folder:

| level | verdict | run |
| --- | --- | --- |
| me_tile | SIGNOFF PASS, 28 checks passed | R19, `make signoff SIGNOFF_FLAGS=--release` |
| cassiopeia_me | SIGNOFF PASS, 30 checks passed | R19, same run |
| own checks | all pass | R19, same run |

Against releases 1.0 (commit 0957c96, R12) and 1.1 (commit 163b16b, R15):

| figure | 1.0 | 1.1 | 1.2 | target of 1.2 |
| --- | --- | --- | --- | --- |
| every target of the requirements, both levels | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS from one clean `make signoff` (R19) | met |
| hold cells at the top | 5,768 | 9,500 | 4,862 (ports 1,896, of them 1,088 held delay cells ahead of the key ports' fanout; register hops 2,219; scan hops 493; SRAM inputs 201) | at most 4,000: missed |
| top setup at SS, function mode | +68.8 ps | +35.0 ps | +78.0 ps by sign-off, +68.3 ps (a path inside a tile) by our flat timing | at least +60 ps in both: met |
| top hold at FF | +5.3 ps | +1.6 ps | +6.6 ps by sign-off, +6.6 ps by our flat timing | at least +5 ps: met |
| top's own power at TT, bench workload | 53.4 mW | 50.8 mW | 51.5 mW (registers 28.5, clock network 13.3) | at most 48.1 mW: missed |
| `pix_clk` insertion delay at SS / TT / FF, mean of the registers by sign-off | | 393.9 / 300.5 / 247.5 ps | 380.9 / 285.4 / 231.9 ps | reported |
| planned delay and clock cells | | | 3,034, each at its planned master and held (checked by the flow) | met |
| spare cells | none | none | tile 10 groups, 150 cells (1.45 %); top 80 groups, 1,120 cells (1.98 %); every cell within 28.5 um of a group | met |
| hand-off read-backs | 10 of 10 | 9 of 10 | 9 of 10: the tile's shift-mode read-back reads setup 5.7 ps below sign-off (+5,816.5 against +5,822.1 ps), since the hand-off SDC and sign-off count the port budgets from different reference registers (R19); the top's function-mode read-back, 1.1's miss, now agrees within 0.1 ps | 10 of 10 or the cause recorded |
| release hashes | | | runs/me_tile-release-1.2.hashes, runs/cassiopeia_me-release-1.2.hashes | written |
| top `synth_cells` | 51,158 | 35,869 | 35,942 (synthesis for area) | at most 36,000: met |

The missed targets stand in signoff/pending as rows of the project's own,
with their best figures and causes. The clock plan and spare cell trials and
the record runs are R16, the first closing run R17, the planned cells, the
flow against sign-off and the record of the released layout R18, the closing
run R19, and the review findings of this release DR-14 to DR-18 in the
design review.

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
  (`signoff/me_tile.toml`, and for the top `signoff/cassiopeia_me_eco2.toml`
  of release 1.4, with `signoff/cassiopeia_me.toml` and
  `signoff/cassiopeia_me_eco.toml` for releases 1.2 and 1.3). Nothing in this
  repository wraps or re-implements its checks.
- the synthesis, place-and-route, simulation and equivalence tools named in
  [tools/README.rst](tools/README.rst), which also says which tool runs each
  step and gives their versions;
- Verilator, Yosys, OpenROAD and KLayout, as the sign-off command and the
  pictures use them, and Python 3.

## Running

The test command is `bash .ci/run`. It runs the sign-off command's function
checks on both levels (lock, design, bench, coverage, mutants), release 1.4's
top on its patched copy included, the reset tests on the mended RTL and on
release 1.3's, where each must fail, the tile flow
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
| `make signoff` | both levels from a clean checkout to GDS (release 1.2's tile and top, release 1.3's and 1.4's changes, each base held to its hashes), the sign-off command on the tile and release 1.4's top, then our own checks |
| `make sim-reset-tests` | the power-up and overlap reset tests on the mended RTL, the power-up over 24 seeds and 7 longer resets from random start states; `sim-reset-tests-unmended` runs them on release 1.3's RTL and passes only if each fails |
| `make own-four-state-min` | a final netlist of the top from unknown state with both resets at their minimum lengths: `vout_` known and black, `STATUS` exactly 3 |
| `make own-signoff-eco2` | our own checks on release 1.4's top, with the four-state minimum-reset check and its GDS against release 1.3's |
| `make handoff-eco2` | the hand-off views of release 1.4 (its changed top) in build/handoff_eco2, each read back, and their manifest |
| `make eco2-pictures` | the pictures of release 1.4's change in doc/images |
| `make doc-tables` | the tables of the stage table and the clone record, from the tile's sign-off run and the flow's reports |
| `make ci-floorplan` | our floorplan and scan target check of the placed levels |
| `make handoff` | the hand-off views of both levels in build/handoff, each read back, and their manifest (integration notes: [doc/integration.rst](doc/integration.rst)) |
| `make timer-compare` | one setup path of the top timed on the hand-off views by the read-back's timer and by sign-off's, compared arc by arc (`HANDOFF_DIR` points at a build's views) |
| `make own-tile-release` | the tile's netlist, final DEF and GDS against the hashes of release 1.0 (a check of release 1.1, no longer in `make signoff`) |
| `make own-spare-cells` | each level's spare groups in its final DEF: contents, places, tie net, flop clock and chain, 1 to 2 % of the cells, every cell within 30 um |
| `make release-hashes` | writes each level's netlist, final DEF and GDS hashes of a release into runs/ |
| `make eco-gds-compare` | a metal change's top GDS against its base's, layer by layer, with the windows that hold the changes (release 1.3 against 1.2 by default; `make own-signoff-eco2` sets release 1.4 against 1.3) |
| `make eco-drc-windows` | those windows against the windows that sign-off DRC runs checked (`ECO_DRC_RUNS`) |
| `make cassiopeia_me-inverters` | the top's inverters after synthesis by cause |
| `make cassiopeia_me-activity` | clock and load activity of the top's register banks on the bench workload |
| `make help` | the flow's stage targets |

`build/` holds every generated file and is never committed.
