# the patched netlist (@GATE@) against the patched synthesis (@GOLD@),
# filled in by make eco-patch-check
read_liberty -lib build/views/sram/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
read_liberty -lib build/views/sram/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
read_liberty -lib build/flow_beam/abstract/beam_typical.lib
read_liberty -ignore_miss_func @LIBERTY@
read_verilog @GOLD@
rename combiner gold
read_verilog @GATE@
rename combiner gate
flatten gold gate
# the syntheses number their inner nets each in its own way
rename -hide gold/w:_* gate/w:_*
async2sync
equiv_make gold gate equiv
hierarchy -top equiv
equiv_simple -seq 2
equiv_induct -seq 2
equiv_status -assert
