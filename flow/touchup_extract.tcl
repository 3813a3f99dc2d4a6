# Parasitics of a touch-up round's input routes for flow/touchup.tcl,
# extracted in a session of their own. Extracted in the touch-up's own
# session, the wires it kept then read as 1.5 million violations to the
# detailed router.
read_db $::env(TOUCHUP_IN)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(TOUCHUP_SPEF)
