R10 top scan restitch and hold cells by class
=============================================

The top's second whole sign-off run failed equivalence and the RTL check on
the 32 tile scan inputs, and left 746 registers undecided behind them. The
RTL drives each tile's ``scan_in[j]`` from the port ``scan_in[4t + j]``, but
stitching put a segment of the top's flops between that port and the tile,
so the tile pin had a new driver that neither check could pair. The sign-off
configuration can only name top ports as inserted, so the chain order had to
change instead.

Scan restitch
-------------

Commit 7800391 keeps the RTL's wiring from each pixel scan input port to its
tile chain. The tile's ``scan_out[j]`` now feeds the first flop of the chain's
top segment, and the segment ends on ``scan_out[4t + j]``. Segments are shared
out by location as before (646 or 647 flops each), and each is ordered in
bands across the line from the tile's scan output pin to the scan output
port, taking whichever direction of the first band gives the shorter hops at
the two ends. The clock tree stage still regroups each segment by clock leaf
(7,193 hops between leaves before, 1,488 after). The APB chain is unchanged.
The scan check now also fails a chain that reaches its tile after top flops.

We ran the top from the stitch stage to GDS on the current tile views
(``make cassiopeia_me-gds``, 4 threads). The tile's own stage keys are older
than the flow's later changes to its common scripts, so make was told to keep
the tile's database, GDS and views as they are (``-o``), and the tile was not
rebuilt. Global route left 4 gcell edges over their adjusted capacity with
free tracks, and detailed routing ended with 0 markers.

Sign-off lines on this layout::

    PASS  equiv        6 of 6 items passed, 80 s
    PASS  rtl          7 of 7 items passed, 221 s
            note: not a full proof: 23 of 68199 compare points rest on 20000 random cycles (g_row[1].u_output.u_cb_decimator.output_sum[10] ...)
    PASS  electrical   13 of 13 items passed, 1610 s
    PASS  slack        36 of 36 items passed, 1612 s
    figures: period_ns=0.842 setup_slack_ns=0.08159 hold_slack_ns=0.010105

The long scan-input path that missed hold in flat timing (``scan_in[10]``
into a top segment) no longer exists. Each scan input port now feeds its
tile through the port buffer and repair's inverters. On sign-off's own
parasitics, one corner a session, the worst of the 32 port-to-tile paths has
hold slack +149.8 ps at SS and +86.0 ps at FF (``scan_in[12]`` into
``g_row[1].u_tile_odd/scan_in[0]``).

==================================== ===================== =====================
figure                               second whole run      this layout
==================================== ===================== =====================
setup at SS (sign-off)               +111.3 ps             +81.6 ps
hold at SS / FF (sign-off)           +9.0 / +3.75 ps       +27.0 / +10.1 ps
flat setup at SS                     +68.2 ps              +65.7 ps
flat hold at SS / FF                 -5.1 / -2.5 ps        +27.0 / +10.0 ps
flow's final setup / hold            +104.3 / +3.4 ps      +87.9 / +10.0 ps
cells (taps and fill aside)          69,942                67,724
cell area                            11,430.6 um2          11,263.2 um2
SLVT share                           7.4 %                 6.6 %
hold cells                           7,817                 6,174
equiv / rtl (sign-off)               32 tile inputs differ pass / pass
==================================== ===================== =====================

Setup at SS fell by about 30 ps. The worst paths are now the last hops from
a segment to its scan output port, up to 593 um from the eastern tiles'
segments to the west edge, which the flow buffers to meet the port's one
period on chip. Our own checks on this layout pass: the scan check (33
chains), the floorplan check (13 of 13), the scan shift through all 33 chains
of the top (1,064 or 1,065 flops through each tile, 120 on APB), flat timing
(12 of 12) and the port skew (8 of 8, at most 12.4 ps from the mean at SS
and 8.4 ps at FF).

Hold cells by class
-------------------

``make cassiopeia_me-hold-classes`` (commit bcbdc03) reads the final database
with the functional constraints and sorts every cell that hold repair named
``hold<N>`` by the driver behind it and the loads in front of it, through
buffers and inverters. The first rule that matches takes the cell: SRAM,
tile, input port, scan hop, other. It fails on a cell that fits no class.
With the output of one hold cell disconnected in a copy of the global route
database it stopped with::

    FAIL hold classes: hold12704 is not connected on one input and one output
    hold classes: 1 of 6174 hold cells fit no class

================ =================== ===================
class            second whole run    this layout
================ =================== ===================
input port       3,731               3,951
other            1,747               999
SRAM             1,318               39
scan hop         988                 1,051
tile             33                  134
total            7,817                6,174
================ =================== ===================

Input ports are the largest class in both (``vin_key_*`` 2,402, ``pass_in``
1,254 and ``vin_bg_*`` 295 on this layout). Their minimum input delay of 0
counts from the mean register arrival, which the hold check takes early,
while the capturing north register is taken late, each with 5 % derate. The
north input registers also sit on leaves later than the mean. At FF on the
second run's layout::

    210.3  210.3   clock network delay (propagated)    reference, early
      0.0  210.3 v input external delay
    249.5  249.5   clock network delay (propagated)    n0_key[3]/CLK, late
      8.0  257.5   clock uncertainty
      6.3  263.8   library hold time

So every input needs about 40 ps beyond its port buffer, with the flow's hold
margin on top, which is two delay cells. The budgets are the
specification's and stay as they are. We tried three times to clock these
registers earlier in the clock tree stage, judged at the clock tree and
global route stages:

- A buffer for each leaf group on an earlier net of its own branch, aimed
  30 ps ahead of the mean at SS. The few upper nets that took the new
  buffers slowed by up to 58 ps, the moved registers landed at 395 to 490 ps
  against a mean of 445 ps, and the tree stage ended with 4,998 hold cells
  against 4,340 without it.
- The registers straight onto the net above their leaf buffer, at most 35 ps
  ahead of the mean. The gated branches step about 80 ps a level at SS, so
  only 154 registers on 9 leaves stayed within the bound (4,371 cells).
- The leaf buffer fed from the net two levels up, with the same bound. It
  moved 654 pass-through registers and none of the gated north registers.
  ``pass_in`` cells fell from 1,254 to 927 at global route, but ``vin_key_*``
  rose from 2,402 to 2,679, and the total (6,089 against 6,174) moved no more
  than between two runs.

None of the three is committed. The specification's port skew limit (42.1 ps
from the mean) and the tree's level steps leave no place for the north
registers far enough ahead, so the input-port class is open. The drop in the
SRAM class came with the new tree, whose SRAM leads came out at 34.3 to
50.6 ps at FF, and not from a change aimed at it.

Not run or open
---------------

- No whole sign-off run of this layout: only equiv, rtl, slack and
  electrical. DRC, LVS, IR, clocks, crossings and the other checks have not
  seen it. The slack and electrical run had 2 jobs, not 4, to keep within our
  share of the machine's cores beside the equivalence run.
- The record row stays open: this layout has not been run with ``--record``.
- Flat timing and the scan shift read sign-off's netlist and parasitics of
  this layout for the top, and the tile's own final netlist and extracted
  parasitics from its flow, since the tile's sign-off outputs are not in this
  build.
- 23 decimator compare points of the RTL check rest on random cycles, not on
  a proof.
