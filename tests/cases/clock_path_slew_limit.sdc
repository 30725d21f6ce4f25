source [file join [file dirname [info script]] .. .. constraints func.sdc]

# a clock-path limit that no tree meets
set_max_transition 0.01 -clock_path [all_clocks]
