R11 closing run, first attempt
==============================

``make signoff`` was started in a clean clone of commit bbdf14e with an empty
build folder. It took both levels from RTL to GDS in about six minutes (tile
synthesis at 22:08, the top's GDS at 22:14), with the tile byte for byte the
same as the one that R09 signed off (the same ``11_final.def`` checksum).

The first call passed ``--record --release`` to each level's run, which the
sign-off command refuses::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The top's figures were therefore written by a run of their own on the same
layout (``signoff run signoff/cassiopeia_me.toml --record --only
bench,size,placement,routing,power,slack,constrained,exceptions``), and
``make signoff SIGNOFF_FLAGS=--release`` was started again on the built
layout. The tile passed::

    SIGNOFF PASS me_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The top passed equiv, rtl, structure, bench, coverage, mutants, gatesim, lvs,
grid, placement, slack, corners, ir and macros, and failed two checks::

    FAIL  crossings  fail unlisted/func: 32 crossings with no [[crossing]] entry: scan_in[31] (asynchronous) to g_row[3].u_tile_odd.scan_in[3] (pix_clk)
    FAIL  electrical fail slew/func/SS: 3 pins over; worst rebuffer802/A 0.3239 ns (at most 0.32), rebuffer836/A 0.3237 ns (at most 0.32)

The run was stopped there, before drc, clocks, routing and record had
reported, since both misses needed a change.

Diagnosis and fixes
-------------------

- Crossings. After the scan restitch (R10) each ``scan_in`` port drives its
  tile's ``scan_in`` pin directly. In function mode the port carries only a
  maximum delay, so the crossing search takes it as asynchronous, and the
  scan multiplexers that ignore it sit inside the tile, where case analysis
  cannot reach. Before the restitch the port reached top flops only, whose
  multiplexers the held scan enable switches off. The configuration now lists
  these 32 pins as a static crossing in function mode, with that reason.
- Slew. All three pins lie on one net of the scan enable tree, driven by a
  BUFx2 with 14 loads (45 fF). The tree's buffers are kept out of the flow's
  repairs, and the flow's timer read 124 ps at those pins against sign-off's
  324 ps, so neither the stage's repair nor a first retry with a 10 % slew
  margin touched the net. The tree held 43 weak drivers (BUFx2, BUFx3, INVx1,
  INVx2 and a delay cell). The global route stage now replaces each of them
  by BUFx6f or INVx4 before a slew and capacitance repair with a 10 % margin.
  The scan enable is held by case analysis in both modes, so the change
  touches no timed path.
- The stage keys did not hash a level's hook scripts, so a changed hook did
  not rebuild its stage. They do now.

Figures of this layout
----------------------

===================================== ===================================
figure                                value (record run of bbdf14e)
===================================== ===================================
setup at SS                           +63.3 ps
hold at SS / FF                       +12.0 / +5.3 ps
cells placed (top, tiles aside)       67,275, of them 5,768 hold cells
cell area (top)                       11,242.7 um2
power (TT, estimate)                  119.7 mW, with the tiles at 0 mW
===================================== ===================================

The power figure is low because the tile's sign-off folder was emptied by
the tile's own run while the top's power check was reading it, so each tile
counted as nothing. The next run records the top's figures after the tile's
run has finished. DRC, clocks, routing and the record were not judged on this
layout.
