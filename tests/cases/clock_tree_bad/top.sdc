# Top clock-path limit below what the trunk and the register tree reach
set_max_transition -clock_path 30 [all_clocks]
