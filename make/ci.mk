# Sign-off runs and continuous integration

SIGNOFF_CONFIG = signoff/load_order_checker.toml
SIGNOFF_OUT = build/signoff-runs

.PHONY: ci signoff-function signoff-early signoff

# Lock, design and testbench, with mutants, on the RTL
signoff-function:
	@mkdir -p $(SIGNOFF_OUT)
	signoff run $(SIGNOFF_CONFIG) --only $(CI_SIGNOFF_CHECKS) --out $(SIGNOFF_OUT)/function

# Constraints and taps on the placed database
signoff-early: place
	@mkdir -p $(SIGNOFF_OUT)
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_OUT)/7_place.odb --out $(SIGNOFF_OUT)/early

# Every check on the final database
signoff:
	@mkdir -p $(SIGNOFF_OUT)
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT)/full

ci:
	python3 scripts/ci_steps.py $(CI_STEPS)
