R24 tile stage table and clone record from the handed-over tile
===============================================================

The stage table and the clone record still gave the figures of the build of
commit 9ac8a77 (R09), release 1.0's tile. Release 1.2 placed the tile again
with its spare cells, and that tile is the one handed over, with the hashes
of runs/me_tile-release-1.2.hashes (equal to release 1.3's). Its sign-off
gives setup +68.4 ps in s4, where the stage table named s5 at +82.9 ps as the
worst stage, s4 at +92.7 ps and hold at +18.6 ps. The copying stage also ran
again on the new placement, and nothing recorded what it kept. This run
rebuilt the tile, held it to the release hashes, signed it off with
``--record``, and regenerated both documents from its reports.

What was run
------------

The tile was built from commit 1f7f539 in a build folder of its own (BUILD
below), outside the checkout's build/, with ``make me_tile-gds
BUILD=<BUILD>``, and checked against the release with ``python3
scripts/signoff/release_hashes.py --expect runs/me_tile-release-1.2.hashes
--label tile`` and a ``--path`` for each view in BUILD::

    pass tile: netlist BUILD/me_tile/1_synth.v 521ff9221eb2d242
    pass tile: def BUILD/me_tile/11_final.def e8792a2da8e0ce73
    pass tile: gds BUILD/me_tile/11_final.gds 1897293f140aed39
    PASS tile

The same check against runs/me_tile-release-1.3.hashes passed too. The
sign-off ran on a copy of the tile's configuration whose three ``[files]``
paths point into BUILD, all else equal, as ``signoff run <copy> -j 4
--record --out <its own folder>``. It ended::

    PASS  equiv        5 of 5 items passed, 81 s
    PASS  slack        30 of 30 items passed, 328 s
    PASS  rtl          5 of 5 items passed, 406 s
    PASS  bench        9 of 9 items passed, 620 s
    PASS  gatesim      14 of 14 items passed, 785 s
    PASS  drc          3 of 3 items passed, 993 s
    PASS  mutants      1 of 1 items passed, 994 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: bench_latency_cycles=10 bench_cycles=5000 bench_pixels_per_clock=1 synth_cells=8328
    die_area_um2=2817 core_area_um2=2578.5 cell_area_um2=1554.1 wire_length_um=33256 power_mw=4.4302
    period_ns=0.842 setup_slack_ns=0.068386 hold_slack_ns=0.016402 timed_endpoints=6168 exceptions=1
    SIGNOFF PASS me_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Its figures equal those already in runs/signoff.csv, so the file did not
change. On the same build we ran ``make me_tile-clones`` (the copies on the
final database) and ``make me_tile-equiv-final``, whose proof of the final netlist against the
RTL from the first clock after power-up passed.

To judge the copies on the routed tile, the same commit was built again in a
scratch folder with a settings file that reads the tile's and sets
``clone(min_gain)`` to 1e9, so that the copying stage undoes every trial
(``make me_tile-gds BUILD=... LEVEL_CONFIG=...``), and its sign-off ran the
slack check alone (``--only slack``, SIGNOFF PARTIAL, slack 30 of 30 items
passed). Its detailed placement DEF hashes as the first build's.

The tables of both documents are now printed by two scripts,
``scripts/doc/stage_table.py`` (endpoints grouped by stage prefix from the
sign-off run's endpoint lists, with the flow's final report beside them) and
``scripts/doc/clone_record.py`` (the trial and routed copy reports), which
``make doc-tables`` runs.

Results
-------

=================================== ==================== ====================
figure                              documents before     R24
                                    (R09, 9ac8a77)
=================================== ==================== ====================
worst stage at SS (sign-off)        s5, +82.9 ps         s4, +68.4 ps
s4 (sign-off)                       +92.7 ps             +68.4 ps
s5 (sign-off)                       +82.9 ps             +75.5 ps
hold at FF (sign-off)               +18.6 ps             +16.4 ps
scan inputs timed                   1,510                1,530
copies kept, rejected               7, 2                 7, 2
placement after the copying stage   +47.5 ps             +44.1 ps
routed setup, hold (flow)           +80.8 ps, +17.9 ps   +63.2 ps, +16.4 ps
routed setup without copies (flow)  +72.9 ps             +70.1 ps
cell area                           1,539.2 um2          1,554.1 um2
=================================== ==================== ====================

Per flow stage, setup at SS and hold, with and without copies::

    stage     with copies                     without copies
              setup                   hold    setup     hold
    7_detail  +41.9 ps (ideal clock)  +8.4 ps +41.9 ps  +8.4 ps
    7_clone   +44.1 ps (ideal clock)  +8.4 ps +41.9 ps  +8.4 ps
    8_clock   +54.5 ps               +19.7 ps +53.3 ps +19.8 ps
    9_groute  +57.9 ps               +19.8 ps +57.6 ps +20.0 ps
    10_route  +63.2 ps               +16.4 ps +70.1 ps +17.5 ps
    11_final  +63.2 ps               +16.4 ps +70.1 ps +17.5 ps

At sign-off the build without copies reads +73.0 ps (worst in s8) and hold
+16.7 ps, against +68.4 ps and +16.4 ps for the handed-over tile. The copies
gain 2.2 ps at the placement, the two builds stay within 1.2 ps through
global routing, and they part at detailed routing. Neither build's worst path
starts at a copied register. On this tile the copies show no gain on the
routed layout, and the clone record now says so. The handed-over tile keeps
them, since its views are those of the release.

Not run or not judged
---------------------

- The top's latency bench (``make sim-gate-latency``, the eight tile
  instances in the final top netlist) needs the top's final netlist and was
  not run on this build. The stage table cites R22 for it, whose tile has the
  same hashes. Sign-off's bench and gatesim measured 10 clocks on the RTL and
  on the tile's synthesized and final netlists.
- The slack through each copy on the routed tile is the flow's extraction
  (``make me_tile-clones``). Sign-off times endpoints, not the paths through
  a given register, and no sign-off figure per copy was taken.
- R09's negative cases of the final netlist's proof (from power-up, and with
  one copy's D moved) were not run again.
- The build without copies was signed off for slack alone.
