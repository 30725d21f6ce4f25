source [file join [file dirname [info script]] settings.tcl]

# extraction drops the router's patches from the database in memory, so it runs in a session of its own
read_db $::env(EXTRACT_DB)
extract_parasitics -ext_model_file $rc(rules)
set spef $::env(EXTRACT_SPEF)
write_spef ${spef}_nominal.spef

# each corner's copy scales capacitance as sign-off does
foreach {corner scale} $rc(scale) {
  exec sed -e "s/^\\*C_UNIT 1 PF/*C_UNIT $scale PF/" ${spef}_nominal.spef > ${spef}_$corner.spef
}
