# Extraction at ss of a database that the ECO stage wrote, in a session of its own, which
# never writes the database back. Run by flow/eco.tcl as:
#   DB=FILE.odb SPEF=FILE.spef openroad -exit -no_init flow/eco_extract.tcl
# The extractor reorders each net's wire in the database that it reads. In route-13 the
# ECO extracted its routes in its own session and ended on such an extraction; the antenna
# stage's detailed route then read 158 of the written wires as non-orthogonal (DRT-1010)
# and stopped.
read_db $::env(DB)
define_process_corner -ext_model_index 0 ss
extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
write_spef $::env(SPEF)
