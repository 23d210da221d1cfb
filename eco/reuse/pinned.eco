# Gates pinned to one spare each (spare=INSTANCE), for make eco-reuse-test. The first spare is
# free. The second is the flop that release 1.3 took for its end flag, and the stage must stop there.

pinned_free      inv    pinned_free_n      reference_line_q[0]$_DFF_PP0_/Q spare=spare_05_inv_2
pinned_flag      flop   pinned_flag        pinned_free_n sync_load_q$_DFF_PP0_/RESET_B spare=spare_00_sdfrbpq_1
