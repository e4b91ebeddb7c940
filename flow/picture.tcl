source flow/settings.tcl

read_lef $TECH_LEF
read_lef $SC_LEF
foreach lef $ADDITIONAL_LEFS {
  read_lef $lef
}
read_def $::env(DEF)

save_image -resolution $::env(RESOLUTION) $::env(PNG)
