NUM_CORES ?= 8
DESIGN := bookcache
BUILD ?= build/$(DESIGN)
RTL_DIR ?= rtl
CONFIG := signoff/$(DESIGN).toml

FLOW_WORK ?= $(CURDIR)/build/orfs
RESULTS := $(FLOW_WORK)/results/asap7/$(DESIGN)/base
REPORTS := $(FLOW_WORK)/reports/asap7/$(DESIGN)/base
LOGS := $(FLOW_WORK)/logs/asap7/$(DESIGN)/base

# The platform sets its own list, and only the command line replaces it.
# DFFHQx4 has no scan twin.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# Synthesis maps to LVT and RVT alone. SLVT, capped at a quarter of the
# cells, is left to timing repair.
SYNTH_DONT_USE_CELLS := $(DONT_USE_CELLS) *_ASAP7_75t_SL

# -j1 keeps the flow's own sub-steps in order under a parallel make
FLOW = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) \
	NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE_CELLS)' \
	RTL_DIR=$(abspath $(RTL_DIR))
CHECK = $(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/$(1).tcl CHECK_ODB=$(abspath $(2)) CHECK_STAGE=$(3) RUN_LOG_NAME_STEM=$(1)_$(3)

RTL := $(sort $(wildcard $(RTL_DIR)/*.sv))
SETTINGS := flow/config.mk flow/bookcache.sdc

# content stamps
# Each stage waits on a stamp of its inputs rather than on their dates, which a
# new checkout resets. A stamp holds one sha256 over FILES and the text KEYS
# (settings, upstream stamps) and is rewritten only when that hash changes.
# Every reading of this file refreshes the stamps, make -n included.
# A new stamp takes the date of its newest file, so that a build folder made
# before the stamps is judged by dates one last time.
# $(call content_stamp,STAMP,FILES,KEYS) returns STAMP
STAMPS := $(BUILD)/stamps

define stamp_script
files=$$($(if $(strip $(2)),sha256sum $(2),true)) || exit 1; \
hash=$$(printf '%s\n%s\n' "$$files" '$(strip $(3))' | sha256sum | cut -c1-64); \
if [ "$$(cat $(1) 2>/dev/null)" != "$$hash" ]; then \
	mkdir -p $(dir $(1)) && echo "$$hash" > $(1).new || exit 1; \
	if [ ! -f $(1) ]; then \
		$(if $(strip $(2)),touch -r "$$(ls -t $(2) | head -n 1)",touch -d @0) $(1).new || exit 1; \
	fi; \
	mv $(1).new $(1) || exit 1; \
fi; \
echo $(1)
endef
content_stamp = $(or $(shell $(stamp_script)),$(error cannot write the stamp $(1)))
stamp_of = $(file <$(STAMPS)/$(1).sha)

.PHONY: synth floorplan place cts global-route route eco touchup vtswap final check model signoff
.PHONY: ci-function ci-flow ci-early floorplan-check floorplan-check-fails flow-check-fails
.PHONY: clean-flow adopt-build

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/floorplan.odb
place: $(BUILD)/placed.odb
cts: $(BUILD)/cts.odb
global-route: $(BUILD)/grt.odb
route: $(BUILD)/routed.odb
eco: $(BUILD)/eco.odb
touchup: $(BUILD)/touchup.odb
vtswap: $(BUILD)/vtswap.odb
final: $(BUILD)/final.odb $(BUILD)/final.gds

# stages
SYNTH_STAMP := $(call content_stamp,$(STAMPS)/synth.sha,$(RTL) $(SETTINGS),$(SYNTH_DONT_USE_CELLS) $(TIER_ENTRIES))
$(BUILD)/synth.v: $(SYNTH_STAMP)
	mkdir -p $(BUILD)
	$(FLOW) do-yosys-canonicalize DONT_USE_CELLS='$(SYNTH_DONT_USE_CELLS)'
	$(FLOW) do-yosys DONT_USE_CELLS='$(SYNTH_DONT_USE_CELLS)'
	$(FLOW) do-1_synth
	cp $(RESULTS)/1_2_yosys.v $@
	cp $(REPORTS)/synth_stat.txt $(BUILD)/synth_stat.txt

FLOORPLAN_STAMP := $(call content_stamp,$(STAMPS)/floorplan.sha, \
	$(SETTINGS) flow/floorplan.tcl flow/post_floorplan.tcl flow/scan.tcl flow/pdn.tcl, \
	$(call stamp_of,synth) $(DONT_USE_CELLS))
$(BUILD)/floorplan.odb: $(BUILD)/synth.v $(FLOORPLAN_STAMP)
	$(FLOW) do-floorplan
	$(call CHECK,check_flow,$(RESULTS)/2_floorplan.odb,floorplan)
	cp $(RESULTS)/2_floorplan.odb $@

PLACED_STAMP := $(call content_stamp,$(STAMPS)/placed.sha, \
	flow/place.tcl flow/spares.tcl flow/macro_hold.tcl flow/hold_steps.tcl flow/resize.tcl flow/detail_place.tcl flow/scan.tcl, \
	$(call stamp_of,floorplan))
$(BUILD)/placed.odb: $(BUILD)/floorplan.odb $(PLACED_STAMP)
	$(FLOW) do-place
	cp $(RESULTS)/scan_chains.tsv $(BUILD)/scan_chains.tsv
	cp $(RESULTS)/3_place.odb $@

# The flow check of the placed design runs beside the checks of CI. The
# clock tree waits for it, but not for its date, so that a build folder kept
# under a new checkout redoes nothing.
$(BUILD)/placed.checked: $(BUILD)/placed.odb
	$(call CHECK,check_flow,$(BUILD)/placed.odb,place)
	touch $@

# The tree is built whole in flow/pre_cts.tcl. Given only the root net, the
# tree builder finds it buffered (CTS-0105) and adds nothing.
CTS_ARGS := -clk_nets clknet_port -apply_ndr none

CTS_STAMP := $(call content_stamp,$(STAMPS)/cts.sha,flow/pre_cts.tcl flow/cts.tcl flow/clock_levels.tcl, \
	$(call stamp_of,placed) $(CTS_ARGS))
$(BUILD)/cts.odb: $(BUILD)/placed.odb $(CTS_STAMP) | $(BUILD)/placed.checked
	$(FLOW) do-cts PRE_CTS_TCL=$(CURDIR)/flow/pre_cts.tcl CTS_ARGS='$(CTS_ARGS)'
	cp $(RESULTS)/4_1_cts_tree.odb $(BUILD)/cts_tree.odb
	cp $(RESULTS)/scan_chains_final.tsv $(BUILD)/scan_chains_final.tsv
	cp $(RESULTS)/4_cts.odb $@

# With parasitics from the global routes, the hold margin drops from the
# 20 ps kept for the placement estimate to 8 ps. Setup repair takes the worst
# 5% of the failing endpoints: over all 5,667 it passed 900 endpoints in
# 35 minutes, the last 200 of them without gain. The sram inputs then get
# their own hold margin (flow/post_grt.tcl).
GRT_SETTINGS := HOLD_SLACK_MARGIN=8 TNS_END_PERCENT=5
GRT_STAMP := $(call content_stamp,$(STAMPS)/grt.sha,flow/post_grt.tcl flow/hold_steps.tcl, \
	$(call stamp_of,cts) $(GRT_SETTINGS))
$(BUILD)/grt.odb: $(BUILD)/cts.odb $(GRT_STAMP)
	$(FLOW) do-5_1_grt $(GRT_SETTINGS) POST_GLOBAL_ROUTE_TCL=$(CURDIR)/flow/post_grt.tcl
	cp $(RESULTS)/5_1_grt.odb $@

ROUTED_STAMP := $(call content_stamp,$(STAMPS)/routed.sha,flow/pre_route.tcl,$(call stamp_of,grt))
$(BUILD)/routed.odb: $(BUILD)/grt.odb $(ROUTED_STAMP)
	$(FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc PRE_DETAIL_ROUTE_TCL=$(CURDIR)/flow/pre_route.tcl
	cp $(RESULTS)/5_route.odb $@

# repair round on the routed database, with its extracted parasitics:
# clock edges and skew, slews, setup and hold, then new routes for the nets
# that changed
ECO_STAMP := $(call content_stamp,$(STAMPS)/eco.sha,flow/eco.tcl flow/clock_skew.tcl flow/clock_levels.tcl flow/eco_steps.tcl, \
	$(call stamp_of,routed))
$(BUILD)/eco.odb: $(BUILD)/routed.odb $(ECO_STAMP)
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_eco
	cp $(RESULTS)/5_eco.odb $@

# touch-up rounds on a routed database, up to three, each on the parasitics
# extracted from the last round's routes: slews and loads (the first round
# also setup and hold) are repaired, and the changed nets and their
# neighbours are routed again (flow/touchup.tcl). A round that finds no
# violation at the limits, or changes nothing, ends them, and its input is
# the touch-up's database; the third round's output is taken unchecked.
# A try that stops on DRT-1231 (a pin without access point) is made again
# with that pin's net routed again too, twice at most. A round that stops
# with a segmentation fault, in the global router's callback under a swap,
# ends the touch-up, and that round's input is the touch-up's database; the
# log says so.
# $(call touchup_rounds,FLOW,RESULTS,LOGS,START) starts from RESULTS/START.odb
define touchup_rounds
rm -f $(2)/5_touchup.odb $(2)/5_touchup_[0-9]*
cp $(2)/$(4).odb $(2)/5_touchup_0.odb
set -e; round=1; \
	while true; do \
		in=$(2)/5_touchup_$$((round - 1)); out=$(2)/5_touchup_$$round; \
		$(1) run RUN_SCRIPT=$(CURDIR)/flow/touchup_extract.tcl RUN_LOG_NAME_STEM=5_touchup_extract_$$round \
			TOUCHUP_IN=$$in.odb TOUCHUP_SPEF=$$in.spef; \
		try=1; fault=0; \
		until $(1) run RUN_SCRIPT=$(CURDIR)/flow/touchup.tcl RUN_LOG_NAME_STEM=5_touchup_$$round \
			TOUCHUP_ROUND=$$round TOUCHUP_IN=$$in.odb TOUCHUP_SPEF=$$in.spef TOUCHUP_OUT=$$out.odb \
			TOUCHUP_STATUS=$$out.status TOUCHUP_PINS=$$out.pins; do \
			if grep -q '^Signal 11 received' $(3)/5_touchup_$$round.log; then fault=1; break; fi; \
			pin=$$(sed -n 's/.*DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $(3)/5_touchup_$$round.log); \
			if [ -z "$$pin" ] || [ $$try -ge 3 ]; then exit 1; fi; \
			echo "touchup: round $$round, try $$try stopped on DRT-1231 at $$pin; trying again"; \
			cp $(3)/5_touchup_$$round.log $(3)/5_touchup_$${round}_try$$try.log; \
			echo "$$pin" >> $$out.pins; try=$$((try + 1)); \
		done; \
		if [ $$fault -eq 1 ]; then \
			echo "touchup: round $$round stopped with a segmentation fault; its input is the touch-up's database"; \
			cp $$in.odb $(2)/5_touchup.odb; break; \
		fi; \
		status=$$(cat $$out.status); \
		echo "touchup: round $$round: $$status"; \
		case "$$status" in clean|unchanged) cp $$in.odb $(2)/5_touchup.odb; break;; esac; \
		if [ $$round -eq 3 ]; then \
			echo "touchup: three rounds changed the design; the third round's routes are not checked"; \
			cp $$out.odb $(2)/5_touchup.odb; break; \
		fi; \
		round=$$((round + 1)); \
	done
endef

# touch-up of the repair round's routes
TOUCHUP_STAMP := $(call content_stamp,$(STAMPS)/touchup.sha, \
	flow/touchup_extract.tcl flow/touchup.tcl flow/eco_steps.tcl,$(call stamp_of,eco))
$(BUILD)/touchup.odb: $(BUILD)/eco.odb $(TOUCHUP_STAMP)
	$(call touchup_rounds,$(FLOW),$(RESULTS),$(LOGS),5_eco)
	cp $(RESULTS)/5_touchup.odb $@

# setup and hold ECO by Vt swaps on the touch-up's routes, extracted afresh:
# cells of the same outline and pins, so nothing is placed or routed again
# (flow/vt_swap.tcl)
# $(call vtswap_steps,FLOW,RESULTS)
define vtswap_steps
$(1) run RUN_SCRIPT=$(CURDIR)/flow/touchup_extract.tcl RUN_LOG_NAME_STEM=5_vtswap_extract \
	TOUCHUP_IN=$(2)/5_touchup.odb TOUCHUP_SPEF=$(2)/5_touchup.spef
$(1) run RUN_SCRIPT=$(CURDIR)/flow/vt_swap.tcl RUN_LOG_NAME_STEM=5_vtswap \
	VTSWAP_IN=$(2)/5_touchup.odb VTSWAP_SPEF=$(2)/5_touchup.spef VTSWAP_OUT=$(2)/5_vtswap.odb
endef

VTSWAP_STAMP := $(call content_stamp,$(STAMPS)/vtswap.sha, \
	flow/touchup_extract.tcl flow/vt_swap.tcl flow/eco_steps.tcl flow/clock_skew.tcl flow/clock_levels.tcl, \
	$(call stamp_of,touchup))
$(BUILD)/vtswap.odb: $(BUILD)/touchup.odb $(VTSWAP_STAMP)
	$(call vtswap_steps,$(FLOW),$(RESULTS))
	cp $(RESULTS)/5_vtswap.odb $@

# The final database comes from the Vt swaps after the touch-up, or from the
# touch-up with FINAL_FROM=touchup, the repair round with FINAL_FROM=eco, or
# the routed database with FINAL_FROM=routed.
FINAL_FROM ?= vtswap
FINAL_STAMP := $(call content_stamp,$(STAMPS)/final.sha,flow/final.tcl, \
	$(call stamp_of,$(FINAL_FROM)) $(FINAL_FROM))
$(BUILD)/final.odb $(BUILD)/final.gds &: $(BUILD)/$(FINAL_FROM).odb $(FINAL_STAMP)
	if [ $(FINAL_FROM) != routed ]; then \
		cp $(RESULTS)/5_$(FINAL_FROM).odb $(RESULTS)/6_1_fill.odb && \
		cp $(RESULTS)/5_$(FINAL_FROM).sdc $(RESULTS)/6_1_fill.sdc && \
		$(FLOW) do-6_final.sdc do-6_report; \
	else \
		$(FLOW) do-finish; \
	fi
	$(FLOW) do-gds
	cp $(RESULTS)/6_final.odb $(BUILD)/final.odb
	cp $(RESULTS)/6_final.gds $(BUILD)/final.gds

include flow/views.mk
include flow/reduced.mk

# floorplan and scan targets on the placed design
floorplan-check: $(BUILD)/placed.odb
	$(call CHECK,check_floorplan,$(BUILD)/placed.odb,place)

# the same check on a copy with one west pin moved above the four-fifths
# line, and on one with a spare input cut from its tie cell
floorplan-check-fails: $(BUILD)/placed.odb
	for damage in pin spare; do \
		if $(call CHECK,check_floorplan,$(BUILD)/placed.odb,damaged_$$damage) CHECK_DAMAGE=$$damage; then \
			echo "floorplan check passed the copy damaged at a $$damage"; exit 1; \
		fi; \
		grep -q '^FAIL: ' $(LOGS)/check_floorplan_damaged_$$damage.log || { echo "the damaged check stopped without a finding"; exit 1; }; \
		echo "floorplan check failed the copy damaged at a $$damage, as it must"; \
	done

# the flow checks on the placed design with a macro's ground cut, and with a
# constraint that matches nothing
flow-check-fails: flow-check-fails-supply flow-check-fails-constraint
flow-check-fails-%: $(BUILD)/placed.odb
	if $(call CHECK,check_flow,$(BUILD)/placed.odb,damaged_$*) CHECK_DAMAGE=$*; then \
		echo "flow check passed a copy damaged by $*"; exit 1; \
	else \
		echo "flow check failed the copy damaged by $*, as it must"; \
	fi

# checks of CI
SIGNOFF_JOBS ?= 6
ci-function:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/ci-function

ci-early: $(BUILD)/placed.odb
	signoff run $(CONFIG) --early $(BUILD)/placed.odb

ci-flow: ci-early floorplan-check $(BUILD)/placed.checked

# The function checks run beside the flow and its checks. Every branch goes on
# after another fails, so that each failure reaches the log, and make check
# still fails.
# CI skips the flow's metric reports, which change no database.
CHECK_JOBS ?= 10
CHECKS := ci-function ci-flow floorplan-check-fails flow-check-fails-supply flow-check-fails-constraint \
	reset-x scan-shift slvt-share reset-x-fails scan-shift-fails slvt-share-fails
check:
	$(MAKE) --jobs=$(CHECK_JOBS) --keep-going --output-sync=target --no-print-directory \
		SKIP_REPORT_METRICS=1 $(CHECKS)

model:
	command -v rumur >/dev/null || { apt-get update && apt-get install -y rumur; }
	$(MAKE) -C model

# both outlines, the reduced one built from the base's final database
# Each sign-off run writes its figures to runs/signoff.csv (--record), which
# its record check then holds the committed table to.
# A failing outline does not stop the other or the own checks, so that one
# run gives every verdict; the target fails if any of them failed.
signoff: final reduced-final
	status=0; \
	signoff run $(CONFIG) --record --out build/signoff/$(DESIGN) || status=1; \
	$(MAKE) reduced-signoff || status=1; \
	$(MAKE) -k own-checks reduced-checks accept || status=1; \
	exit $$status

# own checks of what the sign-off command does not measure
.PHONY: reset-x reset-x-fails scan-shift scan-shift-fails slvt-share slvt-share-fails
.PHONY: clock-tree clock-tree-fails own-checks own-checks-fails

reset-x: $(BUILD)/synth.v
	scripts/reset_x_sim.sh $(BUILD)/synth.v

# the upd_ready flop and one free map flop cut open in a copy
reset-x-fails: $(BUILD)/synth.v
	scripts/reset_x_sim.sh --damage $(BUILD)/synth.v

scan-shift: $(BUILD)/placed.odb
	scripts/scan_shift_sim.sh $(BUILD)/placed.odb $(BUILD)/scan_chains.tsv

# chain 3's last scan input cut in a copy
scan-shift-fails: $(BUILD)/placed.odb
	scripts/scan_shift_sim.sh --damage $(BUILD)/placed.odb $(BUILD)/scan_chains.tsv

slvt-share: $(BUILD)/placed.odb
	scripts/vt_share.py $(BUILD)/placed.odb

slvt-share-fails: $(BUILD)/placed.odb
	scripts/vt_share.py --damage $(BUILD)/placed.odb

clock-tree: $(BUILD)/cts.odb
	scripts/clock_tree.sh $(BUILD)/cts.odb

clock-tree-fails: $(BUILD)/cts.odb
	scripts/clock_tree.sh --damage $(BUILD)/cts.odb

# after the sign-off command, on the final database, the clock check with
# the parasitics of the hand-off views
own-checks: $(BUILD)/final.odb $(VIEWS_DIR)/$(DESIGN)_slow.spef $(VIEWS_DIR)/$(DESIGN)_fast.spef
	scripts/reset_x_sim.sh $(BUILD)/synth.v
	scripts/reset_x_sim.sh $(BUILD)/final.odb
	scripts/scan_shift_sim.sh $(BUILD)/final.odb $(BUILD)/scan_chains_final.tsv
	scripts/vt_share.py $(BUILD)/final.odb
	scripts/clock_tree.sh $(BUILD)/final.odb $(VIEWS_DIR)/$(DESIGN)_slow.spef $(VIEWS_DIR)/$(DESIGN)_fast.spef

own-checks-fails: reset-x-fails scan-shift-fails slvt-share-fails clock-tree-fails \
	pins-fails accept-fails reduced-checks-fails

clean-flow:
	rm -rf $(FLOW_WORK) $(BUILD) $(REDUCED_BUILD)

# Take the results in BUILD as built from this checkout, for a build folder
# made before the stamps and older than the checkout. The stamps get the
# oldest date, so only a later change of an input redoes a stage.
adopt-build:
	touch -d @0 $(STAMPS)/*.sha

# feed points of the static drop analysis, from the placed grid
.PHONY: bumps
bumps: $(BUILD)/placed.odb
	DB=$(BUILD)/placed.odb OUT=signoff/bookcache_bumps.toml openroad -exit -no_splash -threads 1 scripts/bump_sources.tcl

# the README's picture, from the final report's placement view
.PHONY: picture
picture: $(BUILD)/final.odb
	convert $(REPORTS)/final_placement.webp.png -resize 1000x731 -colors 64 runs/routed_small.png
