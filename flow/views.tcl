# Timing model of one corner

# Load the corner alone
# With both corners in one session, the model of the fast corner takes the slow clock-to-output times.
set corner $::env(CORNER)
foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_db $::env(STAGE_DB)
read_sdc $::env(MODEL_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_DIR)/rainfall_hdp_$corner.spef

# Write the model
write_timing_model -library_name rainfall_hdp_$corner $::env(VIEW_DIR)/rainfall_hdp_$corner.lib
