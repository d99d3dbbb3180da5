# parasitics of a routed level, for the ECO's timing
# Extraction rewrites the wires that it reads, and the rewrite is not faithful:
# a database written after it holds shorts and spacing faults that the router
# never made, and the router then reads wires that it cannot take back
# (DRT-1010). So extraction runs in a session of its own, which writes the
# parasitics and never the database.
source $::env(SCRIPTS_DIR)/load.tcl
load_design [file tail $::env(ECO_IN)] 5_route.sdc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_OUT)
