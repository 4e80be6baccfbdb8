R06 tile outline at 2:1
=======================

Our floorplan check (``make ci-floorplan LEVEL=me_tile``) failed on the tile's
aspect::

    FAIL me_tile die aspect: height/width 1.942 (37.962 x 73.710 um, -2.9 %); target 2.000 +/- 2 %

The floorplan script made the core 2:1 and then added the 1.08 um margin on
every side, so the outline that the top sees was short of 2:1. Commit 26b38a0
applies the ratio to the die. It chooses the core width in whole sites and
rows that brings the die nearest 2:1, keeping the core within 1 % of the 58 %
sizing.

============================ ===================== =====================
figure                       before                after
============================ ===================== =====================
die                          37.962 x 73.710 um    37.530 x 75.060 um
die area                     2,798.2 um2           2,817.0 um2
height / width               1.942                 2.000
core area                    2,561.6 um2           2,578.5 um2
setup at SS (sign-off)       +87.4 ps              +68.2 ps
hold at FF (sign-off)        +12.7 ps              +9.5 ps
worst drop                   0.28 % (VSS)          0.33 % (VDD)
verdict                      PASS                  PASS
============================ ===================== =====================

The narrower tile lost about 19 ps of setup and 3 ps of hold, from a
different placement of the same netlist. The last VDD landing row now stands
7.4 um below the core's top edge, which raised the VDD drop. We kept the
landing rows where they were, so the top's via stacks do not move. The top's
tile views and floorplan have to be rebuilt from this tile.
