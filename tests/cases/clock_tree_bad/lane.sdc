# Lane clock-path limit below what the lane's tree reaches
set_max_transition -clock_path 30 [all_clocks]
