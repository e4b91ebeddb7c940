SDF_SIM_RUN = tools/sdf_sim.sh
