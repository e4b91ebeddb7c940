include = "signoff/fbc_chip.limits.toml"
name = "fbc_chip"
design = "design.json"
# the extra-rule tables run one table a thread for over 100 minutes on this die
patience = 20

# the kit's extra-rule tables on the final GDS, in a run of their own with --only drc beside the
# main sign-off, which leaves them out
[files]
def = "build/layout/final.def"
gds = "build/layout/fbc_chip.gds"

[decks]
extra_rules = true

[platform]
lef = [
  "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef",
  "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
  "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef",
  "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef",
]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
