R13 register polarity trial at the top
======================================

Release 1.0 keeps every register in its RTL polarity, and ASAP7's flip-flops
have an inverted output only, so the top's synthesis held 20,810 flops and
19,911 INVx1 (51,158 cells by the sign-off count). Before either synthesis or
the RTL was allowed to store a complement, we tried the checks on a netlist
that does.

Trial
-----

The trial ran on main at 9539ff4 (release 1.0, commit 0957c96, plus
documents) in a worktree of its own, with the synthesis script changed there
and not committed. The tile's database, GDS and views were copied from R12's
build and kept (``make -o``), so only the top was built, to GDS, at 4
threads.

- With the register policy at keep and the same-polarity rule off, no register
  took its complement (19,911 inverters again). Synthesis chooses a polarity
  only under the free policy without kept registers.
- With the free policy, no kept registers and no same-polarity rule, 13,051
  register bits store their complement, 56 were merged with an equal or
  complementary twin and 64 removed; 20,723 flops and 8,345 inverters remain.
  The inverters that remain sit where one register feeds two readers that want
  it in unlike forms (the SRAM word and ``n0_previous``, ``delay_key``'s choice
  of ``split_key`` or ``parity_key``), in the arithmetic, and between the
  pass-through stages, which synthesis left as they were.

Sign-off on the trial layout (``signoff run signoff/cassiopeia_me.toml
--only equiv,rtl``)::

    PASS  equiv        6 of 6 items passed, 112 s
    FAIL  rtl          3 of 6 items passed, 294 s
            fail outputs: 14 of 834 outputs differ from the RTL: apb_prdata[16], apb_prdata[18], ...
            fail registers: 13091 of 20742 registers' next states differ from the RTL: g_row[0].u_bg_delay.stage[0][0], ...
            fail macros: 2464 of 4932 macro inputs differ from the RTL: g_row[3].u_tile_odd/bg_cb[0], ...
            note: 88 registers of the RTL have no partner: g_row[2].u_upsampler.g_key[1].luma_stage[2][39], ...

``equiv`` compares the final netlist with the synthesized one, which store
the same complements, so it passes. ``rtl`` pairs each register with the RTL
register of its name and compares next states, and it does not pair a
register that stores the complement: every such register and all that it
feeds count as different.

Our own proof (``make cassiopeia_me-equiv-final``) first ended undecided
(``INCONCLUSIVE: control-hazard``), because a job with two clocks needs the
control rule off, and before that it had never read the SRAM and tile views
at the top. With both mended (commits 2dc34eb and 1f653d4) it proved the
trial's final netlist equal to the RTL::

    Verdict: EQUIVALENT (exit 0): ... mode replace, with registers free (not paired one to one),
    assuming inputs held at constants: scan_en=0 ...
    equiv: PASS cassiopeia_me (mode replace)

Decision
--------

The sign-off RTL check cannot follow a complemented register, so synthesis
keeps the same-polarity rule at both levels, now as a setting of each level
(``LEVEL_same_polarity``), and the top's RTL names each register that stores
a complement with the suffix ``_n``. This is an RTL change after the freeze,
whose reason is the synthesis report above. The bench and the model are
unchanged. Scan stitching takes each scan input from the previous flop's
output whatever its D stores, so the chains and the scan shift check are
unchanged too.

Not run here: the trial's other sign-off checks, and its timing. The trial's
netlist and layout were not kept.
