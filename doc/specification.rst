Cassiopeia-ME specification
===========================

Cassiopeia-ME is the mix/effect compositing block of an 8K production switcher.
It composites four M/E rows of 8K60 video, each a background and four shaped
keys, at two pixels per clock per row on a 1.188 GHz pixel clock (842 ps), in
ASAP7. The block has two levels:

- ``me_tile`` composites one pixel per clock (the even or the odd pixel of a
  row). It is hardened once and placed eight times.
- ``cassiopeia_me`` is the top level. It holds the north input registers, the
  key delay buffers (twelve ``fakeram7_256x256`` SRAMs), chroma upsampling,
  the tile feeders, decimation back to 4:2:2, the output registers, a 640-bit
  pass-through bus and the APB configuration registers.

There is no backpressure anywhere. Every port carries valid data on every
clock. Port and register details are in the interface notes (doc/interface.rst).

Number formats
--------------

- Video inputs are 10-bit codes. Y black is 64 and chroma zero is 512.
- Keys are shaped (premultiplied), so a transparent key pixel is Y = 64,
  Cb = Cr = 512 and alpha = 0. Each key pixel has a 10-bit alpha and a 4-bit
  priority from the DVE depth plane. A larger priority is nearer the viewer.
- Inside the tile the offsets are removed and two guard bits are appended:
  Y' = (Y - 64) * 4 and C' = (C - 512) * 4, as signed 13-bit values
  (-4096 to 4095) relative to black.
- Alpha expands to 11 bits: a' = a + (a >> 9), in 0 to 1024, where 1024 is 1.0.
  So 1023 becomes exactly 1.0.
- rnd(x) = (x + 512) >>> 10, which rounds half up with an arithmetic shift of
  the exact signed product.
- The tile output is a 12-bit code (10 bits plus two guard bits). The top
  rounds it to 10 bits and saturates to 4..1019, because codes 0-3 and
  1020-1023 are reserved for timing references.

Compositing tile (me_tile)
--------------------------

Each tile takes ``KEYERS`` keys and a background for one pixel and returns the
composite. It has no reset. It is a fixed-latency feed-forward pipeline and the
top hides its outputs after a reset until it has refilled.

Ordering
~~~~~~~~

A disabled key is forced to alpha 0, components 0 and priority 0. Keys are then
ordered on the triple (enable, priority, keyer number): key i is in front of
key j when (enable_i, priority_i, i) is lexicographically greater than
(enable_j, priority_j, j). The rank of a key is the number of keys in front of
it, and the key of rank s goes to slot s (slot 0 is the front). Ranks are
distinct, and disabled keys always take the back slots.

The order matters even between transparent keys, because rounding is not
associative and the grouping of the tree changes the result. With the forcing
above, a disabled key is an exact identity and its stale bank contents can never
reach the output.

Over tree
~~~~~~~~~

Premultiplied over of a front layer f on a back layer b:

- C = sat13(C_f + rnd((1024 - a_f) * C_b)) for each of Y, Cb and Cr
- a = clamp(a_f + rnd((1024 - a_f) * a_b), 0, 1024)

sat13 clamps to -4096..4095. The tree is balanced: level 1 computes slot 0
over slot 1 and slot 2 over slot 3, level 2 combines the two results, and
level 3 puts the key stack over the opaque background (alpha 1.0, so only the
three component products are needed). The output restores the offsets and
clamps: mix_y = clamp(C_y + 256, 0, 4095) and mix_c = clamp(C_c + 2048, 0, 4095).

With ``KEYERS`` = 3, level 1 has one node (slot 0 over slot 1), slot 2 waits a
level in registers and level 2 is the level-1 result over slot 2. The latency
is unchanged.

Pipeline
~~~~~~~~

The latency is 10 clocks, port registers included: data at the input ports in
cycle c is on the output ports in cycle c + 10. The limit is 15. Registers carry
their stage as a name prefix (``s1_`` to ``s10_``), which groups endpoints for
the stage table.

===== ==========================================================================
stage work
===== ==========================================================================
s1    input port registers; each key's data bank is clock-gated by its
      ``key_enable``, which is itself captured in an ungated register
s2    disabled keys forced to zero, offsets off, guard bits on, alpha
      expansion, 1 - a', six compares, ranks, one-hot slot selects
s3    4x4 crossbar into slots 0 to 3
s4    level 1 products in carry-save form
s5    level 1 add, round, saturate, new alpha and its 1 - a
s6    level 2 products
s7    level 2 add, round, saturate
s8    level 3 products (key stack over background)
s9    level 3 add, round, saturate
s10   offsets restored, saturation, output port registers
===== ==========================================================================

The background rides in registers to s8. Each 1 - a term feeds three component
multipliers and an alpha multiplier, and each slot select drives about 60
crossbar bits. The RTL holds each of them in one register, and the layout
duplicates those that placed timing shows to be near the worst path.

Register duplication
^^^^^^^^^^^^^^^^^^^^

A flow stage between detailed placement and the clock tree copies registers
from the placed timing at SS, with the placement's wire estimate and an ideal
clock. The rule is:

- A candidate is a register whose output pin lies on a path within 30 ps of
  the tile's worst slack, and that has 8 or more logic loads. Logic loads are
  the inputs on its output net and behind any buffers there. Scan inputs are
  not counted and stay with the original.
- The loads are split in two by position (k-means on the load positions).
  The original keeps the group nearer to it, and the copy takes the other.
- The copy is tried at the original's place, at a quarter, at half and at the
  whole of the way to the centre of its loads, since a copy far from the
  original lengthens the nets into its D and scan input. The scan input net
  is the output of the previous flop of the chain, which can itself lie on
  the worst path. The place with the best gain is kept if the worst slack
  through the register and its copy rises by 1 ps or more and the tile's
  worst slack does not fall. Otherwise the split is undone.
- Kept copies are legalized with the rest of the placement, and buffers left
  without loads are removed.

A copy is named after its original with the suffix ``_clone1`` (for example
``u_level1.s5_pair0_one_minus[0]$_DFF_P__clone1``). It is the same cell and
shares D, clock, scan input and scan enable with its original. It is not a
member of a scan chain, but it loads the same value as its original on every
clock in either mode. Its scan enable is taken from the nearest net of the
scan enable tree that has room, so that no net of the tree drives more than
64 pins.

The tile has no reset, so a copy may power up unlike its original and agree
with it from the first clock on. Equivalence of the final netlist with the
RTL therefore starts one clock after power-up, with registers matched by
their behaviour and not one to one. A proof that gives no answer counts as a
failure. The clone record lists the copies that the flow keeps and those it
rejects, with their fanout and slack before and after.

Top level (cassiopeia_me)
-------------------------

Data flow
~~~~~~~~~

Each row r has its own path: ``vin_`` pins, north input registers, key delay
buffer and background delay, chroma upsampling of the keys and background,
tile feeder registers, the even and odd tiles, decimation and the ``vout_``
output registers. Chroma in 4:2:2 is co-sited with the even pixel of each pair.
The even tile of a row composites Y0 with the co-sited chroma, and the odd tile
composites Y1 with the interpolated chroma.

The cycle at which a pair sampled from the ``vin_`` ports in cycle c is held in
each register stage is fixed. The bench and the reference model rely on this
table.

=============================== ================== ============================
stage                           background         keys
=============================== ================== ============================
north input registers (``n0``)  c + 1              c + 1
delay output                    c + 7              c + 7 + D
upsampler output                c + 11             c + 11 + D
tile feeder registers           c + 12             c + 12 + D
tile output (s10)               c + 22             c + 22 + D
``vout_`` registers             c + 28             c + 28 + D
=============================== ================== ============================

So the background latency is 28 clocks and a key's is 28 + D. D (0 to 500)
aligns the keys to the background.

Key delay buffer
~~~~~~~~~~~~~~~~

The keys of a row are 272 bits a clock in 4:2:2 (four keys of Y0, Y1, A0, A1,
Cb, Cr at 10 bits and P0, P1 at 4 bits). Two clocks make a 544-bit word, which
is stored across the row's three 256x256 SRAMs. The top 224 bits of the three
are tied to zero.

- A free-running phase bit, common to all rows, is 0 after the pixel reset and
  toggles every clock. In a phase-1 cycle the row writes the word made of the
  previous and the current ``n0`` values at the write pointer, which then
  advances. In a phase-0 cycle it reads. The previous value comes from a
  second north register (``n0_older``), which takes the ports only at the
  close of each phase-1 cycle, so its clock runs in every other cycle.
- The write pointer is 8 bits, common to all rows, 0 after the pixel reset.
  In a phase-0 cycle the read address is (write pointer - 1 - floor(D / 2))
  mod 256.
- The SRAM's read data is valid only in the cycle after the read, so the whole
  544-bit word is captured on that cycle's closing edge. It is then split over
  two clocks (first element, then second) into a split register.
- A parity register holds the split register one more clock. The delay output
  takes the split register for even D and the parity register for odd D. The
  total is then D + 6 clocks from ``n0`` for every D. The parity register's
  clock runs only while D is odd.
- The ring holds 256 words (512 clocks). At D = 500 a word is read 501 clocks
  after it is written, and overwritten 11 clocks after that read.
- The background passes through six plain registers, the delay buffer's latency
  at D = 0.

A disabled row deselects its SRAMs, so it neither writes nor reads.

SRAM model
~~~~~~~~~~

The kit's behavioural model of ``fakeram7_256x256`` ORs each write into the
old word and keeps the read data on its outputs for one cycle only. Our SRAM
wrapper comes with our own model, which the sign-off configuration names as the
macro's model: a write overwrites the word, a read drives the word on the cycle
after the read, and the read port is unknown after a write or a deselected
cycle. The design never uses read data except in the cycle after a read.

Upsampling
~~~~~~~~~~

Five chroma streams a row are upsampled, each with Cb and Cr: the background
and the four keys. For pair n with co-sited samples c[n]:

- the even pixel takes c[n];
- the odd pixel takes clamp((-c[n-1] + 9 c[n] + 9 c[n+1] - c[n+2] + 8) >> 4,
  0, 1023), with an arithmetic shift.

Key chroma is shaped, and interpolating it across a key edge would give
transparent pixels a colour. Each upsampled key chroma sample, on even and odd
pixels, is therefore clamped to 512 +/- (a' >> 1), where a' is the expanded
alpha of that pixel (A0 for the even pixel, A1 for the odd one), and the upper
bound is capped at 1023. Background chroma is not clamped. The stream is
continuous. There are no line boundaries in this block.

Decimation
~~~~~~~~~~

Each 12-bit tile output x is finally rounded to 10 bits and saturated:
D(x) = clamp((x + 2) >>> 2, 4, 1019). Luma needs no filter:
``vout_y0`` = D(even tile mix_y) and ``vout_y1`` = D(odd tile mix_y).

Chroma goes back to 4:2:2 by prediction and residual. A plain [1, 2, 1]
filter across the odd pixel would blur an unkeyed background on every pass,
because the odd pixel's chroma is itself an interpolation of its neighbours.
Instead, the decimator predicts each odd sample from the composited even
samples with the upsampler's own filter, and filters only what the odd pixel
adds beyond that prediction. For pair n, with E and O the even and odd tiles'
12-bit outputs of one chroma component:

- P_n = 4 clamp((-E[n-1] + 9 E[n] + 9 E[n+1] - E[n+2] + 32) >>> 6, 0, 1023)
- R_n = O_n - P_n
- X_n = E_n + ((R[n-1] + R_n + 2) >>> 2)
- ``vout_cb`` (or ``vout_cr``) = D(X_n)

With all keys transparent the tile is an exact identity, so E_n = 4 c[n] and
O_n is four times the upsampler's odd sample. P_n then equals O_n exactly,
both residuals are 0 and the output is the co-sited input (saturated to
4..1019). The same holds inside an opaque key. At a key edge the residuals
carry the odd pixels' contribution into the co-sited sample with [1, 2, 1]
weights. Near a hard key edge the odd samples differ from the prediction, which
interpolates across the edge, so the output can pass the levels on both sides.
For an opaque key at one level over a background at another, both in 4..1019,
the output goes up to 100 codes below the lower level and up to 100 codes above
the upper one, with the edge on a pair boundary or inside a pair. At a 300 to
800 edge on a pair boundary it reads 300, 308, 245, 734, 797, 800.

The decimator needs E[n+2], so the output registers follow the tile outputs by
six clocks instead of one: a register that brings the tile outputs into the
south band, two more clocks of even samples, the prediction sum, the residual,
and the output sum with the final rounding in the ``vout_`` registers.

Black-out and refill
~~~~~~~~~~~~~~~~~~~~

Black is Y0 = Y1 = 64 and Cb = Cr = 512. A row shows black while it is
disabled, and for a refill time after it is enabled, after its D changes and
after the pixel reset (which leaves it disabled until the first load).

- Each row has a blank counter. When a load makes the row enabled and the row
  was disabled before or its D changed, the row's restart flag is high in the
  first cycle of the new configuration. The counter is loaded with D + 29 (the
  new D) at the end of that cycle and then counts down by one a cycle to 0. A
  reset or a disabled row sets it to 0.
- The ``vout_`` registers of a row take black at an edge if, in the cycle
  before, the row was disabled, its restart flag was high or its counter was
  not 0.
- So after a load whose configuration holds from cycle e, the first non-black
  output is in cycle e + D + 31. Every input that it depends on entered the
  north registers after the load.
- A change of key enables alone blanks nothing. The luma output in cycle v is
  composited with the key enables of the configuration held in cycle v - 17
  (the feeder registers take the enables with the pixel data they apply to).
  Chroma depends on pairs n - 2 to n + 2, so the chroma outputs of the four
  cycles v - 2 to v + 1 around that change mix old and new enables, each pair
  with the enables of its own feeder cycle.

While a row is disabled, its north input registers, delay path, upsamplers and
feeders are clock-gated and its SRAMs deselected.

Pass-through
~~~~~~~~~~~~

``pass_in`` is registered at the north edge and again at the south edge, so
``pass_out`` in cycle c + 2 equals ``pass_in`` in cycle c. It has no reset and
no enable, and neither reset touches it.

Configuration
~~~~~~~~~~~~~

The APB registers (ID, status, one control word a row) are in the interface
notes. Each control word holds a row enable, the row's key enables and its D.
The configuration crosses to ``pix_clk`` by a four-phase request and
acknowledge handshake through two-flop synchronizers, and the pixel side loads
the whole set of four rows at once.

- Every accepted control write sets a dirty bit.
- When the handshake is idle (request low and the synchronized acknowledge low)
  and the set is dirty, or the synchronized not-loaded flag is high, the APB
  side clears the dirty bit, copies the four control words into holding
  registers and raises the request. A write accepted in that same cycle leaves
  the dirty bit set, so it goes out with the next transfer.
- The pixel side loads the holding registers when it sees the synchronized
  request high and its acknowledge low, then raises the acknowledge and clears
  its not-loaded flag. It lowers the acknowledge when the synchronized request
  is low.
- The request reaches the pixel side's synchronizer gated by the APB reset
  input: it reads low there while ``apb_rst_n`` is low, from the moment the
  input falls, and not only once the APB side's synchronized reset has cleared
  the request register two to three APB edges later.
- The APB side lowers the request when it sees the synchronized acknowledge
  high. The holding registers are stable from the request's rise until the
  acknowledge is seen, so the pixel side samples settled data.
- The pixel side holds a not-loaded flag from its reset until its first load.
  The APB side reads it through a synchronizer and treats it as dirty, so a
  pixel reset of any length brings the set across again.

The handshake is defined register by register, because the reference model
follows it cycle by cycle. Each synchronizer is two flops of the receiving
clock with no reset (``meta`` then ``sync``), so a level reaches ``sync`` at the
second receiving edge after it changes. The request synchronizer's input is
request AND ``apb_rst_n``, so "request sync" in the pixel side's table is that
gated level two pixel edges later.

======================= =======================================================
APB side, at each edge  action (in this order of priority)
======================= =======================================================
in reset                ``ROWn`` = 0, dirty = 1, request = 0
idle and (dirty or      holding = ``ROWn`` as before this edge's write,
not-loaded sync)        request = 1, dirty = (a write completes at this edge)
request and ack sync    request = 0; dirty \|= (a write completes at this edge)
otherwise               dirty \|= (a write completes at this edge)
======================= =======================================================

Idle means request = 0 and acknowledge sync = 0. A completing write updates its
``ROWn`` register at the same edge in every case.

========================= =====================================================
pixel side, at each edge  action (in this order of priority)
========================= =====================================================
in reset                  configuration = 0, acknowledge = 0, not-loaded = 1,
                          restart = 0
request sync and not      configuration = holding, acknowledge = 1,
acknowledge               not-loaded = 0, restart = per row (below)
not request sync          acknowledge = 0, restart = 0
otherwise                 restart = 0
========================= =====================================================

The restart flag of a row is set at a load when the new row enable is 1 and
either the old row enable was 0 or the old and new D differ. It starts the
row's blank counter.

Resets
~~~~~~

Each domain has its own active-low reset input, taken through a two-flop
synchronizer of that domain. Every register that has a reset takes it
synchronously, because ASAP7 has no scan flip-flop with an asynchronous reset.
The synchronizer flops and the handshake's synchronizer flops have no reset.

======================= =======================================================
reset                   effect
======================= =======================================================
``pix_rst_n`` alone     pixel-side configuration to all rows disabled, D = 0,
                        keys disabled; blank counters 0; ``vout_`` registers
                        black; phase and write pointer 0; acknowledge low;
                        not-loaded flag set. APB registers keep their values
                        and are sent again through the not-loaded flag.
``apb_rst_n`` alone     APB registers to their reset values (all zero), dirty
                        set, request low, PREADY low while the synchronized
                        reset is asserted. The pixel side keeps the set that
                        it holds until the reset values arrive through the
                        handshake; a set in flight is loaded only if the
                        pixel side saw its request before ``apb_rst_n`` fell.
both                    both of the above, in either order or overlapping;
                        the pixel side loads nothing between them, and after
                        both end the all-zero set is sent and loaded. Until
                        that load every row is black and ``STATUS`` reads 3,
                        from the first access after both resets where the
                        pixel reset began at least two APB cycles before the
                        APB reset ended (the not-loaded flag takes two APB
                        edges to cross), and within two APB cycles otherwise.
======================= =======================================================

Neither reset touches the data pipeline registers, the tiles, the SRAMs or the
pass-through. Their contents are hidden by the black-out.

Minimum lengths: ``pix_rst_n`` must be low for at least 4 ``pix_clk`` cycles and
``apb_rst_n`` for at least 4 ``apb_clk`` cycles. The synchronizer needs one
sampling edge, every reset register clears in one cycle, and the margin covers a
low level that straddles an edge. No handshake has to drain inside a reset: the
acknowledge synchronizer is not reset, so after an APB reset the APB side waits
for an acknowledge still in flight to fall before it raises a new request. A
reset ends two edges of its own clock after its input rises.

The two resets need no order. From the moment ``apb_rst_n`` falls the pixel
side's request synchronizer samples a low request, so a pixel reset that
overlaps an APB reset, beginning before, with or after it, ends with the
synchronized request low and loads nothing from the holding registers, which
hold the set from before the reset (or, at power-up, any value). The APB side
clears the request within its minimum reset length (at its third edge), so
the request is already low when ``apb_rst_n`` rises. Two resets count as
overlapping when both inputs are low together for at least two pixel cycles:
the top's constraints bound the on-chip paths of the gated request and of
the pixel reset to their synchronizers to one pixel period each, and a
synchronizer that resolves late costs one more cycle. With a shorter overlap the outcome is that of the two resets
one after the other.

Clocks and test
---------------

- ``pix_clk`` (842 ps) drives the top's registers, the twelve SRAMs and the
  eight tiles. ``apb_clk`` (10 ns) is asynchronous to it. Only the handshake,
  the status synchronizers and the reset synchronizers cross.
- The SRAM clock pins are taken off the tree builder and hung on the register
  tree about 50 ps ahead of the mean of their write registers. Their hold
  requirement (50 ps plus 8 ps uncertainty) against a clock-to-output of about
  30 ps at FF would otherwise need two to five hold buffers on each of about
  2,300 inputs. The read path gains the same 50 ps. The lead was 40 ps while
  an inverter stood between each write register and its SRAM pin. Each SRAM's
  branch is a feed buffer beside a free-running tree net, a repeater halfway
  and a drive buffer beside the clock pin, so that the SRAMs far from the
  clock pin still reach their lead.
- The port budgets count from the mean clock arrival, so every north input
  needs about 50 ps of hold delay at FF. The port buffers of the north inputs
  (``vin_*``, ``pass_in``) are delay cells, which their 400 ps of setup to
  spare allow, and each key input, which feeds both ``n0_key`` and
  ``n0_older``, has one more delay cell behind its port buffer, ahead of the
  fanout. The hold repair only tops up what is left at each register.
- The cells that the clock plan places (the north port buffers, the key
  inputs' delay cells, the taps' feed buffers and the SRAM branches'
  buffers) are held against the repairs once placed. A delay cell whose net
  is long drives a short net into a buffer that the electrical repair puts
  behind it, so that no held cell breaks a slew or capacitance limit. The
  final stage checks that every one still has its planned master and lies
  within 50 um of its planned place.
- Each tapped bank's lead at FF stays within 20 ps short of its planned lead
  and 10 ps past it, and its late arrival at SS within 30 ps of the mean, or
  the clock stage stops.
- The leaves of pass-through stage 1 are hung on earlier nets of the
  free-running tree, 12 ps ahead of the mean arrival at FF with their late
  arrivals at most 18 ps ahead of it at SS, inside the clock check's 5 % of
  the period for registers on port paths, which judges the midway between
  early and late arrivals after the taps have loaded the tree. Their hop to stage 2 crosses the tile array and has hold to
  spare. The parity banks' clock gates lead the mean by 10 ps, so that the hop
  from ``split_key``, which has no logic, needs no hold cell. The key banks'
  gates are hung so that their registers arrive no later than the mean, and
  no earlier: their SRAMs follow them, and taken earlier they move the SRAMs'
  read registers and the hop after those.
- The top tree is balanced to the tiles' internal insertion delay, taken from
  their Liberty views.
- Setup uncertainty is 25 ps on ``pix_clk`` and 300 ps on ``apb_clk``, hold
  uncertainty 8 ps, OCV 5 % (10 % on the SRAMs, which have a typical view only).
- LVT is the main threshold, with SLVT on critical paths up to 28 % of cells
  at each level.
- Full mux scan with one domain a chain, so no lockup latches. Each tile has
  four chains. The top has 32 pixel chains and one chain for the APB domain,
  33 in all. Pixel chain k runs from ``scan_in[k]`` into its tile chain (tile
  k / 4, chain k mod 4), as the RTL wires it, then from the tile's
  ``scan_out`` through a segment of the top's own pixel-domain registers to
  ``scan_out[k]``. The top's pixel registers are shared equally among the 32
  segments by location, a quarter of the die's width for each column of
  tiles, so pixel chains differ in length by one at most. Each segment is
  ordered from the tile's scan output towards its scan output port. No chain
  ends on a synchronizer's first stage. Clock gates are ICG cells behind a wrapper,
  with their test enable on ``scan_en``. In shift mode every clock runs at
  10 ns with ``scan_en`` high.
- Every register bank of the top that loads in fewer than every cycle sits
  behind a clock gate: each row's data path (row enable), the capture bank
  (phase-1 cycles), ``n0_older`` (phase-1 cycles), the parity register (odd
  D), each row's APB fields (reset or a write to that row), the holding
  registers (snapshot) and the pixel-side configuration registers (reset or
  load).

Spare cells
-----------

Release 1.2 is the last release whose base layers change, so both levels
carry spare cells for a metal-only change. A spare group holds LVT gates with
their inputs tied low and their outputs open, two scan flip-flops of the
design's kind, and a tie cell:

=================== ================================= ==========================
role                cell                              note
=================== ================================= ==========================
inv0, inv1          INVx2                             the top has inv0 alone
buf                 BUFx2
nand2, nor2         NAND2x1, NOR2x1
and2, or2           AND2x2, OR2x2
xor2                XOR2x1
aoi21, oai21        AOI21x1, OAI21x1
mux                 AO22x1                            the kit has no mux cell
delay0              BUFx4 (tile), HB2xp67 (top)       the level's hold repair cell
flop0, flop1        SDFHx1                            D tied low, on the chains
tie                 TIELOx1                           drives every tied input
=================== ================================= ==========================

The groups are listed in flow/me_tile/spares.tsv (15 cells) and
flow/cassiopeia_me/spares.tsv (14 cells, one inverter, which also serves as
the mux's select), each in two rows of about 3.5 um.
Instances are named ``spare_<group>_<role>``. The groups are fixed after
global placement, before stitching and the clock tree:

- The tile has ten groups on a grid of two columns and five rows over its
  core.
- The top's groups sit on the nodes of a 6 um grid, each where it brings the
  most points of the free rows within reach, since a regular grid of groups
  over the top's core, mostly open rows around twenty macros, took about a
  third more groups. Every free row point, every 2 um, and every pin lies
  within 28.5 um of a group, so every cell that legalizing or repair can
  place lies within 30 um.
- Spare cells are 1 % to 2 % of each level's standard cells.
- The spare flops take ``pix_clk`` from the port, so the tree builder makes
  each a sink of its nearest leaf, and using one later changes no leaf's
  load. Stitching puts them on the chains like any other flop.
- The gates and the tie cell are dont-touch. The flops are not, since a
  dont-touch flop stops the tree builder.

Release 1.3 metal change
------------------------

Release 1.3 changes the top's APB registers in metal alone, on release 1.2's
base layers: ``ID[15:8]`` reads the metal revision, 1, and ``STATUS[2]`` is a
sticky refused flag (interface notes, APB registers). The tile is release
1.2's. Release 1.2's RTL, bench and model stay as they are; the change's RTL,
model and bench are patches in eco/ that make applies to a copy.

In the RTL the flag is one register on ``apb_clk``, ungated, with the
synchronous clear of the row registers, stored as its complement
(``refused_n``), the form that a spare scan flop gives on its inverted output.
It is cleared by the APB reset, set when an access completes with PSLVERR 1
and set back by a write of ``STATUS`` with bit 2 set. That write is accepted in
the error term (``status_clear``), after the point where the row write enable
branches off, because ``STATUS`` at 0x004 has the row index of ``ROW1``.

In the layout the change uses spares of the two groups nearest the APB
registers, at the west end of the south band (eco/change_list.tsv):

- ``ID[8]`` is the read of ``ID``, the net that also drives ``apb_prdata[6]``,
  through group 25's buffer in place of the port's tie cell.
- The error term is release 1.2's PSLVERR gated by NAND2, OR2 and AND2 with
  the ``STATUS`` address and ``pwdata[2]``. For a completing access with
  release 1.2's PSLVERR high, the flag's next complement is the clear term, and
  otherwise it keeps its value: NOR2, AOI21 and OAI21, with PREADY (high out of
  the APB reset) forcing the complement to 1 during the reset. All are group
  25's.
- ``STATUS[2]`` joins the read of ``STATUS`` and the flag to release 1.2's
  read value of bit 2 in group 25's AO22.
- The flag's flop is ``spare_59_flop1``, 36 um east. Group 25's flops were
  not taken: one is the only sink of its pixel leaf, whose buffer would leave
  the clock tree with it, and the other's leaf reaches it from M6. Group 59's
  pixel leaf lies on M1 to M4 and keeps three other sinks. The flop's clock
  is a stub from the APB leaf of the two synchronizers' first stages, 10 um
  away and wired on M1 to M3, whose arrival is within 4 ps of the leaf of the
  ungated APB registers at both corners. The flop leaves its pixel chain,
  whose two neighbours are joined, for the APB chain after the acknowledge
  synchronizer's first stage.

Release 1.4 metal change
------------------------

Release 1.4 changes release 1.3's top again in metal alone. The request of
the configuration handshake reaches the pixel side's synchronizer gated by
``apb_rst_n`` (Configuration, Resets), and ``ID[15:8]`` reads the metal
revision, 2. The tile is release 1.2's. The change's RTL is release 1.2's
with the patches of eco/ and then those of eco2/, in a copy, and so are its
bench and reference model.

In the RTL the gate is one AND of the request register and the reset input,
ahead of the request synchronizer (``me_control``). In the layout it is the
AND2 of spare group 59 (eco2/change_list.tsv):

- Its inputs are the request, the net that also feeds the APB side's next
  request, and ``apb_rst_n`` behind its port buffer, the net of the APB reset
  synchronizer's first stage. Its output is the new input of the request
  synchronizer's first stage.
- Group 25's AND2 is taken by release 1.3, and its other free cells make no
  AND. Group 59 is the next group east, 23 um from the synchronizer.
- ``ID[9]`` takes the read of ``ID`` through release 1.3's buffer, in place of
  its tie cell, and ``ID[8]`` takes back its tie cell.

Register polarity
-----------------

ASAP7's flip-flops have an inverted output only. A register whose name ends
in ``_n`` stores the complement of its value. The top uses this so that a
register takes the inverted output of the register before it, and an SRAM
pin, a tile pin or an output port takes a register's inverted output, with no
inverter between them. Where one register feeds two readers that want it in
unlike forms an inverter remains: ``delay_key`` chooses between
``split_key`` and ``parity_key``, which are one register apart, the filters
add each sample to the one before it, and the clamps compare a value with its
window and then choose between them. The tile keeps every register in its RTL
value, as released. Scan stitching takes each scan input from the previous
flop's output whatever its D stores, so a chain's inversion follows its flop
count alone.

Inter-level budgets
-------------------

The tile's port budgets follow from the top's hops between the feeder
registers in the north band and the tile, and between the tile and the output
registers in the south band. The longest hop is to the south tier, about 140 um
over the north-tier tile on M7.

================ ====================================== ==================
tile port        top's share of the period              tile budget
================ ====================================== ==================
inputs           clock-to-output 45 ps, 140 um of       input delay 400 ps
                 repeated wire about 180 ps, skew and
                 margin 175 ps
outputs          140 um of repeated wire about 180 ps,  output delay 450 ps
                 round and saturate about 120 ps,
                 setup 20 ps, skew and margin 130 ps
================ ====================================== ==================

Inside the tile this leaves 842 - 25 - 400 = 417 ps from an input pin to its
s1 register or clock gate enable, and 367 ps from an s10 clock pin to an output
pin.

Floorplan
---------

The tile was sized at RTL freeze from its synthesized cell area plus 15 % for
scan, tree and repair, at 58 % utilization and 2:1 tall, and its core has
been held at that size since. Inputs are pinned on the north edge and outputs
on the south edge, on M5. The tile routes on M1 to M5, with its
power pins on M5 straps.

The top is about 1.6:1 wide. A north band holds the input registers of all
rows, pass-through stage 1, the upsamplers and all tile feeder registers. A
south band holds decimation, the output registers, pass-through stage 2 and, at
its west end, the APB block. Between the bands the tiles stand in a 4 x 2 array
in the middle with plain channels of at most 12 um: rows 0 and 1 in the west
half, rows 2 and 3 in the east half, rows 0 and 2 in the north tier, and each
row's even and odd tiles side by side. The SRAMs stand in four columns of
three, one column a row and two columns on each side of the tile array. Each
pair of columns faces its pins (left edge, M4) into a shared channel of about
16 um that holds the delay-buffer registers, their control and the remaining
hold buffers. South-tier feeders, north-tier outputs and the pass-through bus
run on M7 over the tiles. The top routes signals to M7, and M8 and M9 carry its
power grid.

The sizes follow from the cell area, the SRAMs and the rules above:

- Tile: 1,294.8 um2 of synthesized cells at RTL freeze plus 15 % is
  1,489 um2, which at 58 % needs a core of 2,567 um2. With a 1.08 um margin
  and the die at 2:1, the tile is 37.53 x 75.06 um (2,817.0 um2), and its
  core 35.37 x 72.90 um (2,578.5 um2, 0.4 % above the sizing, from the site
  and row grid). The merged registers brought the synthesized area down to
  1,246.6 um2, and the routed tile fills 60 % of its core. Its 216 north
  pins and 40 south pins sit on M5 tracks across a 37.5 um edge.
- Tile grid: M5 straps of 0.216 um every 5.4 um for each net. The top's via
  stacks from M8 land on them in rows every 10.8 um, VDD from 0.675 um above
  the core's lower edge and VSS 5.4 um later, which gives 49 VDD and 42 VSS
  landing points. No point of a net then lies more than 6.1 um from a row.
- Top height: a column of three SRAMs (84 um each, 86.4 um apart, so 2.4 um
  stands between them) is 256.8 um tall and sets the middle of the die, with
  the two tile tiers (2 x 75.06 um plus an 11.88 um channel) centred beside
  it. Bands of 15.12 um north and south and a 2.16 um core margin give
  291.6 um.
- Top width: four SRAM columns (33.25 um each), two pin channels of 16.43 um,
  two side channels of 12 um and the tile array (4 x 37.53 um plus three
  11.72 um channels) take 346 um. The rest of the 1.6:1 width goes to logic
  areas beside the SRAM pairs, for a die of 467.86 x 291.60 um (1.604:1).
- Macros stand on a 0.432 um grid in x (eight sites, nine M5 tracks), so tile
  pins fall on the top's M5 tracks. SRAMs step by 2.16 um in y (eight rows),
  so their M4 pins fall on the top's M4 tracks.
- Top grid: M5 straps every 5.4 um for each net as in the tile, M6 and M7
  straps, and M8 and M9 straps of 1.6 um every 5.4 um for each net, so that
  every tile's landing rows meet an M9 strap under a bump.

Static IR drop is at most 3 % a rail in total. The tile's share is 0.5 % and the
top's 2.5 %, since the tile's own drop is small and the top carries the path from
the bumps to the tiles. We assume 16 um bumps on a 50 um pitch for each rail,
modelled as feed points along the M9 straps under each bump.

The tile's share must include the drop along its M5 straps between the points
where the top's via stacks land. In the chip, M5 is fed only where the stacks
come down from M8, and the top's share ends at those stacks. The tile's IR
analysis therefore feeds M5 only at the planned via-stack positions, and the
top grid places a stack at each of those positions over all eight tiles.

Size
----

The plan estimated the tile at 27,000 cells and the top at 18,000 of its own.
``KEYERS`` (keys a row) moves the size most and may be 3 or 4. The first
synthesis of the tile at SS with LVT cells, registers kept, gave:

======= ====== ========= ============
KEYERS  cells  registers area (um2)
======= ====== ========= ============
4       8,599  1,672     1,304.8
3       6,380  1,376     978.7
======= ====== ========= ============

``KEYERS`` = 4 comes nearest the estimate, so it stays at 4.

``KEYERS`` is a parameter of both levels. At 3 the design changes as follows:

- Ports: each tile's key buses are 3 x 10 bits (priorities 3 x 4, enables 3),
  and the top's ``vin_key_`` buses 4 x 3 x 10 bits (priorities 4 x 3 x 4).
  The backgrounds, outputs, pass-through and APB ports are unchanged.
- Registers: ``ID`` reads 0x4D450143 (0x4D450043 before release 1.3). A ``ROWn`` word holds the key enables
  in bits [3:1], and bit 4 reads as 0 and is ignored on write.
- Latency: unchanged, 10 clocks in the tile and 28 + D from ``vin_`` to
  ``vout_``, because slot 2 waits a level in registers.
- Delay buffer: a word is 408 bits (204 a clock), which two SRAMs would
  hold. The RTL keeps three SRAMs a row, so the third stores only zeros.
- Size: the tile's first synthesis gave 6,380 cells (table above).

The top passes ``KEYERS`` to its own blocks but not to the tiles, which are
hardened once with their own default. A build at 3 must set both defaults.
A top at 3 over a tile built at 4 still composites correctly, because the
tile's fourth key is tied to 0 and stays disabled, but it keeps the area of
four keys.

The first synthesis of the top with the tiles as black boxes gave 45,570
cells, and 50,976 (20,811 registers) once the decimator took its final form. The tile is about
a third of the planned size: the products are built as carry-save trees of full
adders with narrow final adders, and most of the planned area was margin. We
correct the planned tile size to about 9,000 cells after synthesis (about
10,500 with scan, tree and repair), and neither pad the design nor cut its
function. The locked limit (54,000 cells) is an upper bound and is not affected.

The top is nearly three times its estimate of 18,000 cells. Most of it is
registers that the data flow fixes: 1,904 a row in the delay path, the north
input registers, the feeders, the decimators and 1,280 pass-through flops.
ASAP7's flip-flops have an inverted output only, so a register kept in its
true polarity brings an inverter, which accounts for about 18,000 cells. We
correct the planned top to about 51,000 cells after synthesis. Its locked
limit (36,000 cells, of which synthesis may hold 1.5 times) is met.

In release 1.1 the top's RTL stores a complement where that spares an
inverter (Register polarity), the older sample of each SRAM word comes from
its own north register, and synthesis runs at its highest effort with four
builds. The top then synthesizes to 35,889 cells (20,811 registers, 4,621
inverters), against 51,178 in release 1.0 (runs R13 and R14).

The tile's register copies were later merged back into single registers
(RTL freeze below). Synthesis of the tile then gives:

=================== ====== ========= ============
RTL                 cells  registers area (um2)
=================== ====== ========= ============
copies in the RTL   8,462  1,672     1,294.8
merged (05f91b9)    8,328  1,503     1,246.6
=================== ====== ========= ============

RTL freeze
----------

The RTL was frozen at commit c3d3242. The runs after that (the tile's whole
sign-off, the top's clock tree, routing and first whole sign-off) called for
no RTL change. One change followed, at commit 05f91b9: the four groups of
register copies in the tile (``u_rank.s2_select_copy``,
``u_crossbar.s3_one_minus_copy``, ``u_level1.s5_pair0_one_minus_copy`` and
``u_level2.s7_stack_one_minus_copy``) were merged back into single registers.
Its reason is the clone record's before-and-after table of that time: the
merged variant closed at +78.3 ps against +65.7 ps with 169 fewer flops. The
layout now duplicates registers from placed timing instead (Pipeline). The
RTL is frozen at commit 05f91b9, and a later change needs a reason from a
report, a review or a failing test.

Release 1.1 changed the top's RTL after the freeze, for the reason of the
synthesis report of release 1.0 (run R13): 19,911 of its 51,158 cells were
inverters behind registers kept in their RTL polarity. The registers that
store a complement, the second north register and the clock gates of the
banks that load in fewer than every cycle are the whole change, and the bench
and the model are unchanged. The tile's RTL is unchanged.

At 58 % utilization and 2:1, the tile's die outline is 37.530 x 75.060 um
(2,817.0 um2), with its core at 35.370 x 72.900 um.
