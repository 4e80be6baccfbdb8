R19 closing run of release 1.2
==============================

The closing run was ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=6``
in a clean checkout of commit e09360e with an empty build folder. It rebuilt
both levels from RTL to GDS: the synthesized netlists and final DEFs of both
levels are byte for byte those of the working build that R18 describes.

Before the run, the flow's final timing on this layout read hold at FF of
+6.9 ps and setup at SS of +74.1 ps, and cleared the closing gate of each
class by its mean difference from sign-off but one (R18).

What the run printed::

    Sat Dec 26 18:52:32 UTC 2026
    SIGNOFF PASS me_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    PASS  drc          3 of 3 items passed, 2714 s
            note: the deck ran on 282 of the die's 1410 windows; --seed draws others
    PASS  power        4 of 4 items passed, 3029 s
    PASS  slack        36 of 36 items passed, 3626 s
            hold/func/FF 0.006592 ns, g_row[0].u_delay.delay_key[233] to g_row[0].u_upsampler.g_key[3].luma_stage0_n[29]
            setup/func/SS 0.07803 ns, g_row[3].u_output.u_cr_decimator.odd_tap3_n[2] to ...output_sum[14]
    PASS  ir           2 of 2 items passed, 3924 s
    PASS  clocks       16 of 16 items passed, 7574 s
            port_skew/func/SS/pix_clk 0.029353 ns (at most 0.0421)
    PASS  routing      6 of 6 items passed, 7884 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS cassiopeia_me: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    own sign-off checks: all pass
    make signoff: every level and check passes
    exit 0
    Sat Dec 26 21:22:18 UTC 2026

The item lines under slack and clocks are taken from the top's report.json,
shortened; the rest is the log as printed. The top's 30 checks all passed,
and the run took 2 hours 30 minutes. The run's whole output was kept beside
this record until release 1.3, which took it out, since the requirements keep
whole logs out of the repository; the lines above are what this record
quotes of it.

Own checks
----------

Every own check of ``make signoff`` passed on the run's build:

- Flat timing across both levels: setup +68.3 ps at SS (a path inside a
  tile), hold +6.6 ps at FF and +20.2 ps at SS, shift setup +313.1 ps.
- Port skew: 27.1 ps of the mean at SS and 19.0 ps at FF (limit 42.1 ps).
- Scan shift: the tile's 4 chains (380 or 381 flops) and the top's 33
  (1,031 to 1,033 flops, 120 on APB), no bit wrong.
- SLVT share 2.37 % of the tile's cells and 11.08 % of the top's.
- IR drop of both levels together 1.536 % (limit 3 %).
- Spare cells: tile 10 groups, 150 cells (1.45 %), farthest cell 9.7 um; top
  80 groups, 1,120 cells (1.98 % of 56,608), farthest cell 28.5 um.
- Tile latency 10 clocks in each of the eight instances.
- Four-state reset, clock slew, floorplan checks: pass.

Hand-off
--------

``make handoff`` on the run's build wrote 19 files and read each view back:
nine of the ten read-backs pass.

::

    PASS timing read-back cassiopeia_me SS/func: setup WNS +78.0 ps (sign-off +78.0 ps, ...); hold WNS +20.2 ps (sign-off +20.3 ps, ...)
    FAIL timing read-back me_tile SS/shift: setup WNS +5816.471 ps differs from sign-off's +5822.126 ps by more than 3.0 ps
    hand-off manifest: 19 files, 9 of 10 read-backs pass, to build/handoff/MANIFEST.json

The top's function-mode read-back, which missed by 5.5 ps in release 1.1
(R15), now agrees within 0.1 ps. The miss is new: the tile's shift-mode
setup, on a path with 5.8 ns to spare (``bg_cb[1]`` to
``u_input.s1_bg_code[11]``). Its cause lies in the port budgets, which count
from the clock pin of the register nearest the mean arrival. The hand-off
SDC, written in the place-and-route tool's session, takes
``u_level1.s4_pair0_sum[40]`` as that register in shift mode, and sign-off
takes ``u_input.g_key[2].s1_y[1]``, whose clock arrives 5.7 ps earlier at SS
(127.1 ps). Every input budget of the tile's shift mode moves by that
difference. The function mode, where both pick registers within 0.1 ps of
each other, passes. The read-back's bound of 3.0 ps stays; the miss is
listed in the README and the integration notes.

Release hashes
--------------

``make release-hashes`` on the run's build wrote
runs/me_tile-release-1.2.hashes and runs/cassiopeia_me-release-1.2.hashes,
naming commit e09360e: the synthesized netlist, the final DEF and the final
GDS with its write times set to zero, of each level.

Figures
-------

================================ ============== ============== ==============
figure                           R17            R18 record     R19
================================ ============== ============== ==============
top setup at SS (sign-off)       n/a            +78.0 ps       +78.0 ps
top hold at FF (sign-off)        -0.8 ps        +6.6 ps        +6.6 ps
flat setup / hold at FF          n/a            +68.3 / +6.6   +68.3 / +6.6
top power at TT                  n/a            153.5 mW       153.5 mW
top's own cells                  n/a            51.5 mW        51.5 mW
``pix_clk`` insertion SS/TT/FF   n/a            n/a            380.9 / 285.4
                                                               / 231.9 ps
hold cells                       6,403          4,862          4,862
tile setup / hold at FF          +68.4 / +16.4  +68.4 / +16.4  +68.4 / +16.4
================================ ============== ============== ==============

The tile's figures are those of its unchanged layout. The insertion delay is
the clock check's mean arrival at the top's registers.

The layout pictures in doc/images were drawn from this run's final DEFs
(``make cassiopeia_me-image me_tile-image``).
