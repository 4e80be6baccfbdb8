R03 top, first placement and scan stitching
===========================================

The first placement of the top on a preliminary tile abstract (commit eb10d06)
met 842 ps on functional paths with +22.7 ps (ports +144.5 ps, hold +11.6 ps),
but its scan paths read -466.9 ps. The framework's stitcher had joined flops in
columns regardless of domain, so APB flops sat in pixel chains and some chains
crossed the die.

The fix (commits 7d23a40 and 5887818) stitches the top by location in 33
chains as the specification plans: 32 pixel segments of 646 or 647 flops, each
in front of its tile's chain, and one APB chain of 120 flops. No chain mixes
clocks or ends on a synchronizer's first stage. The scan swap now skips block
masters.

============================== ========== ==========
figure (SS, ideal clock)       before     after
============================== ========== ==========
scan endpoints WNS             -466.9 ps  +267.2 ps
other endpoints WNS            +22.7 ps   +32.1 ps
port paths WNS                 +144.5 ps  +174.9 ps
hold                           +11.6 ps   +12.8 ps
============================== ========== ==========

The worst functional path after the change is in the decimator
(``south_even[4]`` to ``second_sum[16]``, a ripple of full adders). The placed
top has 59,635 cells (10,586.8 um2, 3.3 % SLVT) on a 460.9 x 287.3 um die, with
11.72 and 11.88 um tile channels and 16.43 um SRAM pin channels. The whole top
builds from clean through detailed placement in about 73 s.

Not checked in this run: the clock tree, routing, the tiles' routed views.
