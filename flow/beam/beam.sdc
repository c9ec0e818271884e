source constraints/beam_func.sdc

# The flow leaves the test pins free, so that shift paths get hold repair too.
unset_case_analysis [get_ports {test_mode scan_en}]
