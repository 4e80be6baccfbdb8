R14 top register polarity, clock gating and hold
================================================

Release 1.1 takes cells and power out of the top. After the trial (R13) the
RTL names every register that stores its complement (suffix ``_n``), so that
each register reads the inverted output of the one before it and the SRAM
pins, tile pins and output ports take a register's inverted output directly.
Banks that load in fewer than every cycle went behind clock gates. The tile
is the released one: its netlist, final DEF and GDS (write times aside) hash
as in release 1.0 (``make own-tile-release``), in every build of this record.

Synthesis
---------

Each step was synthesized at SS with the flow's script. Cells are
synthesis's own count (the sign-off ``synth_cells`` is 20 fewer, the twenty
macros); inverters come from ``make cassiopeia_me-inverters``.

================================================================ ======= ==========
RTL and setting                                                  cells   inverters
================================================================ ======= ==========
release 1.0 (R12)                                                51,178  19,956
free polarity in synthesis (R13 trial, not kept)                 n/a     8,345
pipelines, feeders, pass-through and outputs with ``_n``         37,724  6,046
``delay_key``'s choice written as AND-OR                         36,882  4,982
older sample from the ports, synthesis effort high               36,114  4,743
operands in the form that their registers give                   36,094  4,739
SRAM address stored complemented, effort max                     35,986  4,673
``n0_key`` gated, effort max, one build                          36,380  4,719
the same with four tries (kept)                                  35,889  4,621
================================================================ ======= ==========

The mapping of a multiplexer with unlike inputs took an inverter on each
input and one behind it (2,176 at ``delay_key``); written as AND-OR it takes
one a bit. Taking the older sample of each SRAM word from the ports, rather
than from ``n0_key``, removed the 1,088 inverters between ``n0_key`` and the
SRAM. Builds of one text at effort max differ by about 1 % (35,986 and
36,380 for texts that differ by two clock gates), so the top is built four
times from other seeds and synthesis keeps the best by its own estimate.

Inverters that remain, by cause (``make cassiopeia_me-inverters``, the kept
synthesis):

- ``delay_key`` chooses between ``split_key`` and ``parity_key``, which are
  one register apart, so one of the two reaches it in the wrong form: 1,088
  (register to mux).
- The chroma filters add each sample to the one before it and clamp a value
  to a window that they then also choose: one operand of each add and of each
  clamp is in the wrong form, about 30 a key filter.
- The adders: the kit's full adder has inverted outputs only, and synthesis
  puts inverters between stages of its carry chains (about 1,500 driven by a
  logic cell).
- The rest: the APB registers, synchronizers and small control words.

The bound of 3,000 is missed after three attempts: polarity left to
synthesis (R13), the ``_n`` registers with the AND-OR choice, and the older
sample from the ports with operands in register form. Its best figure is the
kept synthesis's.

Clock gating
------------

``make cassiopeia_me-activity`` on the bench's workload run (3,004 pixel
clocks, rows at D = 12, 40, 3 and 77):

========================================= ===== ================ ================
bank (four rows)                          bits  1.0 clock/loads  1.1 clock/loads
========================================= ===== ================ ================
``n0_key``                                1,088 100 % / 54 %     50 % / 27 %
``n0_previous`` (1.0), ``n0_older`` (1.1) 1,088 100 % / 54 %     50 % / 27 %
``parity_key``                            1,088 100 % / 53 %     50 % / 28 %
``captured_word``                         2,176 50 % / 27 %      50 % / 27 %
``u_apb_regs.delay`` (one bank in 1.0)    36    100 % / 0 %      0 % / 0 % (a row)
``holding_delay``                         36    100 % / 0 %      0 % / 0 %
``cfg_delay``                             36    100 % / 0 %      0 % / 0 %
========================================= ===== ================ ================

A load is a cycle in which a bank's value changes, a lower bound on the
cycles in which it is enabled. The script marks many other banks, whose
data simply repeats in the workload (alpha and priorities change in a few
% of cycles); they load in every cycle by design and are not gated. The
parity register runs only in the two rows with odd D.

Hold
----

Register hops without an inverter between them have about 30 ps of
clock-to-output at FF against the hold time, the 8 ps uncertainty, the
flow's margin and the skew between leaves. At the flow's margin of 15 ps
nearly every hop between two clock leaves took a hold cell. Hold cells by
class on the routed top (``make cassiopeia_me-hold-classes``):

====================================== ====== ===== ===== ====== ===== ======
layout                                 ports  scan  SRAM  other  tile  total
====================================== ====== ===== ===== ====== ===== ======
release 1.0 (R12)                      3,543  1,041 38    1,053  93    5,768
first RTL, margins 10 / 15 ps          6,037  1,304 558   5,238  54    13,191
same RTL, margins 4 / 6 ps             4,480  645   812   2,917  25    8,884
older sample from ports, margins 4 / 6
and 15 on ports, SRAM lead 50 ps       5,868  755   64    3,467  2     10,156
same netlist, leaves of up to 40 sinks 4,656  441   119   1,771  42    7,029
kept: n0_key gated, four tries, 40     5,782  587   0     3,080  51    9,500
====================================== ====== ===== ===== ====== ===== ======

- Margins: the flow repairs hold 6 ps past its limit on the register hops
  and 15 ps on the input ports, where sign-off's extraction read a long
  scan input path 6 ps worse than the flow's own (R10). The ports keep
  their margin through a hold hook of the global route stage that lowers
  their minimum input delay for the repair alone.
- SRAM lead: the write registers now drive the SRAM pins directly, so the
  SRAM clock pins are hung 50 ps ahead of their write registers (40 before,
  28.2 to 44.4 ps measured at FF): the SRAM class fell from 812 to 64.
- Clock leaves of up to 40 sinks (24 before) put more hops on one leaf:
  other 3,467 to 1,771, scan hops 755 to 441.
- The input ports stay above release 1.0. Their budget counts from the
  register nearest the mean clock arrival, which the sign-off SDC picks:
  at FF that register's early arrival was 208.2 ps against the north
  registers' 248 to 261 ps here, and 224.7 ps against 245 to 251 ps in
  R12. The mean arrival over all registers moved by a few ps only (216.6
  against 210.8 ps), so the class grows with the choice of reference
  register, about 16 ps a port path, not with the design.

The counts move by a thousand or more between netlists of nearly the same
text (7,029 and 9,500 for the last two rows, whose RTL differs by one clock
gate a row), because every hop without logic sits close to its limit and the
clock tree and placement change with the netlist. In the kept layout the
input ports take 5,782 (4,071 on ``vin_key_*``, where each port now feeds
``n0_key`` and ``n0_older``), the other paths 3,080 and the scan hops 587.
The target of no more hold cells than release 1.0 is missed after the three
attempts above; the row ``release-1.1:hold_cells`` in signoff/pending gives
the best figure and its causes.

A fourth attempt took the SRAM lead from the earliest write register rather
than from their mean, after sign-off found the SRAM inputs of the earliest
writers 1.8 ps short of hold at FF in the layout with leaves of 24. Its
layout kept only 2.6 ps of setup in the flow on a decimator adder, so it was
not kept; the kept layout, with the mean-based lead, passed sign-off hold
(+1.6 ps at FF, on a port path; the SRAM inputs above it).

Kept layout
-----------

The kept layout is the one that the closing run (R15) rebuilds from a clean
checkout. Sign-off on it, with ``--record`` for the figures that moved
(``--only size,placement,routing,power,slack``, and power again once the
tile's whole run on the same build had passed)::

    PASS  size         2 of 2 items passed, 79 s
    PASS  placement    4 of 4 items passed, 231 s
    PASS  slack        36 of 36 items passed, 2185 s
    PASS  routing      6 of 6 items passed, 2777 s
    figures: synth_cells=35869 ... cell_area_um2=11001 wire_length_um=1.0717e+06 ... setup_slack_ns=0.034962 hold_slack_ns=0.001567

The sign-off logic and function checks on the same layout (``--only
crossings,structure,equiv,rtl,mutants,coverage,gatesim,design,bench,clocks,electrical``)
all passed; the RTL check pairs every register of the ``_n`` RTL, and our
own proof (``make cassiopeia_me-equiv-final``) found the final netlist equal
to the RTL. The flow left global routing with one gcell edge over its
adjusted capacity, and detailed routing with no marker. The layout holds
59,525 standard cells (11,000.6 um2) of its own, 7,750 fewer than release
1.0.
