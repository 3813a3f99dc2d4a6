# hand-off views of one outline
VIEWS_DB ?= $(BUILD)/final.odb
VIEWS_GDS ?= $(VIEWS_DB:.odb=.gds)
VIEWS_DIR ?= $(BUILD)/views
VIEWS_TRIAL ?= 0

VIEW_FILES := $(addprefix $(VIEWS_DIR)/$(DESIGN),.lef .v _pg.v _slow.lib _fast.lib \
	_slow.spef _fast.spef _func.sdc _shift.sdc)
ifneq ($(VIEWS_GDS),)
VIEW_FILES += $(VIEWS_DIR)/$(DESIGN).gds
endif

# one openroad session a step, with the platform's settings from the flow
WRITE_VIEWS = $(FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/write_views.tcl \
	RUN_LOG_NAME_STEM=views_$(1) VIEWS_STEP=$(1) VIEWS_TRIAL=$(VIEWS_TRIAL) \
	VIEWS_DB=$(abspath $(VIEWS_DB)) VIEWS_DIR=$(abspath $(VIEWS_DIR))

.PHONY: views
views: $(VIEW_FILES)

$(VIEWS_DIR)/$(DESIGN).lef $(VIEWS_DIR)/$(DESIGN).v $(VIEWS_DIR)/$(DESIGN)_pg.v &: $(VIEWS_DB) scripts/write_views.tcl
	$(call WRITE_VIEWS,layout)

$(VIEWS_DIR)/$(DESIGN)_%.lib $(VIEWS_DIR)/$(DESIGN)_%.spef: $(VIEWS_DB) $(SETTINGS) scripts/write_views.tcl
	$(call WRITE_VIEWS,$*)

# the reference registers of the port budgets are chosen on the slow extraction
$(VIEWS_DIR)/$(DESIGN)_%.sdc: $(VIEWS_DB) $(VIEWS_DIR)/$(DESIGN)_slow.spef $(SETTINGS) scripts/write_views.tcl
	$(call WRITE_VIEWS,$*)

$(VIEWS_DIR)/$(DESIGN).gds: $(VIEWS_GDS)
	mkdir -p $(VIEWS_DIR)
	cp $< $@
