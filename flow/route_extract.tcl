# imd_engine extraction of a routed database, in a session of its own
# Extraction reorders each net's wire encoding in the database, and the detailed router
# then misreads a corner of such a path as a non-orthogonal wire (DRT-1010, flow-19).
# The repair stage therefore reads this session's SPEF and never extracts before it routes.

read_db $::env(FLOW_INPUT)
define_process_corner -ext_model_index 0 routed
extract_parasitics -ext_model_file $::env(EXTRACT_RULES) -lef_res
write_spef $::env(EXTRACT_SPEF)
puts "flow: wrote $::env(EXTRACT_SPEF)"
