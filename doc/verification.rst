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

See the table of runs below, each named by its plusargs.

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
       the first cycle after each reset
     - DR-4, DR-5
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

What is not covered
-------------------

- The SRAM addressing and the parity select are checked only through the
  outputs, at D = 0, 1, 499, 500 and many small values.
- PRDATA in a setup phase and PREADY outside an access phase are not compared.
- ``KEYERS`` = 3 is linted and smoke-tested in the RTL, but not run in the
  benches, which follow the built value of 4.
- S-1 cannot be shown inside the specified minimum reset length.
- The odd tile's chroma reaches the output only through the decimator's
  residual, so a fault that shifts it by less than the rounding can stay
  hidden.
