R05 tile to GDS and its first whole sign-off
============================================

The tile was taken from its detailed placement through the clock tree, global
and detailed routing, fill and the GDS stream (commits 3e38093 to 7e73028), and
then through a whole sign-off run (``signoff run signoff/me_tile.toml -j 4``).

The first whole run failed on two checks:

- ``ir``: VSS dropped 0.618 % against the tile's 0.5 %. The top VSS landing
  row sat 9.45 um below the tile's top edge, so the rails above it were fed
  from one side only. Starting the landing rows 0.675 um up the core (commit
  c04dd85) put every point of a net within 6.1 um of a row.
- ``coverage``: 88.2 % of branches against 90 %. The two arms of the alpha
  clamp in ``me_over_alpha_sum`` are never reached, because a node's alpha
  stays within 0 to 1024 for every input. They were excluded with that reason
  (commit dd23417).

Hold at FF read 6.3 ps, which leaves little for the 4 to 6 ps that flat timing
across both levels costs, so the hold repair margin went from 10 to 15 ps.
The scan enable lost its buffer tree to repair in one run (98 loads on one
net), so the stages that repair timing now keep its buffers.

============================ ============== =============
figure (sign-off)            first run      after
============================ ============== =============
verdict                      FAIL           PASS
setup at SS                  +86 ps         +87.4 ps
hold at FF                   +6.3 ps        +12.7 ps
VSS drop                     0.618 %        0.277 %
branch coverage              88.2 %         passes with the exclusion
cells                        9,532          9,532
============================ ============== =============

Per stage of the flow (setup at SS, hold at FF)::

    7_detail  +86.1 ps (ideal clock)   hold  +9.4 ps
    8_clock   +74.8 ps                  hold +15.0 ps
    9_groute  +75.3 ps, 0 overflow      hold +15.0 ps
    10_route  +82.1 ps, 0 markers       hold +13.0 ps
    11_final  +82.1 ps, no unfilled sites

The clock tree has 123.6 ps of mean insertion at SS and 73.7 ps at FF, 8 ps
of skew and 22.4 ps of clock slew. The SLVT share is 2.7 % and the power 4.6 mW.
The tile rebuilds from a clean build to GDS in about 25 s (``make me_tile-gds``).

Not judged here: hold in shift mode is not repaired by the flow (it passed at
sign-off with +12.7 ps), and the kit has no antenna rules.
