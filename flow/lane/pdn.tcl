# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails on M1 and M2, straps on M5 and M6, block pins on M6
# M5 at half the M6 pitch, because a row that ends at a macro's halo is fed from one side only, and at
# 5.4 um a leaf buffer at such an end beside a value bank saw 0.63% of drop against the lane's 0.6%
define_pdn_grid -name lane -voltage_domains CORE -pins M6
add_pdn_stripe -grid lane -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.300
add_pdn_stripe -grid lane -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid lane -layers {M1 M2}
add_pdn_connect -grid lane -layers {M2 M5}
add_pdn_connect -grid lane -layers {M5 M6}

# SRAM supply stripes on M4 meet the M5 straps
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_256x128 fakeram_256x64} \
    -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# every supply pin on its net, every grid joined
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
        }
    }
}
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
