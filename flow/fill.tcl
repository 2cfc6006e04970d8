source $::env(FLOW_DIR)/common.tcl
open_stage 1

# FILLERS
# Decap cells stay out because they break Metal1 spacing in the kit's rule deck.
filler_placement $fill_cells
global_connect
check_placement -verbose

save_stage
