Tile clone record
=================

The tile holds four registers in copies, each copy driving one group of the
loads. The copies were designed into the RTL from the fanout that the
specification names (Pipeline): each slot select drives about 60 crossbar bits,
and each 1 - a term feeds three component multipliers and the alpha
multiplier. They were not added from placed timing, and the flow duplicates no
register of its own: the synthesized netlist and the final netlist both hold
1,672 flops. The "before" figures below therefore come from a variant of the
RTL in which each group of copies is merged back into one register that drives
every load. That variant is not kept in the repository.

======================================== ====== =============================================
register                                 copies loads of each copy
======================================== ====== =============================================
``u_rank.s2_select_copy``                4 x 16 0 to 2: the Y, Cb and Cr crossbar bits,
                                                3: the alpha and 1 - a crossbar bits
``u_crossbar.s3_one_minus_copy``         4 x 22 0 to 2: the Y, Cb and Cr products of level 1,
                                                3: the alpha or 1 - a product
``u_level1.s5_pair0_one_minus_copy``     4 x 11 0 to 2: the Y, Cb and Cr products of level 2,
                                                3: the 1 - a product
``u_level2.s7_stack_one_minus_copy``     3 x 11 0 to 2: the Y, Cb and Cr products of level 3
======================================== ====== =============================================

How it was measured
-------------------

- After. The routed tile of commit 26b38a0 (build/me_tile), the same database
  that the stage table's sign-off run judged.
- Before. The RTL variant, taken through the same flow and settings to the
  final database (build/clone_before). Its core follows its own synthesized
  area at the same 58 % sizing, so its die is 36.720 x 73.440 um against
  37.530 x 75.060 um.
- Both were measured by ``make me_tile-clones`` (``BUILD`` pointed at the
  variant's folder for "before"), a timing session on the final database with
  the flow's extracted parasitics, at SS in function mode. Fanout is read from
  the final netlist. Net loads are the input pins on the flop's own output net,
  and logic loads are the inputs reached through any buffers and inverters that
  repair inserted. Scan inputs are counted in neither. The slack is that of the
  worst path that starts at the copy's flops.

Copies in the routed tile
-------------------------

=============================== ==== ==== ============ ============ ========== ===========================================
register                        copy bits net loads    logic loads  slack (ps) worst endpoint
                                          a bit        a bit
=============================== ==== ==== ============ ============ ========== ===========================================
``s2_select_copy``              0    16   11           11           567.0      ``s3_slot_level[8]``
``s2_select_copy``              1    16   11           11           568.4      ``s3_slot_level[18]``
``s2_select_copy``              2    16   11           11           577.1      ``s3_slot_level[22]``
``s2_select_copy``              3    16   11 to 22     11 to 22     506.7      ``s3_one_minus_copy[34]``
``s3_one_minus_copy``           0    22   10 to 11     10 to 11     94.2       ``s4_pair1_sum[14]``
``s3_one_minus_copy``           1    22   10 to 11     10 to 11     79.3       ``s4_pair0_sum[29]``
``s3_one_minus_copy``           2    22   10 to 11     10 to 11     68.5       ``s4_pair0_sum[44]``
``s3_one_minus_copy``           3    22   10 to 13     10 to 13     129.5      ``s4_pair0_one_minus_round_carry``
``s5_pair0_one_minus_copy``     0    11   2 to 13      12 to 13     100.9      ``s6_stack_sum[13]``
``s5_pair0_one_minus_copy``     1    11   1 to 13      12 to 13     111.9      ``s6_stack_round_carry[1]``
``s5_pair0_one_minus_copy``     2    11   1 to 14      12 to 14     86.2       ``s6_stack_sum[44]``
``s5_pair0_one_minus_copy``     3    11   10 to 13     11 to 13     134.1      ``s6_one_minus_round_carry``
``s7_stack_one_minus_copy``     0    11   2 to 12      10 to 12     135.3      ``s8_mix_sum[13]``
``s7_stack_one_minus_copy``     1    11   2 to 12      10 to 12     81.6       ``s8_mix_sum[29]``
``s7_stack_one_minus_copy``     2    11   2 to 12      10 to 12     90.3       ``s8_mix_sum[44]``
=============================== ==== ==== ============ ============ ========== ===========================================

Copy 3 of the slot selects carries more loads than the others, because the
selects of slots 0 and 2 steer both the alpha and the 1 - a crossbar bits.
Where a copy's net loads fall to 1 or 2, repair has put a buffer in front of
part of its loads.

Before and after
----------------

=============================== ======== ======== ============ ============ ========== ==========
register                        flops    flops    logic loads  logic loads  slack (ps) slack (ps)
                                before   after    a bit before a bit after  before     after
=============================== ======== ======== ============ ============ ========== ==========
``s2_select``                   16       64       44 to 55     11 to 22     532.5      506.7
``s3_one_minus``                22       88       40 to 49     10 to 13     83.7       68.5
``s5_pair0_one_minus``          11       44       47 to 53     11 to 14     79.8       86.2
``s7_stack_one_minus``          11       33       30 to 36     10 to 12     80.1       81.6
=============================== ======== ======== ============ ============ ========== ==========

=================================== ============ ============
whole tile (flow's final report)    before       after
=================================== ============ ============
cells (taps and fill aside)         9,473        9,544
cell area                           1,468.3 um2  1,522.0 um2
worst setup slack at SS             +78.3 ps     +65.7 ps
=================================== ============ ============

The copies cut the logic loads of every bit to the 10 to 22 that the RTL
intends, where the merged registers reach 30 to 55. On this layout that buys no
slack: the level 2 and level 3 terms gain 1.5 to 6.4 ps, while the slot selects
lose 25.8 ps (with over 500 ps to spare) and the level 1 terms 15.2 ps. The
merged variant's repair buffers the large nets well enough, and its tile closes
12.6 ps better overall with 169 fewer flops. Each variant was placed once, so
differences of this size can come from placement alone. We keep the copies as
the specification gives them. They are not needed to meet timing at this size.

Equivalence
-----------

Every copy is a register of the RTL, so a proof of the final netlist against
the RTL covers each one.

============================== ============================================ ===========================
check                          compared                                     verdict
============================== ============================================ ===========================
``make me_tile-equiv-final``   final routed netlist against the RTL, with   EQUIVALENT (exit 0),
                               scan_en = 0 and the scan outputs left out    48 compare points
sign-off ``equiv``             final netlist against the synthesized one,   PASS, 5 of 5 items
                               register by register
sign-off ``rtl``               final netlist against the RTL                PASS, 5 of 5 items
============================== ============================================ ===========================

A proof of the final netlist against the merged variant of the RTL gives no
answer (exit 2). The tile has no reset, so the copies of a register may power
up unequal and agree only from the first clock. The top hides the tile's
outputs until it has refilled, so this has no effect at the ports.
