# Markeb-TXF physical flow

FLOW_HOME ?= /opt/orfs/flow
FLOW_BUILD ?= build/flow
NUM_CORES ?= 8
SYNTH_CORES ?= 4
OPENROAD ?= openroad
export FLOW_HOME FLOW_BUILD NUM_CORES

# Sources from the design description
DESIGN_SOURCES := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))" 2>/dev/null)
VERILOG_FILES ?= $(DESIGN_SOURCES)
CONSTRAINTS := constraints/markeb_txf_common.tcl constraints/markeb_txf_func.sdc
FLOW_COMMON := flow/settings.tcl flow/scripts/load.tcl $(CONSTRAINTS)

# Stock flow for synthesis
# The platform resets DONT_USE_CELLS, so it is given here. DFFHQx4 has no scan twin.
ORFS_WORK = $(abspath $(FLOW_BUILD))/orfs
ORFS_RESULTS = $(ORFS_WORK)/results/asap7/markeb_txf/base
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# Stage inputs, hashed by content
STAGE_INPUTS_synth = flow/config.mk $(wildcard design.json) $(VERILOG_FILES) constraints/markeb_txf_func.sdc
STAGE_INPUTS_floorplan = flow/scripts/2_floorplan.tcl $(FLOW_COMMON) $(FLOW_BUILD)/1_synth.v
STAGE_INPUTS_pdn = flow/scripts/3_pdn.tcl flow/scripts/power_grid.tcl $(FLOW_COMMON) $(FLOW_BUILD)/2_floorplan.odb
STAGE_INPUTS_taps = flow/scripts/3_taps.tcl $(FLOW_COMMON) $(FLOW_BUILD)/3_pdn.odb
STAGE_INPUTS_scan = flow/scripts/4_scan.tcl flow/scripts/scan.tcl $(FLOW_COMMON) $(FLOW_BUILD)/3_taps.odb
STAGE_INPUTS_place = flow/scripts/5_place.tcl flow/scripts/scan.tcl $(FLOW_COMMON) $(FLOW_BUILD)/4_scan.odb
FLOW_CLOCKED := $(FLOW_COMMON) flow/settings_route.tcl flow/scripts/clocked.tcl
STAGE_INPUTS_cts = flow/scripts/6_cts.tcl $(FLOW_CLOCKED) $(FLOW_BUILD)/5_place.odb
STAGE_INPUTS_route = flow/scripts/7_route.tcl $(FLOW_CLOCKED) $(FLOW_BUILD)/6_cts.odb
STAGE_INPUTS_eco = flow/scripts/9_eco.tcl flow/scripts/extract.tcl $(FLOW_CLOCKED) $(FLOW_BUILD)/7_route.odb
STAGE_INPUTS_finish = flow/scripts/8_finish.tcl $(FLOW_CLOCKED) $(FLOW_BUILD)/9_eco.odb

.PHONY: flow-synth flow-floorplan flow-pdn flow-taps flow-scan flow-place flow-cts flow-route flow-eco flow-final
.PHONY: flow-image flow-check flow-check-fails flow-clean FORCE

flow-synth: $(FLOW_BUILD)/1_synth.v
flow-floorplan: $(FLOW_BUILD)/2_floorplan.odb
flow-pdn: $(FLOW_BUILD)/3_pdn.odb
flow-taps: $(FLOW_BUILD)/3_taps.odb
flow-scan: $(FLOW_BUILD)/4_scan.odb
flow-place: $(FLOW_BUILD)/5_place.odb
flow-cts: $(FLOW_BUILD)/6_cts.odb
flow-route: $(FLOW_BUILD)/7_route.odb
flow-eco: $(FLOW_BUILD)/9_eco.odb

# Rewrite a stage's stamp only when the content of its inputs changes
$(FLOW_BUILD)/stamps/%.sum: FORCE
	@mkdir -p $(@D)
	@sha256sum $(STAGE_INPUTS_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "flow: inputs of $* changed"; fi

# Order stamps after the stage before
$(FLOW_BUILD)/stamps/floorplan.sum: $(FLOW_BUILD)/1_synth.v
$(FLOW_BUILD)/stamps/pdn.sum: $(FLOW_BUILD)/2_floorplan.odb
$(FLOW_BUILD)/stamps/taps.sum: $(FLOW_BUILD)/3_pdn.odb
$(FLOW_BUILD)/stamps/scan.sum: $(FLOW_BUILD)/3_taps.odb
$(FLOW_BUILD)/stamps/place.sum: $(FLOW_BUILD)/4_scan.odb
$(FLOW_BUILD)/stamps/cts.sum: $(FLOW_BUILD)/5_place.odb
$(FLOW_BUILD)/stamps/route.sum: $(FLOW_BUILD)/6_cts.odb
$(FLOW_BUILD)/stamps/eco.sum: $(FLOW_BUILD)/7_route.odb
$(FLOW_BUILD)/stamps/finish.sum: $(FLOW_BUILD)/9_eco.odb

# Synthesis
$(FLOW_BUILD)/1_synth.v: $(FLOW_BUILD)/stamps/synth.sum
	rm -rf $(ORFS_WORK)
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(ORFS_WORK) \
	  NUM_CORES=$(SYNTH_CORES) DONT_USE_CELLS="$(FLOW_DONT_USE)" $(ORFS_RESULTS)/1_2_yosys.v
	cp $(ORFS_RESULTS)/1_2_yosys.v $@
	sed -n 's/^module \\\([a-z_0-9]*\)\$$markeb_txf\.\(.*\)$$/\1 \2/p' $(ORFS_RESULTS)/1_1_yosys_canonicalize.rtlil > $(FLOW_BUILD)/1_synth.modules
	grep -A40 "Chip area" $(ORFS_WORK)/reports/asap7/markeb_txf/base/synth_stat.txt | head -3

# Own stages
define flow_stage
$(FLOW_BUILD)/$(2).odb: $(FLOW_BUILD)/stamps/$(1).sum
	@mkdir -p $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports
	$(OPENROAD) -no_init -exit -threads $(NUM_CORES) -log $(FLOW_BUILD)/logs/$(2).log flow/scripts/$(3).tcl
endef
$(eval $(call flow_stage,floorplan,2_floorplan,2_floorplan))
$(eval $(call flow_stage,pdn,3_pdn,3_pdn))
$(eval $(call flow_stage,taps,3_taps,3_taps))
$(eval $(call flow_stage,scan,4_scan,4_scan))
$(eval $(call flow_stage,place,5_place,5_place))
$(eval $(call flow_stage,cts,6_cts,6_cts))
$(eval $(call flow_stage,route,7_route,7_route))
$(eval $(call flow_stage,eco,9_eco,9_eco))
$(eval $(call flow_stage,finish,6_final,8_finish))

# Views written with the final database
FINAL_VIEWS = $(addprefix $(FLOW_BUILD)/6_final,.def .v _slow.spef _fast.spef)
$(FINAL_VIEWS): $(FLOW_BUILD)/6_final.odb
	@test -f $@

# GDS
# KLayout reads the LEF paths of its technology file from the DEF's folder, so the technology
# file is written there. Without that the GDS loses its vias with only a warning.
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
KLAYOUT ?= klayout
GDS_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach flavor,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef
GDS_CELLS = $(foreach flavor,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds)
$(FLOW_BUILD)/markeb_txf.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(GDS_LEFS) --reference-dir $(FLOW_BUILD)

# Stream the final DEF with the cells kept as instances
# The SRAMs have no layout in the kit and stay empty cells.
$(FLOW_BUILD)/6_final.gds: $(FLOW_BUILD)/6_final.def $(FLOW_BUILD)/markeb_txf.lyt
	GDS_ALLOW_EMPTY='fakeram.*' $(KLAYOUT) -zz -rd design_name=markeb_txf -rd in_def=$(FLOW_BUILD)/6_final.def \
	  -rd in_files="$(GDS_CELLS)" -rd seal_file= -rd out_file=$@ -rd tech_file=$(FLOW_BUILD)/markeb_txf.lyt \
	  -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py > $(FLOW_BUILD)/logs/8_gds.log 2>&1 || (tail -20 $(FLOW_BUILD)/logs/8_gds.log; exit 1)
	@echo "flow: wrote $@"

# Everything to the final database, GDS and views
# The hand-off views are made by mk/handoff.mk.
flow-final: $(FLOW_BUILD)/6_final.odb $(FINAL_VIEWS) $(FLOW_BUILD)/6_final.gds

# Layout picture, of the final database unless IMAGE_STAGE names another stage
# OpenROAD draws it without a display.
IMAGE_STAGE ?= 6_final
flow-image: $(FLOW_BUILD)/layout.png
$(FLOW_BUILD)/layout.png: $(FLOW_BUILD)/$(IMAGE_STAGE).odb flow/scripts/layout_image.tcl
	IMAGE_STAGE=$(IMAGE_STAGE) QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit -log $(FLOW_BUILD)/logs/layout_image.log \
	  flow/scripts/layout_image.tcl
	convert $(FLOW_BUILD)/layout_full.png -resize 800x $@
	@echo "flow: wrote $@"
