# ORFS stages through global route, built under build/flow/

FLOW_HOME ?= /opt/orfs/flow
FLOW_CORES ?= 4
FLOW_WORK := $(CURDIR)/build/flow
FLOW_VIEWS := $(FLOW_WORK)/views
FLOW_SRAMS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_1kbyte_1rw1r_8x1024_8
FLOW_VIEW_FILES := $(foreach macro,$(FLOW_SRAMS),$(FLOW_VIEWS)/$(macro).lef $(FLOW_VIEWS)/$(macro)_TT_1p8V_25C.lib)

# ORFS runs from the repository root, where the constraints find their parts,
# and one job at a time: under make -j its stages race for their inputs.
ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) \
	SRAM_VIEWS=$(FLOW_VIEWS) NUM_CORES=$(FLOW_CORES)

.PHONY: synth floorplan gplace place cts groute route final eco eco-fix eco-rounds views clean-synth clean-floorplan clean-place clean-groute clean-route

$(FLOW_VIEW_FILES) &: flow/views.sh
	sh flow/views.sh $(FLOW_VIEWS)

synth: $(FLOW_VIEW_FILES)
	$(ORFS) synth

floorplan: synth
	$(ORFS) floorplan

# Through global placement and scan stitching, as CI runs it
gplace: floorplan
	$(ORFS) 3_3_place_gp

place: floorplan
	$(ORFS) place

cts: place
	$(ORFS) cts

groute: cts
	$(ORFS) grt

route: groute
	$(ORFS) route

# Fill, final report and GDS
final: route
	$(ORFS) finish

# The base layout is named here, so that make knows it comes from the step
# above when the ECO round asks for its extraction.
$(FLOW_WORK)/results/sky130hd/walvis_rch/base/6_final.odb: final

# ECO round on the routed block
# Sign-off extracts the input layout (ECO_FROM) first; the round repairs
# against those parasitics in one session a mode and routes the changed nets,
# then the flow's final report and GDS are made again under ECO_VARIANT. A
# later round starts from the variant of an earlier one, for example
# make eco ECO_FROM=eco ECO_VARIANT=eco2.
ECO_FROM ?= base
ECO_VARIANT ?= eco
ECO_INPUT = $(FLOW_WORK)/results/sky130hd/walvis_rch/$(ECO_FROM)
ECO_RESULTS = $(FLOW_WORK)/results/sky130hd/walvis_rch/$(ECO_VARIANT)
ECO_LOGS = $(FLOW_WORK)/logs/sky130hd/walvis_rch/$(ECO_VARIANT)
ECO_PARASITICS ?= build/signoff/$(ECO_FROM)_parasitics
ECO_SPEFS = $(foreach corner,ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95,$(ECO_PARASITICS)/parasitics/$(corner).spef)
ECO_ENV = RESULTS=$(ECO_INPUT) OUT=$(ECO_RESULTS) VIEWS=$(FLOW_VIEWS) CORES=$(FLOW_CORES) FLOW_HOME=$(FLOW_HOME) \
	SPEF_SLOW=$(word 1,$(ECO_SPEFS)) SPEF_TYP=$(word 2,$(ECO_SPEFS)) SPEF_FAST=$(word 3,$(ECO_SPEFS))

$(ECO_SPEFS) &: $(ECO_INPUT)/6_final.odb
	signoff run signoff/walvis_rch.toml -D variant=$(ECO_FROM) --only parasitics --out $(ECO_PARASITICS) -j $(FLOW_CORES)

# The base layout comes from the flow; an earlier variant must exist already.
eco: $(if $(filter base,$(ECO_FROM)),final) $(FLOW_VIEW_FILES) $(ECO_SPEFS)
	mkdir -p $(ECO_RESULTS) $(ECO_LOGS)
	rm -f $(ECO_RESULTS)/eco_changes.txt $(ECO_RESULTS)/eco_clock_nets.txt
	$(ECO_ENV) IN=$(ECO_INPUT)/6_final.odb openroad -exit -log $(ECO_LOGS)/eco_clock_slew.log flow/eco_clock_slew.tcl
	$(ECO_ENV) MODE=full IN=$(ECO_INPUT)/6_final.odb openroad -exit -log $(ECO_LOGS)/eco_full.log flow/eco.tcl
	$(ECO_ENV) MODE=legacy IN=$(ECO_RESULTS)/eco_full.odb openroad -exit -log $(ECO_LOGS)/eco_legacy.log flow/eco.tcl
	$(ECO_ENV) MODE=shift IN=$(ECO_RESULTS)/eco_legacy.odb openroad -exit -log $(ECO_LOGS)/eco_shift.log flow/eco.tcl
	$(ECO_ENV) MODE=route IN=$(ECO_RESULTS)/eco_grt.odb openroad -exit -log $(ECO_LOGS)/eco_route.log flow/eco.tcl
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) do-6_report do-gds

# Repair of a routed round (variants fix and fix2)
# One session removes the antenna diodes of SRAM input nets, buffers those
# pins and repairs the nets still over 0.48 ns at ss; a second routes the
# changed nets; both read sign-off's extraction of the round's layout.
# Sign-off's extraction of the result ends the stage, because its check
# finds nets that the router left open (50 clock trunks in the first run).
eco-fix: $(FLOW_VIEW_FILES) $(ECO_SPEFS)
	mkdir -p $(ECO_RESULTS) $(ECO_LOGS)
	rm -f $(ECO_RESULTS)/eco_changes.txt
	$(ECO_ENV) MODE=fix IN=$(ECO_INPUT)/6_final.odb openroad -exit -log $(ECO_LOGS)/eco_fix.log flow/eco.tcl
	$(ECO_ENV) MODE=route IN=$(ECO_RESULTS)/eco_grt.odb openroad -exit -log $(ECO_LOGS)/eco_route.log flow/eco.tcl
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) do-6_report do-gds
	signoff run signoff/walvis_rch.toml -D variant=$(ECO_VARIANT) --only parasitics --out build/signoff/$(ECO_VARIANT)_parasitics -j $(FLOW_CORES)

# The signed-off layout: round one repairs the base layout, and the repair
# pass mends the slew and antenna misses that the round's routing left
# (run 15). The pass runs twice. Its first run (variant fix) reads the
# round's extraction. It judges the nets that it changes on a placement
# estimate, and in run 16 two of them read 0.51 and 0.52 ns once routed and
# extracted. Its second run (variant fix2) reads sign-off's extraction of
# the first, so it sees those nets as routed. A second full round
# (ECO_FINAL=eco2) repairs what round one's routing left, against round
# one's extraction; in run 12 sign-off read it worse than round one (setup
# -0.195 ns, 3 antenna nets, 266 slew pins), so it is not used.
ECO_FINAL ?= fix2
ECO_FINAL_RESULTS = $(FLOW_WORK)/results/sky130hd/walvis_rch/$(ECO_FINAL)

eco-rounds:
	$(MAKE) --no-print-directory eco ECO_FROM=base ECO_VARIANT=eco
ifeq ($(ECO_FINAL),eco2)
	$(MAKE) --no-print-directory eco ECO_FROM=eco ECO_VARIANT=eco2
endif
ifneq ($(filter fix fix2,$(ECO_FINAL)),)
	$(MAKE) --no-print-directory eco-fix ECO_FROM=eco ECO_VARIANT=fix
endif
ifeq ($(ECO_FINAL),fix2)
	$(MAKE) --no-print-directory eco-fix ECO_FROM=fix ECO_VARIANT=fix2
endif

# Hand-off views: GDS, LEF, netlists, Liberty and SPEF a corner, SDC a mode
# The SPEF is sign-off's extraction of the final layout. Every view is read
# back once at the end. write-views alone does the same for a layout that is
# built and extracted already, for example
# make write-views ECO_FINAL_RESULTS=... HANDOFF_PARASITICS=... HANDOFF=...
HANDOFF = build/views
HANDOFF_WORK = $(HANDOFF)_work
HANDOFF_PARASITICS = build/signoff/final_parasitics/parasitics
HANDOFF_CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_MODES = full legacy shift capture
HANDOFF_ENV = RESULTS=$(ECO_FINAL_RESULTS) VIEWS=$(FLOW_VIEWS) PARASITICS=$(HANDOFF_PARASITICS) OUT=$(HANDOFF)

.PHONY: write-views

views: eco-rounds $(FLOW_VIEW_FILES) $(HANDOFF_PARASITICS)/ss_100C_1v60.spef
	$(MAKE) --no-print-directory write-views

write-views:
	rm -rf $(HANDOFF) $(HANDOFF_WORK)
	mkdir -p $(HANDOFF) $(HANDOFF_WORK)
	cp $(ECO_FINAL_RESULTS)/6_final.gds $(HANDOFF)/walvis_rch.gds
	for corner in $(HANDOFF_CORNERS); do \
		cp $(HANDOFF_PARASITICS)/$$corner.spef $(HANDOFF)/walvis_rch_$$corner.spef || exit 1; \
		for step in slews views; do \
			$(HANDOFF_ENV) CORNER=$$corner SPEF=$(HANDOFF_PARASITICS)/$$corner.spef STEP=$$step \
				SLEWS=$(HANDOFF_WORK)/slews_$$corner.tcl openroad -exit -threads $(FLOW_CORES) \
				-log $(HANDOFF_WORK)/handoff_$${step}_$$corner.log flow/handoff.tcl || exit 1; \
		done; \
	done
	for mode in $(HANDOFF_MODES); do \
		$(HANDOFF_ENV) MODE=$$mode openroad -exit -threads $(FLOW_CORES) \
			-log $(HANDOFF_WORK)/sdc_$$mode.log flow/handoff_sdc.tcl || exit 1; \
	done
	THREADS=$(FLOW_CORES) sh scripts/read_views.sh $(HANDOFF) $(HANDOFF_WORK)/read

# Each clean also removes the stages after it.
clean-route:
	$(ORFS) clean_finish

clean-groute: clean-route
	$(ORFS) clean_cts clean_route

clean-place: clean-groute
	$(ORFS) clean_place

clean-floorplan: clean-place
	$(ORFS) clean_floorplan

clean-synth: clean-floorplan
	$(ORFS) clean_synth
	rm -rf $(FLOW_VIEWS)
