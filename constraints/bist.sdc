# BIST runs the operating clocks and budgets
source [file join [file dirname [info script]] func.sdc]

# the engine holds the memories' BIST enable for the whole run
set_case_analysis 1 [get_pins u_core.u_bist.bist_en_q/Q]
# and keeps every functional memory enable low
set_case_analysis 1 [get_pins u_core.u_bist.func_block_q/Q]
