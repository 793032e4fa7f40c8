source flow/scripts/open.tcl
open_stage $build/3_2_scan_stitch.odb

# one tie cell for each load, ahead of any parasitics
source flow/scripts/tie_cells.tcl
fold_tie_gates
split_tie_nets
estimate_parasitics -placement

# Slew, capacitance and fanout first, which also builds the scan enable tree.
# Timing is then repaired on legal positions.
repair_design
detailed_placement
estimate_parasitics -placement

# Setup and hold are repaired with both corners loaded, so that neither fix
# breaks the other corner. Setup keeps 10 ps for the final legalization, and a
# second pass picks up the paths that the first gave up on. Hold here covers the
# data-path holds, such as the SRAM inputs and the short scan hops. The clock
# tree adds its skew later.
repair_timing -setup -repair_tns 100 -setup_margin 10
repair_timing -setup -repair_tns 100 -setup_margin 10
repair_timing -hold -hold_margin 0

save_stage 3_3_repair
