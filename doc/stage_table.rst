Tile stage table
================

The placed and routed tile meets the 842 ps pixel clock at SS in every stage of
its pipeline, and its measured latency is 10 clocks, as the specification
gives (Pipeline).

The figures come from the whole sign-off run of the routed tile built from
commit 26b38a0 (``make me_tile-gds``, then ``signoff run signoff/me_tile.toml
-j 4``, SIGNOFF PASS, recorded in runs/signoff.csv). Sign-off extracts its own
parasitics from the final layout and times the worst path to each endpoint at
SS, 0.63 V and 100 C with 5 % OCV and 25 ps of setup uncertainty. We group its
endpoints by the stage prefix of the register (``s1_`` to ``s10_``), and give
the output ports, the clock gate enables and the scan inputs groups of their
own. Paths from the input ports end in s1 and at the clock gate enables.

The flow's own final report groups its endpoints the same way, on the flow's
extraction of the same database. Its column is given beside the sign-off
figure for comparison.

Setup at SS, function mode
--------------------------

=========== ================================= ========= ========== ======== ====================================================
stage       work                              endpoints sign-off   flow     worst path (start to end)
                                                        slack (ps) (ps)
=========== ================================= ========= ========== ======== ====================================================
s1          input port registers              210       269.1      266.7    ``bg_cb[6]`` to ``s1_bg_code[16]``
s2          forcing, levels, alpha, ranks,    317       150.1      138.9    ``s1_key_enable[0]`` to ``s2_select_copy[43]``
            slot selects
s3          crossbar                          286       510.3      506.7    ``s2_select_copy[57]`` to ``s3_one_minus_copy[34]``
s4          level 1 products                  269       70.4       65.7     ``s3_slot_level[54]`` to ``s4_pair0_sum[29]``
s5          level 1 sums                      166       68.2       65.9     ``s4_pair0_carry[15]`` to ``s5_pair0_level[16]``
s6          level 2 products                  151       83.8       77.8     ``s5_pair1_level[38]`` to ``s6_stack_sum[44]``
s7          level 2 sums                      105       81.0       78.6     ``s6_stack_carry[0]`` to ``s7_stack_level[10]``
s8          level 3 products                  93        84.2       81.6     ``s7_stack_one_minus_copy[11]`` to ``s8_mix_sum[29]``
s9          level 3 sums                      39        77.8       74.9     ``s8_mix_sum[30]`` to ``s9_mix_level[27]``
s10         offsets, saturation, output       36        517.5      516.5    ``s9_mix_level[8]`` to ``s10_mix_y[9]``
            port registers
ports       ``mix_*`` and ``scan_out``        40        232.0      221.9    ``s10_mix_cr[0]`` to ``mix_cr[0]``
gates       clock gate enables                4         267.7      265.6    ``key_enable[2]`` to bank gate 2
scan        scan inputs (SI) of every flop    1,672     291.8      290.5    ``scan_in[1]`` to ``s1_cb[5]``
=========== ================================= ========= ========== ======== ====================================================

The worst path of the tile is the level 1 sum of pair 0 (s5), at +68.2 ps,
with the level 1 products (s4) next. The two stages of each tree node are
within 7 ps of each other, so the carry-save split of the products balances
them. The crossbar (s3)
and the output stage (s10) have over 500 ps to spare, since each is a single
level of AND-OR or clamp logic.

In shift mode (every clock at 10 ns) the worst setup slack at SS is 5,825.7 ps,
on the clock gate enables, and 5,849.8 ps on the scan inputs. The worst hold
slack of the tile is +9.5 ps at FF (``bg_cb[8]`` to ``s1_bg_code[18]``), in
both modes.

Latency
-------

The tile bench measures the latency at the ports in its sustained workload run
(``test=workload``) by finding the one lag at which every output matches the
model.

=================================== ======== =====================
netlist                             latency  source
=================================== ======== =====================
RTL                                 10       sign-off ``bench``
synthesized netlist, 4 starts       10       sign-off ``gatesim``
final netlist, 4 starts             10       sign-off ``gatesim``
=================================== ======== =====================

Each run printed ``FIGURE latency_cycles 10``, against the specification's 10
and its limit of 15. The latency does not depend on the instance, since every
one of the eight tiles is the same hardened block.
