Runs
====

One row for each run that decided something. Setup is the worst slack at SS
and hold the worst at FF (at placement, the slow corner with an ideal clock).
Overflow is global routing's, DRC the router's markers or the sign-off DRC
check. A record of each run is beside this table.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - setup (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - R01
     - me_tile
     - detailed placement
     - +86.1
     - 0
     - +9.4
     - n/a
     - n/a
     - 1,448
     - R01-tile-first-placement.rst
   * - R02
     - me_tile
     - sign-off
     - +87.4
     - 0
     - +12.7
     - 0
     - 0
     - 1,523
     - R02-tile-grid-pitch.rst
   * - R03
     - cassiopeia_me
     - detailed placement
     - +32.1
     - 0
     - +12.8
     - n/a
     - n/a
     - 10,587
     - R03-top-scan-stitch.rst
   * - R04
     - cassiopeia_me
     - detailed placement
     - +32.1
     - 0
     - +12.8
     - n/a
     - n/a
     - 10,587
     - R04-top-grid.rst
   * - R05
     - me_tile
     - sign-off, PASS
     - +87.4
     - 0
     - +12.7
     - 0
     - 0
     - 1,523
     - R05-tile-to-gds.rst
   * - R06
     - me_tile
     - sign-off, PASS
     - +68.2
     - 0
     - +9.5
     - 0
     - 0
     - 1,522
     - R06-tile-outline.rst
   * - R07
     - cassiopeia_me
     - sign-off, 6 checks fail
     - +92.6
     - 0
     - -2.8
     - 0 (2 edges over before detailed routing)
     - 67 (M6.W.2, sampled)
     - see record
     - R07-top-first-signoff.rst
   * - R08
     - cassiopeia_me
     - sign-off, equiv and rtl open
     - +111.3
     - 0
     - +3.75
     - 0 (2 edges over before detailed routing)
     - 0
     - 11,431
     - R08-top-second-signoff.rst
   * - R09
     - me_tile
     - sign-off, PASS
     - +82.9
     - 0
     - +18.6
     - 0
     - 0
     - 1,539
     - R09-tile-placed-clones.rst
   * - R10
     - cassiopeia_me
     - GDS; sign-off equiv, rtl, slack and electrical pass
     - +81.6
     - 0
     - +10.1
     - 0 (4 edges over before detailed routing)
     - 0 (router)
     - 11,263
     - R10-top-scan-restitch.rst
   * - R11
     - both
     - sign-off; tile PASS, top crossings and electrical fail
     - +63.3
     - 0
     - +5.3
     - 0
     - not reached
     - 11,243
     - R11-closing-first.rst
   * - R12
     - both
     - sign-off, PASS at both levels (release bars)
     - +68.8
     - 0
     - +5.3
     - 0
     - 0
     - 11,245
     - R12-closing.rst
   * - R13
     - cassiopeia_me
     - trial: synthesis free to store complements, to GDS; sign-off rtl fails
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - R13-polarity-trial.rst
   * - R14
     - cassiopeia_me
     - GDS of each step; sign-off slack, power and the logic checks on the kept layout
     - +35.0
     - 0
     - +1.6
     - 0 (1 edge over before detailed routing)
     - 0 (router)
     - 11,001
     - R14-top-polarity-and-gating.rst
   * - R15
     - both
     - sign-off, PASS at both levels (release bars), release 1.1
     - +35.0
     - 0
     - +1.6
     - 0 (1 edge over before detailed routing)
     - 0
     - 11,001
     - R15-release-1.1-closing.rst
   * - R16
     - both
     - sign-off with --record (tile whole, top size to electrical), release 1.2 trials
     - +86.2
     - 0
     - +4.9
     - n/a
     - n/a
     - 11,037
     - R16-release-1.2-clock-and-spares.rst
   * - R17
     - both
     - sign-off with the release bars: tile PASS, top slack FAIL (hold), release 1.2
     - n/a
     - n/a
     - -0.8
     - n/a
     - n/a
     - n/a
     - R17-release-1.2-closing.rst
   * - R18
     - cassiopeia_me
     - sign-off with --record (size, placement, routing, power, slack), planned cells held
     - +78.0
     - 0
     - +6.6
     - n/a
     - n/a
     - 10,972
     - R18-release-1.2-planned-cells.rst
   * - R19
     - both
     - sign-off, PASS at both levels (release bars), release 1.2
     - +78.0
     - 0
     - +6.6
     - n/a
     - 0
     - 10,971
     - R19-release-1.2-closing.rst
   * - R20
     - cassiopeia_me_eco
     - metal change of release 1.3 (three layouts, trial of the change list), sign-off with --record
     - +78.0
     - 0
     - +6.6
     - n/a
     - 0 (router)
     - 10,971
     - R20-release-1.3-metal-change.rst
   * - R21
     - cassiopeia_me_eco
     - whole sign-off of the changed top with the release bars, in the working build
     - +78.0
     - 0
     - +6.6
     - n/a
     - 0 (3 of 11 changed windows sampled)
     - 10,971
     - R21-release-1.3-changed-top-signoff.rst
   * - R22
     - all three
     - closing run of release 1.3: make signoff exited 2 (disk full); tile and release 1.2's top SIGNOFF PASS, changed top SIGNOFF PASS in a second run on the same build
     - +78.0
     - 0
     - +6.6
     - n/a
     - 0 (sampled windows)
     - 10,971
     - R22-release-1.3-closing.rst
   * - R23
     - cassiopeia_me_eco
     - sign-off DRC alone, seeds 3, 7, 10 and 12 on the closing run's GDS
     - n/a
     - n/a
     - n/a
     - n/a
     - 0; with R22's draw, 11 of 11 changed windows checked
     - n/a
     - R23-release-1.3-drc-seeds.rst
   * - R24
     - me_tile
     - sign-off with --record, PASS (27 checks), on a build that hashes as release 1.2's tile; stage table and clone record regenerated, and a build without register copies (slack only)
     - +68.4
     - 0
     - +16.4
     - 0
     - 0
     - 1,554
     - R24-tile-stage-table.rst
   * - R25
     - cassiopeia_me_eco2
     - release 1.4's metal change (6 nets, M1 to M6) and the record of its configuration (--record, 9 checks, all pass; power recorded again alone)
     - +78.0
     - 0
     - +6.6
     - n/a
     - 0 (router, changed layout)
     - 10,971
     - R25-release-1.4-metal-change.rst
   * - R26
     - me_tile, cassiopeia_me_eco2
     - closing run of release 1.4: tile SIGNOFF PASS; changed top 30 checks pass, record fails (no row for the configuration): SIGNOFF FAIL
     - +78.0
     - 0
     - +6.6
     - n/a
     - 0 (sampled windows)
     - 10,971
     - R26-release-1.4-closing.rst
   * - R27
     - me_tile, cassiopeia_me_eco2
     - the changed top's power record written again (153.48 mW); closing run of release 1.4: SIGNOFF PASS for the tile (28 checks) and the changed top (31, record included), every own check passes; hand-off 9 of 10 read-backs
     - +78.0
     - 0
     - +6.6
     - n/a
     - 0 (sampled windows)
     - 10,971
     - R27-release-1.4-record-and-closing.rst
   * - R28
     - cassiopeia_me_eco2
     - sign-off DRC of single seeds over release 1.4's changed windows: seeds 7, 10, 12 and 19 pass; 10 of 13 windows checked, 3 0, 3 2 and 4 0 in no draw of 31
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 (sampled windows)
     - n/a
     - R28-release-1.4-drc-seeds.rst
