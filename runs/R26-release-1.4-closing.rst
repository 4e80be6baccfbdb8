R26 closing run of release 1.4
==============================

The closing run was ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=6
SIGNOFF_TOP_JOBS=8`` in a clone of the project with an empty build folder.
The build (``make`` of the sign-off's build targets) ran first, from commit
1213d1f; the sign-off ran at commit 0739a74, whose later commits change
documents and a tools README only, so no stage of the build was redone.

Build
-----

The build rebuilt release 1.2's tile and top and release 1.3's change from
RTL, held them to their hashes, and applied release 1.4's change::

    PASS tile of release 1.2
    PASS top of release 1.2
    PASS top of release 1.3

Its changed top's final DEF (sha256 c3fa6b57...) and the change's
synthesized reference are those of the working build of R25, so the record
of R25 describes this layout.

What the run printed
--------------------

The tile, from 17:55 to 18:13::

    PASS  lock         3 of 3 items passed
    PASS  slack        30 of 30 items passed
    PASS  drc          3 of 3 items passed, 678 s
    PASS  mutants      1 of 1 items passed, 705 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS me_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The changed top, from 18:13 to 21:36 (3 h 23 min, beside the record run of
R25 until 20:48)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  bench        16 of 16 items passed, 142 s
    PASS  equiv        6 of 6 items passed, 243 s
    PASS  gatesim      24 of 24 items passed, 614 s
    PASS  frozen       14 of 14 items passed, 679 s
    PASS  mutants      2 of 2 items passed, 782 s
    PASS  rtl          7 of 7 items passed, 904 s
    PASS  crossings    7 of 7 items passed, 1788 s
    PASS  power        4 of 4 items passed, 2382 s
    PASS  lvs, placement, drc, parasitics, electrical, slack, corners, grid
    PASS  exceptions   3 of 3 items passed, 10938 s
    PASS  clocks       16 of 16 items passed, 10941 s
    PASS  constrained  19 of 19 items passed, 10941 s
    PASS  sdc          21 of 21 items passed, 10946 s
    PASS  ir           2 of 2 items passed, 11446 s
    PASS  macros       11 of 11 items passed, 11447 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for cassiopeia_me_eco2: run once with --record, and commit it
    figures: ... synth_cells=35800 ... wire_length_um=1.0802e+06 power_mw=153.48 period_ns=0.842
             setup_slack_ns=0.07803 hold_slack_ns=0.006592 timed_endpoints=93278 exceptions=17
             excepted_endpoints=330 max_delays_ns=5.684
    SIGNOFF FAIL cassiopeia_me_eco2 (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, faults

(lines shortened; the routing, levels and goals lines, all PASS, are left
out here). Every figure equals R25's record but the power, which counts the
tiles here (153.48 mW, as releases 1.2 and 1.3) and not there (118.04 mW).
The record check had no row to compare with: the checkout's runs/signoff.csv
held none for the new configuration, since the record run (R25) ended during
this run. The sign-off DRC's default draw holds 2 of the 13 changed windows
(0 1 and 4 1, ``scripts/eco/drc_draw.py`` on this run's folder).

Own checks
----------

``make own-signoff-eco2`` ran after the top within ``make signoff`` and
printed ``own sign-off checks: all pass``: flat timing +68.3 ps setup at SS
and +6.6 ps hold at FF, port skew, the 33 top chains and the tile's 4 shift,
tile latency 10 in all eight instances, SLVT share, IR sum, spare cells, the
floorplan check, the four-state minimum-reset check::

    PASS four-state minimum reset first STATUS read: 00000000000000000000000000000011 at APB cycle 5; target 00000000000000000000000000000011 (3)
    PASS four-state minimum reset STATUS reads: 3 1 0 0 0 0 0 0; target 3 until the load, then 1, then 0, all known

and the GDS comparison against release 1.3 (``PASS GDS comparison: 11
layers differ, all allowed, in 13 windows``). make then ended with ``make
signoff: failed: cassiopeia_me_eco2`` and exit 2, for the record check
alone.

Not run here
------------

The DRC seed runs over the other changed windows, the hand-off of the
changed top and a release run after a corrected record (signoff/pending).
