R21 release 1.3: whole sign-off of the changed top
===================================================

R21 is the whole sign-off of the changed top with the release bars,
``signoff run signoff/cassiopeia_me_eco.toml --release -j 5``, on the layout
of R20 in the working build, after a whole run of the tile on its GDS there.
It is not the closing run: the clean ``make signoff SIGNOFF_FLAGS=--release``
that rebuilds release 1.2, applies the change and signs off the tile, the 1.2
top and the changed top in one run from an empty build folder has not run
(signoff/pending, release-1.3:closing_run).

Build
-----

The working build rebuilt release 1.2's levels and held them to the release
hashes (R20). Its tile GDS was streamed again after R19 (the same layout, a
new file), so the tile's whole sign-off ran again on it first::

    SIGNOFF PASS me_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Verdict
-------

``signoff run signoff/cassiopeia_me_eco.toml --release -j 5``, 2 h 29 min::

    PASS  frozen       17 of 17 items passed, 482 s
            note: clock_tree: frozen.except allows 1 changes
    PASS  gatesim      24 of 24 items passed, 518 s
    PASS  rtl          7 of 7 items passed, 636 s
    PASS  mutants      2 of 2 items passed, 831 s
    PASS  lvs          7 of 7 items passed, 1971 s
    PASS  slack        36 of 36 items passed, 2854 s
    PASS  drc          3 of 3 items passed, 3636 s
            note: the deck ran on 282 of the die's 1410 windows; --seed draws others
    PASS  clocks       16 of 16 items passed, 7405 s
    PASS  power        4 of 4 items passed, 7641 s
    PASS  ir           2 of 2 items passed, 8432 s
    PASS  routing      6 of 6 items passed, 8875 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS cassiopeia_me_eco: 31 passed; not applicable: antenna, rebuilt, faults

The lines above are a choice; the other 17 checks passed too (lock, size,
structure, design, bench, equiv, coverage, placement, crossings, macros,
grid, parasitics, electrical, corners, exceptions, constrained, sdc, goals).
Setup at SS +78.0 ps, hold at FF +6.6 ps, 153.48 mW, static drop 1.19 % on
VDD, as release 1.2's top.

Own checks
----------

``make own-signoff-eco`` on the run's netlist and parasitics: flat timing 12
of 12 (setup +68.3 ps at SS, hold +6.6 ps at FF, as release 1.2), port skew 8
of 8 (the flag's flop 3.6 ps from the APB port registers' mean at SS), scan
shift through all 33 chains (chain 9 1,032 flops upright, the APB chain 121
inverted) and the tile's four, four-state 7 of 7, SLVT 11.08 %, spare cells
(80 groups, 1,110 free cells, 1.96 %, 10 used by the change list), tile
latency 10 clocks in all eight instances, the floorplan check, the GDS
comparison (9 layers, all allowed, 11 windows) and the clock arrivals. The
IR sum ran once the run's report was written: 1.536 % over both levels
(limit 3 %). All pass.

DRC over the changed windows
----------------------------

``make eco-drc-windows ECO_DRC_RUNS=build/signoff/cassiopeia_me_eco``: the
run's sample (its default draw) checked 3 of the 11 changed windows, all
clean: 0 1 (the APB registers and group 25), 4 1 and 4 2. The other eight,
0 0, 1 0, 1 1, 2 0, 2 1, 3 1, 5 1 and 6 1, were checked by no run of the
deck: a run of the second draw (``--seed 2``) was stopped unfinished, since a
draw takes about an hour and covers a fifth of the windows. They are left
unchecked by the sign-off DRC and listed in signoff/pending
(release-1.3:drc_windows); the router's own check of the changed layout found
no marker on them (R20).

Not run here
------------

The closing run of all three levels, the hand-off of the changed top (make
handoff-eco) and release 1.3's hashes, which wait for it.
