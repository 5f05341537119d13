# Parasitics of a routed database, in a session of its own (EXTRACT_INPUT to EXTRACT_SPEF)
#
# extract_parasitics orders every wire of the block it reads and drops the router's patches
# (the small M2 rectangles that complete a via's enclosure). Run P8b's repair extracted in
# the session that then wrote its database, so every wire that the held route kept lost its
# patches, and the sign-off DRC found 29,401 V1 enclosure markers, each on a VIA12 under a
# VIA23 of a kept net. The database read here is thrown away.

source flow/setup.tcl
read_db $::env(EXTRACT_INPUT)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
