read_verilog -lib +/ecp5/cells_sim.v
read_slang -F syn/rtl.f -f build/syn/ecp5_cells.f --top chilkoot_top
hierarchy -check -top chilkoot_top
synth_ecp5 -top chilkoot_top -nowidelut -json build/syn/chilkoot.json
tee -o build/syn/utilization.txt stat
