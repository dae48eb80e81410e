# A configuration is a build of the block under its own name, with its settings in flow/$(BLOCK)/, its sign-off
# in signoff/$(BLOCK).toml and, where it differs from the defaults below, its make settings in
# flow/$(BLOCK)/config.mk.
BLOCK ?= table_xbar
-include flow/$(BLOCK)/config.mk
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export PLATFORM_DIR

# the design file with the bench's clock, the constraints of both modes, and the settings that the
# configuration's own settings source
DESIGN_JSON ?= design.json
BUILD ?= build/$(BLOCK)
FUNC_SDC ?= constraints/$(BLOCK).func.sdc
SHIFT_SDC ?= constraints/$(BLOCK).shift.sdc
COMMON_SDC ?= constraints/$(TOP).common.sdc
BASE_SETTINGS ?=

# kit files: the platform's cells with none banned, its layer RC for estimates and its extraction rules,
# unless the configuration is built on the late kit release (KIT = late), whose files flow/kit_update.tcl
# writes into $(BUILD)/kit
KIT ?= platform
KIT_VIEWS := $(PLATFORM_DIR)/setRC.tcl $(PLATFORM_DIR)/rcx_patterns.rules \
	$(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_*.lef $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*)
ifeq ($(KIT),late)
KIT_FILES_DIR := $(BUILD)/kit
BANNED_CELLS := $(KIT_FILES_DIR)/banned_cells.txt
LAYER_RC := $(KIT_FILES_DIR)/layer_rc.tcl
RCX_RULES := $(KIT_FILES_DIR)/rcx_patterns.rules
KIT_FILES := $(BANNED_CELLS) $(LAYER_RC) $(RCX_RULES)
else
BANNED_CELLS :=
LAYER_RC := $(PLATFORM_DIR)/setRC.tcl
RCX_RULES := $(PLATFORM_DIR)/rcx_patterns.rules
KIT_FILES :=
endif

include tools/tools.mk
export THREADS

TOP := $(shell tclsh scripts/design_field.tcl $(DESIGN_JSON) top)
RTL := $(shell tclsh scripts/design_field.tcl $(DESIGN_JSON) files)
RESETS := $(shell tclsh scripts/design_field.tcl $(DESIGN_JSON) resets)
SDC := $(COMMON_SDC) $(sort constraints/$(TOP).func.sdc constraints/$(TOP).shift.sdc $(FUNC_SDC) $(SHIFT_SDC))
SETTINGS := flow/setup.tcl $(wildcard flow/$(BLOCK)/*.tcl) $(BASE_SETTINGS) $(KIT_FILES)
STAMPS := $(BUILD)/stamps
ROUTER_ENV := BLOCK=$(BLOCK) BUILD_DIR=$(BUILD) THREADS=$(THREADS) FUNC_SDC=$(FUNC_SDC) SHIFT_SDC=$(SHIFT_SDC) \
	LAYER_RC=$(LAYER_RC) BANNED_CELLS=$(BANNED_CELLS)

.PHONY: all synth floorplan power-grid scan-swap global-place place cts route gds picture handoff handoff-eco \
	ci ci-layout ci-rtl ci-rtl-8bank bench reset-xcheck ci-flow equivalence early check-floorplan check-ci clean-flow FORCE \
	signoff signoff-frozen check-own check-bumps check-utilization check-density check-chains check-slvt check-scan-shift check-clock-tree
all: gds

# A stamp holds the checksums of a stage's inputs and is rewritten only when they change, so stages are redone
# on changed content, not on dates.
$(STAMPS)/%.sum: FORCE
	@mkdir -p $(STAMPS)
	@sha256sum $(filter-out FORCE,$^) > $@.$$$$; if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

$(STAMPS)/synth.sum: $(DESIGN_JSON) $(RTL) $(SDC) $(BANNED_CELLS) tools/synth.tcl tools/tools.mk
$(STAMPS)/floorplan.sum: $(BUILD)/synth/synth.v flow/floorplan.tcl $(SETTINGS) $(SDC)
$(STAMPS)/power_grid.sum: $(BUILD)/1_floorplan.odb flow/power_grid.tcl $(SETTINGS)
$(STAMPS)/scan_swap.sum: $(BUILD)/2_power_grid.odb flow/scan_swap.tcl $(SETTINGS)
$(STAMPS)/global_place.sum: $(BUILD)/3_scan_swap.odb flow/global_place.tcl flow/scan_chains.tcl $(SETTINGS)
$(STAMPS)/place.sum: $(BUILD)/4_global_place.odb flow/place.tcl $(SETTINGS)
$(STAMPS)/cts.sum: $(BUILD)/5_place.odb flow/cts.tcl flow/scan_chains.tcl $(SETTINGS)
$(STAMPS)/route.sum: $(BUILD)/6_cts.odb flow/route.tcl $(SETTINGS)
$(STAMPS)/finish.sum: $(BUILD)/7_route.odb flow/finish.tcl $(SETTINGS)

# synthesis
synth: $(BUILD)/synth/synth.v
$(BUILD)/synth/synth.v: $(STAMPS)/synth.sum
	@mkdir -p $(BUILD)/synth
	BANNED_CELLS=$(BANNED_CELLS) $(call synthesize,$(TOP),$(BUILD)/synth,$(FUNC_SDC),$(RTL)) > $(BUILD)/synth/log.txt 2>&1 || (tail -20 $(BUILD)/synth/log.txt; exit 1)
	@grep -h "FLOW-040" $(BUILD)/synth/log.txt

# the late kit release's files of a configuration built on it
ifeq ($(KIT),late)
$(STAMPS)/kit.sum: flow/kit_update.tcl flow/setup.tcl $(KIT_VIEWS)
$(KIT_FILES) &: $(STAMPS)/kit.sum
	tclsh flow/kit_update.tcl $(PLATFORM_DIR) $(KIT_FILES_DIR)
endif

# layout stages, each from the previous stage's database
define stage
$(BUILD)/$(2).odb: $(STAMPS)/$(1).sum
	$$(ROUTER_ENV) NETLIST=$(BUILD)/synth/synth.v $$(call route_step,flow/$(1).tcl) > $(BUILD)/$(1).log 2>&1 || (tail -20 $(BUILD)/$(1).log; exit 1)
endef
$(eval $(call stage,floorplan,1_floorplan))
$(eval $(call stage,power_grid,2_power_grid))
$(eval $(call stage,scan_swap,3_scan_swap))
$(eval $(call stage,global_place,4_global_place))
$(eval $(call stage,place,5_place))
$(eval $(call stage,cts,6_cts))
$(eval $(call stage,route,7_route))
$(eval $(call stage,finish,8_final))

floorplan: $(BUILD)/2_power_grid.odb
power-grid: $(BUILD)/2_power_grid.odb
scan-swap: $(BUILD)/3_scan_swap.odb
global-place: $(BUILD)/4_global_place.odb
place: $(BUILD)/5_place.odb
cts: $(BUILD)/6_cts.odb
route: $(BUILD)/7_route.odb
gds: $(BUILD)/8_final.gds $(BUILD)/layout.png
$(BUILD)/8_final.gds: $(BUILD)/8_final.odb flow/gds_merge.py
	python3 flow/gds_merge.py $(PLATFORM_DIR) $(BUILD)/8_final.def $@
picture: $(BUILD)/layout.png
$(BUILD)/layout.png: $(BUILD)/8_final.gds flow/picture.py
	python3 flow/picture.py $(PLATFORM_DIR) $(BUILD)/8_final.def $(BUILD)/8_final.gds $@

# hand-off views of a routed block, the frozen one or the ECO's
# The SPEF of each corner is the sign-off run's extraction, so that block's sign-off must have run on the same layout.
CORNERS := SS TT FF
HANDOFF_VIEWS := $(TOP).gds $(TOP).lef $(TOP).v $(TOP).func.sdc $(TOP).shift.sdc \
	$(foreach corner,$(CORNERS),$(TOP).$(corner).lib $(TOP).$(corner).spef)

# $(call handoff_step,BUILD_DIR,SETTINGS,LOG)
handoff_step = BLOCK=$(BLOCK) BUILD_DIR=$(1) THREADS=$(THREADS) HANDOFF_DIR=$(1)/handoff FUNC_SDC=$(FUNC_SDC) \
	SHIFT_SDC=$(SHIFT_SDC) $(2) $(call route_step,flow/handoff.tcl) \
	> $(1)/handoff/$(3).log 2>&1 || { tail -20 $(1)/handoff/$(3).log; exit 1; }

# $(call handoff_views,BUILD_DIR,SIGNOFF_OUT)
define handoff_views
@for corner in $(CORNERS); do test -s $(2)/parasitics/$$corner.spef || \
	{ echo "handoff: $(2)/parasitics/$$corner.spef is missing, run its sign-off first"; exit 1; }; done
rm -rf $(1)/handoff && mkdir -p $(1)/handoff
cp $(1)/8_final.gds $(1)/handoff/$(TOP).gds
cp $(1)/8_final.v $(1)/handoff/$(TOP).v
for corner in $(CORNERS); do cp $(2)/parasitics/$$corner.spef $(1)/handoff/$(TOP).$$corner.spef; done
$(call handoff_step,$(1),VIEW=lef,lef)
for mode in func shift; do $(call handoff_step,$(1),VIEW=sdc MODE=$$mode,sdc_$$mode); done
for corner in $(CORNERS); do $(call handoff_step,$(1),VIEW=liberty CORNER=$$corner,liberty_$$corner); done
@cd $(1)/handoff && for view in $(HANDOFF_VIEWS); do test -s $$view || { echo "handoff: $$view is missing or empty"; exit 1; }; done
@echo "handoff: $(words $(HANDOFF_VIEWS)) views in $(1)/handoff"
endef

handoff: gds
	$(call handoff_views,$(BUILD),$(SIGNOFF_OUT))

handoff-eco: eco
	$(call handoff_views,$(ECO_BUILD),$(ECO_SIGNOFF_OUT))

# the 1.1 GHz grade, a configuration of its own (flow/table_xbar_1100/), built and signed off by these targets
# and never by the release 1.0 ones
GRADE := table_xbar_1100
.PHONY: gds-1100 picture-1100 signoff-1100 handoff-1100 check-utilization-1100
gds-1100:
	$(MAKE) --no-print-directory BLOCK=$(GRADE) gds
picture-1100:
	$(MAKE) --no-print-directory BLOCK=$(GRADE) picture
signoff-1100:
	$(MAKE) --no-print-directory BLOCK=$(GRADE) signoff-frozen
handoff-1100:
	$(MAKE) --no-print-directory BLOCK=$(GRADE) handoff
check-utilization-1100:
	$(MAKE) --no-print-directory BLOCK=$(GRADE) check-utilization

# The grade keeps release 1.0's die, core, SRAM places and pins, which this target writes into the grade's
# settings from release 1.0's floorplan (the generated file is committed).
.PHONY: release-floorplan
release-floorplan: build/table_xbar/1_floorplan.odb
	python3 scripts/release_floorplan.py build/table_xbar/1_floorplan.def flow/$(GRADE)/release_floorplan.tcl \
		--source "release 1.0 (run flow6-final)"

# checks after global placement
check-ci: $(BUILD)/4_global_place.odb
	$(ROUTER_ENV) RESETS="$(RESETS)" $(call route_step,scripts/check_placed.tcl) 2>&1 | tee $(BUILD)/check_placed.log | grep "^check"; \
	grep -q "^check: PASS" $(BUILD)/check_placed.log

check-floorplan: $(BUILD)/4_global_place.odb
	$(ROUTER_ENV) CHECK_STAGE=1_floorplan $(call route_step,scripts/check_floorplan.tcl) 2>&1 | tee $(BUILD)/check_floorplan.log | grep "^check"; \
	grep -q "^check: PASS" $(BUILD)/check_floorplan.log
	$(ROUTER_ENV) CHECK_STAGE=4_global_place $(call route_step,scripts/check_floorplan.tcl) 2>&1 | tee $(BUILD)/check_placed_floorplan.log | grep "^check"; \
	grep -q "^check: PASS" $(BUILD)/check_placed_floorplan.log

ci-flow: check-ci check-floorplan

equivalence: $(BUILD)/4_global_place.odb
	$(call equivalence,$(realpath $(BUILD))/equivalence,$(TOP),$(BUILD)/4_global_place.v,$(BUILD)/synth/stages,$(RTL))

early: $(BUILD)/4_global_place.odb
	signoff run signoff/$(BLOCK).toml -D build=$(BUILD) --early $(BUILD)/4_global_place.def

# RTL checks: the testbench, its coverage and mutants, and the four-state reset check
BENCH_OUT ?= build/signoff/$(BLOCK).bench
# A configuration on the late kit release names its extraction rules in its sign-off configuration, which
# sign-off reads before any check, so those files come first.
bench: $(KIT_FILES)
	signoff run signoff/$(BLOCK).toml -j 6 --only lock,design,bench,coverage,mutants --out $(BENCH_OUT)

# the design file's RTL and top, with the SRAM model, the reference model and the check's own bench
RESET_XCHECK_FILES := $(RTL) tb/fakeram_256x64.sv model/table_xbar_model.sv scripts/reset_xcheck_tb.sv
BENCH_DEFINES := $(shell tclsh scripts/design_field.tcl $(DESIGN_JSON) bench_defines)
reset-xcheck:
	@mkdir -p $(BUILD)
	$(call reset_xcheck,1,$(RESET_XCHECK_FILES),$(BENCH_DEFINES)) > $(BUILD)/reset_xcheck.log 2>&1; status=$$?; tail -2 $(BUILD)/reset_xcheck.log; \
	test $$status -eq 0 && grep -q "^RESET XCHECK PASS" $(BUILD)/reset_xcheck.log

# the checks after global placement run side by side, and beside the RTL checks of both sizes and the
# utilization after synthesis of the grade and the derivative, to keep CI near twenty minutes
ci:
	$(MAKE) --no-print-directory -j 5 ci-layout ci-rtl ci-rtl-8bank check-utilization-1100 check-utilization-8bank

ci-layout: $(BUILD)/4_global_place.odb
	$(MAKE) --no-print-directory -j 3 ci-flow equivalence early

ci-rtl:
	$(MAKE) --no-print-directory -k bench reset-xcheck

ci-rtl-8bank:
	$(MAKE) --no-print-directory -k BLOCK=table_xbar_8bank bench reset-xcheck

# sign-off of the finished layout, then the project's own checks of what sign-off does not measure
# RECORD=1 writes the run's figures to runs/signoff.csv, against which later runs are compared. RELEASE=1 judges
# the release bars, with nothing left open.
SIGNOFF_OUT ?= build/signoff/$(BLOCK)
SIGNOFF_JOBS ?= 4
RECORD ?=
RELEASE ?=
SIGNOFF_FLAGS = -j $(SIGNOFF_JOBS) $(if $(RECORD),--record) $(if $(RELEASE),--release)

# the frozen block and the ECO side by side, since the ECO starts from the frozen layout and not its sign-off
signoff: gds
	status=0; \
	$(MAKE) --no-print-directory signoff-frozen & frozen=$$!; \
	$(MAKE) --no-print-directory signoff-eco & eco=$$!; \
	wait $$frozen || status=1; \
	wait $$eco || status=1; \
	exit $$status

# The release run of release 1.3, in three targets that each end on their own:
# - release-layouts builds the released start layouts (release 1.0's frozen block and its ECO, the grade and the
#   derivative) and the three grid ECOs on them, each build on its own share of the cores;
# - release-signoff signs off what release 1.3 hands off, the three grid ECOs and the derivative, side by side
#   under the release bars with their record checks, each with its own checks but the bump shift study;
# - release-bumps runs the bump shift study of the same four layouts side by side, RELEASE_BUMP_JOBS cases each.
# The start layouts are built, not signed off or studied again. The router keeps its thread count, so each
# layout repeats exactly. Each target writes one log a layout to build/release-NAME.log.
RELEASE_SIGNOFF_TARGETS := signoff-grid signoff-eco-grid signoff-1100-grid signoff-8bank
RELEASE_BUMP_TARGETS := bumps-grid bumps-eco-grid bumps-1100-grid bumps-8bank
# a quarter of the cores and of the memory at 3.5 GB a case for each of the four studies
RELEASE_BUMP_JOBS ?= $(BUMP_JOBS)
# $(call release_side_by_side,TARGETS,VARS) runs the targets side by side, each on its share of the cores
define release_side_by_side
	@mkdir -p build
	share=$$(( $$(nproc) / $(words $(1)) )); status=0; pids=""; index=0; \
	for target in $(1); do \
		first=$$(( index * share )); last=$$(( first + share - 1 )); \
		$(MAKE) --no-print-directory $$target $(2) CPUS=$$first-$$last > build/release-$$target.log 2>&1 & \
		pids="$$pids $$!"; index=$$(( index + 1 )); \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for target in $(1); do echo "$$target: $$(grep -h "^SIGNOFF\|^windows\|worst" build/release-$$target.log | tail -1)"; done; \
	exit $$status
endef
.PHONY: release-layouts release-signoff release-bumps bumps-grid bumps-eco-grid bumps-1100-grid bumps-8bank
release-layouts:
	$(call release_side_by_side,gds gds-1100 gds-8bank,)
	$(call release_side_by_side,eco gds-grid gds-1100-grid,)
	$(call release_side_by_side,gds-eco-grid,)
release-signoff: release-layouts
	$(call release_side_by_side,$(RELEASE_SIGNOFF_TARGETS),RELEASE=1 NO_BUMPS=1)
release-bumps: release-layouts
	$(call release_side_by_side,$(RELEASE_BUMP_TARGETS),BUMP_JOBS=$(RELEASE_BUMP_JOBS))
bumps-grid:
	$(MAKE) --no-print-directory check-grid-bumps
bumps-eco-grid:
	$(MAKE) --no-print-directory check-grid-bumps $(ECO_GRID)
bumps-1100-grid:
	$(MAKE) --no-print-directory BLOCK=$(GRADE) check-grid-bumps
bumps-8bank:
	$(MAKE) --no-print-directory BLOCK=$(DERIVATIVE) check-bumps

signoff-frozen: gds
	status=0; \
	signoff run signoff/$(BLOCK).toml -D build=$(BUILD) --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory -k $(if $(NO_BUMPS),$(filter-out check-bumps,$(OWN_CHECKS)),check-own) || status=1; \
	exit $$status

OWN_CHECKS := check-utilization check-density check-chains check-slvt check-scan-shift check-clock-tree check-bumps
check-own: $(OWN_CHECKS)

# $(call router_check,SCRIPT,STAGE,LOG)
router_check = $(ROUTER_ENV) CHECK_STAGE=$(2) $(call route_step,$(1)) 2>&1 | tee $(3) | grep "^check"; \
	grep -q "^check: PASS" $(3)

check-utilization: $(BUILD)/1_floorplan.odb
	$(call router_check,scripts/check_floorplan.tcl,1_floorplan,$(BUILD)/check_utilization.log)

check-density: $(BUILD)/5_place.odb
	$(call router_check,scripts/check_floorplan.tcl,5_place,$(BUILD)/check_density.log)

check-chains: $(BUILD)/8_final.odb
	$(call router_check,scripts/check_floorplan.tcl,8_final,$(BUILD)/check_chains.log)

# insertion delay and skew at the registers and SRAMs, on the sign-off run's parasitics
check-clock-tree: $(BUILD)/8_final.odb
	$(ROUTER_ENV) SIGNOFF_OUT=$(SIGNOFF_OUT) $(call route_step,scripts/check_clock_tree.tcl) 2>&1 | tee $(BUILD)/check_clock_tree.log | grep "^check"; \
	grep -q "^check: PASS" $(BUILD)/check_clock_tree.log

check-slvt: $(BUILD)/8_final.odb
	$(call router_check,scripts/check_slvt.tcl,8_final,$(BUILD)/check_slvt.log)

# shifts through every chain of the final netlist, with the lengths that check-chains counted
check-scan-shift: check-chains
	tclsh scripts/scan_shift.tcl $(BUILD)/8_final.v $(BUILD)/check_chains.log $(BUILD)/scan_shift $(TOP)
	$(call simulate,$(BUILD)/scan_shift/files.f,scan_shift_tb,1) > $(BUILD)/scan_shift/log.txt 2>&1; \
	status=$$?; grep "^scan:\|rror" $(BUILD)/scan_shift/log.txt | tail -20; \
	test $$status -eq 0 && grep -q "^scan: $$(grep -c "^check: chain" $(BUILD)/check_chains.log) passed, 0 failed" $(BUILD)/scan_shift/log.txt

clean-flow:
	rm -rf $(BUILD)/*.odb $(BUILD)/*.def $(STAMPS)

# drop with the chip's bump map moved along and across the rows over the finished layout, one power and drop
# run of sign-off for each case, against the specification's limit
# The map moves over one period along the rows in eighths at each quarter of a row spacing across. The
# positions 14.14 and 39.14 um along leave the lone banks uncovered, and are taken at each quarter across too.
# Around every case above BUMP_REFINE %, the cases at half the step along and across are added, in two rounds.
BUMP_STEPS ?= --x-steps 8 --y-steps 4
BUMP_SHIFTS ?= 14.14,0 14.14,13.66875 14.14,27.3375 14.14,41.00625 39.14,0 39.14,13.66875 39.14,27.3375 39.14,41.00625
BUMP_REFINE ?= 2.5
# a quarter of the cores and of the machine's memory at 3.5 GB a case (2.9 GB measured), for four studies
# side by side; the free memory is not used, since studies that start later would find less
BUMP_JOBS ?= $(shell awk -v cores=$$(nproc) '/^MemTotal/ {jobs = int($$2 / (4 * 3.5 * 1048576)); \
	if (jobs > int(cores / 4)) jobs = int(cores / 4); print (jobs < 1 ? 1 : jobs)}' /proc/meminfo)
BUMP_LIMIT := $(shell sed -n 's/^ir_drop_pct *= *//p' signoff/$(BLOCK).limits.toml)

# $(call bump_cases,OUT,VARS,LIST) runs the cases that the file LIST names
bump_cases = xargs -r -P $(BUMP_JOBS) -I{} sh -c 'name=$$(basename {} .toml); \
	signoff run {} $(2) --only power,ir -j 1 --out $(1)/runs/$$name > $(1)/$$name.log 2>&1; \
	tail -1 $(1)/$$name.log' < $(3)

# $(call bump_study,LAYOUT,CONFIG,OUT,VARS)
define bump_study
	test -f $(1)/8_final.def
	rm -rf $(3) && mkdir -p $(3)
	python3 scripts/bump_shift.py $(1)/8_final.def $(3) --base $(2) $(BUMP_STEPS) $(addprefix --case ,$(BUMP_SHIFTS)) > $(3)/cases-0.txt
	$(call bump_cases,$(3),$(4),$(3)/cases-0.txt)
	for round in 1 2; do \
		python3 scripts/bump_shift.py $(1)/8_final.def $(3) --base $(2) $(BUMP_STEPS) --refine $(BUMP_REFINE) \
			> $(3)/cases-$$round.txt || exit 1; \
		$(call bump_cases,$(3),$(4),$(3)/cases-$$round.txt); \
	done
	python3 scripts/bump_shift.py $(1)/8_final.def $(3) $(BUMP_STEPS) --collect $(BUMP_LIMIT) > $(3)/table.txt; \
		status=$$?; cat $(3)/table.txt; exit $$status
endef

check-bumps:
	$(call bump_study,$(BUILD),signoff/$(BLOCK).toml,$(BUILD)/bump_shift,-D build=$(BUILD))

# setup slack at SS between named groups of cells, on the extraction of the layout's sign-off run in SIGNOFF_OUT
# (scripts/path_slack.tcl); by default the derivative's compare to merge and merge to action read paths
PATH_GROUPS ?= compare_to_merge *u_bank.compare_* *u_merge.result_* merge_to_action_read *u_merge.* *u_sram.u_ram
.PHONY: path-slack
path-slack: $(BUILD)/8_final.odb
	PATHS="$(PATH_GROUPS)" $(ROUTER_ENV) CHECK_STAGE=8_final SIGNOFF_OUT=$(SIGNOFF_OUT) $(call route_step,scripts/path_slack.tcl) \
		> $(BUILD)/path_slack.log 2>&1; status=$$?; grep "^path" $(BUILD)/path_slack.log; \
		test $$status -eq 0 && test $$(grep -c "^path" $(BUILD)/path_slack.log) -eq $$(( $(words $(PATH_GROUPS)) / 3 + 1 ))

# proofs of mutants against the RTL, outside CI
# The survivor of the mutant check must be proved equal on the whole block and on the scheduler alone.
# Sticking the same bit in the first pass drops every late grant of bus 0, so that copy of the scheduler must be
# shown to differ, or the proof is not seen to catch a real change.
MUTANT_BUILD ?= build/mutant_proof
SCHEDULER_RTL := $(filter %/xbar_pkg.sv %/xbar_clock_gate.sv %/xbar_scheduler.sv,$(RTL))
.PHONY: mutant-proof mutant-survivor mutant-first-pass

mutant-proof: mutant-survivor mutant-first-pass

mutant-survivor:
	tclsh scripts/mutant_copy.tcl $(MUTANT_BUILD)/survivor/rtl 1 0 $(RTL)
	$(call mutant_proof,$(MUTANT_BUILD)/survivor,equal,$(TOP),clk reg_clk,$(FUNC_SDC),$(RTL))
	$(call mutant_proof,$(MUTANT_BUILD)/survivor,equal,xbar_scheduler,clk,$(FUNC_SDC),$(SCHEDULER_RTL))

mutant-first-pass:
	tclsh scripts/mutant_copy.tcl $(MUTANT_BUILD)/first_pass/rtl 0 0 $(SCHEDULER_RTL)
	$(call mutant_proof,$(MUTANT_BUILD)/first_pass,different,xbar_scheduler,clk,$(FUNC_SDC),$(SCHEDULER_RTL))

# bad inputs for the bench's transfer time check, outside CI: copies of the RTL and the model with one timing change
# made alike in both, so that only that check can see it, each run through the bench's twelve runs at both core clocks
TRANSFER_BUILD ?= build/transfer_time_proof
TRANSFER_MUTANTS := core_ack_late controller_late ack_early head_late
.PHONY: transfer-time-proof
transfer-time-proof:
	rm -rf $(TRANSFER_BUILD)
	python3 scripts/transfer_time_proof.py $(TRANSFER_BUILD) "$(BENCH_SIMULATE)" $(TRANSFER_MUTANTS)

# kit-update ECO of the frozen layout, into a folder of its own, with its own sign-off and checks
ECO_START ?= $(BUILD)/8_final.odb
ECO_BUILD ?= build/$(BLOCK)_eco
ECO_KIT := $(ECO_BUILD)/kit
ECO_STAMPS := $(ECO_BUILD)/stamps
ECO_ENV := BLOCK=$(BLOCK) BUILD_DIR=$(ECO_BUILD) THREADS=$(THREADS) ECO_START=$(ECO_START) KIT_DIR=$(ECO_KIT)
ECO_SIGNOFF_OUT ?= build/signoff/$(BLOCK)_eco
.PHONY: eco signoff-eco check-eco check-eco-rules check-eco-cells check-eco-slvt check-eco-chains check-eco-clock-tree check-eco-scan-shift check-eco-bumps

$(ECO_STAMPS)/%.sum: FORCE
	@mkdir -p $(ECO_STAMPS)
	@sha256sum $(filter-out FORCE,$^) > $@.$$$$; if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

$(ECO_STAMPS)/kit.sum: flow/kit_update.tcl flow/setup.tcl $(KIT_VIEWS)
$(ECO_STAMPS)/eco.sum: $(ECO_START) $(ECO_KIT)/banned_cells.txt $(ECO_KIT)/layer_rc.tcl $(ECO_KIT)/rcx_patterns.rules \
	flow/eco.tcl $(SETTINGS) $(SDC)

$(ECO_KIT)/banned_cells.txt $(ECO_KIT)/layer_rc.tcl $(ECO_KIT)/rcx_patterns.rules &: $(ECO_STAMPS)/kit.sum
	tclsh flow/kit_update.tcl $(PLATFORM_DIR) $(ECO_KIT)

$(ECO_BUILD)/8_final.odb: $(ECO_STAMPS)/eco.sum
	$(ECO_ENV) $(call route_step,flow/eco.tcl) > $(ECO_BUILD)/eco.log 2>&1 || (tail -20 $(ECO_BUILD)/eco.log; exit 1)
	@grep "^eco:\|^worst slack\|^tns" $(ECO_BUILD)/eco.log

$(ECO_BUILD)/8_final.gds: $(ECO_BUILD)/8_final.odb flow/gds_merge.py
	python3 flow/gds_merge.py $(PLATFORM_DIR) $(ECO_BUILD)/8_final.def $@
$(ECO_BUILD)/layout.png: $(ECO_BUILD)/8_final.gds flow/picture.py
	python3 flow/picture.py $(PLATFORM_DIR) $(ECO_BUILD)/8_final.def $(ECO_BUILD)/8_final.gds $@
eco: $(ECO_BUILD)/8_final.gds $(ECO_BUILD)/layout.png

signoff-eco: eco
	status=0; \
	signoff run signoff/$(BLOCK)_eco.toml -D build=$(BUILD) -D eco=$(ECO_BUILD) --out $(ECO_SIGNOFF_OUT) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory -k check-eco || status=1; \
	exit $$status

# the ECO's own targets, then the frozen block's own checks that still apply, run on the ECO's layout
check-eco: check-eco-rules check-eco-cells check-eco-slvt check-eco-chains check-eco-clock-tree check-eco-scan-shift \
	check-eco-bumps

# $(call eco_check,SCRIPT,LOG)
eco_check = $(ECO_ENV) CHECK_STAGE=8_final SIGNOFF_OUT=$(ECO_SIGNOFF_OUT) $(call route_step,$(1)) 2>&1 | tee $(2) | grep "^check"; \
	grep -q "^check: PASS" $(2)

# the new extraction rules against the platform's, on the frozen layout
check-eco-rules: $(ECO_KIT)/rcx_patterns.rules
	mkdir -p $(ECO_BUILD)/kit_check
	$(ECO_ENV) DEF=$(ECO_START:.odb=.def) OUT_DIR=$(ECO_BUILD)/kit_check $(call route_step,flow/kit_check.tcl) \
	> $(ECO_BUILD)/kit_check.log 2>&1; status=$$?; grep "^check" $(ECO_BUILD)/kit_check.log; \
	test $$status -eq 0 && grep -q "^check: PASS" $(ECO_BUILD)/kit_check.log

check-eco-cells: $(ECO_BUILD)/8_final.odb
	$(call eco_check,scripts/check_eco.tcl,$(ECO_BUILD)/check_eco.log)

check-eco-slvt: $(ECO_BUILD)/8_final.odb
	$(call eco_check,scripts/check_slvt.tcl,$(ECO_BUILD)/check_slvt.log)

check-eco-chains: $(ECO_BUILD)/8_final.odb
	$(call eco_check,scripts/check_floorplan.tcl,$(ECO_BUILD)/check_chains.log)

check-eco-clock-tree: $(ECO_BUILD)/8_final.odb
	$(call eco_check,scripts/check_clock_tree.tcl,$(ECO_BUILD)/check_clock_tree.log)

check-eco-scan-shift: check-eco-chains
	tclsh scripts/scan_shift.tcl $(ECO_BUILD)/8_final.v $(ECO_BUILD)/check_chains.log $(ECO_BUILD)/scan_shift $(TOP)
	$(call simulate,$(ECO_BUILD)/scan_shift/files.f,scan_shift_tb,1) > $(ECO_BUILD)/scan_shift/log.txt 2>&1; \
	status=$$?; grep "^scan:\|rror" $(ECO_BUILD)/scan_shift/log.txt | tail -20; \
	test $$status -eq 0 && grep -q "^scan: $$(grep -c "^check: chain" $(ECO_BUILD)/check_chains.log) passed, 0 failed" $(ECO_BUILD)/scan_shift/log.txt

check-eco-bumps: $(ECO_BUILD)/8_final.gds
	$(call bump_study,$(ECO_BUILD),signoff/$(BLOCK)_eco.toml,$(ECO_BUILD)/bump_shift,-D build=$(BUILD) -D eco=$(ECO_BUILD))

# the eight-bank derivative, a configuration of its own (flow/table_xbar_8bank/), built and signed off by these
# targets
DERIVATIVE := table_xbar_8bank
.PHONY: gds-8bank picture-8bank signoff-8bank handoff-8bank check-utilization-8bank bench-8bank reset-xcheck-8bank
gds-8bank:
	$(MAKE) --no-print-directory BLOCK=$(DERIVATIVE) gds
picture-8bank:
	$(MAKE) --no-print-directory BLOCK=$(DERIVATIVE) picture
signoff-8bank:
	$(MAKE) --no-print-directory BLOCK=$(DERIVATIVE) signoff-frozen
handoff-8bank:
	$(MAKE) --no-print-directory BLOCK=$(DERIVATIVE) handoff
check-utilization-8bank:
	$(MAKE) --no-print-directory BLOCK=$(DERIVATIVE) check-utilization
bench-8bank:
	$(MAKE) --no-print-directory BLOCK=$(DERIVATIVE) bench
reset-xcheck-8bank:
	$(MAKE) --no-print-directory BLOCK=$(DERIVATIVE) reset-xcheck

# supply grid ECO of a released ten-bank layout: flow/grid_eco.tcl adds supply metal to the final database of
# GRID_FROM, into a folder of its own that signoff/GRID_NAME.toml signs off
GRID_NAME ?= $(BLOCK)_grid
GRID_FROM ?= $(BUILD)
GRID_BUILD ?= build/$(GRID_NAME)
GRID_VARS ?= -D build=$(BUILD) -D grid=$(GRID_BUILD)
GRID_SIGNOFF_OUT ?= build/signoff/$(GRID_NAME)
GRID_BANNED ?= $(BANNED_CELLS)
GRID_ENV = BLOCK=$(BLOCK) BUILD_DIR=$(GRID_BUILD) THREADS=$(THREADS) GRID_START=$(GRID_FROM)/8_final.odb \
	LAYER_RC=$(LAYER_RC) BANNED_CELLS=$(GRID_BANNED)
GRID_CHECKS ?= check-utilization check-density check-grid-chains check-grid-slvt check-grid-scan-shift \
	check-grid-clock-tree check-grid-bumps
.PHONY: grid signoff-grid-layout handoff-grid-layout check-grid check-grid-cells check-grid-chains check-grid-slvt \
	check-grid-scan-shift check-grid-clock-tree check-grid-bumps

$(GRID_BUILD)/stamps/grid.sum: $(GRID_FROM)/8_final.odb flow/grid_eco.tcl $(SETTINGS) FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.$$$$; if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi
$(GRID_BUILD)/8_final.odb: $(GRID_BUILD)/stamps/grid.sum
	$(GRID_ENV) $(call route_step,flow/grid_eco.tcl) > $(GRID_BUILD)/grid_eco.log 2>&1 || (tail -20 $(GRID_BUILD)/grid_eco.log; exit 1)
	@grep "^grid eco:" $(GRID_BUILD)/grid_eco.log
$(GRID_BUILD)/8_final.gds: $(GRID_BUILD)/8_final.odb flow/gds_merge.py
	python3 flow/gds_merge.py $(PLATFORM_DIR) $(GRID_BUILD)/8_final.def $@
$(GRID_BUILD)/layout.png: $(GRID_BUILD)/8_final.gds flow/picture.py
	python3 flow/picture.py $(PLATFORM_DIR) $(GRID_BUILD)/8_final.def $(GRID_BUILD)/8_final.gds $@
grid: $(GRID_BUILD)/8_final.gds $(GRID_BUILD)/layout.png

signoff-grid-layout: grid
	status=0; \
	signoff run signoff/$(GRID_NAME).toml $(GRID_VARS) --out $(GRID_SIGNOFF_OUT) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory -k $(if $(NO_BUMPS),$(filter-out check-grid-bumps,$(GRID_CHECKS)),check-grid) || status=1; \
	exit $$status

handoff-grid-layout: grid
	$(call handoff_views,$(GRID_BUILD),$(GRID_SIGNOFF_OUT))

check-grid: $(GRID_CHECKS)

# $(call grid_check,SCRIPT,LOG)
grid_check = $(GRID_ENV) CHECK_STAGE=8_final SIGNOFF_OUT=$(GRID_SIGNOFF_OUT) ECO_START=$(ECO_START) KIT_DIR=$(ECO_KIT) \
	$(call route_step,$(1)) 2>&1 | tee $(2) | grep "^check"; grep -q "^check: PASS" $(2)

# the kit ECO's own check against the frozen database: banned cells, changed cells, macros and pins in place
check-grid-cells: $(GRID_BUILD)/8_final.odb
	$(call grid_check,scripts/check_eco.tcl,$(GRID_BUILD)/check_eco.log)

check-grid-chains: $(GRID_BUILD)/8_final.odb
	$(call grid_check,scripts/check_floorplan.tcl,$(GRID_BUILD)/check_chains.log)

check-grid-slvt: $(GRID_BUILD)/8_final.odb
	$(call grid_check,scripts/check_slvt.tcl,$(GRID_BUILD)/check_slvt.log)

check-grid-clock-tree: $(GRID_BUILD)/8_final.odb
	$(call grid_check,scripts/check_clock_tree.tcl,$(GRID_BUILD)/check_clock_tree.log)

check-grid-scan-shift: check-grid-chains
	tclsh scripts/scan_shift.tcl $(GRID_BUILD)/8_final.v $(GRID_BUILD)/check_chains.log $(GRID_BUILD)/scan_shift $(TOP)
	$(call simulate,$(GRID_BUILD)/scan_shift/files.f,scan_shift_tb,1) > $(GRID_BUILD)/scan_shift/log.txt 2>&1; \
	status=$$?; grep "^scan:\|rror" $(GRID_BUILD)/scan_shift/log.txt | tail -20; \
	test $$status -eq 0 && grep -q "^scan: $$(grep -c "^check: chain" $(GRID_BUILD)/check_chains.log) passed, 0 failed" $(GRID_BUILD)/scan_shift/log.txt

check-grid-bumps: $(GRID_BUILD)/8_final.gds
	$(call bump_study,$(GRID_BUILD),signoff/$(GRID_NAME).toml,$(GRID_BUILD)/bump_shift,$(GRID_VARS))

# the three grid ECOs of release 1.3: release 1.0's frozen block, its kit ECO and the grade
ECO_GRID := GRID_NAME=$(BLOCK)_eco_grid GRID_FROM=$(ECO_BUILD) GRID_BANNED=$(ECO_KIT)/banned_cells.txt \
	GRID_VARS="-D build=$(BUILD) -D eco=$(ECO_BUILD) -D grid=build/$(BLOCK)_eco_grid" \
	GRID_CHECKS="check-grid-cells check-grid-slvt check-grid-chains check-grid-scan-shift check-grid-clock-tree check-grid-bumps"
.PHONY: gds-grid signoff-grid handoff-grid gds-eco-grid signoff-eco-grid handoff-eco-grid gds-1100-grid \
	signoff-1100-grid handoff-1100-grid
gds-grid:
	$(MAKE) --no-print-directory grid
signoff-grid:
	$(MAKE) --no-print-directory signoff-grid-layout
handoff-grid:
	$(MAKE) --no-print-directory handoff-grid-layout
gds-eco-grid:
	$(MAKE) --no-print-directory grid $(ECO_GRID)
signoff-eco-grid:
	$(MAKE) --no-print-directory signoff-grid-layout $(ECO_GRID)
handoff-eco-grid:
	$(MAKE) --no-print-directory handoff-grid-layout $(ECO_GRID)
gds-1100-grid:
	$(MAKE) --no-print-directory BLOCK=$(GRADE) grid
signoff-1100-grid:
	$(MAKE) --no-print-directory BLOCK=$(GRADE) signoff-grid-layout
handoff-1100-grid:
	$(MAKE) --no-print-directory BLOCK=$(GRADE) handoff-grid-layout
