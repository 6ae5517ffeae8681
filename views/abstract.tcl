read_db $::env(VIEWS_DB)

# Every layer that the block uses, M1 to M9, is blocked over the whole die,
# so the top routes no signal across the block.
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_LEF)
