# Stimulus and expected values of the combiner testbench, written by the
# reference model for the ROT_CELLS of the top. The files are committed;
# rerun after a change of the model or of ROT_CELLS.
ROT_CELLS ?= $(shell sed -n 's/^ *localparam ROT_CELLS *= *\([0-9]*\);.*/\1/p' rtl/combiner.v)

.PHONY: cases
cases:
	$(PYTHON) model/gen_cases.py --rot-cells $(ROT_CELLS)

# the committed files equal the generator's output
.PHONY: cases-check
cases-check:
	rm -rf build/cases-check
	mkdir -p build/cases-check
	$(PYTHON) model/gen_cases.py --rot-cells $(ROT_CELLS) --out build/cases-check > /dev/null
	diff -r -q -x README.md tests/cases build/cases-check
