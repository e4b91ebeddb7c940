name,figure,value
fbc_chip,cell_area_um2,1.58255e+06
fbc_chip,core_area_um2,7.19245e+06
fbc_chip,die_area_um2,1.23213e+07
fbc_chip,hold_slack_ns,0.099117
fbc_chip,period_ns,10
fbc_chip,power_mw,113.701
fbc_chip,setup_slack_ns,0.288628
fbc_chip,synth_cells,55079
fbc_chip,wire_length_um,4.79703e+06
