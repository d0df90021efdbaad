# Parasitics of a routed database for an ECO round, in a session of its own
# The extraction changes the wires in memory (the router's patches are
# dropped), so the round that edits the database never extracts it.
read_db $::env(ECO_INPUT)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(ECO_SPEF)
