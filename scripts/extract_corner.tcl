# Parasitics of a routed database at one corner, in a session of its own

read_db $::env(ODB)

# The platform's rules hold one model, which serves every corner
define_process_corner -ext_model_index 0 $::env(CORNER_NAME)
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SPEF_OUT)
