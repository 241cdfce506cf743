# Abstract of the routed block

# Block every layer in use
read_db $::env(STAGE_DB)
write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_LEF)
