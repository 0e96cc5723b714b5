# VIEWS
# The hand-off views are written from the layout after the ECO stage, each corner's Liberty and
# SPEF in a session of its own, from the functional SDC without its set_driving_cell lines. The
# timing model would otherwise count the driving cell into every arc from the clock port. The
# hand-off SDCs are the committed ones, rewritten for the block's boundary at the level's period.
# Every view is named after the level's top.
VIEW_LAYOUT    := eco
VIEW_DIR       ?= $(LEVEL_DIR)/views
VIEW_STAGE     := 7_eco
VIEW_RTL_TOP   := $(FLOW_ROOT)/$(filter %/$(TOP).sv,$(RTL_FILES))
VIEW_WORK      := $(VIEW_DIR)/work
VIEW_CORNERS   := slow typical fast
VIEW_MODES     := func shift
VIEW_THREADS   := 4
VIEW_MODEL_SDC := $(VIEW_WORK)/$(TOP)_model.sdc
VIEW_FILES     := $(TOP).gds $(TOP).lef $(TOP).v $(foreach mode,$(VIEW_MODES),$(TOP)_$(mode).sdc) \
  $(foreach corner,$(VIEW_CORNERS),$(TOP)_$(corner).lib $(TOP)_$(corner).spef)

# The sessions log to VIEW_WORK, so that the layout's folder is only read.
FLOW_PNR_VIEW = $(FLOW_PNR) FLOW_VARIANT=$(VIEW_LAYOUT) NUM_CORES=$(VIEW_THREADS) LOG_DIR=$(VIEW_WORK) \
  VIEW_ODB=$(FLOW_DIR)/results/asap7/$(TOP)/$(VIEW_LAYOUT)/6_final.odb VIEW_DIR=$(VIEW_DIR)

.PHONY: views-check

views: $(VIEW_WORK)/checked

$(VIEW_MODEL_SDC): $(FLOW_SDC)
	mkdir -p $(@D)
	sed '/^set_driving_cell/d' $< > $@

$(VIEW_DIR)/$(TOP)_%.lib: $(FLOW_DIR)/$(VIEW_STAGE).def $(VIEW_MODEL_SDC) $(FLOW_ROOT)/flow/view_timing.tcl
	$(FLOW_PNR_VIEW) CORNERS=$* VIEW_SDC=$(VIEW_MODEL_SDC) \
	  RUN_SCRIPT=$(FLOW_ROOT)/flow/view_timing.tcl RUN_LOG_NAME_STEM=view_$* run \
	  > $(VIEW_WORK)/$(TOP)_$*.log 2>&1

$(VIEW_DIR)/$(TOP)_%.spef: $(VIEW_DIR)/$(TOP)_%.lib
	@test -f $@

$(VIEW_DIR)/$(TOP).lef: $(FLOW_DIR)/$(VIEW_STAGE).def $(FLOW_ROOT)/flow/view_abstract.tcl
	mkdir -p $(VIEW_WORK)
	$(FLOW_PNR_VIEW) RUN_SCRIPT=$(FLOW_ROOT)/flow/view_abstract.tcl RUN_LOG_NAME_STEM=view_abstract run \
	  > $(VIEW_WORK)/$(TOP)_lef.log 2>&1

$(VIEW_DIR)/$(TOP).v: $(FLOW_DIR)/$(VIEW_STAGE).v
	mkdir -p $(@D)
	cp $< $@

$(VIEW_DIR)/$(TOP).gds: $(FLOW_DIR)/$(VIEW_STAGE).gds
	mkdir -p $(@D)
	cp $< $@

# The hand-off SDCs hold the level's period as a number, the one the layout was closed at.
$(foreach mode,$(VIEW_MODES),$(VIEW_DIR)/$(TOP)_$(mode).sdc): $(VIEW_DIR)/$(TOP)_%.sdc: \
  $(FLOW_ROOT)/constraints/sru_%.sdc $(FLOW_ROOT)/flow/view_sdc.tcl
	mkdir -p $(@D)
	tclsh $(FLOW_ROOT)/flow/view_sdc.tcl $< $@ SRU_PERIOD=$(FLOW_PERIOD)

# READ-BACK
# Every view is read once as the encoder core would read it, in one session of the open tools.
# views-check runs it on VIEW_DIR as it stands, without building anything.
VIEW_CHECK_LOG = $(VIEW_WORK)/check_views.log

define view_check
	@mkdir -p $(VIEW_WORK); status=0; \
	VIEW_DIR=$(VIEW_DIR) VIEW_LEFS="$(LAYOUT_LEFS)" VIEW_RTL=$(VIEW_RTL_TOP) \
	  VIEW_DESIGN=$(FLOW_ROOT)/$(DESIGN_FILE) VIEW_CONFIG=$(FLOW_CONFIG) \
	  VIEW_TRACKS=$(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl \
	  VIEW_PYTHON=$(or $(PYTHON_EXE),python3) \
	  $(FLOW_OPENROAD) -exit -no_init -no_splash -threads $(VIEW_THREADS) \
	  $(FLOW_ROOT)/scripts/check_views.tcl > $(VIEW_CHECK_LOG) 2>&1 || status=1; \
	grep -E '^(PASS|FAIL|INFO) |^check_views:' $(VIEW_CHECK_LOG) || true; \
	if ! grep -qE '^check_views: [0-9]+ checks, 0 failed$$' $(VIEW_CHECK_LOG); then \
	  echo "FAIL read-back: no passing verdict, see $(VIEW_CHECK_LOG)"; status=1; \
	fi; \
	exit $$status
endef

$(VIEW_WORK)/checked: $(addprefix $(VIEW_DIR)/,$(VIEW_FILES)) $(FLOW_ROOT)/scripts/check_views.tcl
	$(view_check)
	touch $@

views-check:
	$(view_check)

# SHA-256 of each view, and of the GDS without the dates that it carries
.PHONY: views-digest
views-digest:
	python3 $(FLOW_ROOT)/scripts/view_digest.py $(addprefix $(VIEW_DIR)/$(TOP),.gds .lef .v \
	  _slow.lib _typical.lib _fast.lib _func.sdc _shift.sdc)

# Slack through the ports of each view, one corner a session, for the integration notes.
.PHONY: views-timing

views-timing: $(VIEW_WORK)/checked
	@for mode in $(VIEW_MODES); do for corner in $(VIEW_CORNERS); do \
	  VIEW_DIR=$(VIEW_DIR) VIEW_TOP=$(TOP) VIEW_TECH_LEF=$(firstword $(LAYOUT_LEFS)) \
	    VIEW_MODE=$$mode VIEW_CORNER=$$corner \
	    $(FLOW_OPENROAD) -exit -no_init -no_splash -threads 2 $(FLOW_ROOT)/scripts/time_views.tcl \
	    > $(VIEW_WORK)/timing_$${mode}_$$corner.log 2>&1 || { echo "FAIL timing $$mode $$corner"; exit 1; }; \
	  grep -E '^(TIMING|FAIL) ' $(VIEW_WORK)/timing_$${mode}_$$corner.log; \
	done; done
