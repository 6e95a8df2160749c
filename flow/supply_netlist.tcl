# netlist with supply pins for the chip's LVS, leaving out the physical cells that final.v leaves out
set layout $env(NETLIST_DIR)
read_db $layout/final.odb
write_verilog -include_pwr_gnd -remove_cells {TAPCELL* FILLER* DECAP*} $layout/final_pg.v
