# Long-life timing for 15 years at up to 125 C junction. It is sourced by every mode's
# constraints right after the clocks are created, and it sets only what the kit's views do not
# carry. The kit's Liberty corners, wire rules and extraction decks are used as installed.

# clock uncertainty on every clock created so far
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# 5% on-chip variation on cells and wires, and 6% end of life on late cell delays
set_timing_derate -late -cell_delay 1.11
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95

# transition limits
set_max_transition 0.8 [current_design]
set_max_transition -clock_path 0.4 [all_clocks]
