# POWER CHECKS
# The checks of tb/power_checks.sv are bound into the register file, the
# result output and every bank update, which only the RTL has, so like the
# window cover check they run here and not in sign-off's bench or netlist runs.
POWER_CHECK := tb/power_checks.sv
POWER_CHECKS := build/power_checks
POWER_FAULT_CASES := $(filter-out tests/cases/power_mutant_% tests/cases/power_equivalent_%,$(sort $(wildcard tests/cases/power_*.sed)))
POWER_MUTANTS := build/power_mutants
POWER_EQUIVALENT_CASES := $(sort $(wildcard tests/cases/power_equivalent_*.sed))
POWER_MUTANT_CASES := $(filter-out $(POWER_EQUIVALENT_CASES),$(sort $(wildcard tests/cases/power_*.sed)))
POWER_UNITS := $(shell echo $$((2 + 2 * $(BLOCK_LANES))))
POWER_FAILURE := ^BENCH FAIL\|^ERROR:
POWER_SECONDS ?= 300

# $(call power_run,RTL_DIR,ARGS,LOG): one bench run on the copy in RTL_DIR
# with both check files bound in. The status is left to the caller. A run
# passes only on exit 0 with BENCH PASS as its last line, no failure line,
# and the checks running in every unit they are bound to.
power_run = { timeout $(POWER_SECONDS) $(call simulate,angle_engine_tb,$(patsubst rtl/%,$(1)/%,$(RTL_FILES)) $(BENCH_FILES) $(STATUS_CHECK) $(POWER_CHECK),$(2) +period_ns=$(CLK_PERIOD),$(3)) \
  && [ "$$(tail -n 1 $(3))" = "BENCH PASS" ] && ! grep -q "$(POWER_FAILURE)" $(3) \
  && [ "$$(grep -c '^power_checks: .* running in ' $(3))" = "$(POWER_UNITS)" ]; }

# $(call power_why,LOG): the first failure line of a run, or why it failed without one
power_why = { grep -m 1 "$(POWER_FAILURE)" $(1) || echo "no failure line, last line '$$(tail -n 1 $(1))', checks running in $$(grep -c '^power_checks: .* running in ' $(1)) of $(POWER_UNITS) units"; }

# $(call power_copy,CASE,DIR): the RTL with CASE applied, in DIR. The number
# of lines it changed is left in changed, and a sed that fails counts none.
power_copy = rm -rf $(2); mkdir -p $(2); changed=0; \
  for file in $(RTL_FILES); do \
    sed -f $(1) $$file > $(2)/$$(basename $$file) || { changed=0; break; }; \
    changed=$$((changed + $$(diff $$file $(2)/$$(basename $$file) | grep -c '^>'))); \
  done

.PHONY: power-checks power-checks-fault power-mutants

# Every bench run on the RTL with the power checks and the cover check.
power-checks: $(POWER_CHECK) $(STATUS_CHECK)
	@test -n "$(BENCH_RUNS)" || { echo "power-checks: no bench runs in $(DESIGN_JSON)"; exit 1; }
	@mkdir -p $(POWER_CHECKS)/rtl
	@passed=0; failed=0; for run in $(BENCH_RUNS); do \
	  args=$$(echo $$run | tr ',' ' '); name=$$(echo $$run | tr -c 'a-z0-9_\n' '_'); \
	  log=$(POWER_CHECKS)/rtl/$$name.log; \
	  if $(call power_run,rtl,$$args,$$log); then echo "power-checks: $$run PASS"; passed=$$((passed + 1)); \
	  else echo "power-checks: $$run FAIL, see $$log"; $(call power_why,$$log); failed=$$((failed + 1)); fi; \
	done; \
	echo "power-checks: $$passed passed, $$failed failed, checks in $(POWER_UNITS) units"; \
	test $$failed -eq 0

# FAULT CASES
# Each tests/cases/power_*.sed that is neither a mutant nor an equivalent
# case changes one line of a copy of the RTL. The run of its "# run:" line
# must fail, with a BENCH FAIL line that starts with its "# expect:" line.
power-checks-fault: $(POWER_CHECK) $(POWER_FAULT_CASES)
	@test -n "$(POWER_FAULT_CASES)" || { echo "power-checks-fault: no fault cases in tests/cases"; exit 1; }
	@status=0; for case in $(POWER_FAULT_CASES); do \
	  fault=$$(basename $$case .sed); dir=$(POWER_CHECKS)/faults/$$fault; \
	  run=$$(sed -n 's/^# run: //p' $$case); expect=$$(sed -n 's/^# expect: //p' $$case); \
	  if [ -z "$$run" ] || [ -z "$$expect" ]; then echo "power-checks-fault: $$fault has no run or no expect line"; status=1; continue; fi; \
	  $(call power_copy,$$case,$$dir); \
	  if [ "$$changed" != 1 ]; then echo "power-checks-fault: $$fault changed $$changed lines, not one"; status=1; continue; fi; \
	  log=$$dir/run.log; \
	  if $(call power_run,$$dir,$$run,$$log); then echo "power-checks-fault: $$fault passed $$run"; status=1; continue; fi; \
	  line=$$(grep -m 1 "^BENCH FAIL $$expect" $$log); \
	  if [ -n "$$line" ]; then echo "power-checks-fault: $$fault fails $$run: $$line"; \
	  else echo "power-checks-fault: $$fault failed $$run, but not on $$expect, see $$log"; $(call power_why,$$log); status=1; fi; \
	done; \
	echo "power-checks-fault: $$([ $$status = 0 ] && echo PASS || echo FAIL)"; exit $$status

# POWER MUTANTS
# The unchanged copy must pass every bench run. Each fault and mutant case
# must then fail one of them, tried in the order of design.json, and each
# equivalent case must pass them all, so that the checks are seen to accept
# a design that differs from this one only in what they cannot observe.
power-mutants: $(POWER_CHECK) $(POWER_MUTANT_CASES) $(POWER_EQUIVALENT_CASES)
	@test -n "$(BENCH_RUNS)" || { echo "power-mutants: no bench runs in $(DESIGN_JSON)"; exit 1; }
	@test -n "$(POWER_MUTANT_CASES)" || { echo "power-mutants: no tests/cases/power_*.sed"; exit 1; }
	@rm -rf $(POWER_MUTANTS); mkdir -p $(POWER_MUTANTS)/base
	@cp $(RTL_FILES) $(POWER_MUTANTS)/base/
	@status=0; caught=0; for run in $(BENCH_RUNS); do \
	  args=$$(echo $$run | tr ',' ' '); name=$$(echo $$run | tr -c 'a-z0-9_\n' '_'); \
	  log=$(POWER_MUTANTS)/base/$$name.log; \
	  if $(call power_run,$(POWER_MUTANTS)/base,$$args,$$log); then echo "power-mutants: unchanged, $$run PASS"; \
	  else echo "power-mutants: unchanged, $$run FAIL, see $$log"; $(call power_why,$$log); status=1; fi; \
	done; \
	for case in $(POWER_MUTANT_CASES); do \
	  mutant=$$(basename $$case .sed); dir=$(POWER_MUTANTS)/$$mutant; \
	  $(call power_copy,$$case,$$dir); \
	  if [ "$$changed" != 1 ]; then echo "power-mutants: $$mutant changed $$changed lines, not one"; status=1; continue; fi; \
	  caught_by=; for run in $(BENCH_RUNS); do \
	    args=$$(echo $$run | tr ',' ' '); name=$$(echo $$run | tr -c 'a-z0-9_\n' '_'); log=$$dir/$$name.log; \
	    if ! $(call power_run,$$dir,$$args,$$log); then caught_by=$$run; break; fi; \
	  done; \
	  if [ -n "$$caught_by" ]; then echo "power-mutants: $$mutant caught by $$caught_by: $$($(call power_why,$$log))"; caught=$$((caught + 1)); \
	  else echo "power-mutants: $$mutant SURVIVED"; status=1; fi; \
	done; \
	for case in $(POWER_EQUIVALENT_CASES); do \
	  mutant=$$(basename $$case .sed); dir=$(POWER_MUTANTS)/$$mutant; \
	  $(call power_copy,$$case,$$dir); \
	  if [ "$$changed" != 1 ]; then echo "power-mutants: $$mutant changed $$changed lines, not one"; status=1; continue; fi; \
	  failed=; for run in $(BENCH_RUNS); do \
	    args=$$(echo $$run | tr ',' ' '); name=$$(echo $$run | tr -c 'a-z0-9_\n' '_'); log=$$dir/$$name.log; \
	    if ! $(call power_run,$$dir,$$args,$$log); then failed=$$run; break; fi; \
	  done; \
	  if [ -z "$$failed" ]; then echo "power-mutants: $$mutant equivalent, passes every run"; \
	  else echo "power-mutants: $$mutant is held equivalent but fails $$failed: $$($(call power_why,$$log))"; status=1; fi; \
	done; \
	echo "power-mutants: $$caught of $(words $(POWER_MUTANT_CASES)) cases caught, $(words $(POWER_EQUIVALENT_CASES)) equivalent: $$([ $$status = 0 ] && echo PASS || echo FAIL)"; \
	exit $$status
