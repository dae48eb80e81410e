# synthesis, router, simulator and equivalence checker commands
THREADS ?= 8
CPUS ?= 0-7
PIN := taskset -c $(CPUS)

SYNTH_TOOL := gatesyn
ROUTER_TOOL := laypnr
SIMULATOR_TOOL := poppy
EQUIV_TOOL := eqcheck

# $(call synthesize,TOP,OUT_DIR,SDC,FILES)
synthesize = $(PIN) $(SYNTH_TOOL) tools/synth.tcl $(1) $(2) $(3) $(4)

# $(call route_step,SCRIPT)
route_step = $(PIN) $(ROUTER_TOOL) -exit $(1)

# $(call simulate,FILELIST,TOP,SEED)
simulate = $(PIN) $(SIMULATOR_TOOL) sim -f $(1) --top $(2) --seed $(3)

# four-state reset check of the RTL: $(call reset_xcheck,SEED,FILES,DEFINES)
reset_xcheck = $(PIN) $(SIMULATOR_TOOL) sim $(2) $(addprefix -D ,$(3)) -v $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v -nospecify --timescale 1ns/1ps --top reset_xcheck_tb --seed $(1)

# equivalence of a layout netlist with the RTL
# The checker refuses links and inputs in its working folder, so it runs in the real build folder with the
# reference, the netlist and the synthesis stages one folder below.
EQUIV_LIBS = $(foreach vt,R L SL,$(foreach group,AO_$(vt)VT_SS_nldm_211120.lib.gz INVBUF_$(vt)VT_SS_nldm_220122.lib.gz OA_$(vt)VT_SS_nldm_211120.lib.gz SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz SEQ_$(vt)VT_SS_nldm_220123.lib,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)))

# $(call equivalence,WORK_DIR,TOP,NETLIST,STAGES,FILES)
define equivalence
rm -rf $(1) && mkdir -p $(1)/ref
$(PIN) $(SYNTH_TOOL) ref --top $(2) $(addprefix --lib ,$(EQUIV_LIBS)) --lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
	--remove-port scan_out --findings $(1)/ref/findings.txt -o $(1)/ref/ref.v $(5) > $(1)/ref.log 2>&1
THREADS=$(THREADS) tclsh tools/equivalence.tcl $(1) $(2) $(3) scan_out $(EQUIV_LIBS) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
cp -r $(4) $(1)/stages
cd $(1) && $(PIN) $(EQUIV_TOOL) --config job.yaml > log.txt 2>&1; status=$$?; tail -5 log.txt; exit $$status
endef

# mutant proof: a mutated copy of the RTL is synthesized and checked against the RTL itself
# $(call mutant_proof,MUTANT_DIR,EXPECT,TOP,CLOCKS,SDC,FILES), EXPECT equal or different
mutant_proof = $(PIN) env EQUIV_LIBS="$(EQUIV_LIBS) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib" \
	bash tools/mutant_proof.sh $(1) $(2) $(3) "$(4)" $(5) $(6)

# the bench outside sign-off, from a random two-state start with the clock gate's cell model:
# $(BENCH_SIMULATE) -f FILELIST PLUSARGS..
BENCH_SIMULATE = $(PIN) $(SIMULATOR_TOOL) sim -v $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v -nospecify --two-state=random:1 --top table_xbar_tb --seed 1
