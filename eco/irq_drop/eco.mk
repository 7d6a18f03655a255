# ECO 1: IRQ_STATUS[2] on every dropped sample beat, on release 1.2's layout
#
# The released RTL, scripts and tests stay as they are. The change is a patch
# that is applied to a copy of the project under build/eco1/src, whose RTL
# is synthesized as the flow does it. The ECO then works on the released
# final layout (ECO_FINAL) and sign-off's extraction of it.

ECO1 := eco/irq_drop
ECO1_WORK := build/eco1
ECO1_SRC := $(ECO1_WORK)/src
ECO1_SYNTH := $(ECO1_SRC)/build/flow/results/sky130hd/walvis_rch/base/1_2_yosys.v
ECO1_RESULTS := $(FLOW_WORK)/results/sky130hd/walvis_rch/eco1
ECO1_LOGS := $(FLOW_WORK)/logs/sky130hd/walvis_rch/eco1
ECO1_RELEASE_PARASITICS = build/signoff/release_parasitics
ECO1_SPEFS = $(foreach corner,ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95,$(ECO1_RELEASE_PARASITICS)/parasitics/$(corner).spef)
ECO1_ENV = RESULTS=$(ECO_FINAL_RESULTS) OUT=$(ECO1_RESULTS) VIEWS=$(FLOW_VIEWS) CORES=$(FLOW_CORES) FLOW_HOME=$(FLOW_HOME) \
	PATCH=$(ECO1_WORK)/patch/patch.tcl SPEF_SLOW=$(word 1,$(ECO1_SPEFS)) SPEF_TYP=$(word 2,$(ECO1_SPEFS)) \
	SPEF_FAST=$(word 3,$(ECO1_SPEFS))

.PHONY: eco1-source eco1-bench eco1-synth eco1 eco1-run signoff-eco1 signoff-eco1-run eco1-own-checks

# Patched copy of the project, with its design description pointing into it
eco1-source:
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	git ls-files -z | grep -z -v '^build' | xargs -0 cp --parents -t $(ECO1_SRC)
	patch -p1 -s -d $(ECO1_SRC) < $(ECO1)/change.patch
	python3 $(ECO1)/design_json.py $(ECO1_SRC) > $(ECO1_WORK)/design.json

# The patched bench, as CI runs it
eco1-bench: eco1-source
	signoff run signoff/walvis_rch_eco1.toml --only lock,design,bench --out build/signoff/eco1_bench -j $(SIGNOFF_CORES)

eco1-synth: eco1-source
	$(MAKE) --no-print-directory -C $(ECO1_SRC) synth FLOW_CORES=$(FLOW_CORES)

# The ECO on the released layout
# It reads sign-off's extraction of the release layout, made here in a folder
# of its own so that it can run beside the release's own checks.
eco1: eco-rounds eco1-synth $(FLOW_VIEW_FILES)
	$(MAKE) --no-print-directory eco1-run

eco1-run:
	rm -rf $(ECO1_RESULTS) $(ECO1_WORK)/patch
	mkdir -p $(ECO1_RESULTS) $(ECO1_LOGS) $(ECO1_WORK)/patch
	signoff run $(SIGNOFF_CONFIG) --only parasitics --out $(ECO1_RELEASE_PARASITICS) -j $(SIGNOFF_CORES)
	IN=$(ECO_FINAL_RESULTS)/6_final.odb OUT=$(ECO1_WORK)/patch/locations.txt openroad -exit \
		-log $(ECO1_LOGS)/eco1_locations.log $(ECO1)/locations.tcl
	python3 $(ECO1)/cones.py --old-synth $(FLOW_RESULTS)/1_2_yosys.v --new-synth $(ECO1_SYNTH) \
		--final $(ECO_FINAL_RESULTS)/6_final.v --locations $(ECO1_WORK)/patch/locations.txt \
		--liberty $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib \
		--models tb/models/*.v --out $(ECO1_WORK)/patch
	python3 $(ECO1)/chains.py --final $(ECO_FINAL_RESULTS)/6_final.v --patch $(ECO1_WORK)/patch \
		--locations $(ECO1_WORK)/patch/locations.txt \
		--liberty $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib --models tb/models/*.v
	$(ECO1_ENV) MODE=edit IN=$(ECO_FINAL_RESULTS)/6_final.odb openroad -exit -log $(ECO1_LOGS)/eco1_edit.log $(ECO1)/eco.tcl
	$(ECO1_ENV) MODE=full IN=$(ECO1_RESULTS)/eco1_edit.odb openroad -exit -log $(ECO1_LOGS)/eco1_full.log $(ECO1)/eco.tcl
	$(ECO1_ENV) MODE=legacy IN=$(ECO1_RESULTS)/eco1_full.odb openroad -exit -log $(ECO1_LOGS)/eco1_legacy.log $(ECO1)/eco.tcl
	$(ECO1_ENV) MODE=shift IN=$(ECO1_RESULTS)/eco1_legacy.odb openroad -exit -log $(ECO1_LOGS)/eco1_shift.log $(ECO1)/eco.tcl
	# route.py and route_check.py exit with 3 when violations name held nets:
	# they join the change list, and global and detailed route run again, four
	# rounds at most
	for round in 1 2 3 4; do \
		$(ECO1_ENV) MODE=groute IN=$(ECO1_RESULTS)/eco1_shift.odb openroad -exit \
			-log $(ECO1_LOGS)/eco1_groute_$$round.log $(ECO1)/eco.tcl || exit 1; \
		IN=$(ECO1_RESULTS)/eco1_grt.odb OUT=$(ECO1_RESULTS) openroad -python -exit -threads $(FLOW_CORES) \
			-log $(ECO1_LOGS)/eco1_route_$$round.log $(ECO1)/route.py; \
		status=$$?; \
		[ $$status -eq 0 ] && { IN=$(ECO1_RESULTS)/6_1_fill.odb OUT=$(ECO1_RESULTS) CORES=$(FLOW_CORES) \
			openroad -python -exit -log $(ECO1_LOGS)/eco1_route_check_$$round.log $(ECO1)/route_check.py; \
			status=$$?; }; \
		[ $$status -eq 0 ] && break; \
		[ $$status -eq 3 ] && [ $$round -lt 4 ] || { echo "ECO 1: detailed route failed in round $$round"; exit 1; }; \
	done
	cp $(ECO_FINAL_RESULTS)/6_1_fill.sdc $(ECO1_RESULTS)/6_1_fill.sdc
	$(ORFS) FLOW_VARIANT=eco1 do-6_report do-gds

# Sign-off of the ECO's layout, with the project's own checks beside it
ECO1_SIGNOFF = signoff/walvis_rch_eco1.toml
ECO1_LOG = build/signoff/walvis_rch-eco1.log
ECO1_FINAL = $(ECO1_RESULTS)
ECO1_PARASITICS = build/signoff/eco1_parasitics/parasitics
ECO1_FINAL_SPEF := SPEF_SLOW=$(ECO1_PARASITICS)/ss_100C_1v60.spef SPEF_TYP=$(ECO1_PARASITICS)/tt_025C_1v80.spef \
	SPEF_FAST=$(ECO1_PARASITICS)/ff_n40C_1v95.spef

signoff-eco1: eco1
	$(MAKE) --no-print-directory signoff-eco1-run

signoff-eco1-run:
	mkdir -p build/signoff
	status=0; \
	signoff run $(ECO1_SIGNOFF) --out build/signoff/walvis_rch-eco1 -j $(SIGNOFF_CORES) $(SIGNOFF_RECORD) \
		>$(ECO1_LOG) 2>&1 & signoff_pid=$$!; \
	$(MAKE) --no-print-directory eco1-own-checks || status=1; \
	wait $$signoff_pid || status=1; \
	cat $(ECO1_LOG); \
	exit $$status

# The own checks of release 1.2, on the ECO's layout and the patched RTL
eco1-own-checks:
	rm -rf build/signoff/eco1_parasitics $(ECO1_WORK)/checks
	mkdir -p $(ECO1_WORK)/checks
	status=0; \
	SCAN_BUILD=$(ECO1_WORK)/checks/scan bash tests/scan/run.sh $(ECO1_FINAL)/6_final.v \
		|| { echo "OWN CHECK FAILED: scan-shift"; status=1; }; \
	signoff run $(ECO1_SIGNOFF) --only parasitics --out build/signoff/eco1_parasitics -j $(SIGNOFF_CORES) \
		|| { echo "OWN CHECK FAILED: parasitics"; status=1; }; \
	$(ECO1_FINAL_SPEF) bash scripts/clock_metrics.sh $(ECO1_FINAL)/6_final.odb $(ECO1_WORK)/checks/clock_metrics \
		|| { echo "OWN CHECK FAILED: clock-metrics"; status=1; }; \
	$(ECO1_FINAL_SPEF) bash scripts/capture_hold.sh $(ECO1_FINAL)/6_final.odb $(ECO1_WORK)/checks/capture_hold \
		|| { echo "OWN CHECK FAILED: capture-hold"; status=1; }; \
	$(MAKE) --no-print-directory -C $(ECO1_SRC) sim || { echo "OWN CHECK FAILED: sim"; status=1; }; \
	python3 tests/rate_switch_gate/run.py --netlist $(ECO1_FINAL)/6_final.v --parasitics $(ECO1_PARASITICS) \
		--out $(ECO1_WORK)/checks/rate_switch_gate || { echo "OWN CHECK FAILED: rate-switch-gate"; status=1; }; \
	openroad -python -exit scripts/check_floorplan.py $(FLOW_RESULTS) --config flow/config.mk \
		--placed $(ECO1_FINAL)/6_final.odb || { echo "OWN CHECK FAILED: floorplan"; status=1; }; \
	exit $$status
