# walvis_rch: build, test and sign-off entry points

SIGNOFF_CONFIG := signoff/walvis_rch.toml
SIGNOFF_CORES ?= 8

.PHONY: test ci ci-flow ci-function lint units unit-front unit-sample-read bench mutants coverage sim rate-switch reset-x model-cases model-long \
	early check-floorplan signoff release signoff-release signoff-release-run own-checks scan-shift clock-metrics capture-hold clock-budget rate-switch-gate signoff-items views \
	integration-figures clean

# The README's test command, also run by CI
test: ci

# The flow and the early sign-off run after it are the longest chain. They run
# in a make of their own, which always holds one job slot, because in one make
# the other groups took every slot first and the flow waited 14 minutes.
ci:
	$(MAKE) --no-print-directory ci-flow & flow=$$!; \
	$(MAKE) --no-print-directory ci-function; status=$$?; \
	wait $$flow || status=1; \
	exit $$status

ci-flow: gplace early check-floorplan

ci-function: mutants units coverage bench sim eco1-bench

# Function
lint:
	verilator --lint-only -Wall -Wno-fatal --top-module walvis_rch $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v \
		$(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v -DFUNCTIONAL -DUNIT_DELAY= \
		tests/unit/top/kit_models.vlt tb/models/*.v rtl/*.sv

# Each unit test builds in a folder of its own, so that they can run side by side.
UNIT_SCRIPTS := sync_ctrl viterbi timing_loop top review_cases sample_read_rtl freq_combine
.PHONY: $(addprefix unit-,$(UNIT_SCRIPTS))

units: unit-front unit-sample-read $(addprefix unit-,$(UNIT_SCRIPTS))

unit-front:
	$(MAKE) -C tests/unit/front all

unit-sample-read:
	$(MAKE) -C tests/unit/sample_read

$(addprefix unit-,$(UNIT_SCRIPTS)): unit-%:
	bash tests/unit/$*/run.sh

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench -j $(SIGNOFF_CORES)

mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants --out build/signoff/mutants -j $(SIGNOFF_CORES)

coverage:
	signoff run $(SIGNOFF_CONFIG) --only coverage --out build/signoff/coverage -j $(SIGNOFF_CORES)

# Own simulations: rate switching and four-state reset
sim: rate-switch reset-x

rate-switch:
	python3 tests/rate_switch/run.py

reset-x:
	bash tests/reset_x/run.sh

# Reference model
model-cases:
	$(MAKE) -C model cases

# Outside CI: 10^6 symbols a track, about 40 minutes
model-long:
	$(MAKE) -C model long-run

# Physical design through global route
include flow/flow.mk
include eco/irq_drop/eco.mk
FLOW_RESULTS := $(FLOW_WORK)/results/sky130hd/walvis_rch/base

early: gplace
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_RESULTS)/3_3_place_gp.odb --out build/signoff/early -j $(SIGNOFF_CORES)

check-floorplan: gplace
	openroad -python -exit scripts/check_floorplan.py $(FLOW_RESULTS) --config flow/config.mk

# Whole sign-off from a clean build: layout to GDS, then the project's own
# checks and every group of signoff. A release run passes SIGNOFF_RECORD=--record,
# which writes runs/signoff.csv.
SIGNOFF_RECORD ?=
SIGNOFF_LOG = build/signoff/walvis_rch.log

# make signoff builds release 1.2's layout and ECO 1's, and signs off both.
# The patched copy is synthesized beside the release flow, and once the
# release layout exists its sign-off runs beside the ECO, because in series
# they took more time than a session has.
signoff:
	mkdir -p build/signoff build/eco1
	status=0; \
	$(MAKE) --no-print-directory eco1-synth >build/eco1/synth.log 2>&1 & synth=$$!; \
	$(MAKE) --no-print-directory eco-rounds || status=1; \
	wait $$synth || { status=1; tail -20 build/eco1/synth.log; }; \
	[ $$status = 0 ] || exit 1; \
	$(MAKE) --no-print-directory signoff-release-run & release=$$!; \
	$(MAKE) --no-print-directory eco1-run signoff-eco1-run || status=1; \
	wait $$release || status=1; \
	exit $$status

# Release 1.2's layout, and its sign-off alone
release: eco-rounds

signoff-release: eco-rounds
	$(MAKE) --no-print-directory signoff-release-run

# The own checks run beside the sign-off run, because in series the two took
# more time than a session has.
signoff-release-run:
	mkdir -p build/signoff
	status=0; \
	signoff run $(SIGNOFF_CONFIG) --out build/signoff/walvis_rch -j $(SIGNOFF_CORES) $(SIGNOFF_RECORD) \
		>$(SIGNOFF_LOG) 2>&1 & signoff_pid=$$!; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	wait $$signoff_pid || status=1; \
	cat $(SIGNOFF_LOG); \
	exit $$status

# The project's own checks on a final layout that is built already. Every
# check runs even when another fails, and the target fails at the end if any
# did, so that one run gives every figure. Each check is a make of its own,
# given no layout prerequisite: with eco-rounds there, each of them ran the
# whole ECO stage again (run 15).
OWN_CHECKS = scan-shift clock-metrics capture-hold sim rate-switch-gate

own-checks:
	rm -rf build/signoff/final_parasitics
	status=0; \
	for check in $(OWN_CHECKS); do \
		$(MAKE) --no-print-directory $$check LAYOUT_DEPS= || { echo "OWN CHECK FAILED: $$check"; status=1; }; \
	done; \
	openroad -python -exit scripts/check_floorplan.py $(FLOW_RESULTS) --config flow/config.mk \
		--placed $(ECO_FINAL_RESULTS)/6_final.odb || { echo "OWN CHECK FAILED: floorplan"; status=1; }; \
	exit $$status

# Alone, a check first builds the final layout.
LAYOUT_DEPS ?= eco-rounds

scan-shift: $(LAYOUT_DEPS)
	bash tests/scan/run.sh $(ECO_FINAL_RESULTS)/6_final.v

# The own timing checks read sign-off's extraction of the final layout.
FINAL_PARASITICS := build/signoff/final_parasitics/parasitics
FINAL_SPEF := SPEF_SLOW=$(FINAL_PARASITICS)/ss_100C_1v60.spef SPEF_TYP=$(FINAL_PARASITICS)/tt_025C_1v80.spef \
	SPEF_FAST=$(FINAL_PARASITICS)/ff_n40C_1v95.spef

$(FINAL_PARASITICS)/ss_100C_1v60.spef: $(LAYOUT_DEPS)
	signoff run $(SIGNOFF_CONFIG) --only parasitics --out build/signoff/final_parasitics -j $(SIGNOFF_CORES)

clock-metrics: $(FINAL_PARASITICS)/ss_100C_1v60.spef
	$(FINAL_SPEF) bash scripts/clock_metrics.sh $(ECO_FINAL_RESULTS)/6_final.odb build/clock_metrics

capture-hold: $(FINAL_PARASITICS)/ss_100C_1v60.spef
	$(FINAL_SPEF) bash scripts/capture_hold.sh $(ECO_FINAL_RESULTS)/6_final.odb build/capture_hold

# Clock insertion budget and long-net wire length from the kit's Liberty. With
# TREE_ODB (a database of built trees) the far paths are measured on it first.
CLOCK_BUDGET ?= build/clock_budget
clock-budget: $(if $(TREE_ODB),$(FLOW_VIEW_FILES))
ifdef TREE_ODB
	mkdir -p $(CLOCK_BUDGET)
	rm -f $(CLOCK_BUDGET)/geometry.txt
	ODB=$(TREE_ODB) VIEWS=$(FLOW_VIEWS) OUTPUT=$(CLOCK_BUDGET)/geometry.txt \
		openroad -no_init -exit -log $(CLOCK_BUDGET)/geometry.log scripts/clock_tree_geometry.tcl
	python3 scripts/clock_budget.py --geometry $(CLOCK_BUDGET)/geometry.txt
else
	python3 scripts/clock_budget.py
endif

# Rate switches on the final netlist's clock path, with routed delays at ss and ff
RATE_SWITCH_NETLIST ?= $(ECO_FINAL_RESULTS)/6_final.v
RATE_SWITCH_PARASITICS ?= $(FINAL_PARASITICS)

rate-switch-gate:
	python3 tests/rate_switch_gate/run.py --netlist $(RATE_SWITCH_NETLIST) --parasitics $(RATE_SWITCH_PARASITICS)

# Sign-off's pulse-width and half-cycle path figures, read from its timing tables (judges nothing)
SIGNOFF_ITEMS_RUN ?= build/signoff/walvis_rch

signoff-items:
	python3 tests/rate_switch_gate/signoff_items.py $(SIGNOFF_ITEMS_RUN)

# Layout figures of the integration notes, read from what make signoff leaves in build/
INTEGRATION_RUN ?=
INTEGRATION_COMMIT ?= $(shell git rev-parse --short HEAD)
INTEGRATION_RESULTS ?= $(ECO_FINAL_RESULTS)
INTEGRATION_CLOCKS ?= build/clock_metrics
INTEGRATION_SIGNOFF ?= build/signoff/walvis_rch
INTEGRATION_SCAN ?= build/scan

integration-figures:
	openroad -python -exit scripts/integration_figures.py --run "$(INTEGRATION_RUN)" --commit "$(INTEGRATION_COMMIT)" \
		--results $(INTEGRATION_RESULTS) --clock-metrics $(INTEGRATION_CLOCKS) --signoff $(INTEGRATION_SIGNOFF) \
		--scan $(INTEGRATION_SCAN) --out doc/integration_figures.rst

clean:
	rm -rf build/flow build/signoff build/unit
