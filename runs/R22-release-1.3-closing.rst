R22 closing run of release 1.3
==============================

The closing run was ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=12
SIGNOFF_TOP_JOBS=6`` in a clean checkout of commit 791204d with an empty
build folder. It rebuilt the tile and release 1.2's top from RTL to GDS, held
both to release 1.2's hashes, applied the change to a copy of the top's
final database and streamed the changed top, then signed off the tile, and
release 1.2's top and the changed top side by side, with the release bars.
It did not end with a verdict for all three: the disk filled while the two
tops ran, which stopped the changed top's run; that run was then repeated
alone on the same build (below).

Build
-----

From 04:42:54 to 04:57:51. The base check printed::

    PASS tile of release 1.2
    PASS top of release 1.2

(the netlist, final DEF and GDS of each, write times aside, against
runs/me_tile-release-1.2.hashes and runs/cassiopeia_me-release-1.2.hashes).
The changed top's final DEF (sha256 caa751d5...) and its GDS with write times
set to zero (1c98cf2f...) are those of R20 and R21, so this build is the
layout that those runs signed off and recorded. ``make release-hashes
RELEASE=1.3 SIGNOFF_LEVELS="me_tile cassiopeia_me_eco"`` on this build wrote
runs/me_tile-release-1.3.hashes, whose three hashes equal release 1.2's, and
runs/cassiopeia_me_eco-release-1.3.hashes.

What the run printed
--------------------

The lock lines are paraphrased, since the tool names the lock's place.

The tile, from 04:57:51 to 05:03:07::

    N/A   lock         (no lock beside the checkout, so nothing was compared)
    PASS  slack        30 of 30 items passed, 38 s
    PASS  drc          3 of 3 items passed, 281 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS me_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults

Release 1.2's top, from 05:03:10 to 07:31:56::

    N/A   lock         (no lock beside the checkout, so nothing was compared)
    PASS  lvs          7 of 7 items passed, 706 s
    PASS  drc          3 of 3 items passed, 2643 s
    PASS  slack        36 of 36 items passed, 3094 s
            hold/func/FF 0.006592 ns, g_row[0].u_delay.delay_key[233] to g_row[0].u_upsampler.g_key[3].luma_stage0_n[29]
            setup/func/SS 0.07803 ns, g_row[3].u_output.u_cr_decimator.odd_tap3_n[2] to ...output_sum[14]
    PASS  power        4 of 4 items passed, 3305 s
    PASS  clocks       16 of 16 items passed, 7645 s
            port_skew/func/SS/pix_clk 0.029353 ns (at most 0.0421)
    PASS  ir           2 of 2 items passed, 8624 s
    PASS  routing      6 of 6 items passed, 8924 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS cassiopeia_me: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The changed top, from 05:03:10, printed 28 checks passed (frozen 17 of 17,
gatesim 24 of 24, slack 36 of 36, power, drc, clocks, sdc and lvs among them)
and nothing after ``PASS  lvs  7 of 7 items passed, 7297 s`` (07:04:47):
its log ends there with no verdict. The disk that held the build had filled
with the window streams of the DRC seeds' scans (R23), about 2.5 GB a seed;
make then ran the own checks, which failed where they could not write (the
floorplan check's stage key) and where the changed top had no report (the IR
sum), and ended::

    make signoff exit 2

after 2 h 53 min. The largest process used 19.5 GB; the machine's memory in
use peaked at 42.5 GB at 06:08, with two DRC seed runs beside the two tops.

The lock check was not applicable at any level, since the checkout had no
lock beside it. ``signoff run signoff/NAME.toml --only lock`` in the same
checkout with the lock beside it then passed for each level (3 of 3 for
me_tile and cassiopeia_me, 2 of 2 for cassiopeia_me_eco).

The changed top again
---------------------

Once the scans' streams were deleted, ``signoff run
signoff/cassiopeia_me_eco.toml -j 8 --release`` ran alone on the same build
(its lock beside it) from 07:58:48:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  gatesim      24 of 24 items passed, 466 s
    PASS  frozen       17 of 17 items passed, 574 s
    PASS  power        4 of 4 items passed, 2370 s
    PASS  slack        36 of 36 items passed, 3609 s
            hold/func/FF 0.006592 ns, g_row[0].u_delay.delay_key[233] to g_row[0].u_upsampler.g_key[3].luma_stage0_n[29]
            setup/func/SS 0.07803 ns, g_row[3].u_output.u_cr_decimator.odd_tap3_n[2] to ...output_sum[14]
    PASS  drc          3 of 3 items passed, 3937 s
            note: the deck ran on 282 of the die's 1410 windows; --seed draws others
    PASS  ir           2 of 2 items passed, 4057 s
    PASS  clocks       16 of 16 items passed, 8443 s
            port_skew/func/SS/apb_clk 0.0035719 ns (at most 0.5), spare_59_flop1/CLK at 0.09594, mean 0.09237
    PASS  routing      6 of 6 items passed, 8834 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS cassiopeia_me_eco: 31 passed; not applicable: antenna, rebuilt, faults

It ended at 10:26:41, 2 h 28 min after its start; the item lines under slack
and clocks are taken from its report.json, shortened.

``make own-signoff``, which had failed only on the full disk, ran again on
the same build: all pass (the floorplan check 10 and 13 of 13, flat timing
12 of 12, port skew, clock slew, scan shift, four-state, SLVT, IR sum 1.536 %,
spare cells, tile latency). ``make own-signoff-eco`` after the changed top's
run:

all pass: flat timing 12 of 12 (setup +68.3 ps at SS, hold +6.6 ps at FF),
port skew 8 of 8 (the flag's flop 3.6 ps from the APB port registers' mean at
SS), scan shift through the tile's 4 and the top's 33 chains, four-state 7 of
7, SLVT 11.08 %, the IR sum 1.536 %, spare cells (80 groups, 1,110 free cells,
10 used by the change list), tile latency 10 clocks in all eight instances,
the floorplan check, the GDS comparison (9 layers, all allowed, 11 windows),
release 1.2's hashes and the clock arrivals and scan hops of the edited nets
(as R20: APB hops +29.4 and +40.3 ps at FF). It printed ``own sign-off checks:
all pass``.

Against R21 and R19
-------------------

================================ ============== ============== ==============
figure                           R19 (1.2 top)  R21 (changed)  R22 (changed)
================================ ============== ============== ==============
setup at SS, function mode       +78.0 ps       +78.0 ps       +78.0 ps
hold at FF                       +6.6 ps        +6.6 ps        +6.6 ps
flat setup / hold                +68.3 / +6.6   +68.3 / +6.6   +68.3 / +6.6
port skew at SS, pix_clk         29.4 ps        29.4 ps        29.4 ps
power at TT                      153.48 mW      153.48 mW      153.48 mW
static drop, VDD                 1.19 %         1.19 %         1.19 %
timed endpoints                  93,274         93,278         93,278
sign-off checks passed           30             31             31
================================ ============== ============== ==============

Release 1.2's top in R22 gave the same figures as in R19 (29 checks passed,
the lock not applicable). The changed top's GDS with write times set to zero
and its final DEF are those of R20 and R21, so the DRC runs of R23, on this
run's GDS, stand for the release.

Hand-off of the changed top
---------------------------

``make handoff-eco`` on this build wrote the changed top's views (the tile's
are release 1.2's) and read them back: 9 of 10 read-backs pass. The changed
top's timing read-backs agree with sign-off (setup +78.0 ps in function mode,
+316.0 against +315.7 ps in shift mode), and its LEF and GDS read back. The
miss is release 1.2's, listed since R19: the tile's shift-mode read-back
reads setup +5,816.5 ps against sign-off's +5,822.1 ps, over the 3.0 ps
bound, since the hand-off SDC and sign-off count the port budgets from
different reference registers. The manifest first failed, since the changed
configuration's report names two DEF inputs (its layout and the ``[frozen]``
start); the manifest now takes the layout by name (``--layout``, with three
self-test cases), and was written after that change from the same views.
