name,figure,value
ofe_strip-func,cell_area_um2,11777.9
ofe_strip-func,core_area_um2,38500.1
ofe_strip-func,die_area_um2,39376.5
ofe_strip-func,hold_slack_ns,0.009286
ofe_strip-func,period_ns,0.943
ofe_strip-func,setup_slack_ns,0.011917
ofe_strip-func,wire_length_um,419150
