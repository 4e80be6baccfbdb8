R02 tile power strap pitch
==========================

The tile's IR analysis is fed only at the points where the top's via stacks
from M8 land on its M5 straps (specification, Floorplan). With M5 straps every
10.8 um for each net, our own drop estimate of the placed tile, fed at those
points, read 0.62 % against the tile's 0.5 % share. Most of the drop was on the
M1 and M2 rails between straps.

- Commit 83247b0 halved the strap pitch to 5.4 um for each net, with landing
  rows unchanged every 10.8 um. The estimate fell to 0.27 %.
- Commit c04dd85 moved the first landing row to 0.675 um so that no point of a
  net lies more than 6.1 um from a landing row, and raised the hold margin.

=========================== ============ ============
figure                      before       after
=========================== ============ ============
strap pitch for each net    10.8 um      5.4 um
VSS drop (sign-off ir)      0.62 %       0.28 %
hold at FF (sign-off)       6.3 ps       12.7 ps
setup at SS (sign-off)      +86 ps       +87 ps
=========================== ============ ============

The top grid has to place twice as many stacks over each tile. Its own check
found a stack at every one of the 91 landing points over all eight tiles (R04).
