# Sign-off runs and continuous integration

SIGNOFF_CONFIG = signoff/load_order_checker.toml
GRADE_CONFIG = signoff/load_order_checker_950.toml
SIGNOFF_OUT = build/signoff-runs
SIGNOFF_LOGS = $(SIGNOFF_OUT)/logs
SIGNOFF_CHAINS = $(FLOW_OUT)/8_stitch_chains.json
SIGNOFF_STEPS = signoff-full signoff-grade-full signoff-scan-shift signoff-fourstate signoff-floorplan signoff-clock-slew signoff-cases

.PHONY: ci signoff-function signoff-early signoff $(SIGNOFF_STEPS)

# Lock, design and testbench, with mutants, on the RTL
signoff-function:
	@mkdir -p $(SIGNOFF_OUT)
	signoff run $(SIGNOFF_CONFIG) --only $(CI_SIGNOFF_CHECKS) --out $(SIGNOFF_OUT)/function

# Constraints and taps on the placed database, for each configuration
# The four runs go side by side, and each log is printed when its run ends.
EARLY_CONFIGS = $(SIGNOFF_CONFIG) $(GRADE_CONFIG) $(REVB_CONFIG) $(REVB_GRADE_CONFIG)
signoff-early: place
	@mkdir -p $(SIGNOFF_OUT)
	@runs=""; for config in $(EARLY_CONFIGS); do \
	  name=$$(basename $$config .toml); \
	  signoff run $$config --early $(FLOW_OUT)/7_place.odb --out $(SIGNOFF_OUT)/early-$$name \
	    > $(SIGNOFF_OUT)/early-$$name.log 2>&1 & runs="$$runs $$!:$$name"; \
	done; \
	status=0; for run in $$runs; do \
	  name=$${run#*:}; \
	  if wait $${run%%:*}; then verdict=passed; else verdict=failed; status=1; fi; \
	  cat $(SIGNOFF_OUT)/early-$$name.log; \
	  echo "signoff-early: $$name $$verdict"; \
	done; exit $$status

# Every check and script on the final database
# Each step runs even when one before it failed. The table of figures is
# written from whatever the steps left, and the target fails after it.
# Rev B's steps follow rev A's, on the ECO database.
# The commit is read when make starts, before --record rewrites
# runs/signoff.csv, so that the table names the tree that the run was made from.
ALL_SIGNOFF_STEPS = $(SIGNOFF_STEPS) $(REVB_SIGNOFF_STEPS)
SIGNOFF_COMMIT := $(shell git rev-parse --short HEAD 2>/dev/null)$(shell git status --porcelain --untracked-files=no 2>/dev/null | grep -q . && echo -modified)
signoff: gds revb-gds
	@mkdir -p $(SIGNOFF_LOGS)
	@status=0; python3 scripts/ci_steps.py $(ALL_SIGNOFF_STEPS) || status=1; \
	python3 scripts/signoff_table.py $(foreach run,full full-950 revb revb-950,--report $(SIGNOFF_OUT)/$(run)/report.json) \
	  --out runs/project-checks.csv --commit '$(SIGNOFF_COMMIT)' \
	  --logs $(foreach step,$(filter-out $(SIGNOFF_RUNS),$(ALL_SIGNOFF_STEPS)),$(step)=$(SIGNOFF_LOGS)/$(step).log) \
	  || status=1; \
	exit $$status

# Run signoff, which passes here only on SIGNOFF PASS
# The record check compares the run with runs/signoff.csv. After a change
# that moves the figures, run with SIGNOFF_RECORD=--record to write the file
# anew, and commit it.
SIGNOFF_RECORD ?=
SIGNOFF_RUNS = signoff-full signoff-grade-full signoff-revb-full signoff-revb-grade-full
define run_signoff
	@mkdir -p $(SIGNOFF_LOGS)
	@signoff run $(1) $(2) --out $(SIGNOFF_OUT)/$(3) 2>&1 | tee $(SIGNOFF_LOGS)/$@.log; \
	status=$${PIPESTATUS[0]}; \
	if [ $$status -ne 0 ] || ! tail -n 1 $(SIGNOFF_LOGS)/$@.log | grep -q '^SIGNOFF PASS'; then exit 1; fi
endef

signoff-full:
	$(call run_signoff,$(SIGNOFF_CONFIG),$(SIGNOFF_RECORD),full)

signoff-grade-full:
	$(call run_signoff,$(GRADE_CONFIG),$(SIGNOFF_RECORD),full-950)

# Shift a pattern through every chain of the final netlist
signoff-scan-shift:
	@mkdir -p $(SIGNOFF_LOGS)
	@python3 scripts/scan_shift.py --chains $(SIGNOFF_CHAINS) --odb $(FLOW_OUT)/13_final.odb \
	  --out $(SIGNOFF_OUT)/scan_shift 2>&1 | tee $(SIGNOFF_LOGS)/$@.log; exit $${PIPESTATUS[0]}

# Judge the outputs for unknown values around each reset
signoff-fourstate:
	@mkdir -p $(SIGNOFF_LOGS)
	@python3 tests/fourstate/run.py --out $(SIGNOFF_OUT)/fourstate 2>&1 | tee $(SIGNOFF_LOGS)/$@.log; \
	exit $${PIPESTATUS[0]}

# Hold the routed database to the floorplan and scan targets
signoff-floorplan:
	@mkdir -p $(SIGNOFF_LOGS)
	@$(OPENROAD_PYTHON) scripts/check_floorplan.py --settings flow/settings.mk --stage routed \
	  --chains $(SIGNOFF_CHAINS) $(FLOW_OUT)/13_final.odb 2>&1 | tee $(SIGNOFF_LOGS)/$@.log; exit $${PIPESTATUS[0]}

# Measure the slew at every clock pin in both modes at SS, TT and FF
signoff-clock-slew:
	@mkdir -p $(SIGNOFF_LOGS)
	@python3 scripts/clock_slew.py --odb $(FLOW_OUT)/13_final.odb --mode func=constraints/func.sdc \
	  --mode shift=constraints/shift.sdc --out $(SIGNOFF_OUT)/clock_slew 2>&1 | tee $(SIGNOFF_LOGS)/$@.log; \
	exit $${PIPESTATUS[0]}

# Show that each of these scripts fails on its bad cases
signoff-cases:
	@mkdir -p $(SIGNOFF_LOGS)
	@{ status=0; \
	  python3 tests/cases/scan_shift/run_cases.py $(SIGNOFF_OUT)/cases/scan_shift || status=1; \
	  python3 tests/cases/fourstate/run_cases.py $(SIGNOFF_OUT)/cases/fourstate || status=1; \
	  python3 tests/cases/clock_slew/run_cases.py $(SIGNOFF_OUT)/cases/clock_slew || status=1; \
	  $(OPENROAD_PYTHON) tests/cases/floorplan/run_cases.py $(FLOW_OUT)/7_place.odb || status=1; \
	  $(OPENROAD_PYTHON) tests/cases/floorplan/run_cases.py --stage routed --cases tests/cases/floorplan/routed_cases.json \
	    --chains $(SIGNOFF_CHAINS) $(FLOW_OUT)/13_final.odb || status=1; \
	  echo "signoff-cases: $$([ $$status -eq 0 ] && echo PASS || echo FAIL)"; exit $$status; } 2>&1 \
	  | tee $(SIGNOFF_LOGS)/$@.log; exit $${PIPESTATUS[0]}

ci:
	python3 scripts/ci_steps.py $(CI_STEPS)

# Release: the release bars of signoff on both revisions
# The flow, the rev B ECO and the project's own scripts run first, as in
# make signoff, and signoff then runs with --release, which leaves nothing
# open. --release does not go with --record, so the figures are recorded
# by make signoff SIGNOFF_RECORD=--record before a release, and the record
# check of the release runs compares them.
RELEASE_RUNS = signoff-release signoff-grade-release signoff-revb-release signoff-revb-grade-release
RELEASE_STEPS = $(filter-out $(SIGNOFF_RUNS),$(ALL_SIGNOFF_STEPS)) $(RELEASE_RUNS)
.PHONY: release $(RELEASE_RUNS)
release: gds revb-gds views revb-views
	@mkdir -p $(SIGNOFF_LOGS)
	@status=0; python3 scripts/ci_steps.py $(RELEASE_STEPS) || status=1; \
	python3 scripts/signoff_table.py \
	  $(foreach run,release release-950 revb-release revb-release-950,--report $(SIGNOFF_OUT)/$(run)/report.json) \
	  --out $(SIGNOFF_OUT)/release-checks.csv --commit '$(SIGNOFF_COMMIT)' \
	  --logs $(foreach step,$(filter-out $(RELEASE_RUNS),$(RELEASE_STEPS)),$(step)=$(SIGNOFF_LOGS)/$(step).log) \
	  || status=1; \
	exit $$status

signoff-release:
	$(call run_signoff,$(SIGNOFF_CONFIG),--release,release)

signoff-grade-release:
	$(call run_signoff,$(GRADE_CONFIG),--release,release-950)

signoff-revb-release:
	$(call run_signoff,$(REVB_CONFIG),--release,revb-release)

signoff-revb-grade-release:
	$(call run_signoff,$(REVB_GRADE_CONFIG),--release,revb-release-950)
