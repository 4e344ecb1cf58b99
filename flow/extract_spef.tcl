# ----------------------------------------------------------------------------
# extract_spef.tcl    extraction of a routed copy in its own session
# ----------------------------------------------------------------------------

# Started by ::eco_extract (flow/eco_repair.tcl) on a copy of the router's
# database, since extract_parasitics rewrites the wires that it reads. The
# copy carries the via resistances that the caller set.
read_db $::env(EXTRACT_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(EXTRACT_SPEF)
