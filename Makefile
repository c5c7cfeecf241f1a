# Gabbro-TRC build: synthesis, layout stages, checks and sign-off

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:
.SUFFIXES:
.PHONY: FORCE

TOP := gabbro_trc
THREADS := 4
BUILD := build
SIGNOFF_HOME := /opt/signoff
SIGNOFF_CONFIG := signoff/$(TOP).toml
export TMPDIR := /tmp

include tools/tools.mk

# sources
RTL := rtl/trc_pkg.sv $(filter-out rtl/trc_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC_FUNC := constraints/$(TOP)_func.sdc
SDC_SHIFT := constraints/$(TOP)_shift.sdc
CLOCKS := trace_clk reg_clk
SCAN_OUTPUTS := scan_out
SCAN_HELD := scan_en 0 scan_mode 0

# kit: ASAP7 at the slow corner in three threshold voltages, RVT first
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
VTS := RVT LVT SLVT
SLOW_LIBS := $(foreach vt,$(VTS),\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
MACRO_LIBS := $(LIB_DIR)/fakeregfile_128x64.lib

# Content stamps: a stage depends on a file that holds the checksums of its
# inputs and settings, and that file is rewritten only when they change. A
# stage is therefore redone on a change of content, not of a date.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); printf '%s\n' $(2); } > $@.next
	@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; fi
endef

# synthesis
SYN_DIR := $(BUILD)/syn
SYN_NETLIST := $(SYN_DIR)/$(TOP).v
WATCHPOINTS ?=

# The platform's bar on the smallest cells stays. Scan flops come in after
# the floorplan, so they are out, and so are the flops without a scan twin
# (DFFHQx4, DFFLQx4, the asynchronous DFFASRHQNx1). Inferred clock gates use
# ICGx1 RVT alone, the cell that the RTL instantiates.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DFFASRHQNx1* \
  ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8* ICGx1_ASAP7_75t_L ICGx1_ASAP7_75t_SL
CLOCK_GATE_CELL := ICGx1_ASAP7_75t_R
SLVT_MAX_PCT := 25

.PHONY: synth
synth: $(SYN_NETLIST)

$(SYN_DIR)/inputs.sha: FORCE
	$(call stamp,$(RTL) $(SDC_FUNC) $(SYNTH_SCRIPT) $(SLOW_LIBS) $(MACRO_LIBS),\
	  '$(shell $(SYNTH_TOOL) --version)' 'parameters $(SYNTH_PARAMETER_WORDS)' 'dont_use $(DONT_USE)' 'gate $(CLOCK_GATE_CELL)' 'slvt $(SLVT_MAX_PCT)')

$(SYN_NETLIST): $(SYN_DIR)/inputs.sha
	$(synthesize)

# Registers, cells and area by unit of the synthesized netlist, the table of
# the plan's size budget. It reads the netlist as it stands and does not
# synthesize, so a missing netlist fails it.
.PHONY: size-budget unit-size-cases
size-budget:
	python3 scripts/unit_size.py --netlist $(SYN_NETLIST) $(addprefix --liberty ,$(SLOW_LIBS) $(MACRO_LIBS)) \
	  --counts $(SYN_DIR)/reports/counts.txt --out $(SYN_DIR)/unit_size.txt

# the script on a small netlist, and refused on the same netlist cut short
unit-size-cases:
	python3 scripts/unit_size.py --netlist tests/cases/unit_size_small.v \
	  $(addprefix --liberty ,$(SLOW_LIBS) $(MACRO_LIBS)) --out $(BUILD)/unit_size_cases/small.txt
	grep -q '^totals: 2 registers, 5 logic cells, 6 cells, 0 SRAMs' $(BUILD)/unit_size_cases/small.txt
	! python3 scripts/unit_size.py --netlist tests/cases/unit_size_truncated.v \
	  $(addprefix --liberty ,$(SLOW_LIBS) $(MACRO_LIBS)) --out $(BUILD)/unit_size_cases/truncated.txt
	test ! -e $(BUILD)/unit_size_cases/truncated.txt

# worst path into each unit of the synthesized netlist, wide nets buffered
.PHONY: unit-paths
unit-paths: $(SYN_NETLIST)
	$(call run_layout,unit_paths,$(SYN_DIR)/unit_paths.log,scripts/unit_paths.tcl)

# Layout stages, in order. Each runs flow/STAGE.tcl in the router, reads
# the database of the stage before it and saves its own with a DEF beside
# it. The call names the stage, the database that it writes and the inputs
# besides its script and the shared settings.
LAYOUT_SETTINGS := flow/settings.tcl
PLACED_DB := $(BUILD)/place/$(TOP)_placed.odb
PLACED_NETLIST := $(BUILD)/place/$(TOP)_placed.v
PLACED_DEF := $(BUILD)/place/$(TOP)_placed.def
export BUILD_DIR := $(abspath $(BUILD))

define layout_stage
.PHONY: $(1)
$(1): $(2)

$(dir $(2))$(1).sha: FORCE $(3)
	$$(call stamp,flow/$(1).tcl $$(LAYOUT_SETTINGS) $(3),'$$(shell $$(LAYOUT_TOOL) --version)')

$(2): $(dir $(2))$(1).sha
	$$(call run_layout,$(1),$(dir $(2))$(1).log,flow/$(1).tcl)
endef

$(eval $(call layout_stage,floorplan,$(BUILD)/floorplan/$(TOP).odb,$(SYN_NETLIST) $(SDC_FUNC) flow/pins.tcl))
$(eval $(call layout_stage,pdn,$(BUILD)/pdn/$(TOP).odb,$(BUILD)/floorplan/$(TOP).odb))
$(eval $(call layout_stage,scan_swap,$(BUILD)/scan/swapped.odb,$(BUILD)/pdn/$(TOP).odb))
$(eval $(call layout_stage,place_global,$(BUILD)/place/global.odb,$(BUILD)/scan/swapped.odb $(SDC_FUNC)))
$(eval $(call layout_stage,scan_stitch,$(BUILD)/scan/stitched.odb,$(BUILD)/place/global.odb $(RTL)))
$(eval $(call layout_stage,place_detail,$(PLACED_DB),$(BUILD)/scan/stitched.odb $(SDC_FUNC) $(SDC_SHIFT)))

$(PLACED_NETLIST) $(PLACED_DEF): $(PLACED_DB)
	test -s $@

# Clock tree, routing, the timing ECO and the final views. The router's
# stages get 8 threads, the others keep THREADS.
CTS_DB := $(BUILD)/cts/$(TOP).odb
GLOBAL_ROUTE_DB := $(BUILD)/route/global.odb
ROUTED_DB := $(BUILD)/route/$(TOP).odb
ECO_DB := $(BUILD)/eco/$(TOP).odb
FINAL_DB := $(BUILD)/final/$(TOP).odb
FINAL_VIEWS := $(addprefix $(BUILD)/final/$(TOP).,def gds v)
ROUTE_THREADS := 8

$(eval $(call layout_stage,cts,$(CTS_DB),$(PLACED_DB) $(SDC_FUNC) $(SDC_SHIFT)))
$(eval $(call layout_stage,route_global,$(GLOBAL_ROUTE_DB),$(CTS_DB) $(SDC_FUNC) $(SDC_SHIFT)))
$(eval $(call layout_stage,route_detail,$(ROUTED_DB),$(GLOBAL_ROUTE_DB) $(SDC_FUNC) $(SDC_SHIFT)))
$(eval $(call layout_stage,eco,$(ECO_DB),$(ROUTED_DB) $(SDC_FUNC) $(SDC_SHIFT)))
$(eval $(call layout_stage,finish,$(FINAL_DB),$(ECO_DB)))

$(GLOBAL_ROUTE_DB) $(ROUTED_DB) $(ECO_DB): private THREADS := $(ROUTE_THREADS)

$(FINAL_VIEWS): $(FINAL_DB)
	test -s $@

.PHONY: layout
layout: $(FINAL_DB) $(FINAL_VIEWS)

# Hand-off views: Liberty for each mode and corner and SPEF for each corner,
# each model in a session of its own, and with the slow functional one the
# abstract, netlists, GDS and the SDC of each mode.
HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift
HANDOFF_MODELS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(mode)_$(corner)))

.PHONY: handoff handoff-check
handoff: $(foreach model,$(HANDOFF_MODELS),$(HANDOFF_DIR)/$(TOP)_$(model).lib)

$(HANDOFF_DIR)/$(TOP)_%.lib: $(FINAL_DB) flow/handoff.tcl $(LAYOUT_SETTINGS) $(SDC_FUNC) $(SDC_SHIFT)
	@mkdir -p $(@D)
	model=$*; HANDOFF_MODE=$${model%%_*} HANDOFF_CORNER=$${model#*_} \
	$(call run_layout,handoff,$(HANDOFF_DIR)/$*.log,flow/handoff.tcl)

# Every view read back in fresh OpenROAD sessions; HANDOFF_CHECK_DIR points
# the check at another folder of views.
HANDOFF_CHECK_DIR ?= $(HANDOFF_DIR)

handoff-check:
	python3 scripts/handoff_check.py --dir $(HANDOFF_CHECK_DIR) --top $(TOP) \
	  --corners '$(HANDOFF_CORNERS)' --modes '$(HANDOFF_MODES)' \
	  --tech-lef $(firstword $(CHECK_LEFS)) $(addprefix --lef ,$(wordlist 2,99,$(CHECK_LEFS))) \
	  --platform $(PLATFORM_DIR) | tee $(HANDOFF_CHECK_DIR)/check.txt

# checks, unit paths and a picture of the placed design
.PHONY: check-floorplan unit-paths-placed picture picture-final
check-floorplan: $(PLACED_DEF)
	$(call run_layout,check_floorplan,$(BUILD)/place/check_floorplan.log,scripts/check_floorplan.tcl)

unit-paths-placed: $(PLACED_DB)
	UNIT_DB=$(abspath $(PLACED_DB)) $(call run_layout,unit_paths,$(BUILD)/place/unit_paths.log,scripts/unit_paths.tcl)

picture: $(PLACED_DEF)
	QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/picture.tcl

# the routed picture of the README (runs/layout.png)
picture-final: $(BUILD)/final/$(TOP).def
	PICTURE_DEF=$(abspath $<) PICTURE_PNG=$(abspath runs/layout.png) \
	QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/picture.tcl

# equivalence of the last netlist of the CI flow with the RTL
EQ_DIR := $(BUILD)/eq
EQ_NETLIST ?= $(PLACED_NETLIST)
EQUIV_WALL_S := 3600

.PHONY: equivalence
equivalence: $(EQ_DIR)/passed

$(EQ_DIR)/inputs.sha: FORCE $(EQ_NETLIST) $(SYN_NETLIST)
	$(call stamp,$(RTL) $(EQ_NETLIST) $(EQUIV_SCRIPT) $$(find $(SYN_DIR)/hints -type f | sort),\
	  '$(shell $(EQUIV_TOOL) --version)' 'parameters $(SYNTH_PARAMETER_WORDS)' 'netlist $(EQ_NETLIST)')

$(EQ_DIR)/passed: $(EQ_DIR)/inputs.sha
	rm -f $@
	$(prove_equivalence)
	cp $< $@

# Equivalence of the synthesized netlist with release 1.0's, register by
# register, every clock gate read as a register enable. The release's RTL is
# synthesized here by the same script, and its own sign-off proved that
# netlist equal to its RTL. The unit gates of release 1.1 pass only if none
# of them ever closes on a register that would load.
EQ_RELEASE ?= 13479f3
EQ_RELEASE_DIR := $(BUILD)/eq_release
EQ_RELEASE_SOURCE := $(EQ_RELEASE_DIR)/source
RELEASE_RTL = $(EQ_RELEASE_SOURCE)/rtl/trc_pkg.sv \
  $(filter-out %/trc_pkg.sv,$(sort $(shell ls $(EQ_RELEASE_SOURCE)/rtl/*.sv)))

.PHONY: equivalence-release release-source release-netlist
release-source:
	rm -rf $(EQ_RELEASE_SOURCE)
	mkdir -p $(EQ_RELEASE_SOURCE)
	git archive $(EQ_RELEASE) rtl | tar -x -C $(EQ_RELEASE_SOURCE)

release-netlist: SYN_DIR := $(EQ_RELEASE_DIR)/syn
release-netlist: RTL = $(RELEASE_RTL)
release-netlist: release-source
	mkdir -p $(SYN_DIR)
	$(synthesize)

equivalence-release: EQ_DIR := $(EQ_RELEASE_DIR)/check
equivalence-release: EQ_NETLIST := $(SYN_NETLIST)
equivalence-release: SCAN_OUTPUTS :=
equivalence-release: export EQ_GOLDEN_NETLIST := $(EQ_RELEASE_DIR)/syn/$(TOP).v
equivalence-release: release-netlist $(SYN_NETLIST)
	rm -rf $(EQ_DIR)
	$(prove_equivalence) 2>&1 | tee $(EQ_RELEASE_DIR)/check.log

# sign-off
.PHONY: early signoff-sdc signoff-ci signoff
early: $(PLACED_DEF) $(BUILD)/pdn/$(TOP).odb
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF)

signoff-sdc:
	signoff run $(SIGNOFF_CONFIG) --only lock,sdc --out $(BUILD)/signoff_sdc

# The configuration includes the bump feed points that the power grid stage
# writes, so every sign-off run needs that stage first.
signoff-ci: $(BUILD)/pdn/$(TOP).odb
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff_ci

FINAL_CHECK_VARS := CHECK_NETLIST=$(BUILD)/final/$(TOP).v CHECK_DB=$(BUILD)/final/$(TOP).odb \
  CHECK_DEF=$(BUILD)/final/$(TOP).def CLOCK_TREE_DB=$(BUILD)/final/$(TOP).odb

# Release 1.1's layout and sign-off first, then the stall count ECO on its
# final database, with its own configuration and own checks.
signoff: layout stall-eco stall-eco-synth
	signoff run $(SIGNOFF_CONFIG) --record
	$(MAKE) setup-target
	$(MAKE) -k own-checks $(FINAL_CHECK_VARS)
	$(MAKE) equivalence-release
	signoff run $(STALL_ECO_CONFIG) --record
	$(MAKE) setup-target SIGNOFF_REPORT=$(STALL_ECO_REPORT)
	$(MAKE) -k own-checks $(STALL_ECO_CHECK_VARS)

# ---------------------------------------------------------------------------
# Stall count ECO (release 1.2) on release 1.1's final database. The patch
# in eco/ changes a copy of the RTL, model and bench. Synthesis of that copy
# is the reference that sign-off proves the ECO's netlist against, and the
# ECO stage (flow/stall_eco.tcl) puts the few gates of the change into the
# routed layout by hand, leaving 1.1's sources and database as they are.
STALL_ECO_PATCH := eco/stall_count.patch
STALL_ECO_DIR := $(BUILD)/stall_eco
STALL_ECO_SOURCE := $(STALL_ECO_DIR)/source
STALL_ECO_RTL := $(addprefix $(STALL_ECO_SOURCE)/,$(RTL))
STALL_ECO_TB_FILES := $(STALL_ECO_RTL) $(wildcard rtl/models/*.sv) $(wildcard sim/cells/*.sv) \
  $(addprefix $(STALL_ECO_SOURCE)/,$(wildcard model/*.sv) $(wildcard tb/*_pkg.sv) $(filter-out %_pkg.sv %_probe_tb.sv,$(wildcard tb/*.sv)))
STALL_ECO_NETLIST := $(STALL_ECO_DIR)/syn/$(TOP).v
STALL_ECO_DB := $(STALL_ECO_DIR)/final/$(TOP).odb
STALL_ECO_VIEWS := $(addprefix $(STALL_ECO_DIR)/final/$(TOP).,def gds v)
STALL_ECO_CONFIG := signoff/$(TOP)_eco.toml
STALL_ECO_REPORT := $(BUILD)/signoff/$(TOP)_eco/report.json
STALL_ECO_CHECK_VARS := CHECK_NETLIST=$(STALL_ECO_DIR)/final/$(TOP).v CHECK_DB=$(STALL_ECO_DB) \
  CHECK_DEF=$(STALL_ECO_DIR)/final/$(TOP).def CLOCK_TREE_DB=$(STALL_ECO_DB) \
  CHECKS_DIR=$(STALL_ECO_DIR)/checks RTL="$(STALL_ECO_RTL)" TB_FILES="$(STALL_ECO_TB_FILES)"

.PHONY: stall-eco-source stall-eco-synth stall-eco stall-eco-sim
stall-eco-source: $(STALL_ECO_SOURCE)/patched
stall-eco-synth: $(STALL_ECO_NETLIST)
stall-eco: $(STALL_ECO_DB) $(STALL_ECO_VIEWS)

# the patched copy, and the design description that points sign-off at it
$(STALL_ECO_DIR)/source.sha: FORCE
	$(call stamp,$(STALL_ECO_PATCH) $(RTL) $(wildcard model/*.sv) $(wildcard tb/*.sv) design.json scripts/eco_design.py)

$(STALL_ECO_SOURCE)/patched: $(STALL_ECO_DIR)/source.sha
	rm -rf $(STALL_ECO_SOURCE)
	mkdir -p $(STALL_ECO_SOURCE)
	cp -r rtl model tb design.json $(STALL_ECO_SOURCE)/
	patch -p1 --no-backup-if-mismatch -d $(STALL_ECO_SOURCE) < $(STALL_ECO_PATCH)
	python3 scripts/eco_design.py --design $(STALL_ECO_SOURCE)/design.json --source $(STALL_ECO_SOURCE) \
	  --out $(STALL_ECO_DIR)/design.json
	cp $< $@

$(STALL_ECO_DIR)/syn/inputs.sha: FORCE $(STALL_ECO_SOURCE)/patched
	$(call stamp,$(STALL_ECO_RTL) $(SDC_FUNC) $(SYNTH_SCRIPT) $(SLOW_LIBS) $(MACRO_LIBS),\
	  '$(shell $(SYNTH_TOOL) --version)' 'parameters $(SYNTH_PARAMETER_WORDS)' 'dont_use $(DONT_USE)' 'gate $(CLOCK_GATE_CELL)' 'slvt $(SLVT_MAX_PCT)')

$(STALL_ECO_NETLIST): private SYN_DIR := $(STALL_ECO_DIR)/syn
$(STALL_ECO_NETLIST): private RTL := $(STALL_ECO_RTL)
$(STALL_ECO_NETLIST): $(STALL_ECO_DIR)/syn/inputs.sha
	$(synthesize)

$(eval $(call layout_stage,stall_eco,$(STALL_ECO_DB),$(FINAL_DB) $(SDC_FUNC) $(SDC_SHIFT)))
$(STALL_ECO_DB): private THREADS := $(ROUTE_THREADS)

$(STALL_ECO_VIEWS): $(STALL_ECO_DB)
	test -s $@

# The patched bench on release 1.1's RTL, run once for the record: its
# stall_count run must fail there. The log keeps the simulator's status.
.PHONY: stall-eco-bench-on-base
stall-eco-bench-on-base: $(STALL_ECO_SOURCE)/patched
	$(call simulate,$(RTL) $(filter-out $(STALL_ECO_RTL),$(STALL_ECO_TB_FILES)),$(TB_TOP),$(SEED),+test=stall+stall_count +seed=$(SEED)) \
	  > $(STALL_ECO_DIR)/bench_on_base.log 2>&1 || echo "simulator exit $$?" >> $(STALL_ECO_DIR)/bench_on_base.log
	grep -c ERROR $(STALL_ECO_DIR)/bench_on_base.log || true
	tail -n 3 $(STALL_ECO_DIR)/bench_on_base.log

# The stall probe bench of the patched copy, RTL only: it names the
# design's own signals, which the sign-off mutant check flattens away, so it
# runs here and in CI rather than as an extra bench of the sign-off.
STALL_PROBE_FILES = $(STALL_ECO_RTL) $(wildcard rtl/models/*.sv) $(wildcard sim/cells/*.sv) \
  $(STALL_ECO_SOURCE)/model/trc_ref_model.sv $(STALL_ECO_SOURCE)/tb/trc_tb_pkg.sv \
  $(STALL_ECO_SOURCE)/tb/gabbro_trc_stall_probe_tb.sv
STALL_PROBE_SEEDS := 1 2 3

.PHONY: stall-eco-probe
stall-eco-probe: $(STALL_ECO_SOURCE)/patched
	for seed in $(STALL_PROBE_SEEDS); do \
	  $(call simulate,$(STALL_PROBE_FILES),gabbro_trc_stall_probe_tb,$$seed,+seed=$$seed) \
	    > $(STALL_ECO_DIR)/probe_$$seed.log 2>&1 || { tail -n 20 $(STALL_ECO_DIR)/probe_$$seed.log; exit 1; }; \
	  tail -n 1 $(STALL_ECO_DIR)/probe_$$seed.log | grep -qx 'BENCH PASS'; \
	  echo "stall probe seed $$seed: BENCH PASS"; \
	done

# the bench on the patched copy: make stall-eco-sim TEST=stall+stall_count
stall-eco-sim: $(STALL_ECO_SOURCE)/patched
	$(call simulate,$(STALL_ECO_TB_FILES),$(TB_TOP),$(SEED),+test=$(TEST) +seed=$(SEED))

# power and IR drop of the ECO layout, with the patched copy's RTL and bench
.PHONY: power-ir-eco
power-ir-eco: $(STALL_ECO_SOURCE)/patched
	$(MAKE) power-ir POWER_IR_LAYOUT=$(STALL_ECO_DIR)/final/$(TOP) POWER_IR_DIR=$(STALL_ECO_DIR)/power_ir \
	  RTL="$(STALL_ECO_RTL)" TB_FILES="$(STALL_ECO_TB_FILES)"

# Release 1.1's synthesized netlist against the patched RTL, run once for
# the record: it must fail, and only at the stall flops of the four cores.
# The RTL is swapped in a make of its own, so that it never reaches the
# synthesis of release 1.1.
.PHONY: stall-eco-against-base stall-eco-against-base-run
# A second run compares the two synthesized netlists register by register,
# as equivalence-release does, which can end in a counterexample where the
# search against the RTL finds none.
stall-eco-against-base: $(STALL_ECO_SOURCE)/patched $(SYN_NETLIST) $(STALL_ECO_NETLIST)
	$(MAKE) stall-eco-against-base-run RTL="$(STALL_ECO_RTL)"
	$(MAKE) stall-eco-against-base-netlists

stall-eco-against-base-run: EQ_DIR := $(STALL_ECO_DIR)/against_base
stall-eco-against-base-run: EQ_NETLIST := $(SYN_NETLIST)
stall-eco-against-base-run:
	rm -rf $(EQ_DIR)
	$(prove_equivalence) > $(STALL_ECO_DIR)/against_base.log 2>&1 || echo "equivalence exit $$?" >> $(STALL_ECO_DIR)/against_base.log
	tail -n 5 $(STALL_ECO_DIR)/against_base.log

.PHONY: stall-eco-against-base-netlists
stall-eco-against-base-netlists: EQ_DIR := $(STALL_ECO_DIR)/against_base_netlists
stall-eco-against-base-netlists: EQ_NETLIST := $(SYN_NETLIST)
stall-eco-against-base-netlists: SCAN_OUTPUTS :=
stall-eco-against-base-netlists: export EQ_GOLDEN_NETLIST := $(STALL_ECO_NETLIST)
stall-eco-against-base-netlists:
	rm -rf $(EQ_DIR)
	$(prove_equivalence) > $(STALL_ECO_DIR)/against_base_netlists.log 2>&1 || echo "equivalence exit $$?" >> $(STALL_ECO_DIR)/against_base_netlists.log
	tail -n 5 $(STALL_ECO_DIR)/against_base_netlists.log

# Hand-off views of the ECO layout, read back, and its abstract's pins and
# outline against release 1.1's (make handoff first). The ECO's folder
# stands in for build/, and its final database is taken as it is.
.PHONY: handoff-eco handoff-check-eco lef-pins-eco
handoff-eco: $(STALL_ECO_DB)
	$(MAKE) handoff BUILD=$(STALL_ECO_DIR) -o $(abspath $(STALL_ECO_DB)) -o $(STALL_ECO_DB)

handoff-check-eco:
	$(MAKE) handoff-check BUILD=$(STALL_ECO_DIR)

lef-pins-eco:
	$(MAKE) lef-pins BUILD=$(STALL_ECO_DIR) LEF_BEFORE=$(BUILD)/handoff/$(TOP).lef

# the routed picture of the README from the ECO layout (release 1.2)
.PHONY: picture-eco
picture-eco: $(STALL_ECO_VIEWS)
	PICTURE_DEF=$(abspath $(STALL_ECO_DIR)/final/$(TOP).def) PICTURE_PNG=$(abspath runs/layout.png) \
	QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/picture.tcl

# the patch applied and the bench run on the copy, as CI runs them
.PHONY: stall-eco-ci
stall-eco-ci: $(STALL_ECO_SOURCE)/patched $(BUILD)/pdn/$(TOP).odb
	signoff run $(STALL_ECO_CONFIG) --only lock,design,bench --out $(BUILD)/signoff_eco_ci

# continuous integration
.PHONY: ci ci-flow
ci-flow: place_detail check-floorplan early equivalence

ci: ci-flow signoff-ci power-groups-cases lef-pins-cases pin-boxes-cases port-slack-cases drc-windows-cases setup-target-cases equivalence-release stall-eco-ci stall-eco-probe

# simulation of the testbench
TB_FILES := $(RTL) $(wildcard rtl/models/*.sv) $(wildcard sim/cells/*.sv) $(wildcard model/*.sv) \
  $(wildcard tb/*_pkg.sv) $(filter-out %_pkg.sv %_probe_tb.sv,$(wildcard tb/*.sv))
TB_TOP := $(TOP)_tb
SEED ?= 1
TEST ?= sustained

.PHONY: sim
sim:
	$(call simulate,$(TB_FILES),$(TB_TOP),$(SEED),+test=$(TEST) +seed=$(SEED))

# The bench that watches the clock gates and sets the time counter reads
# the RTL's own names, so it runs on the RTL alone (TEST=gates, time_carry).
PROBE_TB_FILES := $(TB_FILES) tb/$(TOP)_probe_tb.sv
PROBE_TB_TOP := $(TOP)_probe_tb

.PHONY: sim-probe
sim-probe:
	$(call simulate,$(PROBE_TB_FILES),$(PROBE_TB_TOP),$(SEED),+test=$(TEST) +seed=$(SEED))

.PHONY: clean
clean:
	rm -rf $(SYN_DIR) $(EQ_DIR) $(addprefix $(BUILD)/,floorplan pdn scan place cts route eco final handoff signoff signoff_sdc)

# ---------------------------------------------------------------------------
# Own checks beside sign-off: scan shift, four-state reset, Vt share, port
# register skew, power ratios and IR drop for each workload. They read the
# layout as it stands and build none of it, so a missing input fails them.
# Run them with make -k own-checks to see every verdict.

CHECKS_DIR := $(BUILD)/checks
CHECK_NETLIST ?= $(PLACED_NETLIST)
CHECK_DB ?= $(PLACED_DB)
CHECK_DEF ?= $(PLACED_DEF)
CLOCK_TREE_DB ?= $(BUILD)/cts/$(TOP).odb
SCAN_CHAINS := $(BUILD)/scan/chains.txt
CELL_MODELS := $(PLATFORM_DIR)/verilog/stdcell
OWN_CELL_MODELS := sim/cells/ICGx1_ASAP7_75t_R.sv rtl/models/fakeregfile_128x64.sv
CHECK_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
WORKLOADS := sustained idle single_core
CORNERS := slow typical fast
POWER_DIR := $(CHECKS_DIR)/power
IR_DIR := $(CHECKS_DIR)/ir_drop

.PHONY: own-checks scan-shift xcheck vt-share port-skew power-ratio ir-drop
own-checks: scan-shift xcheck vt-share port-skew power-ratio ir-drop

# scan shift through every chain of the netlist
scan-shift:
	python3 scripts/scan_shift.py prepare --netlist $(CHECK_NETLIST) --chains $(SCAN_CHAINS) \
	  --stdcell $(CELL_MODELS) $(addprefix --own-model ,$(OWN_CELL_MODELS)) \
	  --bench scripts/scan_shift_tb.sv --out $(CHECKS_DIR)/scan_shift
	$(call simulate_netlist,$(CHECKS_DIR)/scan_shift/files.f,scan_shift_tb,$(CHECKS_DIR)/scan_shift/simulation.log)
	python3 scripts/scan_shift.py judge --chains $(SCAN_CHAINS) --log $(CHECKS_DIR)/scan_shift/simulation.log

# RTL from unknown register values, no unknown control output after reset
XCHECK_FILES := $(RTL) $(wildcard rtl/models/*.sv) $(wildcard sim/cells/*.sv) scripts/xcheck_tb.sv

xcheck:
	mkdir -p $(CHECKS_DIR)/xcheck
	$(call simulate,$(XCHECK_FILES),xcheck_tb,$(SEED),) > $(CHECKS_DIR)/xcheck/simulation.log 2>&1
	python3 scripts/xcheck.py $(CHECKS_DIR)/xcheck/simulation.log

# SLVT share of the netlist, utilization of the floorplan and the last DEF
vt-share:
	python3 scripts/vt_share.py --netlist $(CHECK_NETLIST) --floorplan-def $(BUILD)/floorplan/$(TOP).def \
	  --final-def $(CHECK_DEF) $(addprefix --lef ,$(CHECK_LEFS)) --slvt-limit $(SLVT_MAX_PCT)

# clock at the port registers, one corner a session
.PHONY: $(addprefix port-skew-,$(CORNERS))
port-skew: $(addprefix port-skew-,$(CORNERS))

$(addprefix port-skew-,$(CORNERS)): port-skew-%:
	mkdir -p $(CHECKS_DIR)/port_skew
	CHECK_DB=$(abspath $(CLOCK_TREE_DB)) CORNER=$* \
	$(call run_layout,port_skew,$(CHECKS_DIR)/port_skew/$*.log,scripts/port_skew.tcl)

# Activity of each workload: the bench on the RTL gives the power window,
# then the bench on the netlist records that window.
GATE_BENCH_FILES := $(abspath $(filter-out $(RTL) $(wildcard rtl/models/*.sv) $(wildcard sim/cells/*.sv),$(TB_FILES)))

.PHONY: $(addprefix activity-,$(WORKLOADS))
$(addprefix activity-,$(WORKLOADS)): activity-%:
	mkdir -p $(POWER_DIR)
	$(call simulate,$(TB_FILES),$(TB_TOP),$(SEED),+test=$*) > $(POWER_DIR)/$*.rtl.log 2>&1
	python3 scripts/power_ratio.py window --workload $* --log $(POWER_DIR)/$*.rtl.log > $(POWER_DIR)/$*.window
	python3 scripts/scan_shift.py models --netlist $(CHECK_NETLIST) --stdcell $(CELL_MODELS) \
	  $(addprefix --own-model ,$(OWN_CELL_MODELS)) --out $(POWER_DIR)/$*
	{ cat $(POWER_DIR)/$*/netlist.f; printf '%s\n' $(GATE_BENCH_FILES); } > $(POWER_DIR)/$*.f
	read from to < $(POWER_DIR)/$*.window; \
	$(call record_activity,$(POWER_DIR)/$*.f,$(TB_TOP),$(SEED),+test=$*,$(TB_TOP).dut,$$from,$$to,$(POWER_DIR)/$*.saif,$(POWER_DIR)/$*.gate.log)
	python3 scripts/power_ratio.py pins --netlist $(CHECK_NETLIST) --saif $(POWER_DIR)/$*.saif \
	  --scope $(TB_TOP).dut --log $(POWER_DIR)/$*.gate.log --window $(POWER_DIR)/$*.window \
	  --out $(POWER_DIR)/$*.pins.saif

# standard-cell power of each workload, and the ratios to the sustained run
.PHONY: $(addprefix power-,$(WORKLOADS))
# Release 1.1's own targets (not limits of the specification): standard-cell
# power at TT of each workload in mW, and the setup slack at SS that sign-off
# reads, in ps. A miss fails the check and stands in signoff/pending.
POWER_TARGETS_MW := idle=3.0 single_core=5.5 sustained=31.6
SETUP_TARGET_PS := 6.5
SIGNOFF_REPORT ?= $(BUILD)/signoff/$(TOP)/report.json

power-ratio: $(addprefix power-,$(WORKLOADS))
	python3 scripts/power_ratio.py judge $(foreach workload,$(WORKLOADS),--log $(POWER_DIR)/$(workload).power.log) \
	  $(addprefix --target ,$(POWER_TARGETS_MW))

.PHONY: setup-target setup-target-cases
setup-target:
	python3 scripts/power_ratio.py slack --report $(SIGNOFF_REPORT) --min-setup-ps $(SETUP_TARGET_PS)

# the targets on case logs and reports: met, missed, and a report without the figure
POWER_TARGET_CASES := $(foreach workload,$(WORKLOADS),--log tests/cases/power_targets/$(workload).power.log)
setup-target-cases:
	python3 scripts/power_ratio.py judge $(POWER_TARGET_CASES) $(addprefix --target ,$(POWER_TARGETS_MW)) > /dev/null
	! python3 scripts/power_ratio.py judge $(POWER_TARGET_CASES) --target sustained=31.4 > /dev/null
	python3 scripts/power_ratio.py slack --report tests/cases/power_targets/report.json --min-setup-ps $(SETUP_TARGET_PS) > /dev/null
	! python3 scripts/power_ratio.py slack --report tests/cases/power_targets/report.json --min-setup-ps 30 > /dev/null
	! python3 scripts/power_ratio.py slack --report tests/cases/power_targets/report_noslack.json --min-setup-ps $(SETUP_TARGET_PS) > /dev/null

$(addprefix power-,$(WORKLOADS)): power-%: activity-%
	WORKLOAD=$* ACTIVITY=$(abspath $(POWER_DIR)/$*.pins.saif) CHECK_DB=$(abspath $(CHECK_DB)) \
	POWER_CELLS=$(abspath $(POWER_DIR)/$*.cells.json) \
	$(call run_layout,power_ratio,$(POWER_DIR)/$*.power.log,scripts/power_ratio.tcl)
	python3 scripts/power_ratio.py units --cells $(POWER_DIR)/$*.cells.json \
	  > $(POWER_DIR)/$*.units.txt

# static IR drop of each workload, fed at the bumps
.PHONY: $(addprefix ir-drop-,$(WORKLOADS))
ir-drop: $(addprefix ir-drop-,$(WORKLOADS))
	python3 scripts/ir_drop.py --dir $(IR_DIR)

$(addprefix ir-drop-,$(WORKLOADS)): ir-drop-%: activity-%
	mkdir -p $(IR_DIR)
	WORKLOAD=$* ACTIVITY=$(abspath $(POWER_DIR)/$*.pins.saif) CHECK_DB=$(abspath $(CHECK_DB)) \
	  CHECK_DIR=$(abspath $(IR_DIR)) \
	$(call run_layout,ir_drop,$(IR_DIR)/$*.log,scripts/ir_drop.tcl)

# Power by kind and unit and static IR drop of each workload on the final
# layout, for the hand-off: activity of the final netlist, one session a
# workload, then the tables, the worst places, the full-load voltage maps
# and the summary against the limits.
# POWER_IR_LAYOUT names another final layout (its .odb and .v), and
# POWER_IR_DIR its folder: make power-ir-eco does so for the ECO layout.
POWER_IR_DIR ?= $(BUILD)/power_ir
POWER_IR_LAYOUT ?= $(BUILD)/final/$(TOP)
POWER_IR_RUNS := $(addprefix power-ir-,$(WORKLOADS))

.PHONY: power-ir $(POWER_IR_RUNS)
power-ir: $(POWER_IR_RUNS)
	python3 scripts/power_ir.py --dir $(POWER_IR_DIR) --netlist $(POWER_IR_LAYOUT).v \
	  --workloads '$(WORKLOADS)' --maps $(POWER_IR_DIR)/maps

$(POWER_IR_RUNS): CHECK_NETLIST := $(POWER_IR_LAYOUT).v
$(POWER_IR_RUNS): POWER_DIR := $(POWER_IR_DIR)/activity
$(POWER_IR_RUNS): power-ir-%: activity-%
	WORKLOAD=$* ACTIVITY=$(abspath $(POWER_DIR)/$*.pins.saif) CHECK_DB=$(abspath $(POWER_IR_LAYOUT).odb) \
	POWER_IR_DIR=$(abspath $(POWER_IR_DIR)) \
	$(call run_layout,power_ir,$(POWER_IR_DIR)/$*.log,scripts/power_ir.tcl)

# Power by clock group: every cell of a layout in its group (the free tree
# ahead of the gates, the first gates, flops on every edge, what lies behind
# a gate, hold and port buffers, the rest), joined with the cell power that a
# power session wrote for each workload.
GROUPS_DB ?= $(FINAL_DB)
GROUPS_CELLS ?= $(POWER_IR_DIR)

.PHONY: power-groups power-groups-cases
power-groups:
	mkdir -p $(CHECKS_DIR)
	CHECK_DB=$(abspath $(GROUPS_DB)) GROUPS_OUT=$(abspath $(CHECKS_DIR)/clock_groups.tsv) \
	$(call run_layout,clock_groups,$(CHECKS_DIR)/clock_groups.log,scripts/clock_groups.tcl)
	grep -q '^clock_groups: done' $(CHECKS_DIR)/clock_groups.log
	python3 scripts/power_groups.py --groups $(CHECKS_DIR)/clock_groups.tsv \
	  $(foreach workload,idle single_core sustained,--cells $(workload)=$(GROUPS_CELLS)/$(workload).cells.json) \
	  > $(CHECKS_DIR)/power_groups.txt
	cat $(CHECKS_DIR)/power_groups.txt

# the grouping on a small case, and refused where a cell has no group
power-groups-cases:
	python3 scripts/power_groups.py --groups tests/cases/power_groups_small.tsv \
	  --cells idle=tests/cases/power_groups_small.json | grep -Eq '^standard cells +5 +1\.811$$'
	! python3 scripts/power_groups.py --groups tests/cases/power_groups_small.tsv \
	  --cells idle=tests/cases/power_groups_stray.json

# Pins and outline of the hand-off abstract against an earlier release's
# (LEF_BEFORE, the abstract of that release's hand-off), so that the chip's
# integration need not change.
.PHONY: lef-pins lef-pins-cases
lef-pins:
	test -n "$(LEF_BEFORE)"
	python3 scripts/lef_pins.py --before $(LEF_BEFORE) --after $(HANDOFF_DIR)/$(TOP).lef --top $(TOP) \
	  | tee $(HANDOFF_DIR)/lef_pins.txt

lef-pins-cases:
	python3 scripts/lef_pins.py --before tests/cases/lef_pins_small.lef --after tests/cases/lef_pins_small.lef
	! python3 scripts/lef_pins.py --before tests/cases/lef_pins_small.lef --after tests/cases/lef_pins_moved.lef

# The pin boxes that the floorplan takes, written from a DEF (PIN_DEF, the
# floorplan DEF of release 1.0's clean-clone build), and the script refused
# on a pin without a layer
.PHONY: pin-boxes pin-boxes-cases
pin-boxes:
	test -n "$(PIN_DEF)"
	python3 scripts/pin_places.py --def $(PIN_DEF) \
	  --source "the floorplan DEF of release 1.0 (13479f3, make layout in a clean clone)" --out flow/pins.tcl

pin-boxes-cases:
	! python3 scripts/pin_places.py --def tests/cases/pin_places_nolayer.def --source case \
	  --out $(BUILD)/pin_boxes_case.tcl

# Slack of the capture endpoints behind the core input ports, from a
# sign-off run's per-endpoint timing
PORT_SLACK_TIMING ?= $(BUILD)/signoff/$(TOP)/timing

.PHONY: port-slack port-slack-cases
port-slack:
	python3 scripts/port_slack.py --timing $(PORT_SLACK_TIMING)

port-slack-cases:
	python3 scripts/port_slack.py --timing tests/cases/port_slack --expect 2 > /dev/null
	! python3 scripts/port_slack.py --timing tests/cases/port_slack --expect 3

# Which of the die's DRC windows sign-off DRC runs drew (DRC_RUNS, the --out
# folders of runs with --only drc and --seed), on the die's grid of 15 x 24
# windows; the cases are written by a generator under build/. The scripts
# need the klayout module: the interpreter of PYTHON_EXE, or of the EDA tree
KLAYOUT_PYTHON ?= $(firstword $(PYTHON_EXE) $(wildcard /opt/eda/bin/python3) python3)
DRC_GRID := 15 24
# the die in um, unchanged since the RTL freeze (the floorplan derives it)
DRC_DIE := 144.45 231.12

.PHONY: drc-windows drc-windows-cases
# DRC_NEED names the cells that must be drawn (make stall-eco-windows).
drc-windows:
	test -n "$(DRC_RUNS)"
	$(KLAYOUT_PYTHON) scripts/drc_windows.py --die $(DRC_DIE) --grid $(DRC_GRID) \
	  $(if $(DRC_NEED),--need $(DRC_NEED)) $(DRC_RUNS)

# the windows that hold a cell or a rerouted net of the stall count ECO
.PHONY: stall-eco-windows
stall-eco-windows: $(STALL_ECO_VIEWS)
	python3 scripts/eco_windows.py --start $(BUILD)/final/$(TOP).def --def $(STALL_ECO_DIR)/final/$(TOP).def \
	  --cells 'eco_stall*' --die $(DRC_DIE) --grid $(DRC_GRID) \
	  --out $(STALL_ECO_DIR)/drc_windows_needed.txt --nets-out $(STALL_ECO_DIR)/rerouted.txt

drc-windows-cases:
	rm -rf $(BUILD)/drc_windows_cases
	$(KLAYOUT_PYTHON) tests/cases/drc_windows_case.py $(BUILD)/drc_windows_cases
	$(KLAYOUT_PYTHON) scripts/drc_windows.py --die 30 20 --grid 3 2 $(BUILD)/drc_windows_cases/good \
	  | grep -q '^windows drawn: 3 of 6$$'
	! $(KLAYOUT_PYTHON) scripts/drc_windows.py --die 30 20 --grid 3 2 $(BUILD)/drc_windows_cases/twice
	$(KLAYOUT_PYTHON) scripts/drc_windows.py --die 30 20 --grid 3 2 $(BUILD)/drc_windows_cases/edge \
	  | grep -q '^windows drawn: 2 of 6$$'
	! $(KLAYOUT_PYTHON) scripts/drc_windows.py --die 30 20 --grid 3 2 \
	  $(BUILD)/drc_windows_cases/other_a $(BUILD)/drc_windows_cases/other_b
	python3 scripts/eco_windows.py --start tests/cases/eco_windows/start.def \
	  --def tests/cases/eco_windows/final.def --cells 'eco_case*' --die 30 20 --grid 3 2 \
	  --out $(BUILD)/drc_windows_cases/needed.txt --nets-out $(BUILD)/drc_windows_cases/rerouted.txt
	printf '1 0\n1 1\n2 1\n' | cmp - $(BUILD)/drc_windows_cases/needed.txt
	printf 'added\nmoved\n' | cmp - $(BUILD)/drc_windows_cases/rerouted.txt
	! python3 scripts/eco_windows.py --start tests/cases/eco_windows/final.def \
	  --def tests/cases/eco_windows/final.def --cells 'eco_case*' --die 30 20 --grid 3 2 \
	  --out $(BUILD)/drc_windows_cases/same.txt --nets-out $(BUILD)/drc_windows_cases/same_nets.txt
	printf '0 0\n2 1\n' > $(BUILD)/drc_windows_cases/need_drawn.txt
	$(KLAYOUT_PYTHON) scripts/drc_windows.py --die 30 20 --grid 3 2 --need $(BUILD)/drc_windows_cases/need_drawn.txt \
	  $(BUILD)/drc_windows_cases/good | grep -q '^needed windows drawn: 2 of 2$$'
	! $(KLAYOUT_PYTHON) scripts/drc_windows.py --die 30 20 --grid 3 2 --need $(BUILD)/drc_windows_cases/needed.txt \
	  $(BUILD)/drc_windows_cases/good

# sizes and checksums of the hand-off views, for the run record
.PHONY: handoff-list
handoff-list:
	python3 scripts/handoff_list.py --dir $(HANDOFF_DIR) --commit $$(git rev-parse --short HEAD) \
	  --skip .log --skip .txt --skip .rst > $(HANDOFF_DIR)/views.rst
