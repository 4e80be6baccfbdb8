R07 top to GDS and its first whole sign-off
===========================================

The top was taken through its clock tree, global and detailed routing, fill
and the GDS merge on the routed tile's views (commits 83c92b4 to 5a0163a), and
then through a whole sign-off run (``signoff run signoff/cassiopeia_me.toml
-j 6``, about 2.5 hours, output in build/signoff/cassiopeia_me).

Decisions on the way:

- The SRAM clock pins were taken off the tree builder and hung on the
  free-running register tree through a buffer pair each, 35 to 43 ps ahead of
  their write registers at FF (design review DR-8). No hold buffer stood at an
  SRAM input after the tree, and one after global route.
- Hold repair first inserted 14,200 cells, mostly on scan and input-port
  paths. Freeing the kit's delay cells for hold repair took that to 6,900.
- Global routing squeezed wires through the 0.24 um gap between the SRAMs of a
  column and overflowed there. The SRAMs of a column now stand 2.4 um apart
  with no rows between them.
- The tiles' registers lie within 13 ps of the top's after the tree.

The routed top had 0 router markers, setup +89 ps and hold +3.4 ps on the
flow's extracted wires. Global route left 2 gcell edges one track over their
adjusted capacity, which detailed routing resolved.

Sign-off lines that failed::

    FAIL  slack   hold/func/SS: -0.002752 ns (at least 0), scan_in[10] to g_row[3].u_blank.blank_count[4]$_DFFE_PP_/SI; 1 of 45601 endpoints miss
    FAIL  drc     rule/M6.W.2: 67 of 'Max. vertical width of M6 : 640nm' at (299.54, 223.69) ... ; stock blocks have none
    FAIL  crossings  unlisted/func: 101 crossings with no [[crossing]] entry: apb_rst_n (asynchronous) to u_control.u_apb_reset_sync.meta ...
    FAIL  structure  constant_output: 14 constant outputs ... apb_prdata[10] ...; unread_input: 20 unread inputs ... apb_paddr[0] ...
    FAIL  equiv   macros: 32 of 4932 macro inputs differ from the synthesised netlist: g_row[3].u_tile_odd/scan_in[0] ...
    FAIL  rtl     macros: the same 32 tile scan inputs; 744 decimator registers undecided with differences elsewhere

Diagnosis and fixes (commit d438ee6, not yet through a whole run):

- M6.W.2: the via stacks from the M8 landing rows down to the tiles' M5 straps
  were as tall as the strap, which left 784 M6 pads 1.5 um high against the
  kit's 640 nm limit. The stacks are now at most four cuts tall.
- Hold: sign-off read a long scan-input path 6 ps worse than the flow, so
  hold is now repaired 15 ps past its limit on the routed estimate.
- Crossings, structure, equiv and rtl: the configuration listed no crossing,
  no APB bit that reads as 0 or is ignored, and not the tiles' scan inputs as
  rewired by stitching. It now lists the request, acknowledge and not-loaded
  synchronizers, the two reset synchronizers, the holding registers as a
  qualified crossing, the APB bits with their reason, and the tiles' scan
  inputs under the inserted scan ports. The undecided decimator registers
  should then rest on the random runs, which the differences at the tile pins
  had stopped.

==================================== ==============
figure (sign-off, run of 5a0163a)    value
==================================== ==============
setup at SS                          +92.6 ps
setup at FF                          +279.0 ps
hold at SS / FF                      -2.8 / -0.1 ps (one scan-input endpoint)
VDD / VSS drop                       1.14 % / 1.31 %
power (TT, estimate)                 157 mW
placement, grid, power, macros, ir,  pass
lvs, clocks, sdc, constrained,
exceptions, electrical, corners,
parasitics, routing, levels, goals,
gatesim, mutants, coverage, bench,
size
record                               error: no row for the top yet; a
                                     run of slack and size on the same
                                     layout with --record wrote four rows
==================================== ==============

Not yet known: whether commit d438ee6 clears every miss. The next whole run of
the top does that.
