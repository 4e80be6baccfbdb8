Cassiopeia-ME integration notes
===============================

Cassiopeia-ME is delivered as one hard block, ``cassiopeia_me``, in ASAP7 for a
1.188 GHz pixel clock (842 ps). It holds eight instances of the compositing
tile ``me_tile``, twelve ``fakeram7_256x256`` SRAMs and its own logic. These
notes give what the chip team needs to place, power, clock, reset and test it.
Ports and registers are specified in the interface notes (Cassiopeia-ME
interface), and the design itself in the specification (Cassiopeia-ME
specification).

Release 1.4 is the block that is handed over. It is release 1.2's tile and
top, changed in metal for release 1.3 (section Release 1.3 metal change) and
again for release 1.4 (section Release 1.4 metal change). Its closing run
(R27) gave SIGNOFF PASS with the release bars for the tile and for the
changed top, and its hand-off views are written from that run (section
Hand-off views).
Sections that cite R15 describe release 1.1 and were not measured again on
release 1.2, and say so where a figure matters.

Every figure names the run that made it. Pin positions, scan chains, spare
groups and hold cells are release 1.2's, read from its final databases and
flow reports (R18, R19), since neither metal change moves a cell, a pin or a
clock leaf beyond what its own section gives. Power is from the sign-off
power check of R19, which release 1.3's record (R20) and release 1.4's
closing run (R27, 153.48 mW) match.

Release 1.2 places the tile again, with its spare cells, and the tile's
figures are those of its 1.2 runs (R16 to R19), its stage table and clone
record those of R24. The hand-off takes the netlist and SPEF of each level
from the closing run's whole sign-off. The runs are described in the run
records.

Release 1.3 metal change
------------------------

Release 1.3 is release 1.2's top changed in metal alone: ``ID[15:8]`` reads 1
and ``STATUS[2]`` is a sticky refused flag (interface notes, APB registers).
The tile, the placement, the pins and every layer from V5 up are release
1.2's. The change list is eco/change_list.tsv, and its stage run (R20) gives
the figures below. The closing run (R22, commit 791204d) rebuilt the same
layout: its final DEF and its GDS with write times set to zero hash as R20's
(runs/cassiopeia_me_eco-release-1.3.hashes).

Used spares, with their places (lower left, um) from the layouts:

=================== =============== ==================================================
spare               place           use
=================== =============== ==================================================
``spare_25_buf``    22.302, 16.740  ``ID[8]``: the read of ``ID`` onto ``apb_prdata[8]``
``spare_25_nand2``  22.572, 16.740  ``STATUS`` address and ``pwdata[2]``
``spare_25_or2``    23.544, 16.740  no clear of the flag (complement)
``spare_25_and2``   23.220, 16.740  PSLVERR with the ``STATUS`` write accepted
``spare_25_inv0``   22.086, 16.740  clear of the flag
``spare_25_nor2``   22.896, 16.740  flag kept (complement)
``spare_25_aoi21``  24.516, 16.740  flag's next value
``spare_25_oai21``  24.948, 16.740  flag's next complement, 1 in the APB reset
``spare_25_mux``    25.380, 16.740  ``STATUS[2]`` on the read of bit 2
``spare_59_flop1``  59.724, 11.880  the flag's register, on ``apb_clk``
=================== =============== ==================================================

Besides the spares, the change moves the inputs of two port buffers
(``apb_pslverr``, ``apb_prdata[2]``) to the new nets, leaves the tie cell of
``apb_prdata[8]`` unconnected, and rejoins two scan inputs. The other spares of
groups 25 and 59, and all other groups, stay tied.

Changed nets: 25 (R20, reports/changed_nets.rpt of the change's build): 9 new
nets, 13 with changed pins routed again on M2 to M5, the pixel clock leaf
``clknet_leaf_78_pix_clk`` cut at the moved flop's pin (3 wire elements on M1
to M3 removed), the APB clock leaf ``clknet_leaf_3_apb_clk`` with a stub of 8
elements on M1 to M3, and the flop's old scan net removed. No other net moved.

Scan chains: pixel chain 9 has 651 top flops (1,032 with its tile's) and no
longer inverts; the APB chain has 121 flops and now inverts. Every other
chain is as in release 1.2.

Clock arrivals at the sinks of the two edited nets, late and early, from each
layout's own extraction (R20):

========================================= ======= =============== ===============
sink                                      corner  release 1.2 ps  release 1.3 ps
========================================= ======= =============== ===============
three sinks of ``clknet_leaf_78_pix_clk`` SS      406.2 / 354.1   405.8 / 353.9
                                          FF      245.7 / 215.6   245.4 / 215.4
two sinks of ``clknet_leaf_3_apb_clk``    SS      100.5 / 85.8    103.9 / 88.8
                                          FF      59.5 / 51.3     61.2 / 52.8
``spare_59_flop1`` (moved)                SS      406.2 / 354.0   104.5 / 89.2
                                          FF      245.7 / 215.6   61.8 / 53.3
========================================= ======= =============== ===============

The flag's flop lands within 8 ps of the ungated APB registers' leaf (96.7 ps
late at SS, 58.0 at FF in release 1.2). The scan hops that the change made or
rejoined hold at FF in shift mode with 22.9 ps (the rejoined pixel hop), 29.4
ps and 40.3 ps (into and out of the flag's flop on the APB chain), so no delay
cell was needed.

The APB clock leaf's stub to ``spare_59_flop1`` (``make eco-clock-stub``, on
the closing run's layout, R22): 8 route elements, 13.320 um long, 8.352 um on
M2 and 4.968 um on M3, with one VIA12 and three VIA23. Its least spacing to a
neighbouring wire is 18 nm on both layers, the default spacing, against the
clock rule's 36 nm; it runs closer than 36 nm to a neighbour over 0.100 um on
M2 and 2.640 um on M3, and no wire of a net under the clock rule lies within
200 nm of it. The clock rule (``CTS_NDR_0``, default width and double
spacing) is carried by the 12 trunk nets of the two clocks only: no leaf net
has it, ``clknet_leaf_3_apb_clk`` included in release 1.2, so the stub is
routed as every leaf is, and no trunk's spacing is narrowed. For the APB
clock this means that the flag's flop is the one sink whose branch runs
2.74 um beside a neighbour at the least spacing. The coupling is in the
extraction that sign-off times (R21, R22); a neighbour switching against
the clock edge there could move the flop's clock by more than that
extraction shows, which sign-off, with no crosstalk analysis, does not
judge. The weakness is listed with the design review's lesser points of
release 1.3.

Release 1.4 metal change
------------------------

Release 1.4 is release 1.3's top changed again in metal alone: the request
of the configuration handshake reaches the pixel side's synchronizer gated by
``apb_rst_n`` (section Resets), and ``ID[15:8]`` reads 2. The tile, the
placement, the pins, the clock tree and every layer from V6 up are release
1.3's. The change list is eco2/change_list.tsv, and its stage on the closing
build gives the figures below.

=================== =============== ==================================================
cell                place           use
=================== =============== ==================================================
``spare_59_and2``   59.238, 11.610  the request ANDed with ``apb_rst_n``, into the
                                    first stage of the request synchronizer
``spare_25_buf``    22.302, 16.740  ``ID[9]``: the read of ``ID`` onto
                                    ``apb_prdata[9]`` (``apb_prdata[8]`` in 1.3)
``_055506_``        2.430, 12.960   tie cell of ``apb_prdata[8]``, joined again
``_055507_``        2.268, 13.230   tie cell of ``apb_prdata[9]``, left unconnected
=================== =============== ==================================================

Changed nets: 6 (reports/changed_nets.rpt of the change's build). The new
net from the AND2 to the synchronizer is on M1 to M4. The request net
``_040380_``, which loses the synchronizer's pin and gains the AND2's, and
``net11591``, the APB reset behind its port buffer, which gains the AND2's
other input, are routed again on M2 to M5; the request net's M6 wire and its
two V5 vias are removed. ``apb_prdata[8]``, ``apb_prdata[9]`` and the tie net
of group 59 change their pins. No clock net, scan chain or other net moves,
so the chains and the clock arrivals are release 1.3's.

The GDS differs from release 1.3's on M1 to M6 and V1 to V5 in 13 windows of
the sign-off DRC's grid, all at the south-west corner: columns 0 to 5 of rows
0 and 1, and column 3 of row 2 (``make eco-gds-compare`` with release 1.3's
GDS as the reference, in ``make own-signoff-eco2``).

Hand-off views
--------------

``make handoff`` writes the views into ``build/handoff`` from the databases
and sign-off outputs that ``make signoff`` leaves, reads each one back, and
writes ``MANIFEST.json`` with the source, the sign-off run and the sha256 of
every file. No view file is committed. The source folders are make variables
(``HANDOFF_TILE_BUILD``, ``HANDOFF_TILE_SIGNOFF``, ``HANDOFF_TOP_BUILD``,
``HANDOFF_TOP_SIGNOFF``, ``HANDOFF_VIEWS``), so the same target serves another
build.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - file
     - content
   * - ``me_tile/me_tile.gds``
     - routed tile, kit cells merged
   * - ``me_tile/me_tile.lef``
     - tile abstract, M1 to M5 closed apart from the pins
   * - ``me_tile/me_tile_SS.lib``, ``_TT``, ``_FF``
     - tile timing model, one corner a session, inputs undriven
   * - ``me_tile/me_tile.v``
     - final tile netlist, as timed by sign-off
   * - ``me_tile/me_tile_SS.spef``, ``_TT``, ``_FF``
     - sign-off parasitics of the tile
   * - ``me_tile/me_tile_func.sdc``, ``_shift``
     - tile constraints of each mode
   * - ``cassiopeia_me/cassiopeia_me.gds``
     - routed top with the tile's GDS merged, SRAM cells empty
   * - ``cassiopeia_me/cassiopeia_me.lef``
     - top as a block, M1 to M9 closed apart from the pins
   * - ``cassiopeia_me/cassiopeia_me.v``
     - final top netlist, tiles and SRAMs as instances
   * - ``cassiopeia_me/cassiopeia_me_SS.spef``, ``_TT``, ``_FF``
     - sign-off parasitics of the top
   * - ``cassiopeia_me/cassiopeia_me_func.sdc``, ``_shift``
     - top constraints of each mode
   * - ``MANIFEST.json``
     - every file with its source, database, sign-off run, matching commits and sha256, and the read-backs' results

The SDC files are written by the timer from the project's constraints on the
final netlist with its SS parasitics. They are plain commands, with every port
budget counted from the register clock pin that lies nearest the mean clock
arrival at SS (``-reference_pin``), so they read without the project's
scripts. The tile's SDC files are its own sign-off constraints, which put a
``BUFx4_ASAP7_75t_L`` driver on every input. Its Liberty views are written from
constraints without that driver, because the top's own cells drive the tile's
pins. The kit has one set of RC rules, so the three SPEF files of a level are
the same.

The kit's SRAM is an abstract LEF and a typical Liberty without layout. The
top's GDS therefore references an empty cell ``fakeram7_256x256`` at each of
the twelve SRAM places, and the SRAM's own layout must be merged by that cell
name. LVS of the closing run (R19) traced the SRAMs and the tiles as their
pins, and passed with no short and no open among 64,153 nets.

Each view is read back once by what consumes it:

- the tile's LEF and Liberty of each corner are linked into the top's final
  netlist, their pins held against the tile netlist's ports, and timed paths
  must end at and leave a tile;
- the top's LEF is linked as a block and its pins held against the top
  netlist's ports;
- each netlist with its SS SPEF and the handed-over SDC of each mode is timed,
  and its worst slacks must repeat those of the level's sign-off run within
  3 ps, since the written SDC may take a different register near the mean
  clock arrival as its reference;
- each GDS is read by KLayout, which checks the top cell, the layers and that no
  referenced cell is missing or empty, apart from the SRAM.

``make handoff-selftest`` shows each of these checks failing on a bad input.
The manifest cannot read a run's commit from its report, so it lists the
commits whose tracked sign-off inputs match the run. ``HANDOFF_COMMIT_me_tile``
and ``HANDOFF_COMMIT_cassiopeia_me`` name the commit where it is known, and the
manifest then checks it against the same inputs.

The timing read-backs of ``make handoff`` on release 1.2's closing run (R19)
gave:

.. list-table::
   :header-rows: 1

   * - level
     - mode
     - setup WNS at SS
     - sign-off
     - hold WNS at SS
     - sign-off
   * - me_tile
     - func
     - +68.3 ps
     - +68.4 ps
     - +42.4 ps
     - +42.5 ps
   * - me_tile
     - shift
     - +5,816.5 ps
     - +5,822.1 ps
     - +42.4 ps
     - +42.5 ps
   * - cassiopeia_me
     - func
     - +78.0 ps
     - +78.0 ps
     - +20.2 ps
     - +20.3 ps
   * - cassiopeia_me
     - shift
     - +316.0 ps
     - +315.7 ps
     - +20.2 ps
     - +20.3 ps

Nine of the ten read-backs passed, and the manifest lists 19 files. The
tile's shift-mode setup fails the read-back's 3.0 ps bound by 2.7 ps, on a
path with 5.8 ns to spare: the port budgets count from the register nearest
the mean clock arrival, and in shift mode the hand-off SDC takes
``u_level1.s4_pair0_sum[40]`` where sign-off takes
``u_input.g_key[2].s1_y[1]``, whose clock arrives 5.7 ps earlier at SS
(run record R19). The top's function-mode read-back, which missed by 5.5 ps
in release 1.1 (R15) in the timers' arcs of a decimator path, now agrees
within 0.1 ps. In release 1.0 (R12) all ten read-backs passed, within 0.8 ps.

Release 1.4's views are written by ``make handoff-eco2`` into
``build/handoff_eco2``: the changed top's GDS, netlist, SPEF and SDC from its
closing run (R27), the tile's as above. Its read-backs on R27 gave the same
as release 1.3's: the changed top's agree with sign-off (setup +78.0 ps in
function mode, +316.0 against +315.7 ps in shift mode, hold +20.2 against
+20.3 ps at SS), and the tile's shift-mode read-back misses as above; the
manifest lists 19 files with 9 of 10 read-backs passing.

Outline and pins
----------------

The block is 467.856 x 291.600 um (1.604:1), with its origin at the lower left
corner. In release 1.2's closing run (R19) it holds 57,728 placed cells of
its own (10,971.5 um2), taps and fill aside, against 59,525 (11,000.6 um2) in
release 1.1 and 67,275 (11,245.3 um2) in release 1.0. Positions below are
read from the final DEF of the closing run (R19). They are the same as in R08
and R15: the signal pins of the R19 and R15 DEFs match line for line. Every
signal pin is a 0.024 x 0.240 um shape at the die edge. North and south
pins are on M5 and west pins on M4, each on a track of that layer. The east
edge has no pins.

.. list-table::
   :header-rows: 1
   :widths: 30 8 8 8 46

   * - pins
     - edge
     - layer
     - count
     - position (um)
   * - ``vin_*`` of row 0
     - north
     - M5
     - 312
     - x 2.2 to 43.5
   * - ``vin_*`` of row 1
     - north
     - M5
     - 312
     - x 43.7 to 85.0
   * - ``vin_*`` of row 2
     - north
     - M5
     - 312
     - x 382.8 to 424.1
   * - ``vin_*`` of row 3
     - north
     - M5
     - 312
     - x 424.3 to 465.6
   * - ``pass_in``
     - north
     - M5
     - 640
     - x 141.4 to 326.2
   * - ``pass_out``
     - south
     - M5
     - 640
     - x 141.4 to 326.2, under ``pass_in`` bit for bit
   * - ``vout_*``
     - south
     - M5
     - 160
     - x 142.3 to 326.4, one after every four ``pass_out`` bits
   * - ``apb_*`` (APB port, clock and reset)
     - west
     - M4
     - 83
     - y 2.3 to 18.0
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - west
     - M4
     - 67
     - y 18.2 to 30.9
   * - ``pix_rst_n``, ``pix_clk``
     - west
     - M4
     - 2
     - y 145.6 and 146.0
   * - ``VDD``, ``VSS``
     - top
     - M9
     - straps
     - full height (see the power grid)

A row's inputs lie over its own SRAM column and the pin channel beside it, so
rows 0 and 1 enter in the west quarter and rows 2 and 3 in the east quarter.
Each pass-through bit leaves the south edge at the x where it entered the north
edge.

Keep-outs
~~~~~~~~~

The top's LEF closes M1 to M9 over the whole outline apart from the pin shapes,
because the block's signals use M2 to M7 everywhere and M8 and M9 carry its
grid. The chip must not route over the block. Pins are reached from outside
the outline, in the direction of their layer (M5 vertical, M4 horizontal).

Power grid and bumps
--------------------

In the closing run's layouts (R15, R19), VDD and VSS are pins on the M9 straps of the
block's grid: 1.6 um wide, one strap of each net every 5.4 um, VDD and VSS 2.7
um apart, running from y = 2.151 to 289.449 um. The grid goes down through M8
(1.6 um straps, one of each net every 10.8 um), M7, M6 and M5 to the rails.
Over each tile, M8 straps stand on the tile's landing rows and via stacks of at
most four cuts reach the tile's M5 straps.

The static IR figures assume 16 um bumps on a 50 um pitch for each rail, as in
the specification (Floorplan). VDD bumps are centred at x = 25 + 50i and
y = 25 + 50j um, and VSS bumps half a pitch east, at x = 50 + 50i with the same
y. Each bump feeds the M9 straps under it at points 4 um apart (648 VDD and
624 VSS points in all). A chip bump map that differs from this changes the
drop and must be analysed again.

.. list-table::
   :header-rows: 1

   * - rail
     - worst drop
     - limit (level's share)
     - run
   * - top VDD
     - 1.19 % (8.3 mV)
     - 2.5 %
     - R19
   * - top VSS
     - 1.13 % (7.9 mV)
     - 2.5 %
     - R19
   * - tile VDD
     - 0.35 %
     - 0.5 %
     - R19
   * - tile VSS
     - 0.26 %
     - 0.5 %
     - R19

The two levels add to 1.54 % on VDD in the closing run (R19), against the
limit of 3 % a rail. Each SRAM is taken as 2.0 mW, so the
top's figures are estimates.

Clocks
------

``pix_clk`` and ``apb_clk`` enter on the west edge and are asynchronous to each
other. Each has its own tree inside the block. The ``pix_clk`` tree is balanced
across the top's registers and the tiles, whose internal insertion delay it
takes from their Liberty views. The chip's tree must allow for the insertion
delay below, the mean clock arrival at the block's registers as the clock
check of the closing run's whole sign-off (R19) gives it, with the worst
port-register skew of that check. Release 1.1's figures (R15) were measured
in a timing session of our own, midway between early and late, and were
pix_clk 390, 297 and 243 ps. In release 1.2 the key banks' gates arrive at
the mean, the parity banks' gates 10 ps ahead of it and the pass-through's
north leaves 12 ps ahead at FF, and the clock stage stops if a tapped bank
falls outside its window (specification, Clocks and test).

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - setup uncertainty
     - insertion SS
     - insertion TT
     - insertion FF
     - port-register skew SS
     - run
   * - ``pix_clk``
     - 842 ps
     - 25 ps
     - 381 ps
     - 285 ps
     - 232 ps
     - 29.4 ps (limit 42.1 ps)
     - R19
   * - ``apb_clk``
     - 10 ns
     - 300 ps
     - 92 ps
     - 67 ps
     - 53 ps
     - 2.9 ps
     - R19

Hold uncertainty is 8 ps on both clocks, and OCV is 5 % (10 % on the SRAMs,
which have a typical view only). In shift mode both clocks run at 10 ns. The
closing run's whole sign-off (R19) timed the block with the tiles' Liberty
views and gave these worst slacks:

.. list-table::
   :header-rows: 1

   * - mode
     - setup at SS
     - hold at SS
     - hold at FF
   * - ``func``
     - +78.0 ps
     - +20.3 ps
     - +6.6 ps
   * - ``shift``
     - +315.7 ps
     - +20.3 ps
     - +6.6 ps

The worst hold path at FF in both modes is a register hop,
``g_row[0].u_delay.delay_key[233]`` to
``g_row[0].u_upsampler.g_key[3].luma_stage0_n[29]``, and at SS a scan hop
from a spare flop.

The SRAM clock pins are not on the balanced tree. Each hangs on the register
tree through a branch of its own, about 50 ps ahead of its write registers, to
avoid hold buffers on every SRAM input (specification, Clocks and test). In
release 1.1 the write registers drive the SRAM pins without an inverter, so
the lead grew from 40 ps. In release 1.2 each branch has a repeater halfway,
and its buffers are held against the repairs. The SRAM clocks arrive 40.3 to
62.7 ps ahead of the mean of their write registers at FF in the clock tree
stage of the closing run's layout (R19), and 49.2 to 72.9 ps ahead after
global routing, by the flow's timer:

.. list-table::
   :header-rows: 1

   * - SRAM
     - write registers
     - lead on their mean (ps)
     - lead on the earliest (ps)
   * - ``g_row[0].u_delay.g_bank[0].u_sram``
     - 266
     - 49.2
     - 36.8
   * - ``g_row[0].u_delay.g_bank[1].u_sram``
     - 266
     - 65.5
     - 47.8
   * - ``g_row[0].u_delay.g_bank[2].u_sram``
     - 42
     - 63.9
     - 48.8
   * - ``g_row[1].u_delay.g_bank[0].u_sram``
     - 266
     - 61.7
     - 49.2
   * - ``g_row[1].u_delay.g_bank[1].u_sram``
     - 266
     - 69.2
     - 53.1
   * - ``g_row[1].u_delay.g_bank[2].u_sram``
     - 42
     - 63.4
     - 50.6
   * - ``g_row[2].u_delay.g_bank[0].u_sram``
     - 266
     - 68.3
     - 59.4
   * - ``g_row[2].u_delay.g_bank[1].u_sram``
     - 266
     - 63.5
     - 52.0
   * - ``g_row[2].u_delay.g_bank[2].u_sram``
     - 42
     - 53.9
     - 40.5
   * - ``g_row[3].u_delay.g_bank[0].u_sram``
     - 266
     - 61.7
     - 51.2
   * - ``g_row[3].u_delay.g_bank[1].u_sram``
     - 266
     - 61.4
     - 46.4
   * - ``g_row[3].u_delay.g_bank[2].u_sram``
     - 42
     - 72.9
     - 59.8

Of the 4,862 hold cells of that layout, 201 sit on SRAM inputs.

The port budgets count from the mean clock arrival at the port registers.
The minimum delay on every port is 0.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - outside budget
     - left inside the period
   * - ``vin_*``
     - north
     - input delay 340 ps
     - 477 ps to the north input registers
   * - ``pass_in``
     - north
     - input delay 380 ps
     - 437 ps to pass-through stage 1
   * - ``vout_*``
     - south
     - output delay 420 ps
     - 397 ps from the output registers
   * - ``pass_out``
     - south
     - output delay 380 ps
     - 437 ps from pass-through stage 2
   * - ``apb_*``
     - west
     - 4 ns in and out, on ``apb_clk``
     - 5.7 ns of the 10 ns period
   * - ``pix_rst_n``, ``scan_*``
     - west
     - 4 ns in and out, on the clock of the chain
     - in ``shift``, 5.975 ns of the 10 ns period on ``pix_clk``; in ``func``, a path
       bound of 4 ns plus one pixel period

The minimum input delay of 0 counts from the mean clock arrival, which the
hold check takes early, while the capturing register is taken late, so every
north input needs about 50 ps of hold delay at FF. In release 1.2 the north
inputs' port buffers are delay cells (HB4xp67), each key input has one more
delay cell ahead of its two registers, the key banks' clock gates are hung so
that their registers arrive no later than the mean, the parity banks 10 ps
and the pass-through's north stage 12 ps ahead of it. The port buffers and
delay cells are held against the repairs, and each long net behind a delay
cell is driven by a buffer of its own. Release 1.2's closing layout (R19, the
layout of R18) holds 4,862 hold cells, sorted by the path that each one delays
(``make cassiopeia_me-hold-classes``; the delay cells behind the key ports
count among them):

.. list-table::
   :header-rows: 1

   * - path
     - 1.0 (R12)
     - 1.1 (R15)
     - 1.2 (R19)
   * - ``pass_in`` to pass-through stage 1
     - 1,061
     - 1,206
     - 571
   * - ``vin_bg_*`` to the north input registers
     - 251
     - 493
     - 230
   * - ``vin_key_*`` to the north input registers
     - 2,231
     - 4,071
     - 1,094 (1,088 of them ahead of the fanout)
   * - ``apb_*`` and ``scan_in`` to their registers
     - 0
     - 12
     - 1
   * - ``vout_*`` from their registers
     - not counted apart
     - 0
     - 40
   * - scan hops between the top's registers
     - 1,041
     - 587
     - 493
   * - out of a tile
     - 93
     - 51
     - 13
   * - into an SRAM
     - 38
     - 0
     - 201
   * - other paths
     - 1,053
     - 3,080
     - 2,219
   * - total
     - 5,768
     - 9,500
     - 4,862

Of the other paths in release 1.2, 1,421 cells lie between a gate and a
register, mostly the AND-OR into ``delay_key`` from the split and parity
banks, which run on differently gated branches, and 770 between two
registers. The SRAM inputs take cells where an SRAM far from the west clock
pin cannot be hung early enough. The target of release 1.2, at most 4,000, is
missed (signoff/pending, run records R16 and R18).

Resets
------

Each clock domain has its own active-low reset, taken through a two-flop
synchronizer of that domain. Every reset register is synchronous, so the clock
must run while the reset is low. Outside its own reset either clock may stop
(held low), also in the middle of a transfer between the domains, and the
transfer completes once both clocks run again. There is no required order
between the two resets, and either can be asserted alone.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - reset
     - minimum low time
     - effect alone
   * - ``pix_rst_n``
     - 4 ``pix_clk`` cycles
     - pixel-side configuration to all rows disabled, ``vout_*`` black, delay-buffer phase and write pointer to 0. The APB registers keep their values and are sent again once the reset ends.
   * - ``apb_rst_n``
     - 4 ``apb_clk`` cycles
     - APB registers to 0, PREADY low while the synchronized reset is asserted. The pixel side keeps its set until the all-zero set arrives, and loads a set in flight only if it saw the request before ``apb_rst_n`` fell.

With both resets, in either order or overlapping, the all-zero set is sent and
loaded after both have ended. The pixel side loads nothing in between, since
its request synchronizer sees the request low from the moment ``apb_rst_n``
falls, so every row stays black and ``STATUS`` reads 3 until that load. Resets
that overlap by less than two pixel cycles act as one after the other.
Neither reset touches the tiles, the SRAMs or the data pipeline, whose contents
are hidden by the black-out, nor the pass-through. A reset ends two
edges of its own clock after its input rises, and the first access after that
completes normally (specification, Resets).

Scan
----

The block has full mux scan with 33 chains, one clock domain a chain, so there
are no lockup latches. ``scan_en`` is common to both domains and also opens
every clock gate. Shift runs at 100 MHz (10 ns) on both clocks with
``scan_en`` high, which the ``shift`` SDC constrains. While ``scan_en`` is high
only ``scan_out`` is defined, since the pass-through and configuration
registers shift with all the others. Both resets restore function after shift.

Chains 0 to 31 are pixel-domain chains. Chain c runs through chain j = c mod 4
of tile t = c div 4 (tile t = 2r for the even tile of row r and 2r + 1 for the
odd one). Its order is:

``scan_in[c]`` -> tile chain j (380 or 381 flops) -> the top's segment of
chain c -> ``scan_out[c]``

The closing run's layout (R19) has this order, as in R12 and R15. The spare
flops are on the chains: 20 in each tile (five a chain) and 160 at the top.
The lengths below, tile chains included, are those of its final database
(``make cassiopeia_me-scan-check``). An inverting chain delivers the
complement of what was shifted in, because ASAP7's scan flop has an inverted
output only.

.. list-table::
   :header-rows: 1

   * - chains
     - tile
     - tile flops
     - top flops
     - length
     - inverting chains
   * - 0 to 3
     - row 0 even
     - 380, 381, 381, 381
     - 651, 652, 651, 652
     - 1,031, 1,033, 1,032, 1,033
     - 0, 1, 3
   * - 4 to 7
     - row 0 odd
     - 380, 381, 381, 381
     - 651, 652, 652, 652
     - 1,031, 1,033, 1,033, 1,033
     - 4, 5, 6, 7
   * - 8 to 11
     - row 1 even
     - 380, 381, 381, 381
     - 651, 652, 651, 652
     - 1,031, 1,033, 1,032, 1,033
     - 8, 9, 11
   * - 12 to 15
     - row 1 odd
     - 380, 381, 381, 381
     - 651, 652, 651, 652
     - 1,031, 1,033, 1,032, 1,033
     - 12, 13, 15
   * - 16 to 19
     - row 2 even
     - 380, 381, 381, 381
     - 651, 652, 652, 652
     - 1,031, 1,033, 1,033, 1,033
     - 16, 17, 18, 19
   * - 20 to 23
     - row 2 odd
     - 380, 381, 381, 381
     - 651, 652, 652, 652
     - 1,031, 1,033, 1,033, 1,033
     - 20, 21, 22, 23
   * - 24 to 27
     - row 3 even
     - 380, 381, 381, 381
     - 651, 652, 651, 652
     - 1,031, 1,033, 1,032, 1,033
     - 24, 25, 27
   * - 28 to 31
     - row 3 odd
     - 380, 381, 381, 381
     - 651, 652, 651, 652
     - 1,031, 1,033, 1,032, 1,033
     - 28, 29, 31
   * - 32
     - none (APB domain)
     - 0
     - 120
     - 120
     - none

The longest chain has 1,033 flops, so one load takes 10.33 us at 100 MHz.

Spare cells
-----------

Both levels carry spare groups for a metal-only change (specification, Spare
cells). Each group is two rows of cells, its inputs tied low by the group's
own tie cell and its gate outputs open. Its two scan flops take ``pix_clk``
from their nearest leaf, with D tied low, and sit on the scan chains above.

.. list-table::
   :header-rows: 1

   * - level
     - group
     - groups
     - spare cells
     - share of the standard cells
     - farthest cell from a group
   * - ``me_tile``
     - INVx2 x2, BUFx2, NAND2x1, NOR2x1, AND2x2, OR2x2, XOR2x1, AOI21x1,
       OAI21x1, AO22x1 (a mux with an inverter), BUFx4, SDFHx1 x2, TIELOx1
     - 10
     - 150 a tile, 1,200 in the eight tiles
     - 1.45 % (10,370 cells)
     - 9.7 um
   * - ``cassiopeia_me``
     - the tile's group with one INVx2 and HB2xp67 for BUFx4 (14 cells)
     - 80
     - 1,120
     - 1.98 % (56,608 cells)
     - 28.5 um

Instances are named ``spare_<group>_<role>``, with the roles of
flow/LEVEL/spares.tsv. The groups' lower left corners in um, from ``make
own-spare-cells`` on the closing run's layout (R19); each group is 3.78 um
wide (the tile's 3.996 um) and 0.54 um tall. Tile:

::

    0 (  7.884,   8.100)     1 ( 25.596,   8.100)     2 (  7.884,  22.680)     3 ( 25.596,  22.680)
    4 (  7.884,  37.260)     5 ( 25.596,  37.260)     6 (  7.884,  51.840)     7 ( 25.596,  51.840)
    8 (  7.884,  66.420)     9 ( 25.596,  66.420)

Top:

::

    0 (106.110, 125.820)     1 (352.674, 125.820)     2 (358.074, 215.730)     3 (106.110, 215.730)
    4 (190.080,  53.730)     5 (286.092,  47.790)     6 (298.080, 239.760)     7 (166.104, 245.700)
    8 (112.104,  77.760)     9 (424.062, 155.790)    10 (352.674, 173.610)    11 ( 40.068, 167.670)
   12 (112.104, 167.670)    13 (238.086, 239.760)    14 ( 40.068, 113.670)    15 ( 40.068, 269.730)
   16 (424.062, 263.790)    17 (238.086,  41.850)    18 (340.092,  71.820)    19 (424.062, 101.790)
   20 (142.074,  35.640)    21 (418.122, 209.790)    22 (112.104, 263.790)    23 (352.080, 263.790)
   24 ( 45.900, 215.730)    25 ( 22.086,  16.740)    26 (328.104,  17.820)    27 (202.068, 257.850)
   28 (190.080,   5.670)    29 (184.086, 143.640)    30 (268.110, 281.610)    31 (280.098, 143.640)
   32 (268.110,   5.670)    33 ( 94.068,  23.760)    34 (232.092, 161.730)    35 (376.110,  29.700)
   36 (166.104, 281.610)    37 (381.996, 287.820)    38 (376.650,  83.700)    39 (429.948,  16.740)
   40 (316.062, 269.730)    41 (184.086, 203.850)    42 (232.092,  95.850)    43 (220.104, 275.670)
   44 (283.068, 191.700)    45 ( 88.074, 275.670)    46 (436.104, 287.820)    47 (135.324, 125.820)
   48 (142.074,   2.160)    49 (180.954,  95.850)    50 (135.324, 215.730)    51 (  2.268, 287.820)
   52 (283.068,  95.850)    53 (214.110,   5.670)    54 ( 37.530,  59.670)    55 (230.202, 215.730)
   56 (328.698, 125.820)    57 (328.698, 215.730)    58 (418.122,  71.820)    59 ( 58.104,  11.610)
   60 ( 94.068,  77.760)    61 ( 88.074, 215.730)    62 (238.086, 149.040)    63 (304.074,  29.700)
   64 (376.650, 173.610)    65 (376.110,   5.670)    66 (280.098, 245.700)    67 (364.068, 245.700)
   68 (461.808,  16.740)    69 ( 88.074, 173.610)    70 (135.324,  71.820)    71 (184.086, 149.850)
   72 (352.674, 149.850)    73 (136.080, 269.730)    74 (184.086, 209.790)    75 ( 37.530, 179.820)
   76 (346.086,  59.670)    77 (418.122, 203.850)    78 (100.062, 269.730)    79 (118.098, 197.640)

Registers
---------

The APB port is APB3 with zero wait states outside reset and a 12-bit byte
address. The
register map (``ID``, ``STATUS``, ``ROW0`` to ``ROW3``), the transfer outcomes
and the cases where requests meet are given in the interface notes
(Cassiopeia-ME interface, APB registers). A row's configuration reaches the
pixel side through a request and acknowledge handshake (specification,
Configuration).

Latency
-------

.. list-table::
   :header-rows: 1

   * - path
     - latency in ``pix_clk`` cycles
   * - ``vin_bg_*`` to ``vout_*``
     - 28
   * - ``vin_key_*`` to ``vout_*``
     - 28 + D, with D from 0 to 500
   * - tile inputs to tile outputs, inside the block
     - 10
   * - ``pass_in`` to ``pass_out``
     - exactly 2
   * - configuration in force from cycle e to the first non-black output of its row
     - e + D + 31

The pass-through has no reset and no enable, and no reset touches it. The
latencies are fixed by the RTL (specification, Data flow) and do not depend on
the layout. In the closing run (R19), the tile's bench measured 10 clocks on
the RTL and passed on the synthesized and the final netlist, as in R09, and
the latency check measured 10 clocks in each of the eight tile instances of
the top's final netlist. The top bench checks every tile instance, and its
sustained workload moved 2.000 pixels a clock in every row (R19).

Power
-----

Power at TT on the bench's sustained workload at 842 ps, from the sign-off
power check of each release's closing run (1.2: R19). Each SRAM counts as
its Liberty and the 2.0 mW of the specification give, so the figures are estimates. The tiles'
Liberty views carry no power, so each tile counts as the power of its own
sign-off, on the tile bench's own workload (4.37 mW in 1.0 and 1.1, 4.43 mW
with the spare cells in 1.2).

.. list-table::
   :header-rows: 1

   * - part
     - 1.0 (R12, mW)
     - 1.1 (mW)
     - 1.2 (mW)
   * - registers
     - 30.6
     - 28.4
     - 28.5
   * - other logic, port buffers and hold cells
     - 9.5
     - 10.0
     - 9.7
   * - clock network
     - 13.3
     - 12.4
     - 13.3
   * - the top's own cells (the three above)
     - 53.4
     - 50.8
     - 51.5
   * - twelve SRAMs (their Liberty and 2.0 mW each)
     - 66.3
     - 66.5
     - 66.5
   * - eight tiles
     - 34.9
     - 34.9
     - 35.4

The clock network grew in release 1.2 by the taps' feed buffers, the SRAM
branches' repeaters and the 160 spare flops, which are sinks of the tree,
although release 1.2 has 4,638 hold cells fewer than release 1.1. The top's
own power misses the 48.1 mW of releases 1.1 and 1.2 (signoff/pending).

Known limits
------------

- The closing run's whole sign-off of the top (R19) passed, and its record
  check found every figure within its tolerance of the record taken on the
  same layout (R18). The crossing of the tiles' scan inputs in function mode
  is listed with a reason and not verified.
- Our flat timing across both levels in the closing run (R19), on both
  levels' final netlists and sign-off parasitics, gives setup +68.3 ps at SS
  and hold +6.6 ps at FF (+20.2 ps at SS). The worst hold path is a register
  hop, ``delay_key[233]`` to ``luma_stage0_n[29]`` in row 0, which the
  sign-off of the top alone reads at +6.6 ps too.
- The tile's shift-mode timing reads 5.7 ps apart in the hand-off and in
  sign-off, from the reference register of its port budgets (hand-off views,
  above).
- The flow's own timer reads the SRAM inputs about 5 ps and the input ports
  about 6 ps better than sign-off in hold at FF (runs/flow-vs-signoff-R18.txt).
- The SRAMs have an abstract and a typical view only. Paths through them, the
  power and the IR drop are estimates, and the GDS holds no SRAM layout.
- Sign-off DRC of the top in the closing run (R19) ran on 282 of the die's
  1,410 windows and passed, with no marker outside the 13 rules that stock
  blocks break too (154,793 markers, not judged). The SRAMs were checked as
  their LEF pins.
- The tile's Liberty views are written from the flow's extracted parasitics of
  the final tile, the same views that the closing run (R19) timed the tiles
  with. Since release 1.2 that extraction sets the kit's via resistances. The tile's sign-off SPEF, handed over beside them,
  comes from sign-off's own extraction.
- The IR figures hold only for the bump map above.
