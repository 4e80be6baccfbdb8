R27 release 1.4: the power record and the closing run
=====================================================

This record covers the mend of the changed top's power record, the closing
run of release 1.4 (``make signoff SIGNOFF_FLAGS=--release``) and its
hand-off.

The power record
----------------

A top's power counts each tile with the power of the tile's own sign-off
run, which the sign-off command finds under build/signoff or at the path
that the tile's ``[[macro]]`` names as ``report`` (its help, levels and
decks). The record run of R25 and a later run of the power check alone wrote
into folders of their own (``--out``), and both left the tiles out (118.04
mW; the check noted that the tile's power was only what its Liberty states),
while every top run in the build's own sign-off folder counted them (R20,
R22, R26). The three tops' configurations now name the tile's run (``report
= "build/signoff/me_tile/report.json"``, where ``make signoff`` writes it),
so that a record run in a folder of its own measures the power as the
release run does.

The power check was then run alone with ``--record``, on the closing build
of R26 (its tile and changed top are those of this run by their hashes, below),
with that configuration and in a folder of its own::

    signoff run signoff/cassiopeia_me_eco2.toml --record --only power -j 8 --out <own folder>

    PASS  power        4 of 4 items passed, 824 s
            note: activity comes from a run without cell delays, so glitch power is left out
            note: each me_tile counts with the 4.43 mW of its own run
            note: the power of fakeram7_256x256 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
    N/A   record       1 figures were written to runs/signoff.csv, not compared
    figures: power_mw=153.48

It wrote ``cassiopeia_me_eco2,power_mw,153.48`` into that checkout's
runs/signoff.csv, and that row replaces R25's (118.038) in the project's.
The other 14 rows of the configuration are R25's, which R26 measured again
unchanged (R26).

A first closing run, stopped by a full disk
-------------------------------------------

The first closing run, ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=8
SIGNOFF_TOP_JOBS=8`` in a clone of commit 8240274 with an empty build folder,
built both bases and the change and held them to their hashes (``PASS tile
of release 1.2``, ``PASS top of release 1.2``, ``PASS top of release 1.3``),
and its tile gave SIGNOFF PASS (28 checks). Beside it, sign-off DRC runs of
single seeds wrote their window streams (about 2.7 GB a run) into folders
that were kept after their draws had been read, and the disk filled 47
minutes into the changed top's run. Its DRC check then stopped::

    ERROR drc          2 of 3 items passed, 2892 s
            error run: deck.drc stopped early: no output; see .../drc/window168.log

The run was stopped there, and the closing run below started again in a
new clone with an empty build folder. A scan now deletes its folder once its
draw is read (R28).

The closing run
---------------

``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=8 SIGNOFF_TOP_JOBS=10``
in a clone of commit 8240274 with an empty build folder, from 00:31. The
build rebuilt release 1.2's tile and top and release 1.3's change from RTL,
held them to their hashes and applied release 1.4's change (``PASS tile of
release 1.2``, ``PASS top of release 1.2``, ``PASS top of release 1.3``);
the changed top's GDS was written at 00:58. Its final DEF (sha256
c3fa6b57...) and its GDS with write times set to zero (e1f6a82f...) are
those of R26 and of the first closing run above; ``make release-hashes
RELEASE=1.4`` on this build wrote runs/me_tile-release-1.4.hashes (equal to
release 1.2's) and runs/cassiopeia_me_eco2-release-1.4.hashes.

The tile, to 01:10::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS me_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The changed top, from 01:12 to 04:50 (13,164 s), beside the DRC seed runs of
R28 (from four to eight cores) until 04:28::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  bench        16 of 16 items passed, 167 s
    PASS  equiv        6 of 6 items passed, 311 s
    PASS  gatesim      24 of 24 items passed, 666 s
    PASS  frozen       14 of 14 items passed, 770 s
    PASS  mutants      2 of 2 items passed, 805 s
    PASS  rtl          7 of 7 items passed, 1023 s
    PASS  crossings    7 of 7 items passed, 2539 s
    PASS  lvs          7 of 7 items passed, 3092 s
    PASS  drc          3 of 3 items passed, 3117 s
            note: the deck ran on 282 of the die's 1410 windows; --seed draws others
            note: 154790 markers lie in 13 rules that stock blocks break too, and are not judged
    PASS  power        4 of 4 items passed, 3743 s
            note: each me_tile counts with the 4.43 mW of its own run
    PASS  slack        36 of 36 items passed, 4398 s
    PASS  exceptions   3 of 3 items passed, 11660 s
    PASS  clocks       16 of 16 items passed, 11662 s
    PASS  sdc          21 of 21 items passed, 11666 s
    PASS  ir           2 of 2 items passed, 12735 s
    PASS  routing      6 of 6 items passed, 13164 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_pixels_per_clock_per_row=2 bench_cycles=3492 synth_cells=35800 ... cell_area_um2=10971
             wire_length_um=1.0802e+06 power_mw=153.48 period_ns=0.842 setup_slack_ns=0.07803
             hold_slack_ns=0.006592 timed_endpoints=93278 exceptions=17 excepted_endpoints=330 max_delays_ns=5.684
    SIGNOFF PASS cassiopeia_me_eco2: 31 passed; not applicable: antenna, rebuilt, faults

(lines shortened; size, structure, design, coverage, grid, placement,
parasitics, electrical, corners, macros, constrained and goals, all PASS, are
left out here). The record check found every figure within 2 % of
runs/signoff.csv, the power row included. The sign-off DRC's default draw
holds 2 of the 13 changed windows (0 1 and 4 1); R28 covers the others.

Own checks
----------

``make own-signoff-eco2`` ran after the top within ``make signoff``: 110
lines PASS and none FAIL, ending ``own sign-off checks: all pass``. Flat
timing +68.3 ps setup at SS and +6.6 ps hold at FF, port skew 27.1 ps at SS
(limit 42.1 ps), the tile's 4 chains and the top's 33 shift (1,031 to 1,033
flops on the pixel chains, 121 on APB), tile latency 10 in all eight
instances, SLVT 2.37 % and 11.08 %, IR drop 1.536 % over both levels, spare
cells (80 groups, 1,109 free cells, 1.96 %, 11 used by the two changes,
every cell within 28.5 um), the floorplan check, the four-state check at the
minimum reset lengths, and ``PASS GDS comparison: 11 layers differ, all
allowed, in 13 windows``. make then printed ``make signoff: every level and
check passes``.

Hand-off
--------

``make handoff-eco2`` on this build (views from 03:30, while the top's last
checks ran; read-backs once its report was written) wrote release 1.4's
views into build/handoff_eco2 and read them back::

    PASS timing read-back me_tile SS/func: setup WNS +68.3 ps (sign-off +68.4 ps ...)
    PASS timing read-back cassiopeia_me SS/func: setup WNS +78.0 ps (sign-off +78.0 ps ...)
    FAIL timing read-back me_tile SS/shift: setup WNS +5816.471 ps differs from sign-off's +5822.126 ps by more than 3.0 ps
    PASS timing read-back cassiopeia_me SS/shift: setup WNS +316.0 ps (sign-off +315.7 ps ...)
    PASS GDS read-back me_tile.gds: top me_tile 37.530 x 75.060 um, 79 cells below it ...
    PASS GDS read-back cassiopeia_me.gds: top cassiopeia_me 467.856 x 291.600 um, 171 cells below it ...
    hand-off manifest: 19 files, 9 of 10 read-backs pass, to build/handoff_eco2/MANIFEST.json

and ended ``make handoff: failed: timing_me_tile_shift``. The miss is
release 1.2's tile, listed since R19 and in R22: the hand-off SDC and
sign-off count the tile's shift-mode port budgets from different reference
registers (integration notes, Hand-off views). The changed top's read-backs
agree with sign-off within 0.3 ps (hold +20.2 ps against +20.3 ps at SS).

Layout
------

.. image:: ../doc/images/cassiopeia_me_eco2_change.png
   :width: 900

The changed area of release 1.4's GDS against release 1.3's (``make
eco2-pictures`` on this layout, the same by its hashes): the shapes added
(red) and removed (blue) on M1 to M6, the 13 changed windows, the two used
spares, and the request net and the new net to the synchronizer; the whole
top is doc/images/cassiopeia_me_eco2.png.
