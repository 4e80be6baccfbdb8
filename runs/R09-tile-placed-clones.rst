R09 tile registers duplicated from placed timing
================================================

The clone record of R06 showed that the register copies written into the tile
RTL lost against single registers: the merged variant closed at +78.3 ps
against +65.7 ps, with 169 fewer flops. We merged the four groups back into
single registers (commit 05f91b9) and added a flow stage, 7_clone, between
detailed placement and the clock tree (commits 5619d5f and 7dd82ea). It splits
the registers that placed timing at SS shows within 30 ps of the worst slack,
and keeps a copy only where a trial on the same placement gains. The rule is in
the specification (Pipeline, register duplication).

Three things had to be fixed on the way:

- The first trial placed each copy at the centre of its loads. The copy of
  ``s5_pair0_one_minus[0]`` then took the placed worst slack from +41.9 to
  +32.5 ps: its scan input hangs on the output of bit 1, the previous flop of
  the chain, which is itself on the worst path. The stage now also tries the
  copy at the original's place and a quarter and half of the way, and keeps
  the best place.
- The clock tree stage stopped on the scan enable tree of the merged RTL
  (``scan enable net net13 drives 65 pins, over 64``), with or without
  copies. The copying stage moves the farthest pins of an over-full net, and
  each copy's scan enable, to the nearest net of the tree with room.
- The project's proof of the final netlist against the RTL gave no answer
  (exit 2), finding no relation between the copies and the RTL registers
  (log excerpt in tools/README.rst). The tile has no reset, so a copy can
  power up unlike its original. The proof of the final netlist now starts
  one clock after power-up (commits 5c59d62 and 5619d5f), and passes. A copy
  with its D moved to the next bit's net fails it (exit 1).

The hold repair margin went from 15 to 20 ps (commit be18b96), so that the
tile's own hold at FF stays well above the 4 to 6 ps that flat timing across
the levels costs. Sign-off reads +18.6 ps. This doubled the hold buffers
(795 to 1,597 in builds with the same copies) and added 67.5 um2 of cells.

The floorplan still sized the core from the synthesized area, which would have
shrunk the die with the merged RTL. The core is now held at the outline of the
RTL freeze (commit b8e01fe), and our floorplan check accepts a held core that
still holds the planned area (commit 9ac8a77).

Results
-------

The whole sign-off run of the build of commit 9ac8a77 (``signoff run
signoff/me_tile.toml -j 4 --record``) ends::

    PASS  slack        30 of 30 items passed, 190 s
    PASS  equiv        5 of 5 items passed, 274 s
    PASS  rtl          5 of 5 items passed, 296 s
    PASS  mutants      1 of 1 items passed, 659 s
    figures: ... synth_cells=8328 die_area_um2=2817 core_area_um2=2578.5 cell_area_um2=1539.2
    wire_length_um=33215 power_mw=4.3655 period_ns=0.842 setup_slack_ns=0.082906 hold_slack_ns=0.018572
    SIGNOFF PASS me_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

============================ ======================= =======================
figure                       R06 (copies in the RTL) R09 (copies from layout)
============================ ======================= =======================
verdict                      PASS                    PASS
setup at SS (sign-off)       +68.2 ps                +82.9 ps
hold at FF (sign-off)        +9.5 ps                 +18.6 ps
synthesized cells            8,462                   8,328
flops in the final netlist   1,672                   1,510
cell area                    1,522.0 um2             1,539.2 um2
VDD / VSS drop               0.33 % (VDD)            0.35 % / 0.24 %
power at TT                  4.62 mW                 4.37 mW
line / branch coverage       100 % / 100 %           100 % (109 of 109) / 100 %
mutants caught               29 of 30                29 of 30
============================ ======================= =======================

At the same placement the stage takes the worst slack from +41.9 to +47.5 ps
with 7 copies, and rejects 2 candidates (clone record). Per flow stage, setup
at SS and hold::

    7_detail  +41.9 ps (ideal clock)   hold  +8.4 ps
    7_clone   +47.5 ps (ideal clock)   hold  +8.4 ps
    8_clock   +62.2 ps                  hold +19.9 ps
    9_groute  +74.6 ps                  hold +19.5 ps
    10_route  +80.8 ps                  hold +17.9 ps
    11_final  +80.8 ps                  hold +17.9 ps

The same commit built with every split undone reaches +72.9 ps and +15.4 ps
in the flow's final report. That 7.9 ps gain is of the order of the spread
that the clock tree alone gives between builds (+58.3 to +72.0 ps over six
earlier builds of the same netlist with a hold margin of 15 ps and different
copying settings), so we claim the stage's gain only at the placement.

Also run: ``make me_tile-ci`` (equivalence of the stitched netlist passes),
``make ci-early LEVEL=me_tile`` (5 passed), ``make ci-floorplan
LEVEL=me_tile`` (10 passed), ``make check-floorplan-selftest`` (31 cases),
``make views`` (tile LEF and Liberty at SS, TT and FF, one corner a session),
``make me_tile-clones`` and ``make me_tile-equiv-final`` (PASS), our scan
shift through the four chains of the final netlist (``make own-scan-shift
SCAN_LEVELS=me_tile``, 375 and 376 flops, every bit right), and the
function checks ``signoff run ... --only lock,design,bench,coverage,mutants``
on the merged RTL (5 passed).

Not run or not judged
---------------------

- The top was not rebuilt on this tile. Its stage list now holds the copying
  stage, set to pass the placement on unchanged, and its flow was only checked
  by a dry run (``make -n cassiopeia_me-final``). Its floorplan check, early
  sign-off, flat timing across the levels and whole sign-off have not run on
  the new tile views.
- Copies are not members of a scan chain. Each shares its original's scan
  input and enable, so it loads the same value on every clock, but no test
  shifts a chain and then reads a copy directly.
- The stage does not try copies at the top.
