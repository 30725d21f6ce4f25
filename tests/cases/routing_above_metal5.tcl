# signals allowed onto TopMetal1
source flow/settings.tcl
set routing(max_layer) TopMetal1
