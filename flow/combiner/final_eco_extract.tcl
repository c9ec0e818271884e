# Parasitics for the ECO stage (flow/combiner/final_eco.tcl), in a session
# of their own: extraction in a session rewrites the wires that it reads and
# drops the router's patches (flow/combiner/route_eco.tcl says how that was
# found), so the stage that routes never extracts itself.
#   ODB       the routed database
#   SPEF_DIR  where slow.spef (maximum rules) and fast.spef (minimum rules)
#             are written
# Each via cut carries the kit's resistance, as route_eco::extract gives it
# (flow/combiner/route_eco.tcl).
read_db $::env(ODB)
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
set tech [ord::get_db_tech]
foreach {name ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
    [$tech findLayer $name] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
foreach {corner model} {slow max fast min} {
    extract_parasitics -ext_model_file $rules.$model.calibre
    write_spef $::env(SPEF_DIR)/$corner.spef
}
puts "final_eco_extract: slow.spef and fast.spef written"
