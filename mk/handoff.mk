# Markeb-TXF hand-off views

FLOW_BUILD ?= build/flow
FLOW_HOME ?= /opt/orfs/flow
OPENROAD ?= openroad
STA ?= sta
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
export FLOW_HOME
# The views come from HANDOFF_FLOW's final database. It is a variable of its own, so that another
# database (an ECO's) gets views without the flow's rules taking its folder for their own.
HANDOFF_FLOW ?= $(FLOW_BUILD)
HANDOFF_BUILD ?= $(patsubst %/flow,%/handoff,$(HANDOFF_FLOW))
HANDOFF_CORES ?= 3
HANDOFF_RUN = FLOW_BUILD=$(HANDOFF_FLOW) HANDOFF_DIR=$(HANDOFF_BUILD) NUM_CORES=$(HANDOFF_CORES) \
  $(OPENROAD) -no_init -exit -threads $(HANDOFF_CORES)
HANDOFF_SCRIPTS = flow/scripts/load.tcl flow/settings.tcl
HANDOFF_LIB_CORNERS ?= SS TT FF
HANDOFF_CORNER_SS = slow
HANDOFF_CORNER_TT = typical
HANDOFF_CORNER_FF = fast
HANDOFF_MODELS = $(foreach name,$(HANDOFF_LIB_CORNERS),$(HANDOFF_BUILD)/markeb_txf_$(name).lib)
HANDOFF_CONSTRAINTS = constraints/markeb_txf_common.tcl constraints/markeb_txf_func.sdc constraints/markeb_txf_shift.sdc

# Views from the final database, each corner and mode in its own session
HANDOFF_VIEWS = $(addprefix $(HANDOFF_BUILD)/markeb_txf,.gds .lef .v _func.sdc _shift.sdc) $(HANDOFF_MODELS) \
  $(foreach name,$(HANDOFF_LIB_CORNERS),$(HANDOFF_BUILD)/markeb_txf_$(name).spef)

.PHONY: handoff-build handoff-compare handoff-check handoff-check-fails handoff-views FORCE

# The views of one database, HANDOFF_FLOW's; make handoff builds release 1.1's and the ECO's
handoff-build: $(HANDOFF_VIEWS) handoff-check handoff-check-fails handoff-compare

# Inputs of each product, hashed by content
# The final database and its parasitics are hashed once, into the stamp named final.
HANDOFF_INPUTS_final = $(HANDOFF_FLOW)/6_final.odb $(HANDOFF_FLOW)/6_final_slow.spef $(HANDOFF_FLOW)/6_final_fast.spef
HANDOFF_INPUTS_lef = flow/scripts/handoff_lef.tcl $(HANDOFF_SCRIPTS) $(HANDOFF_BUILD)/stamps/final.sum
HANDOFF_INPUTS_netlist = flow/scripts/handoff_netlist.tcl $(HANDOFF_SCRIPTS) $(HANDOFF_BUILD)/stamps/final.sum
HANDOFF_INPUTS_sdc = flow/scripts/8_sdc.tcl $(HANDOFF_SCRIPTS) $(HANDOFF_CONSTRAINTS) $(HANDOFF_BUILD)/stamps/final.sum
HANDOFF_INPUTS_model = flow/scripts/8_model.tcl $(HANDOFF_SCRIPTS) $(HANDOFF_BUILD)/markeb_txf_model.sdc \
  $(HANDOFF_BUILD)/stamps/final.sum
HANDOFF_INPUTS_compare = flow/scripts/handoff_ports.tcl flow/scripts/handoff_table.py $(HANDOFF_SCRIPTS) \
  $(HANDOFF_BUILD)/markeb_txf_model.sdc $(HANDOFF_MODELS) $(HANDOFF_BUILD)/stamps/final.sum

# Rewrite a stamp only when the content of its inputs changes
$(HANDOFF_BUILD)/stamps/%.sum: FORCE
	@mkdir -p $(@D)
	@sha256sum $(HANDOFF_INPUTS_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "handoff: inputs of $* changed"; fi

$(HANDOFF_BUILD)/stamps/final.sum: $(HANDOFF_INPUTS_final)
$(HANDOFF_BUILD)/stamps/lef.sum $(HANDOFF_BUILD)/stamps/netlist.sum $(HANDOFF_BUILD)/stamps/sdc.sum: \
  $(HANDOFF_BUILD)/stamps/final.sum
$(HANDOFF_BUILD)/stamps/model.sum: $(HANDOFF_BUILD)/markeb_txf_model.sdc
$(HANDOFF_BUILD)/stamps/compare.sum: $(HANDOFF_MODELS)

# Layout and parasitics, copied
# The kit has one set of extraction rules, so every corner's file holds the same parasitics.
$(HANDOFF_BUILD)/markeb_txf.gds: $(HANDOFF_FLOW)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@
$(HANDOFF_BUILD)/markeb_txf_%.spef: $(HANDOFF_BUILD)/stamps/final.sum
	@mkdir -p $(@D)
	cp $(HANDOFF_FLOW)/6_final_$(if $(filter FF,$*),fast,slow).spef $@

# Abstract
$(HANDOFF_BUILD)/markeb_txf.lef: $(HANDOFF_BUILD)/stamps/lef.sum
	@mkdir -p $(HANDOFF_BUILD)/logs
	$(HANDOFF_RUN) -log $(HANDOFF_BUILD)/logs/lef.log flow/scripts/handoff_lef.tcl

# Netlist without fillers and taps
$(HANDOFF_BUILD)/markeb_txf.v: $(HANDOFF_BUILD)/stamps/netlist.sum
	@mkdir -p $(HANDOFF_BUILD)/logs
	$(HANDOFF_RUN) -log $(HANDOFF_BUILD)/logs/netlist.log flow/scripts/handoff_netlist.tcl

# Constraints, one session a mode
# The functional session also writes the models' constraints, without port drivers.
$(HANDOFF_BUILD)/markeb_txf_func.sdc $(HANDOFF_BUILD)/markeb_txf_shift.sdc: $(HANDOFF_BUILD)/markeb_txf_%.sdc: \
    $(HANDOFF_BUILD)/stamps/sdc.sum
	@mkdir -p $(HANDOFF_BUILD)/logs
	HANDOFF_MODE=$* $(HANDOFF_RUN) -log $(HANDOFF_BUILD)/logs/sdc_$*.log flow/scripts/8_sdc.tcl
$(HANDOFF_BUILD)/markeb_txf_model.sdc: $(HANDOFF_BUILD)/markeb_txf_func.sdc
	@test -f $@

# Timing models, one session a corner
$(HANDOFF_MODELS): $(HANDOFF_BUILD)/markeb_txf_%.lib: $(HANDOFF_BUILD)/stamps/model.sum
	@mkdir -p $(HANDOFF_BUILD)/logs
	HANDOFF_CORNER=$(HANDOFF_CORNER_$*) $(HANDOFF_RUN) -log $(HANDOFF_BUILD)/logs/model_$*.log flow/scripts/8_model.tcl

# Models against the block on the named port paths
handoff-compare: $(HANDOFF_BUILD)/compare/model_vs_block.md
	@cat $<
$(HANDOFF_BUILD)/compare/model_vs_block.md: $(HANDOFF_BUILD)/stamps/compare.sum
	@mkdir -p $(@D)
	for corner in $(foreach name,$(HANDOFF_LIB_CORNERS),$(HANDOFF_CORNER_$(name))); do \
	  HANDOFF_CORNER=$$corner HANDOFF_SIDE=block $(HANDOFF_RUN) -log $(HANDOFF_BUILD)/logs/ports_block_$$corner.log \
	    flow/scripts/handoff_ports.tcl || exit 1; \
	  FLOW_BUILD=$(HANDOFF_FLOW) HANDOFF_DIR=$(HANDOFF_BUILD) HANDOFF_CORNER=$$corner HANDOFF_SIDE=model $(STA) -no_init -no_splash -exit \
	    flow/scripts/handoff_ports.tcl > $(HANDOFF_BUILD)/logs/ports_model_$$corner.log || exit 1; \
	done
	python3 flow/scripts/handoff_table.py $(@D) $(HANDOFF_LIB_CORNERS) > $@.new
	mv $@.new $@

# Abstract against the layout and the models
# No check of signoff judges a block's abstract on this kit, so the project checks it.
HANDOFF_CHECK_LEF = $(KLAYOUT_PYTHON) flow/scripts/handoff_check_lef.py --gds $(HANDOFF_BUILD)/markeb_txf.gds \
  --lib $(HANDOFF_MODELS)
handoff-check: $(HANDOFF_BUILD)/markeb_txf.lef $(HANDOFF_BUILD)/markeb_txf.gds $(HANDOFF_MODELS)
	$(HANDOFF_CHECK_LEF) --lef $(HANDOFF_BUILD)/markeb_txf.lef

# Fail the check on an abstract with a moved pin and bare M9 straps
handoff-check-fails: $(HANDOFF_BUILD)/markeb_txf.lef $(HANDOFF_BUILD)/markeb_txf.gds $(HANDOFF_MODELS)
	@mkdir -p $(HANDOFF_BUILD)/cases
	python3 tests/cases/lef_holes.py $(HANDOFF_BUILD)/markeb_txf.lef $(HANDOFF_BUILD)/cases/lef_holes.lef
	@if $(HANDOFF_CHECK_LEF) --lef $(HANDOFF_BUILD)/cases/lef_holes.lef > $(HANDOFF_BUILD)/cases/lef_holes.log 2>&1; then \
	  echo "lef_abstract: passed the abstract with holes"; exit 1; \
	fi
	@grep "^lef_abstract: FAIL pins: PIN s_axis_tdata\[0\]" $(HANDOFF_BUILD)/cases/lef_holes.log
	@grep "^lef_abstract: FAIL cover: .* of M9 are under no PIN or OBS" $(HANDOFF_BUILD)/cases/lef_holes.log
	@echo "lef_abstract: failed the abstract with holes, as it must"

# Copy the abstract and the models into views/ for committing
# HANDOFF_VIEWS_DIR is views/ for release 1.1 and views/eco1/ for the ECO's database.
HANDOFF_VIEWS_DIR ?= views
handoff-views: $(HANDOFF_BUILD)/markeb_txf.lef $(HANDOFF_MODELS)
	@mkdir -p $(HANDOFF_VIEWS_DIR)
	cp $^ $(HANDOFF_VIEWS_DIR)/
	@echo "handoff: copied $(notdir $^) into $(HANDOFF_VIEWS_DIR)/"
