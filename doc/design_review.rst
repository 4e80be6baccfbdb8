Design review
=============

The plan was reviewed before design work by reading it against the
requirements and working concrete cases through it. Each finding has its
failing case, its severity, the fix now in the specification and the test or
run that covers it. Bench runs are named by their plusargs (``test=NAME``) in
the tile bench (``me_tile_tb``) or the top bench (``cassiopeia_me_tb``).

Findings on the plan
--------------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - A key disabled since reset has a gated bank holding an unknown
       priority, so every compare, rank and select is unknown. A stale
       priority of 15 or 0 puts the transparent key in another slot and
       regroups the other three, and rounding is not associative (757 against
       758 in the worked case).
     - high
     - ``key_enable`` is captured ungated. s2 forces alpha, components and
       priority of a disabled key to zero, and keys are ordered on (enable,
       priority, keyer number), so disabled keys take the back slots.
     - ``me_tile_tb`` ``test=disabled_keys``; gate-level runs of the same bench
       from random starts (sign-off gatesim)
   * - DR-2
     - The kit's SRAM model ORs each write into the old word, so after the ring
       wraps alpha 0x0FF over 0x200 reads 0x2FF. Its read word is on the
       outputs for one cycle only.
     - high
     - Our own plain-overwrite model behind the SRAM wrapper, named as the
       macro's model. The 544-bit read word is captured on the edge after the
       read.
     - ``cassiopeia_me_tb`` ``test=delay`` (D = 500 over more than three passes
       of the ring)
   * - DR-3
     - Interpolated shaped chroma across a hard key edge gives a transparent odd
       pixel Cb 312 with alpha 0, and over adds -200 to a grey background.
     - high
     - Each upsampled key chroma sample, even and odd, is clamped to
       512 +/- a'/2 of its own pixel.
     - ``cassiopeia_me_tb`` ``test=key_edges``: the output equals the
       background wherever the decimator's window (even pixels n - 2 to
       n + 2, odd pixels n - 1 and n) is clear of key alpha, and equals the
       model everywhere
   * - DR-4
     - With zero wait states, a write in the cycle after ``apb_rst_n`` rises
       completes while the synchronizer still holds reset, and is dropped with
       PSLVERR 0.
     - high
     - PREADY is low while the synchronized APB reset is asserted, tail
       included.
     - ``cassiopeia_me_tb`` ``test=apb_reset``
   * - DR-5
     - A pixel reset of 8 clocks between two APB edges resets the pixel copies
       to disabled. The APB side never sees it, and the rows stay black while
       the registers read enabled.
     - high
     - A pixel-side not-loaded flag from reset to the first load, read by the
       APB side through a synchronizer and treated as dirty.
     - ``cassiopeia_me_tb`` ``test=pixel_reset``
   * - DR-6
     - A write to row 1 that completes after the pixel side has loaded a
       transfer for row 0, but before the handshake is idle, is never sent.
     - high
     - Every accepted write sets a dirty bit, and an idle handshake with a
       dirty set starts a new transfer.
     - ``cassiopeia_me_tb`` ``test=handshake``
   * - DR-7
     - At about 1.2 W/mm2 the top drops 2.0 to 3.0 % against a 2 % share,
       while the tile uses about 0.2 % of its 1 %.
     - medium
     - The shares are 0.5 % for the tile and 2.5 % for the top. Bumps are
       modelled as points along the M9 straps under each pad.
     - sign-off ``ir`` at each level, and our own sum of both levels' worst
       drops (``make signoff``)
   * - DR-8
     - With the SRAMs on the balanced tree, each of about 2,300 switching SRAM
       inputs needs two to five hold buffers at FF, all at the M4 pin edge.
     - medium
     - SRAM clock pins hang on the register tree about 40 ps ahead of their
       write registers. The shared channels are sized for the buffers that
       remain.
     - top hold at FF after the clock tree, with the hold-buffer count in the
       run record

Findings on the plan of release 1.1
-----------------------------------

Release 1.1 takes cells and power out of the top and leaves the tile as
released. Its plan was reviewed in the same way.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - DR-9
     - ``n0_key`` feeds the SRAM word and ``n0_previous``, and ``delay_key``
       chooses between ``split_key`` and ``parity_key``, one register apart.
       With single-output flops each bit needs an inverter on one of the two
       branches, 2 x 272 x 4 = 2,176 in all.
     - medium
     - The older sample of each SRAM word is taken from the ports by a second
       north register (``n0_older``), so both halves of the word come from
       north registers' inverted outputs. The choice of ``delay_key`` keeps
       one inverter a bit. Inverters are counted by cause, against a bound of
       3,000.
     - ``make cassiopeia_me-inverters`` on the release 1.1 synthesis (R14,
       R15): 4,621 inverters, 1,088 of them at ``delay_key``'s choice; the
       bound is missed, the rest is listed by cause in R14 and the miss
       stands in signoff/pending
   * - DR-10
     - Both levels run one synthesis script, and every stage key hashes it.
       Dropping ``-same_polarity`` there resynthesizes the tile, so its
       netlist, clone record, stage table and views change.
     - high
     - Register polarity is a setting of each level
       (``LEVEL_same_polarity``), and the tile keeps the same-polarity rule.
     - own check ``own-tile-release``: the tile's netlist, final DEF and GDS
       (write times aside) hash as in release 1.0, in every build of R14 and
       in the closing run R15
   * - DR-11
     - Removing inverters shortens register paths by a few ps at FF, which
       eats into the SRAM clock lead (34.3 ps at its smallest in R10) and the
       scan hops.
     - medium
     - The SRAM clock lead is rechecked against the new clock-to-output and
       raised to 50 ps; hold cells are counted by class before and after.
     - ``make cassiopeia_me-hold-classes`` and the SRAM lead at FF on the 1.1
       layout (R14, R15): the lead is 39.0 to 53.3 ps after the clock tree, no
       hold cell sits on an SRAM input, and 9,500 hold cells against 5,768,
       a miss listed in signoff/pending
   * - DR-12
     - ``synth_cells`` falls by about 30 % and ``power_mw`` by a few %, beyond
       the record's 2 %, and the sign-off command refuses ``--record`` with
       ``--release``.
     - high
     - A ``--record`` run on the 1.1 layout comes first, then the clean
       ``make signoff`` with the release bars.
     - the record runs on the 1.1 layout (R14), then the clean closing run
       (R15), whose record check held all 17 figures
   * - DR-13
     - Stitching takes each scan input from the previous flop's inverted
       output whatever its D stores, so a chain's inversion still follows its
       flop count. Changing the chain reports for complemented registers
       would fail a correct netlist.
     - medium
     - The chains, their reports and the scan shift check stay as they are.
     - ``own-scan-shift`` through all 33 chains of the 1.1 top in R15, each
       chain's length and inversion as in R12

Findings on the plan of release 1.2
-----------------------------------

Release 1.2 plans the top's clock tree for hold and setup and places spare
cells at both levels, since the release after it changes metal only. Its plan
was reviewed in the same way.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - DR-14
     - A spare flop on no chain fails the floorplan and scan check and breaks
       full scan, a flop with its clock pin tied is an unclocked register for
       the timing checks, and a spare flop put to use later would load a
       balanced leaf of up to 40 sinks.
     - high
     - Spare flops are placed before the tree, take ``pix_clk`` from the port
       with D tied low, so the tree builder makes each a sink of its nearest
       leaf, and stitching puts them on the chains like any other flop.
     - ``own-scan-shift`` through every chain with its new length, the scan
       check, and ``own-spare-cells`` (each spare flop's clock on a buffer's
       net, SI and QN on the chain) in the closing run (R17); the spare
       flops' leaves in the clock tree report
   * - DR-15
     - The metal-only release may add no cell but spares, and hold is the
       top's thinnest margin (+1.6 ps at FF on a key input in R15). A rerouted
       net moves more than that, and the planned groups lacked the delay
       cells that the hold repair uses.
     - high
     - Each group holds the level's hold repair cell (BUFx4 in the tile,
       HB2xp67 at the top), and the top aims at +5 ps of hold at FF.
     - hold at FF of the 1.2 top by sign-off (R17); the group contents in the
       specification (Spare cells) and the integration notes
   * - DR-16
     - The key port registers are the SRAM write registers behind the rows'
       clock gates. Taken earlier, they move the SRAM clocks, and tapping them
       one by one spreads each SRAM's writers apart.
     - high
     - Tried in R16: with the key banks 20 ps ahead, the SRAMs followed and
       their read registers needed 569 hold cells, and taking the read banks
       along moved 827 cells to the next hop. The key banks therefore stay
       with their SRAMs, and the key inputs get their hold delay ahead of the
       fanout instead (delay-cell port buffers and one delay cell a port
       bit). The pass-through's north leaves, whose next hop has hold to spare,
       are tapped ahead of the mean.
     - SRAM lead at FF for every SRAM and the hold classes before and after,
       in R16 and the integration notes; the planned cells held and the tap
       windows checked by the flow (R18), and the lead of each SRAM on the
       released layout (R19, integration notes)
   * - DR-17
     - The hand-off read-back and our flat timing use the same timer and read
       the decimator path at +30.2 ps, where sign-off reads +35.7 ps (R15).
       Mending a view or the read-back session to agree would hide a real
       difference, and a setup target judged by sign-off alone would take the
       kinder figure.
     - medium
     - The path was compared arc by arc in both timers (``make
       timer-compare``). The router's timer delays an OA331 arc whose two
       inputs share a net by 4.5 ps beyond its table, and the slews that this
       adds make up the rest: 5.49 ps in all. With that delay off, the two
       agree within 0.01 ps. The read-back's bound stays, and the setup target
       is judged by both timers.
     - the comparison in runs/timer-compare-R15.txt; setup by sign-off and by
       our flat timing in the README (R19); the hold comparison and every
       endpoint by class in runs/flow-vs-signoff-R17.txt and R18; on release
       1.2's layout the top's read-back agrees within 0.1 ps (R19)
   * - DR-18
     - The tile is placed again with its spare cells, so its record rows move
       beyond the record's 2 %, and a release run would fail the tile's record
       check.
     - medium
     - A ``--record`` run on the tile's 1.2 layout, then on the top's, before
       the clean release run.
     - both record runs (R16), then the clean ``make signoff`` with the
       release bars (R17); the top's record of the released layout (R18, the
       tile's layout unchanged) and the closing run, whose record check
       passed at both levels (R19)

Findings on the plan of release 1.3
-----------------------------------

Release 1.3 changes the top's APB registers in metal alone, on release 1.2's
base layers. Its plan was reviewed in the same way.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - DR-19
     - Moving the refused flag's spare flop to ``apb_clk`` touches a
       ``pix_clk`` leaf and an ``apb_clk`` net. Destroying and rerouting them,
       as a metal change usually does, redraws their V5 and M6 shapes (the
       frozen layers check fails, the mask list grows) and moves the arrival
       at every sink of the leaf by several ps, against 1.6 ps between the
       top's hold at FF (+6.6 ps) and its target.
     - high
     - The two clock nets are edited, not rerouted: the pixel leaf loses the
       flop's branch back to its junction, and the APB leaf gains a stub on M2
       to M5 to its wire below V5. The touched signal nets route on M2 to M5.
       Every net that a pass does not route is held as special wiring, so the
       router moves no neighbour, and the stage's merge fails on any change to
       a net with wire on V5 or above. Group 25's flops were given up for
       group 59's (specification, Release 1.3 metal change).
     - the changed nets and the layer comparison of the change's stage, and
       the clock arrivals at both nets' sinks before and after, at FF and SS
       (R20); the frozen check in the record run (R20) and in the changed
       top's whole sign-off (R21)
   * - DR-20
     - The requirements keep the frozen design's RTL and scripts as they are,
       with RTL and test changes as patches in eco/ applied to a copy and a
       sign-off configuration of the change's own. The first plan edited the
       RTL, bench and model in place, lifted their lock and gave the top's
       configuration a ``[frozen]`` table, so one build folder had to hold
       both the hashed base and the changed layout.
     - high
     - Release 1.2 stays the frozen design; eco/ holds the patches, the change
       list and the stage; the change has its own configuration
       (signoff/cassiopeia_me_eco.toml: the locked limits, ``[frozen]``, its
       own targets) and build folder; the lock stays.
     - the change's stage on a build that rebuilt and hash-checked release 1.2
       (R20, R22), the changed top's whole sign-off (R21), and the closing run
       from a clean checkout (R22): SIGNOFF PASS for the tile and release
       1.2's top in ``make signoff``, and for the changed top in a second run
       on the same build after the disk had filled; the one ``make signoff``
       exited 2 (signoff/pending, release-1.3:closing_run)
   * - DR-21
     - The router's database cannot be read by the sign-off command's timer,
       so a ``[frozen]`` start on the final database fails to run, and the
       hashes cover the DEF, not that database.
     - medium
     - The start is release 1.2's hashed final DEF; the change's stage writes
       the DEF of the database that it loads and checks it against the
       release hashes before changing anything.
     - the base check in the change's stage (R20) and the frozen check in the
       changed top's record run (R20) and whole sign-off (R21)
   * - DR-22
     - The spare flop has an inverted output only, and the cheapest
       synchronous clear gives the flag's complement on it; it also keeps its
       name ``spare_<group>_flop<n>``. The RTL check did not pair a
       complemented register (R13) and pairs flops by name, so equiv or rtl
       may fail on the flag and ``apb_prdata[2]``, while renaming the instance
       shows as a cell removed and one added.
     - high
     - The RTL stores the complement (``refused_n``). A trial ran equiv and rtl
       on the base netlist with the change list applied, the spare flop under
       its own name, against that RTL and against a copy that stores the flag
       itself; no rename was needed.
     - the trial (R20)
   * - DR-23
     - The sign-off DRC runs the deck on a sample of windows (282 of 1,410 on
       the top), drawn from a seed; the changed top has the same name and
       nearly the same wiring, so the draw can leave out the few windows at
       the south-west corner where the change's M2 to M5 shapes lie.
     - medium
     - The GDS comparison lists the windows with changed shapes on the DRC's
       own grid; DRC runs with further seeds, and the windows that no passing
       run checked are listed.
     - the GDS comparison (R20, R22) and the DRC runs by seed: the default
       draw (R21, R22) and seeds 3, 7, 10 and 12, chosen from 13 seeds
       scanned, on the closing run's GDS (R23)

Lesser points of the same review: the rejoined pixel scan hop loses the
spare's clock-to-output, so its hold at FF is read (R20); the constant-output
list of the change's configuration loses ``apb_prdata[8]``; the new bench
cases go into the bench's existing runs, since it has its twelve; the
change's configuration is new, so a ``--record`` run on its layout precedes
the release run (R20); and a write of ``STATUS`` with bit 2 set is accepted in
the error term, after the row write enable branches off, since ``STATUS`` has
``ROW1``'s row index (bench, registers run). A weakness stays: the APB
clock leaf's stub to the flag's flop keeps the default spacing to its
neighbours (18 nm, over 2.74 um of its 13.32 um), as every leaf net does,
since only the trunks carry the clock rule; sign-off has no crosstalk
analysis, so what a neighbour switching at the clock edge does to that flop's
clock is not judged (integration notes, Release 1.3 metal change;
``make eco-clock-stub``, R22).

Findings on release 1.4
-----------------------

Release 1.4 mends a fault of the configuration handshake under two short
resets, in metal alone on release 1.3's layout. The fault and its plan were
reviewed in the same way.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - DR-24
     - Both resets at their minimum lengths, falling in the same pixel cycle
       while a request is up, or from power-up with a random request. The
       pixel reset (3.4 ns) ends long before the APB side's synchronized reset
       clears the request (20 to 30 ns), so the pixel side loads the holding
       registers, the set from before the resets: enabled rows show picture
       for 40 to 45 cycles (up to about 3,600 with a long APB reset) and
       ``STATUS`` reads 1, not 3. Releases 1.2 and 1.3 have it.
     - high
     - The request reaches the pixel side's synchronizer ANDed with
       ``apb_rst_n`` itself, so it reads low from the moment the APB reset
       begins, in either order of the resets (specification, Configuration
       and Resets). A longer minimum reset was not taken: it would not cover
       a pixel reset that begins first and overlaps the APB reset.
     - ``cassiopeia_me_tb`` ``test=both_resets`` (the power-up at the minimum
       lengths, then 135 overlap cases), which fails on release 1.3's RTL;
       ``make sim-reset-tests`` and ``sim-reset-tests-unmended`` (power-up
       over 24 seeds and 7 longer resets from random start states); the
       four-state check at the minimum lengths on the final netlist
       (``make own-four-state-min``)
   * - DR-25
     - The request net runs on M6 from the APB registers to the
       synchronizer. The synchronizer's input must leave it, and any pin
       change reroutes a touched signal net, so the change cannot stay on M1
       to M5 as release 1.3's did. No spare gate can be put on the net's
       other side: the request's hold term in the APB side shares the net, and
       an AND there would bring the raw reset into an APB register.
     - medium
     - The request net is routed again on M2 to M5, and its M6 wire and V5
       vias are removed. The change's masks are M1 to M6 and V1 to V5; the
       frozen check holds V6 and above, and the GDS comparison allows M1 to
       M6 and V1 to V5.
     - the change's stage (the route edit's report names the one net whose
       upper wires were removed), the frozen check and the GDS comparison
       in the closing run
   * - DR-26
     - The change's wires cross the south-west corner, where the sign-off
       DRC's default draw holds only some of the changed windows.
     - medium
     - As for release 1.3: the changed windows are listed on the DRC's grid
       and further seeds are run on the closing GDS.
     - the closing run and the DRC runs by seed (run records)

Lesser points of the same review. The bench has its twelve runs, so the new
power-up and overlap cases run in ``test=both_resets`` after its own cases,
and the standalone runs (``test=reset_overlap``, ``test=reset_power_up``) serve
the seed lists of ``make sim-reset-tests``. Weaknesses stay:

- ``STATUS`` reads 3 at the first access after both resets only where the
  pixel reset began at least two APB cycles before the APB reset ended. With
  the pixel reset 45 pixel cycles behind (an overlap of 2.5 pixel cycles),
  an access waiting through the APB reset read 1, 3, 1, 0 in one of 60
  phases, as the model does: the not-loaded flag needs two APB edges to
  cross.
- The overlap bound of two pixel cycles is shown in zero-delay simulation
  only, at exactly two cycles. The argument that a late synchronizer costs
  one cycle is not tested.
- A pulse on ``apb_rst_n`` shorter than the minimum now reaches the pixel
  side at once and can repeat a load of the same set. It lies outside the
  specification and is not tested.
- The seed lists of the power-up runs were drawn with one build of the
  simulator; another may draw other start states. The unmended target needs
  one failing run of each test.

Findings of the second review
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - R2-1
     - All keys off and background Cb alternating 612, 412. The odd pixel
       interpolates to 512, and a [1, 2, 1] decimation at the even pixel gives
       562 where 612 is right. Four passes through the rows leave about 518.
       A model written from the same filters passes every bit-exact test.
     - high
     - Decimation by prediction and residual: each odd sample is predicted
       from the composited even samples with the upsampler's own filter, and
       only the residual is filtered into the co-sited sample. An unkeyed
       background and the inside of an opaque key return unchanged, and every
       odd-pixel sample still counts at key edges.
     - ``cassiopeia_me_tb`` ``test=chroma_detail``, which checks the output
       against the background input, not against the model
   * - R2-2
     - The tile's share counted its M5 straps as ideal along their length, and
       the top's share ends at the via stacks from M8. The drop along M5
       between stacks fell in neither share (7.5 mV, over 1 % of 0.63 V, in an
       illustrative case).
     - medium
     - The tile's IR analysis feeds M5 only at the planned via-stack
       positions, whose pitch the floorplan fixes, and the top grid places a
       stack at each of them over all eight tiles.
     - sign-off ``ir`` of ``me_tile`` with the 91 landing points as its
       sources (0.33 % against 0.5 %); ``make cassiopeia_me-landing`` checks
       that the top grid stands a via stack on each of them over all eight
       tiles, and fails on a landing list shifted by 2.025 um

Findings of our own review of the specification
-----------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - S-1
     - An APB reset lowers the request while the pixel side's acknowledge is
       still high. If the APB side's acknowledge synchronizer were reset to 0
       and the reset were shorter than the round trip, it would raise a new
       request at once, the pixel side might never see the request fall, and
       the new set would not load.
     - low
     - The acknowledge synchronizer has no reset, so the APB side waits for an
       acknowledge still in flight to fall, whatever the reset's length.
     - none: at the specified minimum APB reset (4 clocks, 40 ns) the pixel
       side always sees the request fall, so no run inside the specification
       can show the fault. A synchronizer with a reset, planted in the RTL,
       passed every run of ``cassiopeia_me_tb``.
   * - S-2
     - If the blank counter were only loaded at the end of the restart cycle,
       the output in the cycle after a load would see a zero count and pass
       one stale pixel.
     - medium
     - The restart flag itself blanks the output, and the counter takes over
       from the next cycle.
     - ``cassiopeia_me_tb`` ``test=row_changes``
   * - S-3
     - A write that completes in the same cycle as the snapshot of a new
       transfer would be lost if the dirty bit were simply cleared.
     - high
     - The snapshot takes the registers before the write, and the write leaves
       the dirty bit set.
     - ``cassiopeia_me_tb`` ``test=handshake`` (writes at every cycle offset)
