# reduced outline, an ECO on the base's final database
REDUCED_BUILD ?= $(BUILD)_reduced
REDUCED_CONFIG := signoff/$(DESIGN)_reduced.toml
REDUCED_RESULTS := $(FLOW_WORK)/results/asap7/$(DESIGN)/reduced
REDUCED_LOGS := $(FLOW_WORK)/logs/asap7/$(DESIGN)/reduced
REDUCED_STAMPS := $(REDUCED_BUILD)/stamps
REDUCED_FLOW = $(FLOW) FLOW_VARIANT=reduced
REDUCED_STEP = $(REDUCED_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/reduced/$(1).tcl RUN_LOG_NAME_STEM=reduced_$(1)

# The base stages give the start database and its stamp. The main Makefile
# may point REDUCED_START_STAMP at the stamp of its final stage.
REDUCED_START ?= $(BUILD)/final.odb
REDUCED_START_STAMP ?= $(STAMPS)/final.sha

.PHONY: reduced-floorplan reduced-place reduced-route reduced-eco reduced-touchup reduced-vtswap
.PHONY: reduced-final reduced-signoff
.PHONY: reduced-checks reduced-checks-fails pins pins-fails accept accept-fails

reduced-floorplan: $(REDUCED_BUILD)/floorplan.odb
reduced-place: $(REDUCED_BUILD)/placed.odb
reduced-route: $(REDUCED_BUILD)/routed.odb
reduced-eco: $(REDUCED_BUILD)/eco.odb
reduced-touchup: $(REDUCED_BUILD)/touchup.odb
reduced-vtswap: $(REDUCED_BUILD)/vtswap.odb
reduced-final: $(REDUCED_BUILD)/final.odb $(REDUCED_BUILD)/final.gds

# stages
REDUCED_FLOORPLAN_STAMP := $(call content_stamp,$(REDUCED_STAMPS)/floorplan.sha, \
	$(SETTINGS) flow/reduced/floorplan.tcl,$(file <$(REDUCED_START_STAMP)))
$(REDUCED_BUILD)/floorplan.odb: $(REDUCED_START) $(REDUCED_FLOORPLAN_STAMP)
	mkdir -p $(REDUCED_BUILD)
	$(call REDUCED_STEP,floorplan) REDUCED_START=$(abspath $(REDUCED_START))
	cp $(REDUCED_RESULTS)/2_floorplan.odb $@

REDUCED_PLACED_STAMP := $(call content_stamp,$(REDUCED_STAMPS)/placed.sha,flow/reduced/place.tcl, \
	$(file <$(REDUCED_STAMPS)/floorplan.sha))
$(REDUCED_BUILD)/placed.odb: $(REDUCED_BUILD)/floorplan.odb $(REDUCED_PLACED_STAMP)
	$(call REDUCED_STEP,place)
	$(call CHECK,check_flow,$(REDUCED_RESULTS)/3_place.odb,reduced_place)
	cp $(REDUCED_RESULTS)/3_place.odb $@

REDUCED_ROUTED_STAMP := $(call content_stamp,$(REDUCED_STAMPS)/routed.sha,flow/reduced/route.tcl flow/eco_steps.tcl, \
	$(file <$(REDUCED_STAMPS)/placed.sha))
$(REDUCED_BUILD)/routed.odb: $(REDUCED_BUILD)/placed.odb $(REDUCED_ROUTED_STAMP)
	$(call REDUCED_STEP,route)
	cp $(REDUCED_RESULTS)/5_route.odb $@

# the base's repair round, unchanged, on the reduced layout
REDUCED_ECO_STAMP := $(call content_stamp,$(REDUCED_STAMPS)/eco.sha,flow/eco.tcl flow/clock_skew.tcl flow/clock_levels.tcl flow/eco_steps.tcl, \
	$(file <$(REDUCED_STAMPS)/routed.sha))
$(REDUCED_BUILD)/eco.odb: $(REDUCED_BUILD)/routed.odb $(REDUCED_ECO_STAMP)
	$(REDUCED_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_eco
	cp $(REDUCED_RESULTS)/5_eco.odb $@

# The strip's reroutes change the delay of the nets they cross, so the
# reduced routes get the base's touch-up rounds and Vt swaps on their own
# extraction.
REDUCED_TOUCHUP_STAMP := $(call content_stamp,$(REDUCED_STAMPS)/touchup.sha, \
	flow/touchup_extract.tcl flow/touchup.tcl flow/eco_steps.tcl,$(file <$(REDUCED_STAMPS)/routed.sha))
$(REDUCED_BUILD)/touchup.odb: $(REDUCED_BUILD)/routed.odb $(REDUCED_TOUCHUP_STAMP)
	$(call touchup_rounds,$(REDUCED_FLOW),$(REDUCED_RESULTS),$(REDUCED_LOGS),5_route)
	cp $(REDUCED_RESULTS)/5_touchup.odb $@

REDUCED_VTSWAP_STAMP := $(call content_stamp,$(REDUCED_STAMPS)/vtswap.sha, \
	flow/touchup_extract.tcl flow/vt_swap.tcl flow/eco_steps.tcl flow/clock_skew.tcl flow/clock_levels.tcl, \
	$(file <$(REDUCED_STAMPS)/touchup.sha))
$(REDUCED_BUILD)/vtswap.odb: $(REDUCED_BUILD)/touchup.odb $(REDUCED_VTSWAP_STAMP)
	$(call vtswap_steps,$(REDUCED_FLOW),$(REDUCED_RESULTS))
	cp $(REDUCED_RESULTS)/5_vtswap.odb $@

# The final database comes from the Vt swaps, or from an earlier stage with
# REDUCED_FINAL_FROM=touchup, eco or routed.
REDUCED_FINAL_FROM ?= vtswap
REDUCED_FINAL_SOURCE = $(if $(filter routed,$(REDUCED_FINAL_FROM)),5_route,5_$(REDUCED_FINAL_FROM))
REDUCED_FINAL_STAMP := $(call content_stamp,$(REDUCED_STAMPS)/final.sha,flow/final.tcl, \
	$(file <$(REDUCED_STAMPS)/$(REDUCED_FINAL_FROM).sha) $(REDUCED_FINAL_FROM))
$(REDUCED_BUILD)/final.odb $(REDUCED_BUILD)/final.gds &: $(REDUCED_BUILD)/$(REDUCED_FINAL_FROM).odb $(REDUCED_FINAL_STAMP)
	cp $(REDUCED_RESULTS)/$(REDUCED_FINAL_SOURCE).odb $(REDUCED_RESULTS)/6_1_fill.odb
	cp $(REDUCED_RESULTS)/$(REDUCED_FINAL_SOURCE).sdc $(REDUCED_RESULTS)/6_1_fill.sdc
	$(REDUCED_FLOW) do-6_final.sdc do-6_report
	$(REDUCED_FLOW) do-gds
	cp $(REDUCED_RESULTS)/6_final.odb $(REDUCED_BUILD)/final.odb
	cp $(REDUCED_RESULTS)/6_final.gds $(REDUCED_BUILD)/final.gds

# sign-off of the reduced outline
# Its configuration names its files under $(build), the folder above BUILD.
REDUCED_SIGNOFF_OUT ?= $(dir $(BUILD))signoff/$(DESIGN)_reduced
reduced-signoff: $(REDUCED_BUILD)/final.odb $(REDUCED_BUILD)/final.gds $(BUILD)/synth.v
	signoff run $(REDUCED_CONFIG) -D build=$(patsubst %/,%,$(dir $(BUILD))) --record --out $(REDUCED_SIGNOFF_OUT)
	$(MAKE) -k reduced-checks

# own checks on the reduced outline
# The scan chains are the base's, since the ECO keeps every connection.
reduced-checks: $(REDUCED_BUILD)/final.odb $(REDUCED_VIEWS_DIR)/$(DESIGN)_slow.spef $(REDUCED_VIEWS_DIR)/$(DESIGN)_fast.spef
	scripts/reset_x_sim.sh $(REDUCED_BUILD)/final.odb
	scripts/scan_shift_sim.sh $(REDUCED_BUILD)/final.odb $(BUILD)/scan_chains_final.tsv
	scripts/vt_share.py $(REDUCED_BUILD)/final.odb
	scripts/clock_tree.sh $(REDUCED_BUILD)/final.odb $(REDUCED_VIEWS_DIR)/$(DESIGN)_slow.spef \
		$(REDUCED_VIEWS_DIR)/$(DESIGN)_fast.spef
	$(call CHECK,check_floorplan,$(REDUCED_BUILD)/placed.odb,reduced_place) CHECK_OUTLINE=reduced
	$(MAKE) pins

reduced-checks-fails:
	scripts/scan_shift_sim.sh --damage $(REDUCED_BUILD)/final.odb $(BUILD)/scan_chains_final.tsv
	scripts/vt_share.py --damage $(REDUCED_BUILD)/final.odb
	scripts/clock_tree.sh --damage $(REDUCED_BUILD)/final.odb

# pins of both outlines
COMPARE_PINS = openroad -exit -no_splash -threads 1 scripts/compare_pins.tcl
pins: $(BUILD)/final.odb $(REDUCED_BUILD)/final.odb
	PINS_BASE=$(BUILD)/final.odb PINS_REDUCED=$(REDUCED_BUILD)/final.odb $(COMPARE_PINS)

# the same comparison with upd_valid moved by one track in the reduced copy
pins-fails: $(BUILD)/final.odb $(REDUCED_BUILD)/final.odb
	if PINS_BASE=$(BUILD)/final.odb PINS_REDUCED=$(REDUCED_BUILD)/final.odb PINS_DAMAGE=1 $(COMPARE_PINS); then \
		echo "pin comparison passed a damaged copy"; exit 1; \
	else \
		echo "pin comparison failed the damaged copy, as it must"; \
	fi

# top-level acceptance of the reduced abstract
ACCEPT = $(REDUCED_FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/accept.tcl RUN_LOG_NAME_STEM=accept$(1) \
	ACCEPT_BASE_LEF=$(abspath $(VIEWS_DIR)/$(DESIGN).lef) ACCEPT_LEF=$(abspath $(REDUCED_VIEWS_DIR)/$(DESIGN).lef) \
	ACCEPT_SLOW_LIB=$(abspath $(REDUCED_VIEWS_DIR)/$(DESIGN)_slow.lib) \
	ACCEPT_FAST_LIB=$(abspath $(REDUCED_VIEWS_DIR)/$(DESIGN)_fast.lib)
ACCEPT_VIEWS := $(VIEWS_DIR)/$(DESIGN).lef $(addprefix $(REDUCED_VIEWS_DIR)/$(DESIGN),.lef _slow.lib _fast.lib)

# one corner a session, since two loaded mix the models' clock tree arcs
accept: $(ACCEPT_VIEWS)
	status=0; \
	$(call ACCEPT,_slow) ACCEPT_CORNER=slow || status=1; \
	$(call ACCEPT,_fast) ACCEPT_CORNER=fast || status=1; \
	exit $$status

# an abstract with upd_valid one track higher and an obstruction over the north edge
accept-fails: $(ACCEPT_VIEWS)
	if $(call ACCEPT,_damaged) ACCEPT_CORNER=fast ACCEPT_DAMAGE=1; then \
		echo "acceptance passed a damaged abstract"; exit 1; \
	else \
		echo "acceptance failed the damaged abstract, as it must"; \
	fi
