# Burst realignment at line 62 (the RTL change in rtl.patch), as gates on the base's spare cells.
# gate name, function, output net, input nets. An input is a new net, or INSTANCE/PIN for the
# net on an existing pin (a new net where the pin has none). near=PIN,... places the gate by
# those pins rather than by its nets. 'connect INSTANCE/PIN NET' moves an existing pin to a net.
# The verdicts pass from channel 3 southward along the column's west edge and the end flag
# northward, and a buffer drives every net from one partition's pins to the next.

# channel 0's line count at 62, beside the reference registers
reference_high   nand2  reference_high_n   reference_line_q[5]$_DFF_PP0_/Q reference_line_q[4]$_DFF_PP0_/Q
reference_middle nand2  reference_middle_n reference_line_q[3]$_DFF_PP0_/Q reference_line_q[2]$_DFF_PP0_/Q
reference_upper  nor2   reference_upper    reference_high_n reference_middle_n
reference_low    andnot reference_low      reference_line_q[1]$_DFF_PP0_/Q reference_line_q[0]$_DFF_PP0_/Q
reference_other  nand2  reference_other    reference_upper reference_low
reference_end    inv    reference_end      reference_other

# channels 3, 2 and 1 away from 62, beside their pins
line3_high       nand2  line3_high_n       u_chan3/line_count[5] u_chan3/line_count[4]
line3_middle     nand2  line3_middle_n     u_chan3/line_count[3] u_chan3/line_count[2]
line3_upper      nor2   line3_upper        line3_high_n line3_middle_n
line3_low        andnot line3_low          u_chan3/line_count[1] u_chan3/line_count[0]
line3_other      nand2  line3_other        line3_upper line3_low
line3_send       buf    line3_sent         line3_other near=u_chan3/line_count[0]
line2_high       nand2  line2_high_n       u_chan2/line_count[5] u_chan2/line_count[4]
line2_middle     nand2  line2_middle_n     u_chan2/line_count[3] u_chan2/line_count[2]
line2_upper      nor2   line2_upper        line2_high_n line2_middle_n
line2_low        andnot line2_low          u_chan2/line_count[1] u_chan2/line_count[0]
line2_other      nand2  line2_other        line2_upper line2_low
# The nearest free NOR2 stands about 300 um from these pins, so the verdict reaches it through an
# inverter pair of the group, the group's INV2 last, rather than from the weak gate that forms it
# (0.808 ns of transition at sign-off on the base of 9bc8496, over the 0.8 ns limit). Gates take
# spares in the order of this file.
line2_sent       inv    line2_sent         line2_other_n near=u_chan2/line_count[0]
line2_other_n    inv    line2_other_n      line2_other near=u_chan2/line_count[0]
agree23          nor2   agree23            line2_sent line3_sent near=u_chan2/line_count[0]
agree23_send     buf    agree23_sent       agree23 near=u_chan2/line_count[0]
line1_high       nand2  line1_high_n       u_chan1/line_count[5] u_chan1/line_count[4]
line1_middle     nand2  line1_middle_n     u_chan1/line_count[3] u_chan1/line_count[2]
line1_upper      nor2   line1_upper        line1_high_n line1_middle_n
line1_low        andnot line1_low          u_chan1/line_count[1] u_chan1/line_count[0]
line1_other      nand2  line1_other        line1_upper line1_low
line1_same       inv    line1_same         line1_other near=u_chan1/line_count[0]
disagree         nand2  disagree           line1_same agree23_sent near=u_chan1/line_count[0]
disagree_send    buf    disagree_sent      disagree

# the load, beside its register
realign_n        nand2  realign_n          reference_end disagree_sent near=reference_line_q[0]$_DFF_PP0_/Q
at_end           flop   at_end             reference_end sync_load_q$_DFF_PP0_/RESET_B near=sync_load_q$_DFF_PP0_/D
load_old_n       inv    load_old_n         sync_load_q$_DFF_PP0_/D near=sync_load_q$_DFF_PP0_/D
load_next        oai21  load_next          realign_n at_end load_old_n near=sync_load_q$_DFF_PP0_/D
connect sync_load_q$_DFF_PP0_/D load_next

# The end flag gives the loaded count, 62 in place of 32. A strong buffer beside each partition
# drives its four pins, and a relay carries the flag on to the next partition.
end0             drive  end0               at_end near=u_chan0/sync_count[1],u_chan0/sync_count[4]
relay1           buf    relay1             at_end near=u_chan0/sync_count[1],u_chan0/sync_count[4]
end1             drive  end1               relay1 near=u_chan1/sync_count[1],u_chan1/sync_count[4]
relay2           buf    relay2             relay1 near=u_chan1/sync_count[1],u_chan1/sync_count[4]
end2             drive  end2               relay2 near=u_chan2/sync_count[1],u_chan2/sync_count[4]
relay3           buf    relay3             relay2 near=u_chan2/sync_count[1],u_chan2/sync_count[4]
end3             drive  end3               relay3 near=u_chan3/sync_count[1],u_chan3/sync_count[4]
connect u_chan0/sync_count[1] end0
connect u_chan0/sync_count[2] end0
connect u_chan0/sync_count[3] end0
connect u_chan0/sync_count[4] end0
connect u_chan1/sync_count[1] end1
connect u_chan1/sync_count[2] end1
connect u_chan1/sync_count[3] end1
connect u_chan1/sync_count[4] end1
connect u_chan2/sync_count[1] end2
connect u_chan2/sync_count[2] end2
connect u_chan2/sync_count[3] end2
connect u_chan2/sync_count[4] end2
connect u_chan3/sync_count[1] end3
connect u_chan3/sync_count[2] end3
connect u_chan3/sync_count[3] end3
connect u_chan3/sync_count[4] end3
