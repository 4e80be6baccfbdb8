R04 top power grid
==================

Our own static drop estimate of the placed top, fed at the bumps (16 um on a
50 um pitch for each rail, as feed points along the M9 straps under each bump),
with the tiles and SRAMs lumped at one node each.

- With M5 and M9 straps every 10.8 um for each net, the two western tiles of
  rows 0 and 1 had no M9 strap under a bump crossing their M8 landing rows,
  and their lumped nodes dropped 6.1 % against 2.2 % for the other tiles.
- Commit 4aea3c0 set the M5 straps to 5.4 um for each net, as in the tile, and
  commit 3e59ef7 did the same for M9.

=============================== =========== ==========
figure (own estimate)           before      after
=============================== =========== ==========
VDD at the tiles' lumped nodes  6.1 %       1.55 %
VSS at the tiles' lumped nodes  1.4 %       0.85 %
VDD worst cell                  7.9 %       3.33 %
VSS worst cell                              1.92 %
=============================== =========== ==========

The worst cells sit at the row clock gates, each of which drives 3,799 clock
pins before the clock tree exists. That attribution is our inference and was
not proved. The sign-off ir check after routing gives the real figure. The
grid check found a via stack at each of the tile's 91 landing points over all
eight tiles, and fails on a landing report shifted by 2.025 um.
