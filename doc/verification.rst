Verification plan
=================

Both levels are checked against a bit-exact reference model written from the
specification, by engineers who did not write the RTL. The model of the tile
is a package of functions (``me_model_pkg``). The model of the top
(``me_top_model``) is a behavioural module with the top's ports that follows
the specification cycle by cycle. Its key delay is an ideal delay line of
D + 6 clocks, not a copy of the SRAM scheme, and its handshake and reset
synchronizers follow the specification's register tables, so configuration
loads land in the same cycle as in the RTL.

Each bench compares every output on every cycle where it is defined. The tile
has no reset, so the tile bench judges the outputs from the tenth cycle after
its inputs are driven. The top bench judges nothing before both resets have
acted. The sign-off command runs each bench in Verilator, and we also run them
in the four-state simulator.

Tile bench (me_tile_tb)
-----------------------

See the table of runs below, each named by its plusargs. ``KEYERS`` is a
parameter of the bench and must equal the tile's own. The latency that the
bench expects is the model's figure (``TILE_LATENCY``, 10 clocks).

.. list-table::
   :header-rows: 1
   :widths: 18 62 20

   * - run
     - what it covers
     - finding
   * - ``test=workload``
     - sustained random traffic with realistic alphas and priorities;
       measures the latency at the ports (``FIGURE latency_cycles``) and gives
       the activity for power
     - latency
   * - ``test=uniform``
     - uniformly random inputs over the whole code range
     -
   * - ``test=disabled_keys``
     - keys disabled from the first cycle, with banks never loaded, then
       toggled every few cycles, including the review's worked case
     - DR-1
   * - ``test=priority_ties``
     - equal priorities, pairs equal, all orders; ties broken by keyer number
     -
   * - ``test=saturation``
     - positive and negative saturation at every tree node and the output,
       alpha at 1024, input extremes
     -
   * - ``test=rounding``
     - products that land on the rounding half at each node
     -
   * - ``test=identities``
     - all keys disabled gives the background, one opaque key gives that key,
       transparent keys are exact identities
     -

Top bench (cassiopeia_me_tb)
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 18 62 20

   * - run
     - what it covers
     - finding
   * - ``test=workload``
     - four rows on, all keys, soft-edged moving keys with a depth plane that
       reorders them, D of 12, 40, 3 and 77; throughput over 3,000 clocks
       (``FIGURE pixels_per_clock_per_row``) and the activity for power
     - throughput
   * - ``test=delay``
     - D = 0, 1, 499 and 500 on the four rows; D = 501 and 511 refused with
       PSLVERR and nothing changed; 1,600 clocks at D = 500, more than three
       passes of the ring
     - DR-2
   * - ``test=key_edges``
     - hard key edges on even and odd pixels over a flat background
     - DR-3
   * - ``test=apb_reset``
     - APB reset alone at its minimum length mid-traffic, a write and
       read-back set up as ``apb_rst_n`` rises, a read waiting across a reset
     - DR-4
   * - ``test=pixel_reset``
     - pixel reset alone at its minimum length at twelve phases against
       ``apb_clk``; the rows return to the programmed picture
     - DR-5
   * - ``test=handshake``
     - back-to-back writes to all rows at offsets 0 to 8 clocks; a last write
       in each of 14 cycles of a transfer
     - DR-6, S-3
   * - ``test=both_resets``
     - both resets together at minimum length; an APB reset in each APB
       cycle of a transfer; a pixel reset from each pixel cycle; an access in
       the first cycle after each reset. From release 1.4 it first powers up
       with both resets at their minimum lengths and ends with the overlap
       cases below
     - DR-4, DR-5, DR-24
   * - ``test=row_changes``
     - keys off from reset, then toggled without black-out; a D change blacks
       out exactly D + 30 clocks; a row enable and a D change in one write
     - S-2
   * - ``test=chroma_detail``
     - keys off, background Cb and Cr alternating 612 and 412; the output
       chroma must equal the background input, checked against the input and
       not only against the model
     - R2-1
   * - ``test=pass_through``
     - ``pass_out`` equals ``pass_in`` of two clocks before, across both resets
     -
   * - ``test=registers``
     - ID, STATUS, unmapped offsets, writes to read-only registers, field
       masks, ``paddr[1:0]`` ignored, the D limit, STATUS through a transfer
     -
   * - ``test=stress``
     - extreme codes, equal priorities, random configuration and APB accesses
     -

The release 1.3 bench is release 1.2's with a patch (eco/bench.patch), run on
the patched copy by the change's configuration, and its model is patched the
same way. Every case above stays; the ``ID`` value and the ``STATUS`` reads
after a refused access take their 1.3 values. The refused flag's cases sit
in the existing runs:

- ``test=registers``: each kind of refused access sets the flag (``ROWn``
  with D 501 or 511, ``ID`` written, unmapped reads and writes, ``STATUS``
  written with bit 2 clear); reads of ``ID``, ``ROW1`` and ``STATUS`` leave it;
  bit 2 written at each address one bit from ``STATUS`` is refused, but at
  ``ROW1`` a legal write; a clear at ``STATUS`` + 0 to 3 with four data forms
  reads back 0 with every ``ROWn`` and the pixel side unchanged; another
  slave's transfer (``apb_penable`` high, ``apb_psel`` low) changes nothing.
- ``test=apb_reset``, ``test=both_resets``: the flag set before an APB reset
  alone, before one in each of 6 APB cycles of a transfer, and before both
  resets in each of 8, reads 0 afterwards; a refused read that waits across
  an APB reset sets it when it completes.
- ``test=handshake``: a refused write and a clear in each of 8 APB cycles of
  a transfer; the rows arrive as written.
- ``test=pixel_reset``: the flag survives every pixel reset of the sweep.

The bench compares every pixel output with the model in every run. The
patched bench fails seven runs on release 1.2's RTL (registers 153 errors,
the first ``apb read at 000: prdata 4d450044, model 4d450144``), and the
mutants check of the change's configuration catches both mutants that its
draw puts in the new logic; other draws (seeds 2 to 4) left two survivors in
the new logic, which the bus-sharing cases now catch.

Tile latency on the final netlists
----------------------------------

The specification fixes the tile latency at 10 clocks in every instance. We
measure it on the top's final netlist linked with the tile's, with the cells'
Liberty functions and our SRAM model, in the simulator at zero delay from
unknown state. The bench (``cassiopeia_me_latency_tb``) turns on every row with
all its keys at D = 0 to 3, drives random pixels and, after the refill, watches
each tile instance at its own ports for 256 clocks. For every clock it
computes the model's result from the instance's inputs and keeps the lags from
1 to 20 clocks at which every output equals the result of the inputs that
many clocks before. An instance passes when it is built for the top's
``KEYERS``, exactly one lag holds, that lag equals the model's figure, and its
outputs were known and varied. Anything else fails, as does a missing
netlist.

``make sim-gate-latency`` runs it, on the sign-off outputs
``build/signoff/LEVEL/layout/final.v`` unless ``GATE_TOP_NETLIST`` and
``GATE_TILE_NETLIST`` name others. The figures below come from the closing
run (R12), whose ``make signoff`` ran it on the final netlists of both
levels' sign-off runs. The target prints their SHA-256 sums, which begin with
``c688699a5197`` (top) and ``e93832382102`` (tile). The run takes a few
seconds.

=========================== ======= ======== ========
instance                    latency model    cycles
=========================== ======= ======== ========
``g_row[0].u_tile_even``    10      10       256
``g_row[0].u_tile_odd``     10      10       256
``g_row[1].u_tile_even``    10      10       256
``g_row[1].u_tile_odd``     10      10       256
``g_row[2].u_tile_even``    10      10       256
``g_row[2].u_tile_odd``     10      10       256
``g_row[3].u_tile_even``    10      10       256
``g_row[3].u_tile_odd``     10      10       256
=========================== ======= ======== ========

The same bench on the RTL (``make sim-rtl-latency``) gives 10 in every
instance too. ``make signoff`` runs ``sim-gate-latency`` with its own checks,
on the netlists of that run.

``make sim-gate-latency-selftest`` holds the check to its own cases
(tests/cases/latency). Each replaces the module of one tile instance in a copy
of the top netlist:

==================== ==================================== ===========================================
case                 change                               result
==================== ==================================== ===========================================
``good``             none                                 passes
``late_row2_odd``    one more register on the outputs of  fails: ``g_row[2].u_tile_odd: 11 clocks,
                     ``g_row[2].u_tile_odd``              the model gives 10``, the other seven pass
``frozen_row1_even`` constant outputs on                  fails: ``g_row[1].u_tile_even: not
                     ``g_row[1].u_tile_even``             measured, lags that hold: none``
==================== ==================================== ===========================================

Three keyers
------------

The specification allows 3 keyers a row. Both benches take ``KEYERS`` as a
parameter and run at 3 against the model at 3. The tile is hardened with its
own default of ``KEYERS``, and the top passes its value to its own blocks but
not to the tiles, so a build at 3 needs both defaults changed. ``make
sim-keyers3`` makes copies of ``me_tile.sv`` and ``cassiopeia_me.sv`` with a
default of 3 in the build folder, then runs every run of both benches and the
tile latency bench on that RTL in the simulator. ``make
sim-keyers3-verilator`` builds and runs the two benches in Verilator, as
sign-off does. Neither is in CI.

=================== ============================ ============================
bench               ``make sim-keyers3``         ``make sim-keyers3-verilator``
=================== ============================ ============================
tile, 7 runs        all pass, latency 10         all pass, latency 10
top, 12 runs        all pass, 2.000 pixels a     all pass, 2.000 pixels a
                    clock a row                  clock a row
tile latency, RTL   10 in all eight instances    not run
top at 3, tile at 4 the latency bench fails, as  not run
                    it must
=================== ============================ ============================

The tile runs give the same signatures in both simulators. The simulator runs
take about 10 s, and the Verilator builds about 3 minutes for both levels.

Notes on the runs at 3:

- The first run at 3 failed the tile bench's ``rounding`` run on three
  targets (``level2_y_round_plus1`` and its Cb and Cr twins, 0 hits of 4).
  With three keys the back layer of level 2 is a key, whose guard bits are 0,
  so the product is a multiple of 4 and a rounding offset moved by +1 can
  never show. The bench now sets those three targets at 4 keys only. The
  level-1 back node does not exist at 3, so its targets are not set either.
- The worked case of the disabled-key run has known results for four keys.
  At 3 its pixels are held to the model only.
- A top at 3 over a tile still built at 4 also passes all 12 runs of the top
  bench in the simulator (a one-off run), because the tile's fourth key is
  tied to 0 and so disabled. The tiles then keep the area of four keys.
  Of the other checks only lint's width warnings at the tile pins show it,
  so the latency bench now compares each instance's key width with the top's
  ``KEYERS``, and ``make sim-keyers3`` requires it to fail on that mix.
- With 3 keys a row's delay-buffer word is 408 bits, which two SRAMs would
  hold. The RTL keeps three SRAMs a row (``SRAM_BANKS``), so at 3 the third
  SRAM of each row stores only zeros.
- At 4 keys the parameter switches off the tile's slot-2 wait registers, so
  sign-off's coverage and mutants never see them. Only the runs at 3 do. As a
  one-off check, a copy of level 1 whose wait register took slot 1's alpha
  instead of slot 2's failed all seven tile runs at 3 (1,698 mismatches in
  the workload run).
- The sign-off checks (gatesim, coverage, mutants) and synthesis were not run
  at 3, and no netlist at 3 exists.

Register activity
-----------------

``make cassiopeia_me-activity`` traces the top's own registers over the
measuring window of the top bench's ``test=workload`` run and lists each bank
of 32 bits or more with the share of its domain's cycles in which its clock
rises and in which its value changes (``build/activity/cassiopeia_me.rpt``).
Banks and their clocks are read from the RTL, and a bank that cannot be
matched to a clock in the trace fails the target. ``make
cassiopeia_me-activity-selftest`` runs the script on its cases
(tests/cases/activity).

Release 1.1 checks
------------------

Release 1.1 changed the top's RTL (registers that store a complement, a
second north register and more clock gates) under the locked bench and model,
so every bench run and sign-off function check judges it as it judged
release 1.0. Three checks of our own were added:

- ``make own-tile-release``, one of the checks of ``make signoff`` in
  release 1.1: the tile's synthesized netlist, final DEF and final GDS (write
  times set to zero) must hash as in release 1.0
  (runs/me_tile-release-1.0.hashes). Its cases in tests/cases/signoff fail a
  moved DEF, a cut GDS, a missing file and an unparsed line, and pass a GDS
  that differs in its write time only. Release 1.2 places the tile again with
  its spare cells, so this check is retired from ``make signoff``. The target
  and its cases stay, and ``make release-hashes`` writes each level's hashes
  of a release (runs/LEVEL-release-1.2.hashes) for the metal-only release to
  compare against.
- ``make cassiopeia_me-inverters`` counts the inverters of the synthesized
  top by what they sit between (register to register, register to macro,
  register to mux, port, other). It fails only on a netlist that it can't
  read; ``make inverters-selftest`` shows that on two bad inputs.
- ``make cassiopeia_me-equiv-final`` now proves the top's final netlist
  equal to the RTL too: the job reads the SRAM's and tile's views and turns
  the control rule off for two clocks. It proved release 1.1's final netlist
  equal (R14), and, in the trial, a netlist whose registers store
  complements (R13), where the sign-off RTL check fails.

Spare cells
-----------

The layout flow places groups of spare cells at both levels for metal-only
changes. Each level's group is listed in ``flow/LEVEL/spares.tsv`` (one role
and master a line), which the flow and the check both read. The tile's group
has 15 cells and the top's 14: the lists differ in their delay cell (BUFx4 in
the tile, as its hold repair uses, HB2xp67 at the top), and the top keeps one
inverter, so that its spare cells stay under 2 % of its standard cells.
``make own-spare-cells`` checks each level's final DEF against its list with
``scripts/signoff/spare_cells.py``, which reads the DEF and the LEFs itself.
Each finding prints a ``FAIL spare cells LEVEL:`` line, and the group table
(lower left corner and size in um, cells) goes to
``build/own_signoff/spares/LEVEL.rpt`` for the integration notes. The DEF of
each level is a make variable (``SPARE_DEF_me_tile``,
``SPARE_DEF_cassiopeia_me``), and so is the tile's abstract
(``SPARE_TILE_LEF``).

A level passes when all of these hold:

- Every instance named ``spare_<group>_<role>`` has a role of the list, with
  the group number in decimal without leading zeros, and every group has
  every role on the listed master.
- Every spare instance is FIXED, and each group fits in a 15 um square.
- The group's tie cell drives one net that reaches every input of its gates
  and delay cells and the D pin of both flops. No gate output reaches another
  pin.
- Each spare flop has its clock on a net driven by a buffer or inverter (a
  clock tree leaf, neither a port nor a gate), SE and SI on nets with a
  driver, and QN reaching at least one other pin, through buffers if need be.
- The spare cells number 1 % to 2 % of the level's standard cells.
- Every standard cell's centre lies within 30 um of the nearest point of some
  group's box.

Standard cells are the components whose LEF class is CORE, tie cells
included, spare cells aside. Fill, decap and tap cells (CORE SPACER and CORE
WELLTAP) and the macros are not counted, and the check prints each count.
The 15 um square is twice the length of a group laid out in a single row
(7.5 um) and half the reach. The flow lays each group out in two rows of
about 3.8 um.

The release 1.1 layouts predate the spare cells. On R15's final DEFs the
check fails at both levels with ``no spare cells``, among 10,405 standard
cells in the tile and 59,525 at the top. It read the top's DEF (250 MB) in
3.9 s, and a copy of it with 60 groups added in 5.6 s.

Its cases in tests/cases/signoff pass one group of the tile and two of the
top. The others fail, each with the line of its fault: no spare cells, a
missing role, a wrong master, a cell that is only PLACED, an untied input, a
used output, a flop clock on no net, on the port or from a gate, an enable
without a driver, SI open, too few and too many cells, a cell out of reach,
a spread group, a padded group number, a cut DEF, a missing DEF, an unparsed
list and a LEF without cells.

Planned cells and the flow's timing
-----------------------------------

The top's clock plan places cells for delay and for the clock, and the
repairs that follow must not undo them (R17, R18). Four checks of the layout
flow and one comparison cover this:

- The detailed placement stage holds the north port buffers and the key
  inputs' delay cells, lets the electrical repair buffer their long nets,
  and then stops if any held cell's net still breaks a slew or capacitance
  limit, naming the cells. On R17's placement, without that repair, it
  stopped on 96 cells (R18).
- The detailed placement and clock stages write each planned cell's name,
  master and place to ``planned_*.tsv`` in the level's reports. The final
  stage stops on a cell that is gone, has another master, is no longer held
  or lies more than 50 um from its planned place.
  ``make planned-check-build PLANNED_FROM=DIR`` runs the same check on an
  earlier build's databases: on R17 it failed on 504 changed masters and 52
  removed cells (R18).
- The clock stage stops when a tapped bank's lead at FF falls outside its
  window or its late arrival at SS lies more than 30 ps from the mean. The
  first layout of R18 stopped there on three pass leaves.
- ``make flow-compare`` times every endpoint of the top's final database in a
  session set up as the final stage's report, joins the list with sign-off's
  per-endpoint slacks of a run, and prints the flow's slack less sign-off's
  for hold at FF and setup at SS by class (input ports, SRAM inputs, scan
  hops, register hops, output ports). It fails on a missing or truncated
  list, an unparsed line, an endpoint that one side lacks or an empty class,
  and ``make flow-compare-selftest`` (in CI) shows nine cases.
- ``make timer-compare TIMER_COMPARE_DELAY=min`` lines up a hold path arc by
  arc in the two timers, as it does a setup path by default.

Metal change checks
-------------------

Release 1.3 changes only metal and vias at the top. Two checks compare its
layout with release 1.2's and with the windows that the sign-off DRC checked:

- ``make eco-gds-compare`` runs ``scripts/eco/gds_compare.py`` on the two
  top GDS files (``ECO_RELEASE_GDS``, ``ECO_CHANGE_GDS``). The top cell's own
  shapes are compared layer by layer as exact polygons, so a box, a path and
  a polygon of one outline are equal, and net names are left out. The stream
  writer places each via as a cell of its own, and those placements are
  compared as shapes too. Every other placement is compared by cell and
  transformation, and every cell of the library by its own shapes and
  placements. The check fails on a differing layer outside
  ``ECO_ALLOWED_LAYERS`` (M1..M5 V1..V4), on any other placement or cell
  that differs, and on a missing, unreadable or empty stream. The layers,
  counts and changed windows go to ``build/eco_checks/gds_compare.txt``, and
  the windows alone to ``changed.windows`` beside it.
- ``make eco-drc-windows`` runs ``scripts/eco/drc_windows.py`` on those
  windows and on the output folders of one or more sign-off DRC runs
  (``ECO_DRC_RUNS``, for example one for each seed). It fails on a changed
  window that no run with a passing drc check has checked, and on a run whose
  report names no input with the hash of the change's GDS.
- ``make eco-drc-draw`` runs ``scripts/eco/drc_draw.py`` on the output
  folders of sign-off DRC runs, finished or stopped once the deck began on
  their first window, and lists the changed windows that each run's draw
  holds, so that a seed whose draw adds none can be stopped. It judges no
  coverage, and fails on a folder whose deck has not started, a stream of
  unclear place and a count of streams other than ``--expect``.
- ``make eco-clock-stub`` runs ``scripts/eco/clock_stub.py``: the route
  elements that the APB clock leaf has in the changed DEF and not in release
  1.2's, their length by layer, and their least spacing to the other shapes
  of each layer in the GDS, against the default spacing and the clock rule's,
  with the nearest wire of a net under the clock rule. It fails under the
  default spacing, on a net that the change did not touch and on a net or
  rule that it cannot find.

The sign-off DRC does not sample 10 um squares. It splits each side of the
die into as many windows as 10 um squares would need and stretches them to
the die's edge, which gives 47 x 30 windows of 9.954 x 9.720 um on the top.
Each window's stream holds every shape that touches the window grown by
0.6 um, whole and flattened. This was read from R19's run: each of its 282
streams fits exactly one window of that grid, and 3,040 of its 30.9 million
shapes, whole cells far from their window, lie beyond the margin. A 10 um
square overlaps up to four sample windows, so ``make eco-gds-compare`` takes
its windows on the sample grid (``--fit-windows``), and each changed window
is then one sample window. On the 10 um squares, which the script gives by
default, a square counts as checked only where every sample window that it
overlaps has been checked.

``make eco-checks-selftest`` (in CI) runs 43 cases on streams, run folders
and DEF files that tests/cases/eco/generate.py writes at every run. A layer outside the
allowed list, a moved label, a doubled shape, a moved instance, a changed
and an added cell, a missing, cut, foreign or empty stream, an unknown layer
name, a changed window that no passing run checked, a window checked only by
a failing run, a 10 um square half outside the sample, a run of another
stream, a miscounted sample, a stream of unclear place and two dies fail,
each with its line. An allowed change, the same layout drawn with other
shape types and via cells as plain shapes, and covered windows pass. A draw
read from a stopped run passes; a run whose deck has not started, a
miscounted draw, an unclear stream and a missing folder fail. A stub 40 nm
from its neighbour passes; one 10 nm from it, an untouched net and a missing
net fail.

Release 1.4 reset cases
-----------------------

Release 1.4's bench and model are release 1.3's with a second patch
(eco2/bench.patch, eco2/model.patch): the model feeds its request
synchronizer with the request ANDed with ``apb_rst_n``, and ``ID`` reads
0x4D450244. Two tests are added, and ``test=both_resets`` runs both after its
own cases, since the sign-off bench takes twelve runs:

- ``test=reset_power_up``: both inputs low from time 0, ``pix_rst_n`` for 4
  pixel cycles and ``apb_rst_n`` for 4 APB cycles (or the lengths given by
  ``+pixel_reset_cycles`` and ``+apb_reset_cycles``), from whatever start
  state the simulator gives. Every row must stay black until a write, every
  ``ROWn`` read 0, and ``STATUS`` read 3 until the first load; then a row is
  enabled and must show picture.
- ``test=reset_overlap``: 135 cases from four enabled rows (D = 0, every key
  on). In 96 both inputs fall in the same pixel cycle, 0 to 95 cycles after a
  ``ROW`` write completes, which spans the whole transfer; in 36 the pixel
  reset leads by 1 or 2 cycles or trails by 1 to 45; in 3 the APB reset lasts
  100, 200 and 300 APB cycles. Each case checks black on every row from the
  second edge after ``pix_rst_n`` is seen low until a row is enabled again,
  and ``STATUS`` 3 after both resets until the load, then 0.

``make sim-reset-tests`` runs both on the mended RTL, the power-up over 24
seeds at the minimum lengths and 7 longer pairs, each from a random start
state. ``make sim-reset-tests-unmended`` runs the same on release 1.3's RTL
with the new bench and model, and passes only if each test fails there: the
overlap test fails 65 of its 135 cases, and the power-up fails at 12 of the
24 seeds. ``make own-four-state-min`` runs the top's final netlist from
unknown state with both resets at their minimum lengths and fails on an
unknown or non-black ``vout_`` bit from the second pixel cycle, an unknown
APB output, or a first ``STATUS`` read other than 3. A synthesized netlist of release 1.3's RTL
fails it, and the check failed on traces with a wrong value, cut short and
missing.

What is not covered
-------------------

- The DRC coverage rests on sign-off runs of the drc check alone, one for
  each chosen seed (R23); each window is checked by the deck with 0.6 um of
  its neighbours, and the windows next to the changed ones are checked only
  where a draw held them.
- The APB clock stub's spacing is measured, not judged for crosstalk: the
  sign-off timing has no crosstalk analysis.
- A sample window's stream holds only the shapes within 0.6 um of the
  window, so a DRC rule that reaches further sees part of their neighbours.

- The SRAM addressing and the parity select are checked only through the
  outputs, at D = 0, 1, 499, 500 and many small values.
- PRDATA in a setup phase and PREADY outside an access phase are not compared.
- ``KEYERS`` = 3 is run on the RTL only, outside CI (see above).
- The tile latency check measures the eight instances at zero delay. It
  does not see timing, which the sign-off timing checks cover.
- S-1 cannot be shown inside the specified minimum reset length.
- The mutants check of release 1.4's configuration (CI's function checks)
  passes with three survivors, all inside the tiles: a constant bit of the
  component sum's saturation value, a stuck bit of the alpha sum's sign
  test, and a constant bit of the output clamp's bound. The top bench does
  not drive a tile into those limits; no better test was written for them.
- The reset overlap cases run at zero delay; the two-cycle overlap bound is
  checked at exactly two cycles, and a pulse on ``apb_rst_n`` shorter than
  the minimum is not run (design review, DR-24).
- The odd tile's chroma reaches the output only through the decimator's
  residual, so a fault that shifts it by less than the rounding can stay
  hidden.
- The register activity list takes a change of value as a load. It marks
  many banks whose data simply repeats in the workload, and it cannot tell
  an enabled load that keeps its value from an idle cycle.
