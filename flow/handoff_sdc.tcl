# Standalone constraints of one mode at one corner

# Load the corner alone
foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_db $::env(STAGE_DB)
read_spef $::env(CORNER_SPEF)

# Read the mode on the extracted tree
# The port budgets count from the mean clock arrival of this corner, which needs the parasitics first.
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)

# Write every constraint out, each budget against the reference register that the arrival helper chose
write_sdc $::env(HANDOFF_SDC)
