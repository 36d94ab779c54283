# Functional constraints with slew and load limits that no slice pin meets

source constraints/pauillac_fre_func.sdc

# tighten the limits below every pin's slew and load
set_max_transition 5 [current_design]
set_max_capacitance 0.1 [current_design]
