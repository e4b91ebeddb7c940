source flow/settings.tcl
load_stage $::env(IN).odb

# the stitched chains load every flip-flop output once more
estimate_parasitics -placement
repair_design

detailed_placement
improve_placement
optimize_mirroring

estimate_parasitics -placement
repair_timing -setup -setup_margin $SETUP_SLACK_MARGIN
detailed_placement
check_placement -verbose

# supplies of the cells added since the grid was built
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_worst_slack -min

save_stage $::env(OUT)
