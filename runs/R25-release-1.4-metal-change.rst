R25 release 1.4: the metal change and its record
================================================

Release 1.4 mends the configuration handshake under two short resets
(design review, DR-24) in metal alone, on release 1.3's layout. This record
covers the change's stage as built in the working build from commit 1213d1f,
and the ``--record`` run of its configuration, which is new.

The stage
---------

The build rebuilt release 1.2's tile and top and release 1.3's change, and
held each to its hashes before the change (``PASS tile of release 1.2``,
``PASS top of release 1.2``, ``PASS top of release 1.3``). The stage's first
session failed on the first change list, which took the AND2 of group 59
into the request net::

    ERROR: eco_changes: _040380_ has wire on M6 and would be rerouted: take other spares

The request net runs from the APB registers at x = 6.6 um to the
synchronizer at x = 39.2 um on M6 (28.7 um, with a V5 via at each end). Its
synchronizer pin has to leave it, and a touched signal net is routed again
whole, so no choice of spares keeps it. The stage now takes a list of nets
that may lose their wires above M5 (``ECO_HIGH_NETS``, with three route edit
self-test cases), and the change's frozen layers start at V6. Release 1.3's
stage, rebuilt with that script, gave its released DEF and GDS hashes
(caa751d5..., 1c98cf2f...).

The second stage::

    change list: 7 connections, 6 nets touched
    6 nets routed on M2 to M5
    after eco_route_signals: 0 router markers, 0 wiring faults
    changed layout: 0 router markers, 0 antenna violations, 0 wiring faults, 0 unfilled sites
    20971 of 20971 top scan flops on 33 chains
    scan check: pass

and its route edit report::

    net                                      change                             removed  added  layers
    eco_request_to_pixel                     new                                      0     13  M1 M2 M3 M4
    apb_prdata[8]                            pins changed                            30      7  M1 M2 M3 M4 M5
    apb_prdata[9]                            pins changed                             7     22  M1 M2 M3 M4 M5
    net11591                                 pins changed                             1     18  M1 M2 M3 M4 M5
    spare_59_tie_low                         pins changed                             5      1  M1 M2
    _040380_                                 pins changed, wires above M5 removed      20     15  M1 M2 M3 M4 M5 M6
    route edit: pass

The GDS comparison against release 1.3's (``make eco-gds-compare`` with
release 1.3's GDS as the reference and M1 to M6 and V1 to V5 allowed)::

    layer V5 (55/0): 2 only in the first, 0 only in the second
    layer M6 (60/0): 3 only in the first, 0 only in the second
    changed windows: 13
    PASS GDS comparison: 11 layers differ, all allowed, in 13 windows

The windows are columns 0 to 5 of rows 0 and 1 and column 3 of row 2.

The synthesis of the changed RTL, the reference of equivalence, first read
its constraints as release 1.3's top and a second file with the reset gate's
two lines. Synthesis keeps no variable from one SDC file to the next, so the
second file's lines failed, the path from ``apb_rst_n`` into the synchronizer
was timed against the pixel clock (missed by 3,895 ps) and the build came to
36,121 cells, over the top's limit of 36,000. The function mode's
constraints now reach synthesis as one file built from the committed ones
(35,820 cells, the clock met by its estimate).

The record runs
---------------

A release run compares every figure with runs/signoff.csv, and a run may not
write the record and apply the release bars at once, so the new
configuration needs a ``--record`` run of its own first. The first,
``signoff run signoff/cassiopeia_me_eco2.toml --record --only
bench,size,frozen,equiv,rtl,structure,crossings,sdc,placement,routing,power,slack,exceptions,constrained
-j 10`` on the stage's layout, printed::

    PASS  size         2 of 2 items passed, 93 s
    PASS  structure    7 of 7 items passed, 100 s
    PASS  bench        16 of 16 items passed, 154 s
    PASS  equiv        6 of 6 items passed, 242 s
    PASS  frozen       14 of 14 items passed, 525 s
    PASS  rtl          7 of 7 items passed, 679 s
            note: not a full proof: 22 of 68289 compare points rest on 20000 random cycles
    PASS  placement    4 of 4 items passed, 1358 s
    PASS  crossings    7 of 7 items passed, 1785 s

and was then stopped, about an hour in, before its timing, power and routing
checks had reported: a command that listed the DRC draws hung while four DRC
seed runs, three seed scans and CI ran beside it (load average 24), and the
shell that had started them all was restarted, which ended every process
started from it. Nothing of that run was recorded, and the DRC seed runs and
scans of the changed windows stopped with it.

The second, ``signoff run signoff/cassiopeia_me_eco2.toml --record --only
bench,size,placement,routing,power,slack,exceptions,constrained,sdc -j 7``,
ran beside the closing run (R26):

::

    PASS  size         2 of 2 items passed, 86 s
    PASS  bench        16 of 16 items passed, 127 s
    PASS  placement    4 of 4 items passed, 198 s
    PASS  power        4 of 4 items passed, 3033 s
    PASS  slack        36 of 36 items passed, 3375 s
    PASS  exceptions   3 of 3 items passed, 9596 s
    PASS  constrained  19 of 19 items passed, 9597 s
    PASS  sdc          21 of 21 items passed, 9600 s
    PASS  routing      6 of 6 items passed, 10351 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: bench_pixels_per_clock_per_row=2 bench_cycles=3492 synth_cells=35800 die_area_um2=1.3643e+05
             core_area_um2=1.3316e+05 cell_area_um2=10971 wire_length_um=1.0802e+06 power_mw=118.04
             period_ns=0.842 setup_slack_ns=0.07803 hold_slack_ns=0.006592 timed_endpoints=93278
             exceptions=17 excepted_endpoints=330 max_delays_ns=5.684

Against release 1.3's record (runs/signoff.csv, R20): setup +78.0 ps and hold
+6.6 ps as before, 93,278 timed endpoints as before, 1,080,200 um of wire
against 1,080,100, 17 exceptions against 15 (the reset gate's two lines) and
330 excepted endpoints against 326. The synthesized reference has 35,800
cells by sign-off's count (35,919 in release 1.3), under the limit of
36,000.

The power figure, 118.04 mW against release 1.3's 153.48, is wrong for the
record: the eight tiles' own power (8 x 4.43 mW = 35.44 mW, the whole
difference) was left out, and the check notes that the tile's power is only
what its Liberty states. The power check was run again alone with
``--record`` (``--only power -j 6``), with the closing run's tile sign-off
folder (R26, the same tile by its hashes) copied into the working build's
sign-off folder, and wrote 118.04 mW again (780 s). Both runs wrote into
folders of their own (``--out``), and the top's runs that counted the tiles'
power (R20, R22, R26) ran in the build's sign-off folder beside the tile's
run, so the tile's power comes from the tile's run in the folder beside the
top's. The power row of ``cassiopeia_me_eco2`` in runs/signoff.csv is
therefore 118.04 mW and has to be written again by a power run in the
build's sign-off folder before a release run can compare with it
(signoff/pending, release-1.4:record).

The record run took 2 hours 53 minutes, most of it in the two timing audits
(function and shift mode, about 53 and 60 minutes each, one after the other),
which the exceptions, constrained, sdc and routing checks wait for. It ended
during the closing run (R26), which had started from a checkout without
these rows.
