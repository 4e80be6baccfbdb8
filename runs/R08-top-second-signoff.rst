R08 top, second whole sign-off
==============================

The layout of commit d438ee6 (the fixes that R07 found) went through a whole
sign-off run of the top (``signoff run signoff/cassiopeia_me.toml``, about
1 hour 55 minutes, commit 8f92228 for its configuration), followed by a run of
``--only structure,equiv,crossings,rtl,slack,drc,record`` on the same layout
with the rows of the first run's misses removed from signoff/pending.

What changed against R07:

- DRC. The via stacks from the M8 landing rows to the tiles' M5 straps are at
  most four cuts tall, so no M6 pad is wider than 640 nm. The sampled windows
  show no marker outside the rules that stock blocks break too.
- Hold. Repair now aims 15 ps past the limit on the routed estimate, and the
  scan-input endpoint of R07 passes.
- Crossings and structure. The synchronizers, the reset synchronizers, the
  holding registers of the APB bridge and the APB bits that read as 0 or are
  ignored are listed in the configuration with their reasons.

The tiles' scan inputs are still open. The RTL drives each tile's
``scan_in[j]`` from the port ``scan_in[8r + j]`` (or ``8r + 4 + j``), and
stitching placed a segment of the top's own flops ahead of the tile, so the
final netlist drives those 32 pins from a top flop. The ``[[inserted]]`` entry
names top ports only, and a pattern on the tiles' pins stopped both checks
with an error::

    ERROR rtl    error run: [[inserted]] ports: *u_tile_*/scan_in* matches no port of the final netlist
    OPEN  equiv  fail macros: 32 of 4932 macro inputs differ from the synthesised netlist: g_row[3].u_tile_odd/scan_in[0] ...
    OPEN  rtl    error registers: 746 of 20811 registers' next states are undecided, with differences elsewhere ...

The difference is of our own making, since the chain order decides which
driver a tile pin has. The fix is to stitch each chain as port, tile chain,
top segment and port, which keeps the RTL's driver on every tile pin. That
restitch is run R10.

Flat timing of both levels (``make own-flat-timing`` on this run's netlists
and parasitics with the tile's R06 netlist under each instance) passes at
both corners and in both modes. The scan-input miss of R07's flat timing is
gone.

============================= ============== =====================================
figure                        R07 (5a0163a)  R08 (d438ee6)
============================= ============== =====================================
setup at SS (sign-off)        +92.6 ps       +111.3 ps
hold at SS / FF (sign-off)    -2.8 / -0.1 ps +9.0 / +3.75 ps
setup at SS (flat timing)     +68.2 ps       +68.2 ps
hold at SS / FF (flat timing) -5.1 / -2.5 ps +13.9 / +6.1 ps
DRC markers judged            67             0
VDD / VSS drop                1.14 / 1.31 %  1.32 % (worse rail)
power (TT, estimate)          157 mW         157.2 mW
checks failing                6              equiv, rtl (tile scan inputs), record
============================= ============== =====================================

Not checked in this run: the top's figures were not written to
runs/signoff.csv (the record check stays open until the closing run writes
them), and the layout picture of doc/images was redrawn from this layout.
