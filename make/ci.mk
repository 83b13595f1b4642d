# Sign-off runs and continuous integration

SIGNOFF_CONFIG = signoff/load_order_checker.toml
SIGNOFF_OUT = build/signoff-runs
SIGNOFF_LOGS = $(SIGNOFF_OUT)/logs
SIGNOFF_CHAINS = $(FLOW_OUT)/8_stitch_chains.json
SIGNOFF_STEPS = signoff-full signoff-scan-shift signoff-fourstate signoff-floorplan signoff-clock-slew signoff-cases

.PHONY: ci signoff-function signoff-early signoff $(SIGNOFF_STEPS)

# Lock, design and testbench, with mutants, on the RTL
signoff-function:
	@mkdir -p $(SIGNOFF_OUT)
	signoff run $(SIGNOFF_CONFIG) --only $(CI_SIGNOFF_CHECKS) --out $(SIGNOFF_OUT)/function

# Constraints and taps on the placed database
signoff-early: place
	@mkdir -p $(SIGNOFF_OUT)
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_OUT)/7_place.odb --out $(SIGNOFF_OUT)/early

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
	python3 scripts/signoff_table.py --report $(SIGNOFF_OUT)/full/report.json --report $(SIGNOFF_OUT)/revb/report.json \
	  --out runs/project-checks.csv --commit '$(SIGNOFF_COMMIT)' \
	  --logs $(foreach step,$(filter-out signoff-full signoff-revb-full,$(ALL_SIGNOFF_STEPS)),$(step)=$(SIGNOFF_LOGS)/$(step).log) \
	  || status=1; \
	exit $$status

# Run signoff, which passes here only on SIGNOFF PASS
# The record check compares the run with runs/signoff.csv. After a change
# that moves the figures, run with SIGNOFF_RECORD=--record to write the file
# anew, and commit it.
SIGNOFF_RECORD ?=
signoff-full:
	@mkdir -p $(SIGNOFF_LOGS)
	@signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_RECORD) --out $(SIGNOFF_OUT)/full 2>&1 | tee $(SIGNOFF_LOGS)/$@.log; \
	status=$${PIPESTATUS[0]}; \
	if [ $$status -ne 0 ] || ! tail -n 1 $(SIGNOFF_LOGS)/$@.log | grep -q '^SIGNOFF PASS'; then exit 1; fi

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
RELEASE_STEPS = $(filter-out signoff-full signoff-revb-full,$(ALL_SIGNOFF_STEPS)) signoff-release signoff-revb-release
.PHONY: release signoff-release signoff-revb-release
release: gds revb-gds
	@mkdir -p $(SIGNOFF_LOGS)
	@status=0; python3 scripts/ci_steps.py $(RELEASE_STEPS) || status=1; \
	python3 scripts/signoff_table.py --report $(SIGNOFF_OUT)/release/report.json \
	  --report $(SIGNOFF_OUT)/revb-release/report.json --out $(SIGNOFF_OUT)/release-checks.csv \
	  --commit '$(SIGNOFF_COMMIT)' \
	  --logs $(foreach step,$(filter-out signoff-release signoff-revb-release,$(RELEASE_STEPS)),$(step)=$(SIGNOFF_LOGS)/$(step).log) \
	  || status=1; \
	exit $$status

signoff-release:
	@mkdir -p $(SIGNOFF_LOGS)
	@signoff run $(SIGNOFF_CONFIG) --release --out $(SIGNOFF_OUT)/release 2>&1 | tee $(SIGNOFF_LOGS)/$@.log; \
	status=$${PIPESTATUS[0]}; \
	if [ $$status -ne 0 ] || ! tail -n 1 $(SIGNOFF_LOGS)/$@.log | grep -q '^SIGNOFF PASS'; then exit 1; fi

signoff-revb-release:
	@mkdir -p $(SIGNOFF_LOGS)
	@signoff run $(REVB_CONFIG) --release --out $(SIGNOFF_OUT)/revb-release 2>&1 | tee $(SIGNOFF_LOGS)/$@.log; \
	status=$${PIPESTATUS[0]}; \
	if [ $$status -ne 0 ] || ! tail -n 1 $(SIGNOFF_LOGS)/$@.log | grep -q '^SIGNOFF PASS'; then exit 1; fi
