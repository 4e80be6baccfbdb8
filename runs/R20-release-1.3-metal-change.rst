R20 release 1.3: the metal change, its trial and its record
============================================================

Release 1.3 adds the metal revision to ``ID`` and the sticky refused flag
``STATUS[2]`` to the top, in metal alone, on release 1.2's base layers. This
run record covers the change's stage as it was built, the trial of the
change list, and the ``--record`` run of the change's configuration. The
closing run is R21.

Base
----

``make`` rebuilt release 1.2's levels in this build and held them to the
release hashes before the change (``make eco-base-check``)::

    PASS tile of release 1.2
    pass top of release 1.2: netlist build/cassiopeia_me/1_synth.v fd2f06fe9ba4b6b5
    pass top of release 1.2: def build/cassiopeia_me/11_final.def 751077a4dc985ab0
    pass top of release 1.2: gds build/cassiopeia_me/11_final.gds fd8631cb1f5032b6
    PASS top of release 1.2

The change's stage writes the DEF of the database that it loads and holds it
to the same hashes (``PASS base of the metal change``, def 751077a4dc985ab0).

Three layouts of the change
---------------------------

The function took ten gates of spare group 25, beside the APB registers. The
flag's flop and the way to route the two clock nets took three layouts.

1. ``spare_25_flop0``, clocked from the ungated APB leaf
   ``clknet_leaf_2_apb_clk`` (its driver's wire 3 um away). The stage was
   clean (no router marker, no wiring fault, setup +74.1 and hold +6.9 ps in
   the flow's report), but the record run's frozen check failed::

       FAIL  frozen       16 of 17 items passed, 443 s
               fail clock_tree: 1 changes: clkbuf_leaf_79_pix_clk (removed)

   The flop was the only sink of its pixel leaf, so the leaf's buffer left
   the clock tree with it: a second change beside the flag's flop. The
   other flop of group 25 hangs on a leaf that reaches it from M6, whose cut
   would either leave a 14.5 um M6 dead end or take V5 and M6 shapes out.
2. ``spare_59_flop1``, 36 um east, whose pixel leaf ``clknet_leaf_78_pix_clk``
   lies on M1 to M4 and keeps three other sinks, clocked from
   ``clknet_leaf_3_apb_clk``, the APB leaf of the two synchronizers' first
   stages, 10 um away and wired on M1 to M3, whose arrival in release 1.2 is
   within 4 ps of the ungated registers' leaf (100.5 against 96.7 ps at SS).
   The router took the stub over M6 (``M6 ( 62124 14288 ) ( 65820 * )``) in
   spite of the nets' layer range, with other seeds and with M6 and M7 given
   no capacity in the global route alike. With the session's layer range set
   to M2 to M5 it kept to M1 to M4 but rerouted 9,525 other nets, and in the
   signal pass it had moved a neighbour with wire on V5 and above
   (``_000028_``), which the stage's merge refused.
3. The same spares, with every net that a pass does not route held as special
   wiring (the method of the kit notes for a held mask), so that the router
   moves no neighbour, and the session's layer range binds the nets that it
   routes alone: the signal pass routes the touched signal nets, the clock
   pass the APB leaf cut back to its wire below V5 with the new sink; the
   merge puts the leaf back whole with its stub. This is the released form.

The stage of the third layout (``make cassiopeia_me_eco``)::

    clknet_leaf_78_pix_clk: cut at the moved pin, 4 wire elements of its branch removed
    64137 other nets held as special wiring for the signals pass
    after eco_route_signals: 0 router markers, 0 wiring faults
    clknet_leaf_3_apb_clk: the router sees the driver, 1 new sinks and the 13 wire elements below V5 at the driver
    64158 other nets held as special wiring for the clocks pass
    after eco_route_clocks: 0 router markers, 0 wiring faults
    25 nets changed
    route edit: pass
    changed layout: 0 router markers, 0 antenna violations, 0 wiring faults, 0 unfilled sites
    scan check: pass

Changed nets (reports/changed_nets.rpt): 9 new nets, 13 touched signal nets
routed again on M2 to M5, the pixel leaf cut (3 elements on M1 to M3), the APB
leaf's stub (8 elements on M1 to M3), and the flop's old scan net removed. No
other net changed. The flow's final report reads setup +74.1 ps at SS and
hold +6.9 ps at FF, as release 1.2's.

Clock arrivals and scan hops
----------------------------

``make eco-clock-arrivals`` on both layouts, each with its own extraction
(late / early, ps)::

    pixel leaf, three sinks that stay   SS 406.2 / 354.1 -> 405.8 / 353.9   FF 245.7 / 215.6 -> 245.4 / 215.4
    APB leaf, two first stages          SS 100.5 /  85.8 -> 103.9 /  88.8   FF  59.5 /  51.3 ->  61.2 /  52.8
    spare_59_flop1 (moved)              SS 406.2 / 354.0 -> 104.5 /  89.2   FF 245.7 / 215.6 ->  61.8 /  53.3
    largest change at a sink that stays on its net: 3.4 ps

The rejoined pixel hop (``u_config_pixel.ack`` to ``spare_59_flop0``) holds
with +22.9 ps at FF in shift mode, and the two APB hops into and out of the
flag's flop with +29.4 and +40.3 ps (release 1.2's hops: +22.6, +14.6 and
+27.1 ps), so no spare delay cell was used.

Mask list
---------

``make eco-gds-compare`` (release 1.2's GDS against the change's, on the
sign-off DRC's window grid of 47 x 30 windows of 9.954 x 9.720 um)::

    layer M1 (19/0): 29 only in the first, 36 only in the second
    layer M2 (20/0): 141 only in the first, 222 only in the second
    layer V1 (21/0): 29 only in the first, 36 only in the second
    layer V2 (25/0): 45 only in the first, 98 only in the second
    layer M3 (30/0): 94 only in the first, 297 only in the second
    layer V3 (35/0): 9 only in the first, 85 only in the second
    layer M4 (40/0): 20 only in the first, 184 only in the second
    layer V4 (45/0): 2 only in the first, 34 only in the second
    layer M5 (50/0): 3 only in the first, 51 only in the second
    instances: 0 only in the first, 0 only in the second
    cells: 172 in the first, 172 in the second, 0 differ
    changed windows: 11
    PASS GDS comparison: 9 layers differ, all allowed, in 11 windows

The changed windows (column, row) are 0 0, 0 1, 1 0, 1 1, 2 0, 2 1, 3 1,
4 1, 4 2, 5 1 and 6 1, all within 70 um of the die's lower left corner.

Trial of the change list (DR-22)
--------------------------------

``make eco-trial``: the sign-off equivalence and RTL checks on the base
netlist with the change list applied (the stage's first session, before
routing), where the flag is ``spare_59_flop1`` under its own name::

    RTL storing the complement (refused_n), the release's:
    PASS  equiv        6 of 6 items passed, 110 s
    PASS  rtl          7 of 7 items passed, 298 s
    RTL storing the flag itself (eco/trial/refused_stored_true.patch):
    PASS  rtl          7 of 7 items passed, 330 s

Both polarities pass and the spare's name needs no rename, so the frozen
table's one exception is the flop's clock (the sink that the tree moves), not
a rename. The sign-off RTL check now pairs a register that stores its
complement, which R13 found it did not; the RTL keeps ``refused_n``, since it
states what the flop holds. The trial of the first layout (``spare_25_flop0``)
gave the same verdicts.

Record run
----------

``signoff run signoff/cassiopeia_me_eco.toml --only
bench,size,frozen,equiv,rtl,structure,placement,routing,power,slack,exceptions
--record -j 8`` on the third layout:

    PASS  size         2 of 2 items passed, 72 s
    PASS  structure    7 of 7 items passed, 76 s
            note: constant outputs that are listed: 13
    PASS  bench        16 of 16 items passed, 118 s
    PASS  equiv        6 of 6 items passed, 164 s
    PASS  frozen       17 of 17 items passed, 410 s
            note: clock_tree: frozen.except allows 1 changes
    PASS  rtl          7 of 7 items passed, 490 s
    PASS  power        4 of 4 items passed, 2330 s
    PASS  slack        36 of 36 items passed, 2689 s
    PASS  placement    4 of 4 items passed, 2702 s
    PASS  exceptions   3 of 3 items passed, 6991 s
    PASS  routing      6 of 6 items passed, 7623 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: bench_pixels_per_clock_per_row=2 bench_cycles=3492 synth_cells=35919 die_area_um2=1.3643e+05
             core_area_um2=1.3316e+05 cell_area_um2=10971 wire_length_um=1.0801e+06 power_mw=153.48
             period_ns=0.842 setup_slack_ns=0.07803 hold_slack_ns=0.006592 ...

The changed top reads setup +78.0 ps at SS and hold +6.6 ps at FF, as
release 1.2's top, power 153.48 mW (each tile at its own run's 4.43 mW, the
SRAMs as their Liberty states and 2.0 mW each: an estimate) and 1,080,100 um
of wire against release 1.2's 1,079,740 (+360 um, +0.03 %). The frozen check
passes with the flag's flop as its one exception. ``timed_endpoints`` came
from a run of the constrained check of its own (``--only constrained
--record``), since the first run left that check out::

    PASS  constrained  19 of 19 items passed, 5947 s
    figures: timed_endpoints=93278

93,278 timed endpoints against release 1.2's 92,918. Both record runs took
about two hours, most of it in the timing audits of the exceptions and
constrained checks, which the routing check's last tiles waited for.

Not run here: the DRC of the whole sample, LVS, IR and the other checks of
the full run, which R21 runs.
