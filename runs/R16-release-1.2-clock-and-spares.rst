R16 top clock plan and spare cells
==================================

Release 1.2 plans the top's clock tree for hold and setup and places spare
cells at both levels. The baseline is release 1.1's closing layout (R15):
9,500 hold cells at the top, setup +35.0 ps at SS and hold +1.6 ps at FF by
sign-off. Each trial below was judged at global routing by the hold cells of
``make cassiopeia_me-hold-classes`` (the flow's hold classes script run on
the global route database) and by the flow's setup and hold, and the
promising ones at sign-off (``signoff run --only slack,clocks,electrical``).

Spare cells
-----------

The spare groups (specification, Spare cells) went through four forms before
``make own-spare-cells`` passed on the final top:

- A regular grid of 40 um over the top left most nodes inside macros, and
  filling the gaps cell by cell took 94 groups (3.5 % of the placed cells).
  The top's core is 8 % utilized, mostly open rows without cells.
- Groups taken greedily from a 6 um grid of candidate places, each where it
  brings the most open row points within reach, took 65 groups, but the
  check of the final layout found 1,273 cells beyond 30 um: the channels
  between the tiles lie under soft blockages, which global placement keeps
  clear and repair later fills with buffers, and a group in one row (7.5 um)
  does not fit the 7.4 um of free row in a tile channel.
- Groups in two rows of about 3.5 um, with the soft-blocked channels counted
  as open and the reach measured to the placed cells rather than to every
  open row: 72 groups, but port buffers, inserted after stitching, and repair
  buffers along the south edge and in the open area east of the tiles were
  still out of reach (1,215, then 10, then 4 cells on three layouts).
- The kept form: every free row point, every 2 um, and every pin within
  28.5 um of a group, so that any legal place lies within 30 um. That took 80
  groups, so the top's group lost its second inverter and its second delay
  cell (14 cells), to stay under 2 % of the top's standard cells, which fell
  with the hold cells.

The tile keeps a grid of ten groups, 150 cells, 1.45 % of its 10,370 standard
cells, and its whole sign-off passed with them (SIGNOFF PASS, setup +68.4 ps,
hold +16.4 ps). Equivalence of the tile's stitched netlist with the RTL holds
with the spare flops on its chains.

Synthesis
---------

The tile's new views changed the top's synthesis by a draw: the balanced
build of the same RTL came to 36,023 cells, over the top's limit of 36,000
(35,869 in R15). Eight tries instead of four kept the same build. Builds
aimed at area (``-goal area``, four tries) rate within 0.0 % of each other by
synthesis's estimate, meet the clock with 4 ps to spare against 1 ps, and
hold 35,895 cells, so the top is now synthesized for area.

Clock plan trials
-----------------

Hold cells at global routing, by class (``make cassiopeia_me-hold-classes``
on the global route database; the delay cells that the flow puts behind key
ports count among the input ports):

============================================ ===== ===== ===== ===== ===== ===== ======
trial                                        ports scan  SRAM  other tile  out   total
============================================ ===== ===== ===== ===== ===== ===== ======
R15, final layout                            5,782 587   0     3,080 51    0     9,500
A1 key banks and pass leaves 20 ps ahead,    3,927 490   1,147 2,177 21    7     7,769
SRAM lead from the earliest writer 45 ps
A2 A1 with the read banks taken along,       4,458 550   627   2,910 22    23    8,590
15 ps ahead, SRAM lead 38 ps
A3 no key taps, two delay cells ahead of     3,867 543   0     2,118 61    0     6,589
each key port's fanout, SRAM lead 50 ps
A4 delay-cell port buffers on the north      2,255 539   116   2,874 150   0     5,934
inputs and one delay cell a key port
A5 A4 with the parity banks 10 ps ahead      2,007 509   6     2,740 120   53    5,435
A7 A5 with a skew bound of 45 ps             2,461 533   1,019 2,860 125   0     6,998
============================================ ===== ===== ===== ===== ===== ===== ======

- A1: the key banks are the SRAM write registers, so their SRAMs followed
  them 20 to 40 ps earlier. The read registers behind the SRAMs then took 569
  hold cells, and the far SRAMs of rows 2 and 3 could not be hung early
  enough (lead 21 ps, 578 cells at their inputs). Four of the eight key gates
  did not reach their target within the tap's reach.
- A2: taking the read banks along moved their hold to the next hop, the
  multiplexer into ``split_key`` (gate into register: 966 to 1,793).
- A3: the key banks stay with their SRAMs, and each key port bit gets its
  delay once, ahead of its two sinks, as the plan asked. The repair then tops
  up 659 cells at the sinks, against 4,071 cells in all at the key ports in
  R15.
- A4: the north inputs' port buffers become delay cells (HB4xp67), so one
  delay cell a key bit is left ahead of the fanout. The pass-through's north
  leaves are tapped 15 ps ahead of the mean at FF, with a floor at 36 ps at
  SS: unbounded, 20 ps at FF came to 47 ps at SS, over the clock check's
  42.1 ps for port registers.
- A5: the hop from ``split_key`` to ``parity_key_n`` has no logic and took
  878 cells; with the parity banks 10 ps ahead it takes 92, while the next
  hop, through the AND-OR into ``delay_key``, grows from 878 to 1,457. On A5's
  final layout sign-off read setup +90.3 ps at SS and hold +3.2 ps at FF, on
  an SRAM input of row 3 (``n0_older[10]`` into bank 0), where the flow had
  repaired it 6 ps past its limit.
- A6, a useful-skew allowance of 15 ps, changed nothing: the tree builder
  already spends skew on purpose up to the 25 ps bound (CTS-0911).
- A7, a skew bound of 45 ps, gave a tree 60 to 110 ps shallower (latency
  238 to 376 ps against 300 to 428 ps at SS), but its early nets moved west,
  and the bank-0 SRAMs of rows 2 and 3 could no longer be hung early enough
  (1,019 cells at SRAM inputs).
- The far SRAMs: with each change of placement the tree's early nets move,
  and the two SRAMs farthest from the west clock pin (rows 2 and 3, bank 0)
  came out 12 to 24 ps late in several layouts. A repeater halfway along each
  SRAM branch, and a choice that takes an early arrival over a late one,
  brought their lead from the mean to 36.2 ps at worst. A trunk of six
  BUFx12f towards them from the root was tried and did not help, because
  the distance from the clock pin itself is the delay, so it was taken out.
- The hold margin: 9 ps on the hops and 18 ps on the ports put five delay
  cells on a key input and missed setup there by 6.8 ps at SS in the flow.
- The key banks: the tree builder leaves them anywhere from 15 ps after the
  mean to 30 ps before it, from one placement to the next (every change of
  the spare groups moved it). With A5's settings on the kept spare groups the
  key banks came out early and a key input missed setup by 13.8 ps at SS in
  the flow: its port buffer, its delay cell and the repair's cells all sat
  on a path that the early bank had shortened. Without the delay cell behind
  the key ports, the repair left a decimator hop 5.2 ps short of hold, on the
  path whose setup binds.

The plan as first kept: delay-cell port buffers on the north inputs and one
delay cell ahead of each key port's fanout, the key banks brought to the mean
arrival and no further (lead 0), the parity banks 10 ps ahead, the
pass-through's north leaves 15 ps ahead at FF (within 36 ps at SS), SRAM
branches with a repeater halfway, and hold margins of 8 ps on hops and 11 ps
on ports. On that layout the flow read setup +87.1 ps and hold +5.6 ps, and
the hold cells by class are:

============================================ ===== ===== ===== ===== ===== ===== ======
layout                                       ports scan  SRAM  other tile  out   total
============================================ ===== ===== ===== ===== ===== ===== ======
first kept (record run below)                2,200 546   509   2,721 1     0     5,977
============================================ ===== ===== ===== ===== ===== ===== ======

Of the ports, 1,088 are the delay cells ahead of the key ports' fanout and
684 the repair's at the key registers; ``pass_in`` takes 123 (1,206 in R15)
and ``vin_bg_*`` 304 (493). Of the rest, 1,601 lie between a gate and a
register, mostly the AND-OR into ``delay_key``, 1,025 between two registers
and 509 at the inputs of the SRAMs whose branch could not reach its lead.

Our flat timing on that layout, with the record run's extraction: setup
+68.3 ps at SS, on a path inside a tile (``u_crossbar.s3_slot_level`` to
``s4_pair1_sum``, the tile's own worst), and hold +4.9 ps at FF, on the scan
hop from ``split_key[34]`` to ``captured_word_n[103]``.

Record runs
-----------

The tile's 1.2 layout was recorded first, by its whole sign-off with
``--record`` (SIGNOFF PASS, 27 checks; setup +68.4 ps, hold +16.4 ps, cell
area 1,554.1 um2, 4.43 mW), and its whole sign-off then ran again on the same
build, so that the top's power counts it. The top's record run (``--record
--only size,placement,routing,power,slack,clocks,electrical``, 97 minutes)
on the first kept layout::

    PASS  size         2 of 2 items passed, 53 s
    PASS  placement    4 of 4 items passed, 136 s
    PASS  power        4 of 4 items passed, 874 s
    PASS  electrical   13 of 13 items passed, 1781 s
    PASS  slack        36 of 36 items passed, 1782 s
    FAIL  clocks       15 of 16 items passed, 5306 s
            fail port_skew/func/SS/pix_clk: 0.043779 ns (at most 0.0421), u_pass.north_stage[89]$_DFF_P_/CLK at 0.3038, mean 0.3476; 20 of 3776 port registers over
    figures: synth_cells=35942 ... cell_area_um2=11037 wire_length_um=1.0794e+06 power_mw=153.75 period_ns=0.842 setup_slack_ns=0.086207 hold_slack_ns=0.004877

Its figures went to runs/signoff.csv: sign-off setup +86.2 ps at SS and hold
+4.9 ps at FF. The clock check failed on 20 registers of the pass-through's
north stage, 43.8 ps ahead of the mean at SS against 42.1 ps: the flow held
their late arrivals 36 ps ahead of the mean it measured before the taps, but
the feed buffers load the tree and move the mean about 10 ps later, and the
check judges the midway between early and late arrivals. The north leaves
now lead by 12 ps at FF with their late arrivals within 18 ps of the mean at
SS, and a tap whose every trial passes that floor stays where the tree
builder put it. That is the released layout: the flow reads setup +83.3 ps
and hold +2.4 ps on it, with 6,403 hold cells, and its leads at SS are 19.6
ps at most. Its figures lie within the record's tolerances (2 % and, for a
slack, 2 % of the period), which the closing run's record check judges (R17).

The hold cell target of 4,000 is missed after these attempts. Most of what
is left is the delay path's register hops in each row (``captured_word_n``,
``split_key``, ``parity_key_n`` and ``delay_key``, on three differently
gated branches), the key inputs and the scan hops.
