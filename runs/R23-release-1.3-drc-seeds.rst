R23 sign-off DRC over the changed windows of release 1.3
=======================================================

The sign-off DRC of the top runs its deck on a drawn fifth of the die's
1,410 windows (282), and ``--seed N`` draws another fifth. The change of
release 1.3 touches 11 windows at the die's south-west corner (the mask list,
``make eco-gds-compare``, R20 and R22): 0 0, 0 1, 1 0, 1 1, 2 0, 2 1, 3 1,
4 1, 4 2, 5 1 and 6 1, by column and row. The default draw (R21, and again in
the closing run R22) checks 0 1, 4 1 and 4 2. This run record covers the rest
with sign-off runs of the drc check alone.

Scanning the seeds' draws
-------------------------

A run writes its sample's window streams before its deck starts. Each seed
was started as ``signoff run signoff/cassiopeia_me_eco.toml --only drc --seed
N -j 2 --out <its own folder>`` and stopped once the deck had begun on its
first window (after 412 to 493 s), and ``scripts/eco/drc_draw.py`` (``make
eco-drc-draw``) listed the changed windows among its 282 streams. The scans
ran on the working build's changed top, whose final DEF and whose GDS with
its write times set to zero are those of the closing run (sha256 caa751d5...
and 1c98cf2f..., runs/cassiopeia_me_eco-release-1.3.hashes); the draw was
then read again from each finished run on the closing build's own GDS.

====== ===================================== ===================================
seed   changed windows in the draw           outcome
====== ===================================== ===================================
none   0 1, 4 1, 4 2                         finished in R21 and in R22
2      0 1, 1 1, 3 1, 4 2                    stopped unfinished (R21)
3      0 0, 1 1, 2 1, 3 1                    finished on the closing GDS
4      1 1, 2 1                              stopped: nothing that 3 lacks
5      1 1                                   stopped
6      1 1, 2 1                              stopped
7      0 1, 1 1, 2 0, 2 1, 4 1               finished on the closing GDS (2 0)
8      0 1                                   stopped
9      0 1, 2 1, 6 1                         stopped: 10 holds 6 1 and 1 0
10     0 1, 1 0, 1 1, 3 1, 4 1, 6 1          finished on the closing GDS
11     0 1, 1 1, 2 1                         stopped
12     1 1, 3 1, 5 1                         finished on the closing GDS (5 1)
13     not read                              stopped before its streams were written
====== ===================================== ===================================

Seeds 3, 7, 10 and 12 together hold every changed window that the default
draw leaves out, so those four were run to the end; the others were stopped.

Finished runs
-------------

Each ran as ``signoff run signoff/cassiopeia_me_eco.toml --only drc --seed N
-j J --out <its own folder>`` in the closing run's checkout, on its GDS
(sha256 89ba8786... as written, the hash that each run's report names), seed
3 with 3 cores beside the two tops, seeds 7, 10 and 12 with 2 cores each
beside the changed top's second run. ``make eco-drc-draw`` on their folders
listed the same draws as the scans. What each printed::

    seed 3:  PASS  drc          3 of 3 items passed, 3793 s
                     note: the deck ran on 282 of the die's 1410 windows; --seed draws others
                     note: 154000 markers lie in 13 rules that stock blocks break too, and are not judged
    seed 7:  PASS  drc          3 of 3 items passed, 5501 s
                     note: 153512 markers lie in 12 rules that stock blocks break too, and are not judged
    seed 10: PASS  drc          3 of 3 items passed, 5469 s
                     note: 152822 markers lie in 13 rules that stock blocks break too, and are not judged
    seed 12: PASS  drc          3 of 3 items passed, 5582 s
                     note: 153896 markers lie in 12 rules that stock blocks break too, and are not judged

Each run's verdict line reads ``SIGNOFF PARTIAL cassiopeia_me_eco (not
signed off): 1 passed``, since it runs one check. The first starts of seeds
7, 10 and 12 stopped when the disk filled (below) and are not counted.

Coverage
--------

``make eco-drc-windows ECO_DRC_RUNS="<the closing run's changed top> <seeds
3, 7, 10 and 12>"`` on the closing build (the changed top's folder is R22's
second run, whose default draw holds 0 1, 4 1 and 4 2)::

    changed window 0 0: sample window 0 0 checked by seed 3 (drc pass, window247.gds)
    changed window 0 1: checked by R22 (window107.gds), seed 7 (window110.gds), seed 10 (window112.gds)
    changed window 1 0: checked by seed 10 (window271.gds)
    changed window 1 1: checked by seeds 3, 7, 10 and 12
    changed window 2 0: checked by seed 7 (window268.gds)
    changed window 2 1: checked by seeds 3 and 7
    changed window 3 1: checked by seeds 3, 10 and 12
    changed window 4 1: checked by R22 (window240.gds), seeds 7 and 10
    changed window 4 2: checked by R22 (window239.gds)
    changed window 5 1: checked by seed 12 (window241.gds)
    changed window 6 1: checked by seed 10 (window230.gds)
    changed windows: 11, 11 checked by a passing run
    PASS DRC window coverage: every one of 11 changed windows is checked by a passing run

(the run folders shortened to their seed; every run's report names the
closing GDS's hash, which the check holds them to). Without R22's own draw,
the four seeds leave 4 2 unchecked, and the check failed on it, as it
should.

What went wrong
---------------

The scans' window streams, about 2.5 GB a seed, were kept on the disk that
also held the closing run's build; at 07:30 the disk filled, which stopped
the closing run's changed top and the first starts of seeds 7, 10 and 12
(R22). The streams of the stopped scans were deleted once their draws were
listed above, and seeds 7, 10 and 12 were started again on the closing
build.
