name,figure,value
mbt_part,cell_area_um2,438136
mbt_part,core_area_um2,1.05684e+06
mbt_part,die_area_um2,1.07433e+06
mbt_part,hold_slack_ns,0.079465
mbt_part,period_ns,7.518
mbt_part,power_mw,26.0804
mbt_part,setup_slack_ns,0.992602
mbt_part,synth_cells,20733
mbt_part,wire_length_um,1.6274e+06
