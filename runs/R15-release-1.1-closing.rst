R15 closing run of release 1.1
==============================

Release 1.1 is commit 163b16b. Its closing run was ``make signoff
SIGNOFF_FLAGS=--release SIGNOFF_JOBS=5`` in a clean checkout of that commit
with an empty build folder. It built both levels from RTL to GDS, ran the
sign-off command on each with the release bars, then our own checks, in 122
minutes::

    SIGNOFF PASS me_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS cassiopeia_me: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    own sign-off checks: all pass
    make signoff: every level and check passes

The top's record rows were written before it, by ``--record`` runs on the
same layout (R14): the clean build gave the same synthesized netlist and the
same final DEF of the top, byte for byte, and its record check held all 17
figures. signoff/pending holds three rows of the project's own, the targets of
release 1.1 that are missed; the sign-off command takes them as the project's
and they open no check.

Tile
----

``make own-tile-release`` in the closing run::

    pass tile of release 1.0: netlist build/me_tile/1_synth.v 521ff9221eb2d242
    pass tile of release 1.0: def build/me_tile/11_final.def 74cc80b22008e08b
    pass tile of release 1.0: gds build/me_tile/11_final.gds 07a8bb7cf4db6183
    PASS tile of release 1.0

The full hashes of release 1.0 (R12) are in runs/me_tile-release-1.0.hashes;
the closing run's are the same. The GDS hash sets the write times of the
stream's library and structures to zero (scripts/gds_hash.py), since a
rebuilt GDS differs from R12's file in those bytes alone. The tile's LEF and
Liberty views of the three corners hash as in R12 too.

Figures
-------

============================================ ================= =================
figure                                       release 1.0 (R12) release 1.1 (R15)
============================================ ================= =================
top ``synth_cells``                          51,158            35,869
top inverters after synthesis                19,956            4,621
top placed cells, macros aside               67,275            59,525
top cell area                                11,245.3 um2      11,000.6 um2
top power at TT, bench workload              154.6 mW          152.2 mW
the top's own cells of it                    53.4 mW           50.8 mW
hold cells at the top                        5,768             9,500
top setup at SS, function mode               +68.8 ps          +35.0 ps
top hold at FF / SS                          +5.3 / +12.1 ps   +1.6 / +5.6 ps
top setup at SS, shift mode                  +338.7 ps         +331.1 ps
flat timing, setup SS / hold FF              +69.0 / +5.8 ps   +30.2 / +1.8 ps
top static IR drop, worst rail               1.32 %            1.17 %
IR drop of both levels, worst rail           1.67 %            1.52 %
port-register skew at SS (limit 42.1 ps)     24.8 ps           26.3 ps
SLVT share, top                              8.0 %             9.5 %
tile                                         signed off        the same, by hash
============================================ ================= =================

The top's own power falls 4.8 %, its sign-off cell count 29.9 %. The tile's
figures are unchanged: setup +82.9 ps at SS, hold +18.6 ps at FF, IR 0.35 %,
SLVT 2.5 %, 10,405 cells, 4.37 mW.

Own checks in the same run: flat timing across both levels (12 passed),
port-register skew (8), the scan shift through the tile's 4 and the top's 33
chains (each chain's length and inversion as in R12), the four-state reset
(7), the SLVT share (2), the IR sum (1.52 % VDD), the tile against release
1.0, the latency of each of the eight tile instances on the final netlists
(10 clocks, as the model) and the floorplan and scan check (10 and 13).

Hand-off
--------

``make handoff`` on this run's build: 19 files in the manifest, 9 of 10
read-backs pass::

    FAIL timing read-back cassiopeia_me SS/func: setup WNS +30.177 ps differs from sign-off's +34.962 ps by more than 3.0 ps
    PASS timing read-back cassiopeia_me SS/shift: setup WNS +331.1 ps (sign-off +331.1 ps ...); hold WNS +5.6 ps (sign-off +5.6 ps ...)

The read-back session reads the path from
``g_row[3].u_output.u_cb_decimator.south_even[2]`` to ``prediction[7]`` at
+30.2 ps, and sign-off's timer reads the same path at +35.7 ps; our flat
timing agrees with the read-back. The path runs through a carry chain of full
adders and three hold cells. The 3.0 ps bound of the read-back stays as it
is, and the miss is listed (integration notes, Known limits). In release 1.0
the read-backs agreed within 0.8 ps.

Targets of release 1.1
----------------------

================================= ================ ================ ===========
target                            release 1.0      release 1.1      verdict
================================= ================ ================ ===========
top ``synth_cells``               51,158           35,869           met (36,000)
inverters after synthesis         19,956           4,621            missed (3,000)
top's own power at TT             53.4 mW          50.8 mW (-4.8 %) missed (-10 %)
hold cells at the top             5,768            9,500            missed
tile                              signed off       same by hash     met
every target, both levels         SIGNOFF PASS     SIGNOFF PASS     met
================================= ================ ================ ===========

Each miss stands in signoff/pending with its best figure and cause, after the
attempts of R13 and R14.

Not checked here: the top's DRC ran on 282 of its 1,410 windows, as the
command samples them; power and IR drop rest on the SRAMs' typical Liberty
and a fixed 2.0 mW each.
