R01 tile, first placement
=========================

The first pass of the tile flow, from the committed RTL through detailed
placement, at the slow corner with an ideal clock, 5 % OCV, 25 ps setup
uncertainty, scan flops and clock gates in. Commit f5fa89a and the RTL of
2b808fc, placer seed 1.

Synthesis gave 8,462 cells (1,672 registers, 1,294.8 um2, 2.6 % SLVT), about a
third of the planned 27,000. ``KEYERS`` stays at 4, the value nearest the plan,
and the specification records the corrected size. The floorplan made the core
35.80 x 71.55 um at 58 % of the synthesized area plus 15 %.

========== ======== ======= ======= ======= ======== ========
stage      floorplan scan   power   place   stitch   detail
========== ======== ======= ======= ======= ======== ========
WNS (ps)   74.1     60.4    60.4    105.7   96.0     86.1
========== ======== ======= ======= ======= ======== ========

Worst slack by stage group at detailed placement, in ps::

    s1 319.5  s2 221.4  s3 527.2  s4 117.4  s5 97.0  s6 86.1  s7 94.0
    s8 89.7   s9 99.0   s10 524.6  ports 234.4  clock gates 346.9  scan 365.6

The target was a WNS no worse than -42 ps, so no RTL change was needed. Scan
swap cost 9.4 % of area and about 14 ps. Timing moved between 67 and 92 ps over
five placer seeds, so we pinned the seed.

Not checked in this run: hold with a real clock, routing, IR drop.
