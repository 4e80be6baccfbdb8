R12 closing run
===============

The closing run is ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=5`` of
commit 0957c96, in the clean clone and build folder of R11. The stage keys
had changed with that commit (they now hash each level's hook scripts), so
every place-and-route stage of both levels ran again from the synthesized
netlists, in about five minutes. The tile came out byte for byte as in R09
and R11. The top differs from R11 in its global route stage, where 43 weak
drivers of the scan enable tree were replaced. The sign-off command then
judged each level with its release bars, and our own checks followed::

    SIGNOFF PASS me_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS cassiopeia_me: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    own sign-off checks: all pass
    make signoff: every level and check passes

The top's rows in runs/signoff.csv were written by a run of its own on this
layout (``signoff run signoff/cassiopeia_me.toml --record --only
bench,size,placement,routing,power,slack,constrained,exceptions,electrical``),
started once the tile's closing run had finished, because the command
refuses ``--record`` together with ``--release``. The closing run's record
check compared its figures with those rows and passed. The tile's rows are
R09's, whose layout is the same.

Figures
-------

===================================== ============== =====================
figure                                me_tile        cassiopeia_me
===================================== ============== =====================
setup at SS, function mode            +82.9 ps       +68.8 ps
hold at FF / SS                       +18.6 ps (FF)  +5.3 / +12.1 ps
setup at SS, shift mode               +5.76 ns       +338.7 ps
flat timing across both levels        (in the top)   setup +69.0, hold +5.8 ps
static IR drop, worst rail            0.35 %         1.32 %; sum 1.67 %
DRC markers judged                    0              0
LVS                                   pass           pass
port-register skew at SS              3.5 ps         24.8 ps (limit 42.1)
SLVT share                            2.5 %          8.0 %
cells placed                          10,405         67,275 (5,768 hold)
cell area                             1,539.2 um2    11,245.3 um2
power at TT (estimate)                4.37 mW        154.6 mW
latency of each tile instance         10 clocks      10 clocks, all eight
===================================== ============== =====================

Hold cells of the top, by the path that each delays (``make
cassiopeia_me-hold-classes``)::

    scan hop     between clock leaves                             668
    scan hop     same clock leaf                                  373
    tile         out of a tile, data                               89
    tile         out of a tile, scan                                4
    input port   pass_*, data                                    1061
    input port   vin_bg_*, data                                   251
    input port   vin_key_*, data                                 2231
    SRAM         into an SRAM input                                38
    other        from a gate into register                        717
    other        from a register into register                    324
    other        from a register into scan and data                12
    hold classes: 5768 hold cells, every one classified

That is 7,817 in the second whole run (R08), 6,174 after the scan restitch
(R10) and 5,768 here. The input ports keep the largest share, since their
minimum input delay of 0 counts from the mean register arrival while the
north input registers are captured later. R10 lists the three attempts on
that class.

Not judged: the antenna check (the kit has no antenna rules), frozen (no
ECO), faults (none listed). Power and IR drop rest on the SRAMs' typical
Liberty and a fixed 2.0 mW each, and are estimates. DRC ran on 282 of the
die's 1,410 windows. The crossing of the scan inputs into the tiles is
listed as static with its reason and is not verified by the command.
