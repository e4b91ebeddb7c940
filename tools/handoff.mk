# laypnr's write_sdf leaves reset and constant-disabled arcs at zero in the file unless it is asked
# to compute them
HANDOFF_SDF_OPTIONS = -compute_unused_arcs
