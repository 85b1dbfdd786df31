# Hand-off abstract

# Write the LEF with every routing layer blocked over the whole outline
read_db $::env(HANDOFF_ODB)
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_ABSTRACT)
puts "Abstract: $::env(HANDOFF_ABSTRACT)"
