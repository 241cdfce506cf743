# Router settings for timing repair

# Keep the synthesized logic
# Outline B must hold outline A's netlist, in which only sizes, buffers and clones may differ. laypnr's
# repairs otherwise rebuild cones of logic (its remap cells), differently in each outline.
set_opt_config -keep_logic 1
