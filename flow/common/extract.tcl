# Routed parasitics for an ECO

# Extract in a session of its own
# With extraction in the ECO's own session, the detailed router's first pass
# over the ECO counted over a million violations, twice.
read_db $::env(EXTRACT_INPUT)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(EXTRACT_OUTPUT)
puts "Extraction: $::env(EXTRACT_OUTPUT) written"
