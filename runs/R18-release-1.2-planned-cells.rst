R18 planned cells held, and the flow's timing against sign-off's
================================================================

R17's closing run failed the top's hold at FF by 0.8 ps on a key input whose
delay cell a repair had sized down. This run finds which repair did it, holds
every cell of the clock plan against the repairs, measures the flow's timing
against sign-off's on R17's layout, and makes a new layout of the top with
the fixes. The tile's layout is unchanged: its final DEF is byte for byte
that of R17.

The repair that changed the delay cells
---------------------------------------

We ran R17's clock stage again from its detailed placement database and
counted the masters of the planned cells after each repair:

============================== ================ ================
after                          key delay cells  port buffers
                               (1,088 HB4xp67)  (1,888 HB4xp67)
============================== ================ ================
detailed placement             1,088 HB4xp67    1,888 HB4xp67
electrical repair              670 (418 BUFx2   1,841 (38 BUFx2
                               SLVT)            SLVT, 9 BUFx3)
setup repair                   620              1,776
hold repair                    620              1,776
============================== ================ ================

The electrical repair made the change, for slew. A key input's delay cell
drives the wire to its two registers in the row, and 1,726 of the held cells
had over 100 ps of slew on their output at placement, up to 501 ps against
the limit of 320 ps. The repair sized the weakest drivers up to a fast
buffer, and the setup repair later took more, or removed them. In R17's final
database 468 of the 1,088 key delay cells had changed (422 resized, 46
removed) and 88 of the port buffers (82 resized, 6 removed). The taps' feed
buffers and the SRAM branches' buffers were unchanged: the repairs leave
clock nets alone.

Fix
---

- The port buffers and the delay cells are held (dont-touch) as soon as the
  detailed placement stage has placed them, and the electrical repair runs
  again there. It cannot resize a held cell, so it buffers the long net
  behind it (466 buffers in this layout), and the delay cell drives a short
  net into a buffer that drives the wire.
- The stage then checks the held cells' nets against the slew and
  capacitance limits and stops with the names of any that still break one.
  Run on R17's placement without the repair, it stopped:

  ::

      ERROR: drive_check: 96 held cells break a slew or capacitance limit: hold_port_50616602 ...
      hold_port_50616602/Y                  320.00  501.44 -181.44 (VIOLATED)

- The taps' feed buffers and the SRAM branches' buffers are held too, and
  every planned cell is written with its master and place. The final stage
  checks them. Run on R17's build (``make planned-check-build``), it fails:

  ::

      3050 planned cells in 3 lists, 3538 faults, largest move 129.7 um (limit 20.0)
      ERROR: planned_check: 3538 planned cells changed: ...
      hold_port_... (key_delay) is BUFx2_ASAP7_75t_SL, planned HB4xp67_ASAP7_75t_L

  The 3,538 faults are 504 changed masters, 52 removed cells, 2,962 cells no
  longer held (R17 held none) and 20 moves over the 20 um that the check
  first allowed. The new layout's port buffers moved up to 29.3 um through
  three legalizations, so the limit is now the sum of their displacement
  limits, 50 um.

Taps
----

The first layout with the held cells stopped in the clock stage at the new
tap window check:

::

    clkbuf_leaf_31_pix_clk      21   12.0   -14.1   -8..22   -28.3  OUTSIDE
    ERROR: 8_clock: 3 port banks outside their tap windows: clkbuf_leaf_31_pix_clk ...

The tap had kept, for three pass leaves, the best net of its trials although
it put them 13 to 19 ps later than the tree builder's own net. A tap now
keeps a trial net only if it brings the bank nearer its target than it was.
On the next layout all 44 banks lie inside their windows: leads of -4.2 to
13.0 ps at FF and -7.0 to 19.5 ps at SS from the mean, 22 feed buffers.

The flow's timing against sign-off's
------------------------------------

``make flow-compare`` on R17's layout (runs/flow-vs-signoff-R17.txt) found
that the flow's final timing read every endpoint, and that the flow less
sign-off at FF in hold was +6.0 ps on average on the 98 SRAM inputs among
the worst (+5.5 to +6.5), +0.3 on scan hops (-2.1 to +6.2), +0.5 on register
hops (-1.2 to +3.5) and +0.9 on input ports (-4.8 to +4.9). Lined up arc by
arc, the SRAM difference lies in the clock branch's long wire: sign-off sets
the kit's via resistances before it extracts, and the flow's extraction did
not, since the technology LEF gives the cuts none. With sign-off's SPEF in
the flow's session the SRAM inputs agree within 0.07 ps. The final stage now
sets the same via resistances, which the kit's RC script gives, before it
extracts. The input ports keep an offset of -4.3 ps in hold (the flow more
pessimistic) and +8.9 ps in setup, from the mean clock arrival that the port
budgets count from.

Setup at SS among the worst 200: register hops -6.3 ps (the flow more
pessimistic, -17.3 to -2.2), input ports +4.3 ps (-4.2 to +18.6).

Margins
-------

The first layout with the held cells met the tap windows but came out of
the flow at +38.1 ps of setup: the hold repair had put two HB2xp67 cells at a
decimator register, whose short path needed them, and took 80 ps off its long
path. The hold repairs of the clock and global route stages now leave every
path at least 65 ps of setup at SS, and global route repairs setup to 65 ps:
the release asks 60 ps at sign-off, and the flow reads register hops no
better than sign-off. The hold margins stay at 8 ps at global route and 11
ps on the input ports: with the via resistances in, the hop classes agree
within about 1 ps, and the input ports read 4.3 ps worse in the flow than at
sign-off.

The new layout
--------------

=============================== ============= ==============
figure                          R17           R18
=============================== ============= ==============
flow setup at SS                +83.3 ps      +74.1 ps
flow hold at FF                 +2.4 ps       +6.9 ps
hold cells                      6,403         4,862
planned cells changed           504 (of 3,050) 0 (of 3,034)
standard cells                  57,864        56,608
spare cells                     1,120 (1.94 %) 1,120 (1.98 %)
farthest cell from a group      28.5 um       28.5 um
=============================== ============= ==============

Hold cells by class (``make cassiopeia_me-hold-classes``): input ports 1,896
(key 1,094 with the 1,088 delay cells, pass 571, background 230, scan 1),
register hops 2,219, scan hops 493, SRAM inputs 201, output ports 40, tile 13.
The flow's worst hold endpoints at FF are register hops (+6.9 ps,
``delay_key`` into ``luma_stage0_n``) and a scan hop from a spare flop
(+7.2 ps).

Record run and the closing gate
-------------------------------

The top's record run (``signoff run signoff/cassiopeia_me.toml --only
size,placement,routing,power,slack --record``, 44 minutes) on this layout
passed its five checks:

::

    PASS  slack        36 of 36 items passed, 2053 s
    figures: ... cell_area_um2=10971 wire_length_um=1.0797e+06 ... setup_slack_ns=0.07803 hold_slack_ns=0.006592

Its power of 118.0 mW left the tiles out: sign-off counts a tile by its own
whole run on the same GDS, and the tile's GDS had been streamed again (the
same DEF, a new write time) since its last whole run in the working build.
The tile's whole sign-off was run again on the working build (SIGNOFF PASS,
28 checks, 4.43 mW), and then the top's power check alone with ``--record``:

::

    PASS  power        4 of 4 items passed, 506 s
            note: each me_tile counts with the 4.43 mW of its own run
    figures: power_mw=153.48

runs/signoff.csv holds the power of the second run and the other figures of
the first (their rows were merged by a script, since the second run wrote
only its power). The top's own cells draw 51.5 mW of the 153.5 mW (registers
28.5, clock network 13.3, other logic 9.7), the SRAMs 66.5 and the tiles 35.4.

``make flow-compare`` on this layout against the record run's timing lists
(runs/flow-vs-signoff-R18.txt, every endpoint under +30 ps of hold, so that
the SRAM inputs are among them):

================ ===== ========== ============= ========== ==========
class            count flow less  range (ps)    flow worst gate
                       sign-off,                (ps)       (ps)
                       mean (ps)
================ ===== ========== ============= ========== ==========
hold, register   9,796 +0.3       -9.2 to +3.8  +6.9       +5.3
hops
hold, scan hops  18,184 +0.5      -2.5 to +5.7  +7.2       +5.5
hold, input      384   +6.0       +0.3 to +10.8 +10.8      +11.0
ports
hold, SRAM       59    +5.1       +1.0 to +5.6  +29.7      +10.1
inputs
setup, register  40    -4.5       -9.0 to -1.8  +74.1      +60.0
hops
setup, input     153   -4.8       -14.1 to +6.3 +93.7      +60.0
ports
setup, output    7     +7.1       +3.7 to +11.7 +100.0     +67.1
ports
================ ===== ========== ============= ========== ==========

The gate of each class is the release's figure (hold +5 ps at FF, setup +60
ps at SS) plus the class's mean difference where the flow reads better than
sign-off. The flow clears every gate but one: its worst input port in hold
(``scan_in[32]`` into an APB register's scan input, +10.8 ps) lies 0.2 ps
under the input ports' gate, though sign-off reads that endpoint at +10.5
ps, since its own difference is +0.3 ps. Taken by each class's largest
difference instead of its mean, the hop gates would be +8.8 and +10.7 ps, and
the flow's +6.9 and +7.2 ps would miss them. The via resistances brought the
SRAM inputs from +6.0 to +5.1 ps, not to zero: the rest lies elsewhere in the
two extractions and is not yet found. The input ports, which read 4.3 ps
worse in the flow on R17's layout, now read 6.0 ps better on average. We
started the closing run on these figures, because the record run had already
timed this very layout at +6.6 ps of hold and +78.0 ps of setup by sign-off.

Hold at FF and the scan hop of R16
----------------------------------

R16's worst hold at FF (+4.9 ps) was the scan hop from ``split_key[34]`` to
``captured_word_n[103]``, between the row clock's branch and the capture
gate's. On this layout sign-off reads the capture bank's scan hops at +9.4
ps at worst and the hop from ``split_key`` at +12.7 ps, and its worst hold
at FF is a register hop, ``delay_key[233]`` to ``luma_stage0_n[29]`` in row
0, at +6.6 ps. The gate's branch was not moved against the row's: the hold
repair with its 8 ps margin keeps these hops above their limit, with the
flow's timing now within about 1 ps of sign-off's on the hops. The cause in
the tree stays as R16 describes it.
