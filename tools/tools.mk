# Synthesis, layout and equivalence tools, with the kit's views they read

SYNTHESIS ?= gatesyn
LAYOUT ?= laypnr
EQUIVALENCE ?= eqcheck

# Kit views
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
KIT_TECH_LEF := $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef
KIT_CELL_LEF := $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
KIT_TRACKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/sg13g2_stdcell/tracks.info
kit_cell_lib = $(foreach corner,$(1),$(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_$(corner).lib)
kit_sram_lib = $(foreach macro,$(1),$(KIT)/sg13g2_sram/lib/$(macro)_$(2).lib)
kit_sram_lef = $(foreach macro,$(1),$(KIT)/sg13g2_sram/lef/$(macro).lef)
CORNER_SLOW := slow_1p08V_125C
CORNER_FAST := fast_1p32V_m40C
CORNER_SRAM_FAST := fast_1p32V_m55C

# Synthesis settings
# Scan flops are barred so that the scan stage finds plain flops only, and
# the delay cells are left to hold repair. sg13g2_dfrbp_2 is barred as in the
# kit's own flows.
SYNTH_DONT_USE := sg13g2_IOPad* sg13g2_sdf* sg13g2_dfrbp_2 sg13g2_lgcp_1 \
    sg13g2_sighold sg13g2_dlygate* sg13g2_ebufn* sg13g2_einvn* sg13g2_antennanp
SYNTH_CLOCK_GATE := sg13g2_slgcp_1
SYNTH_CLOCK_GATE_MIN_BITS ?= 8
SYNTH_TIE_CELLS := sg13g2_tie*

# Layout hooks
# The layout tool's own commands, which the level's scripts reach through
# the procs of this file.
LAYOUT_HOOKS := tools/layout_hooks.tcl
export LAYOUT_HOOKS

# Threads
# Every tool runs at 4 threads whatever THREADS says, since a layout repeats
# its result only at a fixed thread count.
TOOL_THREADS := 4

# Messages for a constraint that names nothing, or an SDC line that failed
UNMATCHED_CONSTRAINT := \[WARNING STA-[0-9]+\] .* (not found|does nothing)
SYNTH_SDC_WARNING := Warning: \[SDC-002\]

FORCE:
.PHONY: FORCE

# A step that fails part way, or whose log shows a fault, leaves no result.
.DELETE_ON_ERROR:

# Content stamp
# The stamp is rewritten only when the inputs' content or the settings
# change, so that make redoes a step on content, not on dates. The new
# stamp is written under the shell's process number, because two makes
# that share a build folder may stamp the same step at once.
define content_stamp
	@mkdir -p $(dir $(1))
	@{ sha256sum $(2); echo '$(subst ','"'"',$(3))'; } > $(1).new.$$$$ \
	    && { cmp -s $(1).new.$$$$ $(1) || mv $(1).new.$$$$ $(1); }; status=$$?; rm -f $(1).new.$$$$; exit $$status
endef

# Synthesis of one level
# $(1) is the level (its folder under BUILD). The level's make include sets
# $(1)_TOP, $(1)_RTL, $(1)_SDC, $(1)_MACROS and $(1)_BLACKBOXES, and may set
# $(1)_KEEP_INSTANCES, patterns of flat instance names that synthesis keeps
# as written (empty by default).
define synthesis_rule
$(1)_SYNTH_ENV = SYNTH_TOP='$$($(1)_TOP)' \
    SYNTH_OUT='$$(BUILD)/$(1)' \
    SYNTH_SOURCES='$$($(1)_RTL)' \
    SYNTH_BLACKBOXES='$$($(1)_BLACKBOXES)' \
    SYNTH_LIBERTY='$$(call kit_cell_lib,$$(CORNER_SLOW)) $$(call kit_sram_lib,$$($(1)_MACROS),$$(CORNER_SLOW))' \
    SYNTH_LEF='$$(KIT_TECH_LEF) $$(KIT_CELL_LEF)' \
    SYNTH_SDC='$$($(1)_SDC)' \
    SYNTH_SDC_DIR=/opt/signoff \
    SYNTH_DONT_USE='$$(SYNTH_DONT_USE)' \
    SYNTH_CLOCK_GATE='$$(SYNTH_CLOCK_GATE)' \
    SYNTH_CLOCK_GATE_MIN_BITS='$$(SYNTH_CLOCK_GATE_MIN_BITS)' \
    SYNTH_TIE_CELLS='$$(SYNTH_TIE_CELLS)' \
    SYNTH_THREADS='$$(TOOL_THREADS)' \
    $$(if $$($(1)_KEEP_INSTANCES),SYNTH_KEEP_INSTANCES='$$($(1)_KEEP_INSTANCES)')

$$(BUILD)/$(1)/synth.stamp: $$($(1)_RTL) $$($(1)_SDC) tools/synth.tcl FORCE
	$$(call content_stamp,$$@,$$(filter-out FORCE,$$^),$$($(1)_SYNTH_ENV))

$$(BUILD)/$(1)/synth.v: $$(BUILD)/$(1)/synth.stamp
	@mkdir -p $$(BUILD)/$(1)/logs
	rm -rf $$(BUILD)/$(1)/hints
	$$($(1)_SYNTH_ENV) $$(SYNTHESIS) tools/synth.tcl > $$(BUILD)/$(1)/logs/synth.log 2>&1 \
	    || { tail -20 $$(BUILD)/$(1)/logs/synth.log; exit 1; }
	@! grep -E '$$(SYNTH_SDC_WARNING)' $$(BUILD)/$(1)/logs/synth.log
	@cat $$(BUILD)/$(1)/reports/synth_count.txt
endef

# Layout script
# $(1) level, $(2) script flow/$(1)/$(2).tcl, $(3) the checkpoint or netlist
# it starts from, $(4) its result, $(5) further inputs, $(6) the corner of
# the libraries it reads (slow, typ or fast).
define layout_run
$(4).stamp: $(3) $(5) flow/$(1)/$(2).tcl FORCE
	$$(call content_stamp,$$@,$$(filter-out FORCE,$$^),$$(LAYOUT_ENV) $$($(1)_MACROS) $$($(1)_SDC) $(6))

$(4): $(4).stamp
	@mkdir -p $$(BUILD)/$(1)/logs $$(BUILD)/$(1)/reports $$(dir $$@)
	rm -f $$@
	$$(LAYOUT_ENV) FLOW_LEVEL=$(1) FLOW_STAGE=$(2) FLOW_INPUT=$(3) FLOW_OUTPUT=$$@ \
	    FLOW_MACROS='$$($(1)_MACROS)' FLOW_SDC='$$($(1)_SDC)' FLOW_CORNER=$(6) \
	    FLOW_CELL_LIBS='$$(call kit_cell_lib,$$(cell_corner_$(6)))' FLOW_SRAM_CORNER='$$(sram_corner_$(6))' \
	    $$(LAYOUT) -exit flow/$(1)/$(2).tcl > $$(BUILD)/$(1)/logs/$$(basename $$(notdir $$@)).log 2>&1 \
	    || { tail -20 $$(BUILD)/$(1)/logs/$$(basename $$(notdir $$@)).log; exit 1; }
	@! grep -E '$$(UNMATCHED_CONSTRAINT)' $$(BUILD)/$(1)/logs/$$(basename $$(notdir $$@)).log
endef

# Layout stage, whose result is the checkpoint $(BUILD)/$(1)/$(2).odb
layout_stage = $(call layout_run,$(1),$(2),$(3),$$(BUILD)/$(1)/$(2).odb,$(4),slow)

cell_corner_slow := $(CORNER_SLOW)
cell_corner_typ := typ_1p20V_25C
cell_corner_fast := $(CORNER_FAST)
sram_corner_slow := $(CORNER_SLOW)
sram_corner_typ := typ_1p20V_25C
sram_corner_fast := $(CORNER_SRAM_FAST)

# Slow and fast corners in one session, for the stages that repair hold
cell_corner_both := $(CORNER_SLOW) $(CORNER_FAST)
sram_corner_both := $(CORNER_SLOW) $(CORNER_SRAM_FAST)

LAYOUT_ENV = BUILD='$(BUILD)' THREADS='$(TOOL_THREADS)' \
    KIT_TECH_LEF='$(KIT_TECH_LEF)' KIT_CELL_LEF='$(KIT_CELL_LEF)' KIT_TRACKS='$(KIT_TRACKS)' \
    KIT_SLOW_LIBS='$(call kit_cell_lib,$(CORNER_SLOW))' \
    KIT_FAST_LIBS='$(call kit_cell_lib,$(CORNER_FAST))' \
    KIT_SRAM_DIR='$(KIT)/sg13g2_sram' \
    CORNER_SLOW='$(CORNER_SLOW)' CORNER_SRAM_FAST='$(CORNER_SRAM_FAST)' CORNER_FAST='$(CORNER_FAST)' \
    $(if $(FLOW_RELEASE),FLOW_RELEASE='$(FLOW_RELEASE)')

# Equivalence of a layout netlist with the RTL
# $(1) level, $(2) netlist, $(3) outputs that only the layout has, $(4)
# inputs held at constants and $(5) the reset, both as name: value pairs, and
# $(6) a suffix of the check's folder, for a second check of the same level.
# Both designs start from two clocks of reset. Where the reference's
# findings name an unknown or undriven value, any value of it may pass, as in
# sign-off's own RTL check; otherwise the netlist must agree with every value
# that it could take. The checker refuses inputs in its own folder and paths
# through links, so it runs in the real folder with its inputs one below.
define equivalence_rule
$$(BUILD)/$(1)/equivalence$(6)/pass: $(2) $$(BUILD)/$(1)/synth.v tools/remove_outputs.py
	rm -rf $$(BUILD)/$(1)/equivalence$(6)
	mkdir -p $$(BUILD)/$(1)/equivalence$(6)/in
	$$(SYNTHESIS) ref --top $$($(1)_TOP) --threads $$(TOOL_THREADS) \
	    --lib $$(call kit_cell_lib,$$(CORNER_SLOW)) $$(addprefix --lib ,$$(call kit_sram_lib,$$($(1)_MACROS),$$(CORNER_SLOW))) \
	    $$(addprefix --blackbox ,$$($(1)_BLACKBOXES)) $$(addprefix --remove-port ,$(3)) \
	    --findings $$(BUILD)/$(1)/equivalence$(6)/in/ref.findings \
	    -o $$(BUILD)/$(1)/equivalence$(6)/in/ref.v $$($(1)_RTL) > $$(BUILD)/$(1)/equivalence$(6)/ref.log 2>&1 \
	    || { tail -20 $$(BUILD)/$(1)/equivalence$(6)/ref.log; exit 1; }
	python3 tools/remove_outputs.py $(2) $$(BUILD)/$(1)/equivalence$(6)/in/net.v $$($(1)_TOP) $(3)
	cp -r $$(BUILD)/$(1)/hints $$(BUILD)/$(1)/equivalence$(6)/in/hints
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$$($(1)_TOP)'"; \
	  echo "verilog_design2_top: '$$($(1)_TOP)'"; \
	  echo "liberty_files: [$$(subst $$(space),$$(comma) ,$$(strip $$(call kit_cell_lib,$$(CORNER_SLOW)) $$(call kit_sram_lib,$$($(1)_MACROS),$$(CORNER_SLOW))))]"; \
	  echo "mode: replace"; \
	  if grep -qE '^(x|undriven|full_case|parallel_case) ' $$(BUILD)/$(1)/equivalence$(6)/in/ref.findings; \
	  then echo "golden_x: dont_care"; else echo "golden_x: free"; fi; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk']"; \
	  echo "constants: {$(4)}"; \
	  echo "reset: {$(5)}"; \
	  echo "reset_cycles: 2"; \
	  echo "hints: ['in/hints']"; \
	  echo "report_json: 'report.json'"; \
	  echo "threads: $$(TOOL_THREADS)"; \
	  echo "budget_wall_s: $$(EQUIVALENCE_WALL_S)"; } > $$(BUILD)/$(1)/equivalence$(6)/job.yaml
	cd "$$$$(realpath $$(BUILD)/$(1)/equivalence$(6))" && $$(EQUIVALENCE) --config job.yaml > check.log 2>&1 \
	    || { tail -20 check.log; exit 1; }
	touch $$@
endef

EQUIVALENCE_WALL_S ?= 480
comma := ,
space := $(subst ,, )

# Four-state simulation
# $(call four_state_sim,FILE_LIST,TOP,SEED) compiles and runs at once, and
# exits non-zero on $error or a failed assertion. A netlist of kit cells runs
# with the cells' path delays and timing checks off.
SIMULATOR ?= poppy
four_state_sim = $(SIMULATOR) sim -f $(1) --top $(2) --seed $(3) --threads $(TOOL_THREADS)
four_state_netlist_sim = $(call four_state_sim,$(1),$(2),$(3)) -nospecify

# Compiled simulation
# The testbench and the latency test build on Verilator's command line, which
# the simulator's verilate command takes with the same options and makes the
# same kind of binary. Sign-off runs the bench in Verilator, and
# BENCH_COMPILER=verilator builds both there with the same options.
BENCH_COMPILER ?= $(SIMULATOR) verilate
