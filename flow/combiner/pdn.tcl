# supply connections: cells, SRAMs and partitions
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VPB$}
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^vccd1$}
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$}
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VNB$}
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^vssd1$}
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid of met4 columns and met5 rows. The met5 rows run out to the
# west and east die edges, where they are the supply pins.
define_pdn_grid -name grid -voltage_domains CORE -pins met5
add_pdn_stripe -grid grid -layer met1 -width 0.48 -pitch 5.44 -offset 0 -followpins
add_pdn_stripe -grid grid -layer met4 -width 1.6 -pitch 27.14 -offset 13.57
add_pdn_stripe -grid grid -layer met5 -width 1.6 -pitch 27.2 -offset 13.6 -extend_to_boundary
add_pdn_connect -grid grid -layers {met1 met4}
add_pdn_connect -grid grid -layers {met4 met5}

# The met5 rows pass over the SRAMs and the partitions and drop onto their
# met4 supply pins.
define_pdn_grid -name srams -voltage_domains CORE -macro \
    -cells {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} \
    -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_connect -grid srams -layers {met4 met5}

define_pdn_grid -name partitions -voltage_domains CORE -macro -cells beam \
    -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_connect -grid partitions -layers {met4 met5}
