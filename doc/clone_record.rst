Tile clone record
=================

The tile's RTL holds every register once. Registers are duplicated in layout,
by the register copying stage between detailed placement and the clock tree,
under the rule of the specification (Pipeline, register duplication): a
register on a path within 30 ps of the worst placed slack at SS, with 8 or
more logic loads, is split in two by the position of its loads, and the copy
is kept only where the trial on the same placement gains. Each copy is named
``ORIGINAL_clone1`` and shares D, clock, scan input and scan enable with its
original.

All figures below come from the build of commit 9ac8a77 in ``build/me_tile``:

- Trial. ``make me_tile-clone`` (stage 7_clone, report
  ``build/me_tile/reports/clone_trial.rpt``). The stage times the detailed
  placement (7_detail) at SS with the placement wire estimate and an ideal
  clock, splits each candidate, times again, and keeps or undoes the split.
- Routed. ``make me_tile-clones`` (``build/me_tile/reports/clones.rpt``), a
  timing session on the final database with the flow's extracted parasitics
  at SS.
- Sign-off. ``signoff run signoff/me_tile.toml -j 4 --record``, SIGNOFF
  PASS, the run of record R09.

Candidates at the same placement
--------------------------------

The detailed placement's worst slack is +41.9 ps, so the candidates are the
registers whose output lies on a path at +71.9 ps or less. Nine have 8 or
more logic loads. Loads are the logic loads of the register and, after the
split, those of the original and of the copy. Slack is the worst through the
register and its copy, in ps: at detailed placement, just before the trial
(after the copies kept ahead of it), with the split, and after legalization.
Tile is the tile's worst slack before and with the split.

======================================== ===== ====== ======== ======== ======== ======== ======== ========= =============
register                                 loads split  slack    slack    slack    tile     tile     slack     copy placed
                                                      detail   before   split    before   split    legalized
======================================== ===== ====== ======== ======== ======== ======== ======== ========= =============
``u_level1.s5_pair0_one_minus[0]``       47    33/14  41.9     41.9     61.4     41.9     42.8     61.7      at original
``u_level1.s5_pair0_one_minus[1]``       50    35/15  45.3     42.8     64.0     42.8     47.7     64.4      at original
``u_level1.s5_pair0_one_minus[2]``       51    34/17  49.4     49.4     69.1     47.7     47.7     68.9      loads' centre
``u_level1.s5_pair0_one_minus[8]``       51    29/22  55.1     55.1     73.1     47.7     47.7     87.8      loads' centre
``u_crossbar.s3_one_minus[0]``           41    20/21  63.0     63.0     73.7     47.7     47.7     73.1      loads' centre
``u_level1.s5_pair1_level[12]``          11    5/6    63.9     63.9     97.7     47.7     47.7     97.7      loads' centre
``u_level1.s5_pair0_one_minus[4]``       48    30/18  65.0     65.0     80.3     47.7     47.7     82.4      loads' centre
======================================== ===== ====== ======== ======== ======== ======== ======== ========= =============

Two candidates were tried and rejected:

======================================== ===== ====== ======== ======== ======== ======== ======== ===========================
register                                 loads split  slack    slack    slack    tile     tile     reason
                                                      detail   before   split    before   split
======================================== ===== ====== ======== ======== ======== ======== ======== ===========================
``u_level1.s5_pair0_one_minus[7]``       49    23/26  49.8     47.7     47.7     47.7     47.7     no gain at any of the
                                                                                                   four places
``u_level1.s5_pair1_level[38]``          11    8/3    58.1     58.3     73.8     47.7     46.8     the tile's worst slack
                                                                                                   falls by 0.9 ps
======================================== ===== ====== ======== ======== ======== ======== ======== ===========================

The instance names carry the synthesized suffix ``$_DFF_P_``, so the first
copy is ``u_level1.s5_pair0_one_minus[0]$_DFF_P__clone1``. The two worst
registers gain only with the copy left at the original's place. Placed at the
centre of its loads, the copy of bit 0 took the tile's worst slack from +41.9
to +32.5 ps. Its scan input shares the net of the chain's previous flop, bit 1
of the same register, and the longer wire slowed bit 1's own worst path
(``s5_pair0_one_minus[1]`` to ``s6_stack_sum[44]``). After legalization the
placement's worst slack is +47.5 ps against +41.9 ps before the stage, with 7
more flops (1,510).

Copies in the routed tile
-------------------------

The clock tree and repair stages run after the copies are made, and move the
figures. Copy 0 is the original and copy 1 the added one. Direct loads are the
inputs on the flop's own net, logic loads those behind any buffers that repair
added. Scan inputs are counted in neither.

======================================== ==== ====== ====== ========== ============================================
register                                 copy direct logic  slack (ps) worst endpoint
                                              loads  loads
======================================== ==== ====== ====== ========== ============================================
``u_crossbar.s3_one_minus[0]``           0    2      21     144.5      ``s4_pair0_one_minus_round_carry``
``u_crossbar.s3_one_minus[0]``           1    20     20     93.0       ``s4_pair0_sum[29]``
``u_level1.s5_pair0_one_minus[0]``       0    3      14     96.3       ``s6_stack_sum[14]``
``u_level1.s5_pair0_one_minus[0]``       1    33     33     117.3      ``s6_one_minus_round_carry``
``u_level1.s5_pair0_one_minus[1]``       0    2      15     98.8       ``s6_stack_sum[14]``
``u_level1.s5_pair0_one_minus[1]``       1    35     35     118.5      ``s6_one_minus_round_carry``
``u_level1.s5_pair0_one_minus[2]``       0    2      17     103.5      ``s6_stack_sum[14]``
``u_level1.s5_pair0_one_minus[2]``       1    34     35     125.4      ``s6_one_minus_round_carry``
``u_level1.s5_pair0_one_minus[4]``       0    3      21     131.8      ``s6_stack_sum[44]``
``u_level1.s5_pair0_one_minus[4]``       1    30     30     127.9      ``s6_one_minus_round_carry``
``u_level1.s5_pair0_one_minus[8]``       0    2      22     111.7      ``s6_stack_sum[44]``
``u_level1.s5_pair0_one_minus[8]``       1    29     30     91.2       ``s6_stack_sum[14]``
``u_level1.s5_pair1_level[12]``          0    2      5      97.6       ``s6_stack_sum[14]``
``u_level1.s5_pair1_level[12]``          1    6      6      86.9       ``s6_stack_sum[14]``
======================================== ==== ====== ====== ========== ============================================

Every copied register now has 86.9 ps or more through it, where the routed
tile's worst path has +80.8 ps (flow) and starts elsewhere.

Whole tile with and without the copies
--------------------------------------

To judge the stage on the routed tile we built the same commit once more in a
scratch folder, with ``clone(min_gain)`` set to 1e9 so that every trial is
undone (``make BUILD=build/try_base LEVEL_CONFIG=... me_tile-final``, the
changed settings file not kept). Both builds share every stage up to the
detailed placement.

================================= ================ ================
figure (flow's final report)      without copies   with copies
================================= ================ ================
flops                             1,503            1,510
cells (taps and fill aside)       10,331           10,405
cell area                         1,533.1 um2      1,539.2 um2
worst setup slack at SS           +72.9 ps         +80.8 ps
worst hold slack                  +15.4 ps         +17.9 ps
================================= ================ ================

The routed result moves by several picoseconds with the clock tree alone.
Earlier builds of the same netlist with a hold margin of 15 ps gave +67.5 ps
without copies, and +60.0, +72.0 and +64.1 ps with candidate margins of 20,
30 and 40 ps. The 7.9 ps
gain above is therefore of the same order as that spread. We keep the stage,
since it gains at the placement where it decides, but make no claim beyond
that for the routed tile.

Equivalence
-----------

Every copy shares D and clock with its original, so the two agree from the
first clock on. The tile has no reset and a copy can power up unlike its
original, so the project's proof starts one clock after power-up, with
registers matched by their behaviour.

============================== ============================================ ===================================
check                          compared                                     verdict
============================== ============================================ ===================================
``make me_tile-equiv-final``   final netlist against the RTL, scan_en = 0,  EQUIVALENT (exit 0), from the
                               scan outputs left out, from the first clock  first clock after power-up
sign-off ``equiv``             final netlist against the synthesized one    PASS, 5 of 5 items
sign-off ``rtl``               final netlist against the RTL                PASS, 5 of 5 items
============================== ============================================ ===================================

Compared from power-up, as for the other netlists, the same proof ends
without an answer (exit 2): no relation is found between each copy and the
RTL register. An undecided proof counts as a failure, which is why the final
netlist is proved from the first clock. The same netlist with the D input of
one copy moved to the next bit's net fails the proof (exit 1).
