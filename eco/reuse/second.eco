# A second change on the changed top, for make eco-reuse-test. Each gate is placed where a gate of
# release 1.3 took the nearest spare of its kind, so the stage must find free spares elsewhere.
# The format is that of realign.eco. The outputs drive nothing, since only the choice of spares
# is tested. The stage of release 1.3 cannot connect a pin to a dont-touch net, so no input is a
# net that a spare of release 1.3 already takes, and the flop takes the synchronized core reset
# from the partitions' pins, which lie outside the top's reset tree.

second_low       nand2  second_low_n       reference_line_q[1]$_DFF_PP0_/Q reference_line_q[0]$_DFF_PP0_/Q
second_end       inv    second_end         reference_line_q[2]$_DFF_PP0_/Q near=reference_line_q[0]$_DFF_PP0_/Q
second_flag      flop   second_flag        second_low_n u_chan0/core_rst_n near=sync_load_q$_DFF_PP0_/D
second_send      buf    second_sent        second_flag near=u_chan1/sync_count[1],u_chan1/sync_count[4]
