# Bench stimulus and expected results, written by the reference model
CASE_FLOWS = $(shell sed -n 's/^ *localparam int FLOWS *= *\([0-9][0-9]*\).*/\1/p' rtl/common/tre_pkg.sv)

.PHONY: cases
cases:
	@test -n "$(CASE_FLOWS)" || { echo "FLOWS not found in rtl/common/tre_pkg.sv"; exit 1; }
	python3 model/tre_cases.py --flows $(CASE_FLOWS) --out tests/cases
