# Abstract of the routed block

read_db $::env(STAGE_DB)
write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/rainfall_hdp.lef
