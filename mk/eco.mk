# Markeb-TXF functional ECO on release 1.1

ECO_NAME ?= eco1
ECO_BUILD ?= build/$(ECO_NAME)
ECO_FLOW = $(ECO_BUILD)/flow
ECO_SOURCE = $(ECO_BUILD)/src
ECO_START = build/flow

# Patches of the RTL, bench and model
# Only the RTL patch changes synthesis. The others change the copy's bench and model, which
# synthesis does not read, so a change to them leaves the netlist's stamp as it was.
ECO_PATCHES ?= eco/eco1_desc_timeout_rtl.patch eco/eco1_desc_timeout_tb.patch eco/eco1_desc_timeout_model.patch \
  eco/eco1_desc_timeout_unit.patch
ECO_PATCHES_FOUND = $(wildcard $(ECO_PATCHES))
ECO_PATCHES_MISSING = $(filter-out $(ECO_PATCHES_FOUND),$(ECO_PATCHES))

# Stage inputs, hashed by content
# The synthesis inputs are the patched RTL files that the copy's design description lists,
# read when the stamp is written, since the copy may not exist when make starts.
ECO_RELEASED_SOURCES = design.json scripts/eco_source.sh $(shell find rtl tb model tests -type f 2>/dev/null | sort)
ECO_INPUTS_source = $(ECO_RELEASED_SOURCES) $(ECO_PATCHES_FOUND)
ECO_INPUTS_synth = flow/config.mk constraints/markeb_txf_func.sdc $(ECO_SOURCE)/design.json \
  $$(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" $(ECO_SOURCE)/design.json)

.PHONY: eco-source eco-synth eco-cones eco-stage eco-final

eco-source: $(ECO_SOURCE)/design.json
eco-synth: $(ECO_FLOW)/1_synth.v
eco-cones: $(ECO_FLOW)/$(ECO_NAME)_patch.tcl
eco-stage: $(ECO_FLOW)/6_final.odb

# Rewrite an ECO stamp only when the content of its inputs changes
$(ECO_FLOW)/stamps/%.sum: FORCE
	@mkdir -p $(@D)
	@sha256sum $(ECO_INPUTS_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "eco: inputs of $* changed"; fi

$(ECO_FLOW)/stamps/synth.sum: $(ECO_SOURCE)/design.json

# Patched source copy
$(ECO_SOURCE)/design.json: $(ECO_FLOW)/stamps/source.sum
	@$(if $(ECO_PATCHES_MISSING),echo "eco: the copy is made without $(ECO_PATCHES_MISSING)")
	bash scripts/eco_source.sh $(ECO_SOURCE) $(ECO_PATCHES_FOUND)

# Synthesis of the patched RTL with the release's settings
# A VERILOG_FILES on the command line overrides the one that the settings take from design.json.
ECO_ORFS_WORK = $(abspath $(ECO_FLOW))/orfs
ECO_ORFS_RESULTS = $(ECO_ORFS_WORK)/results/asap7/markeb_txf/base
$(ECO_FLOW)/1_synth.v: $(ECO_FLOW)/stamps/synth.sum
	rm -rf $(ECO_ORFS_WORK)
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(ECO_ORFS_WORK) \
	  NUM_CORES=$(SYNTH_CORES) DONT_USE_CELLS="$(FLOW_DONT_USE)" \
	  VERILOG_FILES="$(abspath $(shell python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" $(ECO_SOURCE)/design.json))" \
	  $(ECO_ORFS_RESULTS)/1_2_yosys.v
	cp $(ECO_ORFS_RESULTS)/1_2_yosys.v $@
	sed -n 's/^module \\\([a-z_0-9]*\)\$$markeb_txf\.\(.*\)$$/\1 \2/p' $(ECO_ORFS_RESULTS)/1_1_yosys_canonicalize.rtlil > $(ECO_FLOW)/1_synth.modules
	grep -A40 "Chip area" $(ECO_ORFS_WORK)/reports/asap7/markeb_txf/base/synth_stat.txt | head -3

# Changed registers and the logic to copy
# The routed design is simulated with scan held off, and the ports that scan adds are not compared.
ECO_LIBERTY_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
ECO_LIBERTY = $(foreach flavor,LVT RVT SLVT,\
  $(ECO_LIBERTY_DIR)/asap7sc7p5t_AO_$(flavor)_SS_nldm_211120.lib.gz \
  $(ECO_LIBERTY_DIR)/asap7sc7p5t_INVBUF_$(flavor)_SS_nldm_220122.lib.gz \
  $(ECO_LIBERTY_DIR)/asap7sc7p5t_OA_$(flavor)_SS_nldm_211120.lib.gz \
  $(ECO_LIBERTY_DIR)/asap7sc7p5t_SIMPLE_$(flavor)_SS_nldm_211120.lib.gz \
  $(ECO_LIBERTY_DIR)/asap7sc7p5t_SEQ_$(flavor)_SS_nldm_220123.lib) \
  $(ECO_LIBERTY_DIR)/fakeram_256x128.lib $(ECO_LIBERTY_DIR)/fakeram_256x64.lib
ECO_INPUTS_cones = scripts/eco_cones.py $(ECO_FLOW)/1_synth.v $(ECO_START)/6_final.v $(ECO_START)/1_synth.v
$(ECO_FLOW)/stamps/cones.sum: $(ECO_FLOW)/1_synth.v

$(ECO_FLOW)/$(ECO_NAME)_patch.tcl: $(ECO_FLOW)/stamps/cones.sum
	@mkdir -p $(ECO_FLOW)/logs
	python3 scripts/eco_cones.py --liberty $(ECO_LIBERTY) --new $(ECO_FLOW)/1_synth.v --routed $(ECO_START)/6_final.v \
	  --released $(ECO_START)/1_synth.v --hold scan_en=0 scan_mode=0 --inserted 'scan_out*' \
	  --prefix $(ECO_NAME) --patch $@ | tee $(ECO_FLOW)/logs/$(ECO_NAME)_cones.log

# ECO stage on a copy of the release's final database
# The threads of every session are ECO_CORES, since the routing settings' eight are for a
# whole run of the flow. The stage edits and places in one session, routes the changed nets in
# a window of the block in a second, and brings their wires back and fills in a third.
ECO_CORES ?= 4
ECO_RUN = FLOW_BUILD=$(ECO_FLOW) NUM_CORES=$(ECO_CORES) $(OPENROAD) -no_init -exit -threads $(ECO_CORES)
ECO_INPUTS_stage = $(foreach step,$(ECO_NAME) $(ECO_NAME)_route $(ECO_NAME)_finish,flow/scripts/$(step).tcl) \
  scripts/eco_window.py $(FLOW_CLOCKED) $(ECO_FLOW)/$(ECO_NAME)_patch.tcl $(ECO_START)/6_final.odb
$(ECO_FLOW)/stamps/stage.sum: $(ECO_FLOW)/$(ECO_NAME)_patch.tcl

$(ECO_FLOW)/6_final.odb: $(ECO_FLOW)/stamps/stage.sum
	@mkdir -p $(ECO_FLOW)/logs $(ECO_FLOW)/reports
	cp $(ECO_START)/6_final.odb $(ECO_FLOW)/$(ECO_NAME)_start.odb
	ECO_PATCH=$(ECO_FLOW)/$(ECO_NAME)_patch.tcl $(ECO_RUN) -log $(ECO_FLOW)/logs/$(ECO_NAME).log flow/scripts/$(ECO_NAME).tcl
	rm $(ECO_FLOW)/$(ECO_NAME)_start.odb
	python3 scripts/eco_window.py crop --placed $(ECO_FLOW)/$(ECO_NAME)_placed.def --nets $(ECO_FLOW)/$(ECO_NAME)_nets.txt \
	  --lef $(GDS_LEFS) --window $(ECO_FLOW)/$(ECO_NAME)_window.def --box $(ECO_FLOW)/$(ECO_NAME)_window.box
	$(ECO_RUN) -log $(ECO_FLOW)/logs/$(ECO_NAME)_route.log flow/scripts/$(ECO_NAME)_route.tcl
	python3 scripts/eco_window.py splice --window $(ECO_FLOW)/$(ECO_NAME)_window.def \
	  --routed $(ECO_FLOW)/$(ECO_NAME)_window_routed.def --nets $(ECO_FLOW)/$(ECO_NAME)_nets.txt \
	  --box $(ECO_FLOW)/$(ECO_NAME)_window.box --tcl $(ECO_FLOW)/$(ECO_NAME)_wires.tcl
	$(ECO_RUN) -log $(ECO_FLOW)/logs/$(ECO_NAME)_finish.log flow/scripts/$(ECO_NAME)_finish.tcl

ECO_FINAL_VIEWS = $(addprefix $(ECO_FLOW)/6_final,.def .v)
$(ECO_FINAL_VIEWS): $(ECO_FLOW)/6_final.odb
	@test -f $@

# Parasitics of the ECO's database, in a session of its own
# The kit has one set of extraction rules, so both corners' files hold the same parasitics.
ECO_INPUTS_extract = flow/scripts/extract.tcl flow/scripts/load.tcl flow/settings.tcl $(ECO_FLOW)/6_final.odb
$(ECO_FLOW)/stamps/extract.sum: $(ECO_FLOW)/6_final.odb

$(ECO_FLOW)/6_final_slow.spef: $(ECO_FLOW)/stamps/extract.sum
	FLOW_EXTRACT_DB=$(ECO_FLOW)/6_final.odb FLOW_EXTRACT_SPEF=$@ $(ECO_RUN) -log $(ECO_FLOW)/logs/$(ECO_NAME)_extract.log \
	  flow/scripts/extract.tcl
$(ECO_FLOW)/6_final_fast.spef: $(ECO_FLOW)/6_final_slow.spef
	cp $< $@

# Nets whose wires differ from the release's
ECO_INPUTS_rerouted = scripts/eco_rerouted.py $(ECO_START)/6_final.def $(ECO_FLOW)/6_final.def
$(ECO_FLOW)/stamps/rerouted.sum: $(ECO_FLOW)/6_final.def

$(ECO_FLOW)/reports/$(ECO_NAME)_rerouted.txt: $(ECO_FLOW)/stamps/rerouted.sum
	python3 scripts/eco_rerouted.py $(ECO_START)/6_final.def $(ECO_FLOW)/6_final.def $@ | tail -n 30

# Timing before and after in each mode, one session a mode
# The before side times the release's database on its own parasitics.
ECO_MODES = func shift
ECO_TIMING_INPUTS = flow/scripts/$(ECO_NAME)_timing.tcl flow/scripts/load.tcl flow/settings.tcl \
  constraints/markeb_txf_common.tcl $(foreach mode,$(ECO_MODES),constraints/markeb_txf_$(mode).sdc)
ECO_INPUTS_before = $(ECO_TIMING_INPUTS) $(ECO_START)/6_final.odb $(ECO_START)/6_final_slow.spef $(ECO_START)/6_final_fast.spef
ECO_INPUTS_after = $(ECO_TIMING_INPUTS) $(ECO_FLOW)/6_final.odb $(ECO_FLOW)/6_final_slow.spef $(ECO_FLOW)/6_final_fast.spef
$(ECO_FLOW)/stamps/after.sum: $(ECO_FLOW)/6_final_fast.spef

ECO_TIMING_before = $(ECO_START)
ECO_TIMING_after = $(ECO_FLOW)
define eco_timing
$(ECO_FLOW)/reports/$(ECO_NAME)_timing_$(1)_$(2).txt: $(ECO_FLOW)/stamps/$(1).sum
	@mkdir -p $(ECO_FLOW)/logs $(ECO_FLOW)/reports
	ECO_TIMING_LABEL=$(1) ECO_TIMING_MODE=$(2) ECO_TIMING_DB=$(ECO_TIMING_$(1))/6_final.odb \
	  ECO_TIMING_SPEF_SLOW=$(ECO_TIMING_$(1))/6_final_slow.spef ECO_TIMING_SPEF_FAST=$(ECO_TIMING_$(1))/6_final_fast.spef \
	  $(ECO_RUN) -log $(ECO_FLOW)/logs/$(ECO_NAME)_timing_$(1)_$(2).log flow/scripts/$(ECO_NAME)_timing.tcl > /dev/null
	@grep -v "^ " $$@ | grep "_ps" 
endef
$(foreach label,before after,$(foreach mode,$(ECO_MODES),$(eval $(call eco_timing,$(label),$(mode)))))
ECO_TIMING_REPORTS = $(foreach label,before after,$(foreach mode,$(ECO_MODES),$(ECO_FLOW)/reports/$(ECO_NAME)_timing_$(label)_$(mode).txt))

# Compare the timing after the ECO with the release's
# Every slack must stay at least 0, and the scan_in[4] hold path must not lose slack (scripts/eco_timing.awk).
$(ECO_FLOW)/reports/$(ECO_NAME)_timing.txt: $(ECO_TIMING_REPORTS) scripts/eco_timing.awk
	grep -h "_ps" $(ECO_TIMING_REPORTS) | grep -v "^ " > $@
	@awk -f scripts/eco_timing.awk $@
	@echo "eco: wrote $@"

# GDS of the ECO, streamed as the release's is
$(ECO_FLOW)/markeb_txf.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(GDS_LEFS) --reference-dir $(ECO_FLOW)
$(ECO_FLOW)/6_final.gds: $(ECO_FLOW)/6_final.def $(ECO_FLOW)/markeb_txf.lyt
	GDS_ALLOW_EMPTY='fakeram.*' $(KLAYOUT) -zz -rd design_name=markeb_txf -rd in_def=$(ECO_FLOW)/6_final.def \
	  -rd in_files="$(GDS_CELLS)" -rd seal_file= -rd out_file=$@ -rd tech_file=$(ECO_FLOW)/markeb_txf.lyt \
	  -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py > $(ECO_FLOW)/logs/$(ECO_NAME)_gds.log 2>&1 || \
	  (tail -20 $(ECO_FLOW)/logs/$(ECO_NAME)_gds.log; exit 1)
	@echo "eco: wrote $@"

# Everything of the ECO from the release's final database
eco-final: $(ECO_FLOW)/6_final.odb $(ECO_FINAL_VIEWS) $(ECO_FLOW)/6_final_fast.spef $(ECO_FLOW)/6_final.gds \
  $(ECO_FLOW)/reports/$(ECO_NAME)_rerouted.txt $(ECO_FLOW)/reports/$(ECO_NAME)_timing.txt

# Build the release's final database and views first
$(ECO_FLOW)/stamps/cones.sum: $(ECO_START)/6_final.v
$(ECO_FLOW)/stamps/stage.sum: $(ECO_START)/6_final.odb

# Own checks of the ECO
# The ECO keeps the release's floorplan, so utilization is judged on the release's floorplan
# database. Scan shift runs on the ECO's final netlist, whose chains the ECO leaves as they were.
# The register unit test runs in the patched copy, and the failing case runs the patched bench on
# the released RTL, where it must fail on the descriptor wait.
ECO_CHECKS = $(ECO_BUILD)/checks
.PHONY: eco-checks eco-own-checks eco-handoff eco-signoff
eco-checks: eco-final
	$(MAKE) --no-print-directory eco-own-checks

# The own checks alone, on an ECO database that is already built
# They depend on no stamped product, so that make signoff can run them beside the ECO's views.
eco-own-checks:
	$(MAKE) --no-print-directory -k -j $(OWN_CHECK_JOBS) checks checks-fails FLOW_BUILD=$(ECO_FLOW) \
	  CHECKS_BUILD=$(ECO_CHECKS) CHECKS_FLOORPLAN_DB=$(ECO_START)/2_floorplan.odb CHECKS_PLACED_DB=$(ECO_FLOW)/6_final.odb
	XCHECK_BUILD=$(CURDIR)/$(ECO_BUILD)/integration/xcheck \
	  XCHECK_REPLACE=rtl/txf_regs_core.sv=$(ECO_SOURCE)/rtl/txf_regs_core.sv bash scripts/reset_xcheck.sh
	bash $(ECO_SOURCE)/tests/unit/regs/run.sh
	BUILD=$(CURDIR)/$(ECO_BUILD)/cases/timeout_on_released sh tests/cases/eco1_timeout_on_released.sh
	$(MAKE) --no-print-directory eco-equiv-point-fails eco-guards-fails

# Fail the stage's own guards on bad inputs
# The splice must refuse wires that the router changed outside the window less its guard: it runs
# on the stage's window with the window's box shrunk by 15 um a side. The timing comparison must
# refuse a negative slack and a scan_in[4] hold path that lost slack (tests/cases/eco_timing_worse.txt).
ECO_GUARD_CASES = $(ECO_BUILD)/cases/guards
.PHONY: eco-guards-fails
eco-guards-fails:
	@mkdir -p $(ECO_GUARD_CASES)
	awk '{ print $$1 + 15000, $$2 + 15000, $$3 - 15000, $$4 - 15000 }' $(ECO_FLOW)/$(ECO_NAME)_window.box > $(ECO_GUARD_CASES)/small.box
	@if python3 scripts/eco_window.py splice --window $(ECO_FLOW)/$(ECO_NAME)_window.def \
	    --routed $(ECO_FLOW)/$(ECO_NAME)_window_routed.def --nets $(ECO_FLOW)/$(ECO_NAME)_nets.txt \
	    --box $(ECO_GUARD_CASES)/small.box --tcl $(ECO_GUARD_CASES)/wires.tcl > $(ECO_GUARD_CASES)/splice.log 2>&1; then \
	  echo "eco_window: spliced wires outside a window shrunk by 15 um a side"; exit 1; \
	fi
	@grep "FAIL .* outside the window less its guard" $(ECO_GUARD_CASES)/splice.log
	@echo "eco_window: failed on the shrunk window, as it must"
	@if awk -f scripts/eco_timing.awk tests/cases/eco_timing_worse.txt > $(ECO_GUARD_CASES)/timing.log; then \
	  echo "eco_timing: passed a report with negative slack and less scan_in[4] hold slack"; exit 1; \
	fi
	@grep -q "FAIL after func slow setup wns_ps -1.2" $(ECO_GUARD_CASES)/timing.log
	@grep -q "FAIL after func slow setup desc_timeout slack_ps -0.5" $(ECO_GUARD_CASES)/timing.log
	@grep "FAIL scan_in\[4\] hold slack 19.0 ps against 20.5 in func" $(ECO_GUARD_CASES)/timing.log
	@echo "eco_timing: failed on the worse report, as it must"

# Next states that the sign-off command's equiv check leaves undecided, proved by an own check
# That check gives ABC a fixed conflict limit, which patience does not raise, and leaves the
# next state of a GHASH product bit, synthesised two ways, undecided (the tool: row of
# tb/pending). equiv_point.py proves each such register's next-state cone in files.synth equal to
# the one in the final netlist with ABC's cec. It takes ECO_EQUIV_POINTS, and every register that
# the command's last equiv run of this configuration left undecided. Both targets read the
# ECO's built netlists and depend on no stamped product (make eco-final first).
ECO_EQUIV_POINTS ?= u_aligner.u_ghash.acc[96]
ECO_EQUIV_LISTED = build/signoff/markeb_txf_$(ECO_NAME)/equiv/points.txt
ECO_EQUIV_OUT = $(ECO_BUILD)/equiv_point
.PHONY: eco-equiv-point eco-equiv-point-fails
eco-equiv-point:
	@mkdir -p $(ECO_EQUIV_OUT)
	python3 scripts/equiv_point.py --liberty $(ECO_LIBERTY) --synth $(ECO_FLOW)/1_synth.v --final $(ECO_FLOW)/6_final.v \
	  --hold scan_en=0 scan_mode=0 --out $(ECO_EQUIV_OUT)/final --register $(foreach register,$(sort $(ECO_EQUIV_POINTS) \
	  $(shell sed -n 's/^undecided registers //p' $(ECO_EQUIV_LISTED) 2>/dev/null)),'$(register)') | tee $(ECO_EQUIV_OUT)/final.log

# Fail the own check on a final netlist with one XOR gate of the first register's cone made an XNOR
eco-equiv-point-fails:
	@mkdir -p $(ECO_EQUIV_OUT)
	python3 tests/cases/equiv_point_flip.py $(ECO_FLOW)/6_final.v '$(firstword $(ECO_EQUIV_POINTS))' $(ECO_EQUIV_OUT)/flip.v
	@if python3 scripts/equiv_point.py --liberty $(ECO_LIBERTY) --synth $(ECO_FLOW)/1_synth.v --final $(ECO_EQUIV_OUT)/flip.v \
	    --hold scan_en=0 scan_mode=0 --out $(ECO_EQUIV_OUT)/flip --register '$(firstword $(ECO_EQUIV_POINTS))' \
	    > $(ECO_EQUIV_OUT)/flip.log; then \
	  echo "equiv_point: passed a final netlist with an XOR made an XNOR"; exit 1; \
	fi
	@grep "FAIL .*: Networks are NOT EQUIVALENT" $(ECO_EQUIV_OUT)/flip.log
	@rm $(ECO_EQUIV_OUT)/flip.v
	@echo "equiv_point: failed on the final netlist with an XOR made an XNOR, as it must"

# Hand-off views of the ECO's database, beside the release's
# The ECO's configuration holds its LEF and timing models to the release's committed ones.
eco-handoff: eco-final
	$(MAKE) --no-print-directory handoff-build HANDOFF_FLOW=$(ECO_FLOW)

# Sign-off of the ECO, alone, as make signoff runs the release's
eco-signoff: eco-handoff
	signoff run signoff/markeb_txf_eco1.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS) --out build/signoff/markeb_txf_eco1

# Copy the ECO's timing models into views/eco1/ for committing
# The ECO's abstract is compared with release 1.1's committed one, and copied only if it differs.
.PHONY: eco-handoff-views
eco-handoff-views: eco-final
	$(MAKE) --no-print-directory handoff-build HANDOFF_FLOW=$(ECO_FLOW)
	@mkdir -p views/$(ECO_NAME)
	cp $(ECO_BUILD)/handoff/markeb_txf_SS.lib $(ECO_BUILD)/handoff/markeb_txf_TT.lib $(ECO_BUILD)/handoff/markeb_txf_FF.lib views/$(ECO_NAME)/
	@if cmp -s $(ECO_BUILD)/handoff/markeb_txf.lef views/markeb_txf.lef; then \
	  echo "eco: the ECO's abstract equals release 1.1's views/markeb_txf.lef byte for byte"; \
	else cp $(ECO_BUILD)/handoff/markeb_txf.lef views/$(ECO_NAME)/; echo "eco: the ECO's abstract differs from release 1.1's, copied"; fi
