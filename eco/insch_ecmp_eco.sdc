# times in ps

# margins after full-chip correlation
# Read after the frozen mode's SDC, so these values replace its hold uncertainty and data
# transition limit. Setup uncertainty and the clock transition limit stay as frozen.
set_clock_uncertainty -hold 10 [all_clocks]
set_max_transition 90 [current_design]
set_max_transition 60 -clock_path [all_clocks]
