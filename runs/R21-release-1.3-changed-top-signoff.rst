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

ECO_FULL_RESULTS
