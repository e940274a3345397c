# Parasitic extraction in a session of its own

# Read the database
# Extraction rewrites the wires in memory and drops the router's patches, so it runs in a session of its own, and a
# session that edits or routes the database reads the file that this one writes.
source flow/lib/open.tcl
read_db $::env(EXTRACT_DB)
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
file delete $::env(EXTRACT_SPEF)
write_spef $::env(EXTRACT_SPEF)
if {![file exists $::env(EXTRACT_SPEF)]} {
  error "extraction of $::env(EXTRACT_DB) wrote no parasitics"
}
puts "Extraction: $::env(EXTRACT_SPEF) written"
