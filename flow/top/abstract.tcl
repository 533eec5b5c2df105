# rfc_pair abstract for the top

read_db $::env(PAIR_DB)

# The abstract blocks every layer that the partition uses over its whole
# outline, and keeps its pins and its M5 supply straps.
write_abstract_lef -bloat_occupied_layers $::env(PAIR_LEF)
puts "abstract: wrote $::env(PAIR_LEF) from $::env(PAIR_DB)"
