Cassiopeia-ME interface
=======================

These notes give every port and register of both levels and what is seen at
each. Timing inside the block (latencies, delay buffer, black-out, handshake)
is in the specification. A cycle is a ``pix_clk`` cycle unless stated, and a
value "in cycle c" is the one sampled at the rising edge that ends cycle c.

me_tile ports
-------------

``KEYERS`` is a parameter (3 or 4). Key k of a packed bus occupies bits
[10k+9:10k] (priority: [4k+3:4k]).

================ ===== ============ ===============================================
port             dir   bits         meaning
================ ===== ============ ===============================================
``pix_clk``      in    1            pixel clock, 842 ps
``key_y``        in    KEYERS x 10  shaped key luma code
``key_cb``       in    KEYERS x 10  shaped key Cb code (4:4:4, after the upsampler)
``key_cr``       in    KEYERS x 10  shaped key Cr code
``key_alpha``    in    KEYERS x 10  key alpha, 1023 is opaque
``key_priority`` in    KEYERS x 4   larger is nearer the viewer
``key_enable``   in    KEYERS       0 makes the key transparent and sends it back
``bg_y``         in    10           background luma code (opaque)
``bg_cb``        in    10           background Cb code
``bg_cr``        in    10           background Cr code
``mix_y``        out   12           composite luma, 12-bit code
``mix_cb``       out   12           composite Cb, 12-bit code
``mix_cr``       out   12           composite Cr, 12-bit code
``scan_en``      in    1            scan shift enable
``scan_in``      in    4            scan chain inputs
``scan_out``     out   4            scan chain outputs
================ ===== ============ ===============================================

Inputs in cycle c, all sampled together with ``key_enable`` in the same cycle,
give ``mix_*`` in cycle c + 10. The tile has no reset. Its outputs are
defined from the tenth cycle after all inputs are driven with known values.
The data bank of a key whose ``key_enable`` is 0 holds its old (or unknown)
value, and the output never depends on it. In the RTL ``scan_out`` is tied low,
and the chains are stitched in the layout.

cassiopeia_me ports
-------------------

Row r of a packed row bus occupies bits [10r+9:10r]. Key k of row r occupies
bits [(r * KEYERS + k) * 10 +: 10] (priority: [(r * KEYERS + k) * 4 +: 4]).

================ ===== ================= ==========================================
port             dir   bits              meaning
================ ===== ================= ==========================================
``pix_clk``      in    1                 pixel clock, 842 ps
``pix_rst_n``    in    1                 pixel-domain reset, active low
``apb_clk``      in    1                 APB clock, 10 ns, asynchronous
``apb_rst_n``    in    1                 APB-domain reset, active low
``vin_bg_y0``    in    4 x 10            background Y of the even pixel
``vin_bg_y1``    in    4 x 10            background Y of the odd pixel
``vin_bg_cb``    in    4 x 10            background Cb, co-sited with the even pixel
``vin_bg_cr``    in    4 x 10            background Cr
``vin_key_y0``   in    4 x KEYERS x 10   key Y, even pixel
``vin_key_y1``   in    4 x KEYERS x 10   key Y, odd pixel
``vin_key_a0``   in    4 x KEYERS x 10   key alpha, even pixel
``vin_key_a1``   in    4 x KEYERS x 10   key alpha, odd pixel
``vin_key_p0``   in    4 x KEYERS x 4    key priority, even pixel
``vin_key_p1``   in    4 x KEYERS x 4    key priority, odd pixel
``vin_key_cb``   in    4 x KEYERS x 10   key Cb, co-sited with the even pixel
``vin_key_cr``   in    4 x KEYERS x 10   key Cr
``vout_y0``      out   4 x 10            output Y, even pixel
``vout_y1``      out   4 x 10            output Y, odd pixel
``vout_cb``      out   4 x 10            output Cb
``vout_cr``      out   4 x 10            output Cr
``pass_in``      in    640               pass-through bus in
``pass_out``     out   640               pass-through bus out, 2 clocks later
``apb_psel``     in    1                 APB3 select
``apb_penable``  in    1                 APB3 enable (access phase)
``apb_pwrite``   in    1                 APB3 write
``apb_paddr``    in    12                APB3 byte address
``apb_pwdata``   in    32                APB3 write data
``apb_prdata``   out   32                APB3 read data
``apb_pready``   out   1                 APB3 ready
``apb_pslverr``  out   1                 APB3 error
``scan_en``      in    1                 scan shift enable (both domains)
``scan_in``      in    33                scan chain inputs (0 to 31 pixel, 32 APB)
``scan_out``     out   33                scan chain outputs
================ ===== ================= ==========================================

Video in cycle c appears at ``vout_`` in cycle c + 28 (background) and c + 28
+ D (keys), subject to the black-out rules of the specification. ``vout_``
outputs are black (Y 64, Cb and Cr 512) from the second edge after
``pix_rst_n`` is seen low and stay black until a row is enabled and refilled.
With ``scan_en`` low in cycles c to c + 2, ``pass_out`` in cycle c + 2 equals
``pass_in`` in cycle c, whatever the resets do. In the RTL ``scan_out`` is tied
low and each tile's ``scan_in[j]`` is ``scan_in[4t + j]`` for tile t (row r,
even tile t = 2r, odd t = 2r + 1). The layout keeps that wiring and puts a
segment of the top's own registers behind each tile chain, between the tile's
``scan_out[j]`` and ``scan_out[4t + j]``.

APB registers
-------------

The APB port follows APB3 with zero wait states. ``paddr[1:0]`` is ignored.
Every register is 32 bits.

======= ============ ======= =========== ================================================
offset  name         access  reset       fields
======= ============ ======= =========== ================================================
0x000   ``ID``       RO      0x4D450244  [31:16] 0x4D45, [15:8] metal revision (2),
                                         [7:4] rows (4), [3:0] KEYERS
0x004   ``STATUS``   RO, W1C see below   [0] update pending, [1] pixel side not loaded,
                     on [2]              [2] refused (sticky, cleared by writing 1)
0x010   ``ROW0``     RW      0           [0] row enable, [KEYERS:1] key enables,
                                         [24:16] delay D (0 to 500)
0x014   ``ROW1``     RW      0           as ROW0
0x018   ``ROW2``     RW      0           as ROW0
0x01C   ``ROW3``     RW      0           as ROW0
======= ============ ======= =========== ================================================

- Bits not listed read as 0 and are ignored on write.
- ``STATUS[0]`` is high while the set is dirty, a request is raised, the
  synchronized acknowledge is high or the synchronized not-loaded flag is high.
  ``STATUS[1]`` is the synchronized not-loaded flag. After an APB reset alone,
  ``STATUS`` reads 1 (dirty) until the transfer completes. After both resets it
  reads 3 until the first load, from the first access where the pixel reset
  began at least two APB cycles before the APB reset ended.
- ``STATUS[2]`` is set by every access that completes with PSLVERR 1 and stays
  set until a write of ``STATUS`` with bit 2 set, or an APB reset, clears it. It
  is for software behind a bridge that drops PSLVERR. A read has no side effect.
- ``ID[15:8]`` is the metal revision, which tells software whether ``STATUS[2]``
  exists and whether the resets behave as below when both are short.
- A ``ROW`` read returns the APB register (the last accepted write), not the
  pixel-side copy.

Release 1.2 (metal revision 0) reads ``ID`` as 0x4D450044 and ``STATUS[2]`` as
0, and refuses every write of ``STATUS``. Release 1.3 (metal revision 1) reads
``ID`` as 0x4D450144 and has the flag. In both, two resets at their minimum
lengths can end with the pixel side loading the set from before them, so rows
can show video before software enables them and ``STATUS`` can read 1 after
both resets.

Transfer outcomes
~~~~~~~~~~~~~~~~~

=========================================== ================================================
access                                      outcome
=========================================== ================================================
write ``ROWn`` with D <= 500                accepted, PSLVERR 0, dirty set
write ``ROWn`` with D > 500                 PSLVERR 1, ``STATUS[2]`` set, nothing else changes
write ``ID``                                PSLVERR 1, ``STATUS[2]`` set, nothing else changes
write ``STATUS`` with bit 2 set             PSLVERR 0, ``STATUS[2]`` cleared, nothing else
                                            changes (no ``ROW1`` write, no transfer)
write ``STATUS`` with bit 2 clear           PSLVERR 1, ``STATUS[2]`` set, nothing else changes
read or write of any other offset           PSLVERR 1, PRDATA 0, ``STATUS[2]`` set, nothing
                                            else changes
read of a mapped register                   PRDATA the register, PSLVERR 0, no side effect
any access while the APB reset is asserted  PREADY 0: the access phase waits, then
(synchronizer tail included)                completes in the first cycle after the reset
=========================================== ================================================

PRDATA carries the addressed register in the access phase of a read
(``apb_psel``, ``apb_penable`` and not ``apb_pwrite``), wait states included,
and is 0 otherwise. PSLVERR is 0 outside an access phase that completes.
PREADY depends only on the APB reset, not on the select.

Where requests meet
~~~~~~~~~~~~~~~~~~~

=============================================== ==========================================
case                                            outcome
=============================================== ==========================================
a write completes while a transfer is in        the write sets dirty and goes out with
flight (request high, or acknowledge not yet    the next transfer; the final pixel-side
seen low)                                       set equals the last written values
a write completes in the cycle the APB side     the snapshot takes the registers before
starts a transfer                               the write; dirty stays set, so the
                                                write follows in the next transfer
writes to several rows back to back             each sets dirty; the rows may arrive in
                                                one transfer or in several, in any split,
                                                but the last transfer carries all of them
a row enable and a D change in one write        one load, one black-out of D + 30 clocks
                                                with the new D
a key enable change alone                       no black-out. The new enables apply from
                                                the luma output in cycle e + 17, where e
                                                is the first cycle in which the new set
                                                is held. Chroma mixes old and new enables
                                                around it (specification, Black-out and
                                                refill).
a pixel reset during a transfer                 if the pixel side had loaded, the
                                                not-loaded flag sends the set again; if
                                                not, it loads once the reset has ended;
                                                either way the set arrives
an APB reset during a transfer                  the registers return to 0; the APB side
                                                waits for the acknowledge to fall, then
                                                sends the all-zero set. The pixel side
                                                loads the set in flight only if it saw
                                                the request before ``apb_rst_n`` fell
both resets, in either order or overlapping,    the pixel side loads nothing until both
during a transfer or from power-up              have ended; every row is black and
                                                ``STATUS`` reads 3 until the all-zero set,
                                                or a write completed after the resets,
                                                is loaded
an access in the first cycle after the APB      completes normally (PREADY 1) with the
reset ends                                      reset values
an access in the first cycle after the pixel    completes normally; a write is sent once
reset ends                                      the handshake is idle
a refused access, and the flag's clear          never in one cycle: one access completes a
                                                cycle, and each sets or clears the flag
an APB reset while ``STATUS[2]`` is set         the flag reads 0 after the reset, whether or
                                                not a transfer or the pixel reset is under way
=============================================== ==========================================

The order in which rows arrive within one transfer is not visible: the pixel
side loads all four rows at one edge.
