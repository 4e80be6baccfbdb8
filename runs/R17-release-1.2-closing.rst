R17 closing run of release 1.2
==============================

The closing run was ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=6``
in a clean checkout of commit 376a897 with an empty build folder. It rebuilt
both levels from RTL to GDS: the tile's synthesized netlist and final DEF,
and the top's, are byte for byte those of the working build that R16
describes. The tile passed. The top failed its slack check by 0.8 ps of hold
at FF on one endpoint, so release 1.2 is not signed off, and release 1.1
(commit 163b16b, R15) stays the signed-off block.

What the run printed, as far as it had gone when this record was written::

    SIGNOFF PASS me_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    PASS  size         2 of 2 items passed, 60 s
    PASS  structure    7 of 7 items passed, 62 s
    PASS  design       14 of 14 items passed, 72 s
    PASS  bench        16 of 16 items passed, 94 s
    PASS  equiv        6 of 6 items passed, 109 s
    PASS  coverage     3 of 3 items passed, 122 s
    PASS  placement    4 of 4 items passed, 330 s
    PASS  rtl          7 of 7 items passed, 356 s
    PASS  gatesim      24 of 24 items passed, 488 s
    PASS  mutants      2 of 2 items passed, 574 s
    PASS  crossings    7 of 7 items passed, 1268 s
    PASS  grid         7 of 7 items passed, 1572 s
    PASS  parasitics   3 of 3 items passed, 1936 s
    PASS  electrical   13 of 13 items passed, 1937 s
    PASS  corners      11 of 11 items passed, 1942 s
    FAIL  slack        34 of 36 items passed, 1943 s
            fail hold/func/FF: -0.000844 ns (at least 0), vin_key_a1[89] to g_row[2].u_north.n0_key[39]$_DFF_P_/D; 1 of 45779 endpoints miss, by 0.000844 ns in all
            fail hold/shift/FF: -0.000844 ns (at least 0), vin_key_a1[89] to g_row[2].u_north.n0_key[39]$_DFF_P_/D; 1 of 45779 endpoints miss, by 0.000844 ns in all
    PASS  power        4 of 4 items passed, 2099 s

The top's remaining checks (clocks, routing, drc, lvs, ir, record and the
rest) and our own checks had not reported when this record was written, and
they are not judged here.

Cause
-----

The key input ``vin_key_a1[89]`` has, as every key input, a delay cell
ahead of its two registers (``hold_port_23016326``), put there at detailed
placement as HB4xp67. In the final netlist it is a BUFx2 of the SLVT
library: a later repair sized it down, since the cell is not held, and the
bit lost about 25 ps of its delay at FF. The flow's own timer read the path
above its limit, and sign-off's read it 0.8 ps short:

    0.0000    0.2039 v input external delay
    0.0170    0.2557 v hold_port_23016326/Y (BUFx2_ASAP7_75t_SL)

The fix is to hold the key ports' delay cells against the repairs
(dont-touch once placed) and to run the flow and the closing run again. It
is not made in this commit, because it has not been through the flow and
sign-off.

Figures of the released layout
------------------------------

The same layout in the working build (R16): hold cells 6,403 at the top
(input ports 2,670, of them ``vin_key_*`` 1,906 with the 1,088 delay cells
ahead of the fanout, ``pass_in`` 484, ``vin_bg_*`` 279; register hops 2,682;
scan hops 565; SRAM inputs 480; tile 6), flow setup +83.3 ps and hold +2.4
ps, spare cells 80 groups and 1,120 cells at the top (1.94 % of 57,864
standard cells, the farthest cell 28.5 um from a group) and 10 groups and 150
cells in each tile (1.45 %), the SRAM clocks 44.8 to 67.9 ps ahead of the
mean of their write registers at FF after global routing (29.5 to 54.9 ps
ahead of the earliest), and the north leaves' late arrivals at most 19.6 ps
ahead of the mean at SS. The top's record figures (setup +86.2 ps, hold +4.9
ps, 153.75 mW) come from the layout before the port-skew fix (R16).

Not done in this release's session: the hand-off (``make handoff``) on the
closing run, the release hashes of both levels (``make release-hashes``),
which belong to a signed-off release, and the top's figures of clock latency
at TT and FF from this run.
