Tile stage table
================

The placed and routed tile meets the 842 ps pixel clock at SS in every stage of
its pipeline, and its measured latency is 10 clocks, as the specification
gives (Pipeline).

The figures come from the whole sign-off run of the routed tile built from
commit 9ac8a77 (``make me_tile-gds``, then ``signoff run signoff/me_tile.toml
-j 4 --record``, SIGNOFF PASS, recorded in runs/signoff.csv and in run R09).
Sign-off extracts its own parasitics from the final layout and times the worst
path to each endpoint at SS, 0.63 V and 100 C with 5 % OCV and 25 ps of setup
uncertainty. We group its endpoints by the stage prefix of the register
(``s1_`` to ``s10_``), and give the output ports, the clock gate enables and
the scan inputs groups of their own. Paths from the input ports end in s1 and
at the clock gate enables. The register copies that the layout added
(``_clone1``, listed in the clone record) count in the stage of their
original.

The flow's own final report groups its endpoints the same way, on the flow's
extraction of the same database. Its column is given beside the sign-off
figure for comparison.

Setup at SS, function mode
--------------------------

=========== ================================= ========= ========== ======== ======================================================
stage       work                              endpoints sign-off   flow     worst path (start to end)
                                                        slack (ps) (ps)
=========== ================================= ========= ========== ======== ======================================================
s1          input port registers              210       258.7      259.8    ``bg_y[7]`` to ``s1_bg_code[7]``
s2          forcing, levels, alpha, ranks,    269       222.4      207.5    ``s1_key_enable[3]`` to ``s2_select[6]``
            slot selects
s3          crossbar                          221       529.1      523.5    ``s2_select[1]`` to ``s3_one_minus[0]`` (copy 1)
s4          level 1 products                  269       92.7       86.6     ``s3_one_minus[17]`` to ``s4_pair1_sum[29]``
s5          level 1 sums                      139       82.9       80.8     ``s4_pair0_round_carry[0]`` to ``s5_pair0_level[8]``
s6          level 2 products                  151       90.9       84.3     ``s5_pair0_one_minus[7]`` to ``s6_stack_sum[44]``
s7          level 2 sums                      83        93.0       90.9     ``s6_stack_carry[30]`` to ``s7_stack_level[33]``
s8          level 3 products                  93        104.7      100.6    ``s7_stack_one_minus[2]`` to ``s8_mix_sum[43]``
s9          level 3 sums                      39        90.3       89.0     ``s8_mix_carry[30]`` to ``s9_mix_level[29]``
s10         offsets, saturation, output       36        512.1      510.8    ``s9_mix_level[8]`` to ``s10_mix_y[9]``
            port registers
ports       ``mix_*`` and ``scan_out``        40        223.9      206.6    ``s10_mix_cr[0]`` to ``mix_cr[0]``
gates       clock gate enables                4         198.6      198.2    ``key_enable[3]`` to bank gate 3
scan        scan inputs (SI) of every flop    1,510     272.9      272.7    ``scan_in[0]`` to ``s1_cb[0]`` of key 0
=========== ================================= ========= ========== ======== ======================================================

The worst path of the tile is the level 1 sum of pair 0 (s5), at +82.9 ps,
with the level 3 sums (s9), the level 2 products (s6) and the level 1
products (s4) within 10 ps of it. The s6 path starts at
``s5_pair0_one_minus[7]``, one of the two registers whose split the copying
stage tried and undid (clone record). The crossbar (s3)
and the output stage (s10) have over 500 ps to spare, since each is a single
level of AND-OR or clamp logic.

In shift mode (every clock at 10 ns) the worst setup slack at SS is 5,756.6 ps,
on the clock gate enables, and 5,830.9 ps on the scan inputs. The worst hold
slack of the tile is +18.6 ps at FF (``s8_mix_round_carry[0]`` to the scan
input of ``s10_mix_y[11]``), in both modes.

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
