source constraints/combiner_func.sdc

# Memory BIST differs from functional operation only in the SRAM collars,
# whose select registers hand port 0 of every macro to the controller.
set select_pins {}
foreach register [get_cells -hierarchical *bist_sel*] {
    lappend select_pins [get_pins -of_objects $register -filter "lib_pin_name == Q"]
}
set_case_analysis 1 $select_pins ;# the collars' BIST select is held during a BIST run
