# FINE-ANGLE FORWARD COMPARE
# The derivative's banks have 9-bit word addresses. A copy of its RTL whose
# forward compares keep only bits 7:0 must fail the near-miss run, and the
# RTL as it stands must pass it. The derivative's files, defines and clock
# are taken from its own design file, whatever BINS the make call was given.
FINE_DESIGN := designs/angle_engine_fine.json
FINE_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(FINE_DESIGN)"))["files"]))' 2>/dev/null)
FINE_DEFINES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(FINE_DESIGN)")).get("defines") or []))' 2>/dev/null)
FINE_CLK_PERIOD := $(shell python3 -c 'import json; print(json.load(open("$(FINE_DESIGN)"))["clocks"][0]["period_ns"])' 2>/dev/null)
FINE_FAULTS ?= build/fine_faults
FORWARD_COMPARE_CASE := tests/cases/forward_compare_bit8_dropped.sed

.PHONY: forward-compare-fault
forward-compare-fault: RTL_FILES = $(FINE_RTL_FILES)
forward-compare-fault: DEFINES = $(FINE_DEFINES)
forward-compare-fault: CLK_PERIOD = $(FINE_CLK_PERIOD)
forward-compare-fault: $(FORWARD_COMPARE_CASE) $(FINE_DESIGN)
	@test -n "$(FINE_RTL_FILES)" || { echo "forward-compare-fault: no files in $(FINE_DESIGN)"; exit 1; }
	@dir=$(FINE_FAULTS)/forward_compare; rm -rf $$dir; mkdir -p $$dir/rtl; \
	for file in $(RTL_FILES); do sed -f $(FORWARD_COMPARE_CASE) $$file > $$dir/rtl/$$(basename $$file); done; \
	changed=$$(for file in $(RTL_FILES); do diff $$file $$dir/rtl/$$(basename $$file); done | grep -c '^>'); \
	if [ "$$changed" != 2 ] || cmp -s rtl/bank_update.sv $$dir/rtl/bank_update.sv; then \
	  echo "forward-compare-fault: the case changed $$changed lines, not the two compare lines of bank_update"; exit 1; fi; \
	if ! $(call bench_run,rtl,+test=near_miss,$$dir/unchanged.log); then \
	  echo "forward-compare-fault: the unchanged RTL failed the near-miss run, see $$dir/unchanged.log"; exit 1; fi; \
	echo "forward-compare-fault: unchanged RTL, $$(tail -n 1 $$dir/unchanged.log)"; \
	if $(call bench_run,$$dir/rtl,+test=near_miss,$$dir/dropped.log); then \
	  echo "forward-compare-fault: the compare without bit 8 passed the near-miss run"; exit 1; fi; \
	echo "forward-compare-fault: bit 8 dropped, $$(grep -m 1 '^BENCH FAIL' $$dir/dropped.log || echo "no BENCH FAIL line, last line '$$(tail -n 1 $$dir/dropped.log)'")"; \
	grep -q '^BENCH FAIL' $$dir/dropped.log
