R28 sign-off DRC over the changed windows of release 1.4
========================================================

The sign-off DRC of the top runs its deck on a drawn fifth of the die's
1,410 windows (282), and ``--seed N`` draws another fifth. Release 1.4's
change touches 13 windows at the die's south-west corner (``make
eco-gds-compare`` against release 1.3's GDS, R25 and R26): 0 0, 0 1, 1 0,
1 1, 2 0, 2 1, 3 0, 3 1, 3 2, 4 0, 4 1, 5 0 and 5 1, by column and row. The
closing run's default draw (R26, R27) checks 0 1 and 4 1. This record covers
the others with sign-off runs of the drc check alone.

Scanning the seeds' draws
-------------------------

As in R23, each seed was started as ``signoff run
signoff/cassiopeia_me_eco2.toml --only drc --seed N -j 1 --out <its own
folder>``, stopped once the deck had begun on its first window, and
``scripts/eco/drc_draw.py`` (``make eco-drc-draw``) listed the changed
windows among its 282 streams. Each scan's folder holds about 2.7 GB of
window streams and layout: scans whose folders were kept filled the disk
during the first closing run (R27), so a scan now deletes its folder once
its draw is read. The scans ran on the builds of R26 and of R27's first
closing run, whose changed top's final DEF (sha256 c3fa6b57...) and GDS with
its write times set to zero (sha256 e1f6a82f..., ``scripts/gds_hash.py``)
are those of the closing run. The default draw and seeds 2 to 8, 10 and 12
hold the same changed windows here as in R23 among the windows that both
changes touch (0 0, 0 1, 1 0, 1 1, 2 0, 2 1, 3 1, 4 1 and 5 1), so a draw
follows from the seed and the die's grid. The draws of
seeds 3, 7, 10 and 12 were first read in the scans of R25 and R26, and again
from the finished runs below.

====== ============================ ======================================================================
seed   changed windows in the draw  outcome
====== ============================ ======================================================================
none   0 1, 4 1                     finished in the closing run (R27, and R26)
2      0 1, 1 1, 3 1                stopped
3      0 0, 1 1, 2 1, 3 1           stopped: 19 holds 0 0, 7 holds 2 1
4      1 1, 2 1                     stopped
5      1 1                          stopped
6      1 1, 2 1                     stopped
7      0 1, 1 1, 2 0, 2 1, 4 1      finished (2 0)
8      0 1                          stopped
10     0 1, 1 0, 1 1, 3 1, 4 1      finished (1 0)
12     1 1, 3 1, 5 1                finished (5 1)
13     0 1, 1 1, 2 1                stopped
14     1 1, 2 1                     stopped
15     0 1, 1 1, 2 1                stopped
16     1 1                          stopped
17     0 1, 3 1                     stopped
18     0 1, 4 1                     stopped
19     0 0, 1 1, 5 0                finished (0 0, 5 0)
20     0 1, 1 1, 2 1                stopped
21     0 0, 0 1, 1 1, 3 1           stopped
22     0 1, 2 1                     stopped
23     0 0, 0 1, 1 1, 2 1, 3 1      stopped
24     not read                     stopped by the full disk before its deck began
25     0 1, 1 1                     stopped
26     1 1, 2 1                     stopped
27     0 1, 1 1, 2 1                stopped
28     0 0, 0 1, 1 1, 2 1           stopped
29     0 1, 2 1, 3 1                stopped
30     0 1, 1 1                     stopped
31     not read                     stopped before its deck began, to free memory for the own checks
41     0 1, 5 1                     stopped: 12 holds 5 1
42     0 1, 1 1                     stopped
43     0 1, 1 0, 3 1                stopped: 10 holds 1 0
44     0 1, 1 1                     stopped
45     not read                     stopped before its deck began, to free memory for the own checks
====== ============================ ======================================================================

Windows 3 0, 3 2 and 4 0 lie in none of the 31 draws read (the default and
30 seeds). The draws are not uniform over the die: over ten seeds' 2,820
streams, row 0 of the grid (the die's south edge) held 68 and columns 3 and
4 held 284, yet no stream of those ten fell in columns 0 to 6 of row 0.
Windows 2 0, 3 0, 4 0 and 5 0 hold filler and tap cells only, and 3 2 lies
mostly over the SRAM of row 0's bank 2, which has no layout; 2 0 and 5 0 were
drawn once each in 31 draws.

Finished runs
-------------

Seeds 7, 10 and 19 ran as ``signoff run signoff/cassiopeia_me_eco2.toml
--only drc --seed N -j J --out <its own folder>`` in the checkout of R27's
first closing run, on its GDS: sha256 9f5b721c... as written, the hash that
each run's report names, and e1f6a82f... with its write times set to zero,
as the closing run's GDS (``make release-hashes``,
runs/cassiopeia_me_eco2-release-1.4.hashes); its final DEF is the closing
run's (c3fa6b57...). The two files differ only in their write times. Seed 12
ran in the closing run's own checkout, on its GDS (f5372bc8... as written).
Seeds 7 and 19 ran with 2 cores each beside the closing run, seed 10 with 3
and seed 12 with 4. ``make eco-drc-draw`` on their folders listed the same
draws as the scans. What each printed::

    seed 7:  PASS  drc          3 of 3 items passed, 8452 s
                     note: the deck ran on 282 of the die's 1410 windows; --seed draws others
                     note: 153509 markers lie in 12 rules that stock blocks break too, and are not judged
    seed 19: PASS  drc          3 of 3 items passed, 8451 s
                     note: 155525 markers lie in 13 rules that stock blocks break too, and are not judged
    seed 10: PASS  drc          3 of 3 items passed, 6531 s
                     note: 152818 markers lie in 13 rules that stock blocks break too, and are not judged
    seed 12: PASS  drc          3 of 3 items passed, 5243 s
                     note: 153895 markers lie in 12 rules that stock blocks break too, and are not judged

Each run's verdict line reads ``SIGNOFF PARTIAL cassiopeia_me_eco2 (not
signed off): 1 passed``, since it runs one check. Earlier starts of seeds 3,
7, 10, 12 and 19 were stopped, when the disk filled or to free memory and
cores for the closing run, and are not counted.

Coverage
--------

``make eco-drc-windows`` holds each run to the GDS that it is given, by the
hash as written, so it ran once for each stream, with the closing build's
changed windows (``make own-signoff-eco2`` of R27). On the closing GDS, with
the closing run's changed top (R27) and seed 12::

    changed window 0 1 ...: sample window 0 1 checked by build/signoff/cassiopeia_me_eco2 (drc pass, window107.gds)
    changed window 3 1 ...: sample window 3 1 checked by .../seed12 (drc pass, window226.gds)
    changed window 4 1 ...: sample window 4 1 checked by build/signoff/cassiopeia_me_eco2 (drc pass, window240.gds)
    changed window 5 1 ...: sample window 5 1 checked by .../seed12 (drc pass, window241.gds)
    changed windows: 13, 5 checked by a passing run, unchecked: 0 0; 1 0; 2 0; 2 1; 3 0; 3 2; 4 0; 5 0

(1 1 by seed 12 too). On the first closing run's GDS, with seeds 7, 19 and
10::

    changed window 0 0 ...: sample window 0 0 checked by .../seed19 (drc pass, window234.gds)
    changed window 1 0 ...: sample window 1 0 checked by .../seed10 (drc pass, window271.gds)
    changed window 2 0 ...: sample window 2 0 checked by .../seed7 (drc pass, window268.gds)
    changed window 2 1 ...: sample window 2 1 checked by .../seed7 (drc pass, window167.gds)
    changed window 5 0 ...: sample window 5 0 checked by .../seed19 (drc pass, window275.gds)
    changed windows: 13, 9 checked by a passing run, unchecked: 3 0; 3 2; 4 0; 5 1

and, given the closing run's folder too, ``FAIL DRC window coverage:
build/signoff/cassiopeia_me_eco2: its report names no input of the hash of
<the first run's GDS>``, since that run read the other stream. Both
invocations fail, on the windows listed.

Together, passing sign-off DRC runs hold 10 of the 13 changed windows: 0 1,
1 1, 3 1, 4 1 and 5 1 on the closing GDS as written, and 0 0, 1 0, 2 0, 2 1
and 5 0 only on a GDS that equals it with its write times set to zero.
Windows 3 0, 3 2 and 4 0 are in no draw read. This stays open
(signoff/pending, release-1.4:drc_windows): seeds 7, 10 and 19 again on the
closing GDS as written, and seeds that draw 3 0, 3 2 and 4 0, are still to
be run.
