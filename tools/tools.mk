# synthesis: $(1) block, $(2) sources, $(3) constraints, $(4) further environment
synthesize = echo "synthesis: $(1)"; mkdir -p $(BUILD)/$(1)/synth $(BUILD)/$(1)/logs; \
  rm -rf $(BUILD)/$(1)/synth/stages; \
  SYNTH_TOP=$(1) SYNTH_OUT=$(BUILD)/$(1)/synth SYNTH_SDC=$(3) SYNTH_RTL="$(2)" SYNTH_LIBS="$(SS_LIBS)" $(4) \
    timeout $(STEP_TIMEOUT) gatesyn tools/synth.tcl > $(BUILD)/$(1)/logs/synth.log 2>&1 \
    || { tail -40 $(BUILD)/$(1)/logs/synth.log; exit 1; }; \
  grep -E "OUT-012|FLOW-04[0-2]" $(BUILD)/$(1)/logs/synth.log | cut -c1-200

# one layout step: $(1) block, $(2) step script under flow/lib, $(3) further environment
layout = echo "layout: $(1) $(2) $(3)"; mkdir -p $(BUILD)/$(1)/logs; \
  $(3) LAYOUT_HOOKS=tools/hooks.tcl BLOCK=$(1) BLOCK_BUILD=$(BUILD)/$(1) NETLIST=$(BUILD)/$(1)/synth/$(call top_of,$(1)).v \
  BLOCK_LEFS="$($(1)_LEFS)" BLOCK_LIBS_SS="$($(1)_LIBS_SS)" BLOCK_LIBS_FF="$($(1)_LIBS_FF)" BLOCK_LIBS_TT="$($(1)_LIBS_TT)" \
    timeout $(STEP_TIMEOUT) laypnr -no_init -no_splash -threads $(THREADS) -exit flow/lib/$(2).tcl \
    > $(BUILD)/$(1)/logs/$(2)$(4).log 2>&1 \
    || { grep -E "ERROR|Error" $(BUILD)/$(1)/logs/$(2)$(4).log | tail -20; exit 1; }

# equivalence of the synthesized netlist with the RTL: $(1) block, $(2) sources and reference
# options, $(3) clocks, $(4) further job lines
# The checker takes no path through a link and no input in its own folder, so it runs in the
# real build folder on copies.

define eqcheck_rule
equivalence-$(1): $(BUILD)/$(1)/eqcheck/pass
$(BUILD)/$(1)/eqcheck/pass: $(BUILD)/$(1)/synth/$(1).v
	@echo "eqcheck: $(1)"
	@rm -rf $(BUILD)/$(1)/eqcheck
	@mkdir -p $(BUILD)/$(1)/eqcheck/in
	@gatesyn ref --top $(1) --lib "$(SS_LIBS) $(MACRO_LIBS) $($(1)_LIBS_SS)" $(2) \
	  -o $(BUILD)/$(1)/eqcheck/in/ref.v --findings $(BUILD)/$(1)/eqcheck/findings.txt \
	  > $(BUILD)/$(1)/logs/eqcheck_ref.log 2>&1 || { tail -20 $(BUILD)/$(1)/logs/eqcheck_ref.log; exit 1; }
	@cp $(BUILD)/$(1)/synth/$(1).v $(BUILD)/$(1)/eqcheck/in/net.v
	@cp -r $(BUILD)/$(1)/synth/stages $(BUILD)/$(1)/eqcheck/in/stages
	@printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: '$(1)'" \
	  "verilog_design2_top: '$(1)'" \
	  "liberty_files: [$(subst $(SPACE),$(COMMA) ,$(foreach lib,$(SS_LIBS) $(MACRO_LIBS) $($(1)_LIBS_SS),'$(lib)'))]" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: [$(subst $(SPACE),$(COMMA) ,$(3))]" \
	  "constants: {scan_en: 0}" \
	  "hints: ['in/stages']" \
	  "budget_wall_s: $(EQCHECK_SECONDS)" \
	  "threads: $(THREADS)" \
	  "report_json: report.json" \
	  $(4) > $(BUILD)/$(1)/eqcheck/job.yaml
	@cd -P $(BUILD)/$(1)/eqcheck && timeout $(STEP_TIMEOUT) eqcheck --config job.yaml > log.txt 2>&1 \
	  || { tail -20 log.txt; exit 1; }
	@grep -i "verdict" $(BUILD)/$(1)/eqcheck/log.txt
	@touch $$@
endef

# the same proof for the placed netlist, whose scan chains drive scan_out: $(1) block, $(2)
# sources, $(3) clocks, $(4) further job lines
define eqcheck_placed_rule
equivalence-placed-$(1): $(BUILD)/$(1)/eqcheck_placed/pass
$(BUILD)/$(1)/eqcheck_placed/pass: $(BUILD)/$(1)/place.v $(BUILD)/$(1)/eqcheck/pass tools/unscanned_netlist.py
	@echo "eqcheck: $(1), placed"
	@rm -rf $(BUILD)/$(1)/eqcheck_placed
	@mkdir -p $(BUILD)/$(1)/eqcheck_placed/in
	@gatesyn ref --top $(1) --lib "$(SS_LIBS) $(MACRO_LIBS) $($(1)_LIBS_SS)" $(2) --remove-port scan_out \
	  -o $(BUILD)/$(1)/eqcheck_placed/in/ref.v > $(BUILD)/$(1)/logs/eqcheck_placed_ref.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/logs/eqcheck_placed_ref.log; exit 1; }
	@python3 tools/unscanned_netlist.py $(BUILD)/$(1)/place.v $(BUILD)/$(1)/eqcheck_placed/in/net.v $(1)
	@cp -r $(BUILD)/$(1)/synth/stages $(BUILD)/$(1)/eqcheck_placed/in/stages
	@cp $(BUILD)/$(1)/eqcheck/job.yaml $(BUILD)/$(1)/eqcheck_placed/job.yaml
	@cd -P $(BUILD)/$(1)/eqcheck_placed && timeout $(STEP_TIMEOUT) eqcheck --config job.yaml > log.txt 2>&1 \
	  || { tail -20 log.txt; exit 1; }
	@grep -i "verdict" $(BUILD)/$(1)/eqcheck_placed/log.txt
	@touch $$@
endef

SPACE := $(subst ,, )
COMMA := ,
EQCHECK_SECONDS := 1200

# the top keeps the partitions as boxes, and has two clocks, for which the control rule is
# left out
$(eval $(call eqcheck_rule,hagg_bucket,$(BUCKET_RTL) -G WAYS=$(WAYS),core_clk))
$(eval $(call eqcheck_placed_rule,hagg_bucket,$(BUCKET_RTL) -G WAYS=$(WAYS),core_clk))
$(eval $(call eqcheck_rule,hagg,$(TOP_RTL) --blackbox hagg_bucket,core_clk cfg_clk,"control_rule: off"))

# one bench run in the simulator, from the project's root: $(1) run folder holding files.f, $(2) name,
# $(3) plusargs
# The exit code alone does not pass a run, because a bench that stops early can still exit 0.
bench_run = echo "simulation: $(2)"; start=$$(date +%s); \
  timeout $(STEP_TIMEOUT) poppy sim --threads 1 --timescale 1ns/1ps -f $(1)/files.f --top hagg_tb --seed 1 $(3) \
    > $(1)/run.log 2>&1 && status=0 || status=$$?; \
  seconds=$$(( $$(date +%s) - start )); \
  if [ $$status -eq 0 ] && grep -qx "BENCH PASS" $(1)/run.log && ! grep -q "BENCH FAIL" $(1)/run.log; then \
    echo "$(2): PASS in $$seconds s ($(3))"; \
  else \
    grep -m 10 -E "BENCH FAIL|[Aa]ssert" $(1)/run.log || tail -10 $(1)/run.log; \
    echo "$(2): FAIL in $$seconds s, exit $$status, see $(1)/run.log"; exit 1; \
  fi

# flat timing of both levels, from the files of their sign-off runs
flat_timing = timeout $(STEP_TIMEOUT) laypnr -no_init -no_splash -threads $(THREADS) -exit scripts/flat_timing.tcl

# synthesis into a folder of its own: $(1) top, $(2) sources, $(3) constraints, $(4) further
# environment, $(5) folder
synthesize_in = echo "synthesis: $(1) in $(5)"; mkdir -p $(5); rm -rf $(5)/stages; \
  SYNTH_TOP=$(1) SYNTH_OUT=$(5) SYNTH_SDC=$(3) SYNTH_RTL="$(2)" SYNTH_LIBS="$(SS_LIBS)" $(4) \
    timeout $(STEP_TIMEOUT) gatesyn tools/synth.tcl > $(5)/synth.log 2>&1 \
    || { tail -40 $(5)/synth.log; exit 1; }; \
  grep -E "OUT-012|FLOW-04[0-2]" $(5)/synth.log | cut -c1-200

# a layout script outside flow/lib: $(1) block, $(2) script, $(3) log name, $(4) further environment
layout_script = echo "layout: $(1) $(2) $(4)"; mkdir -p $(BUILD)/$(1)/logs; \
  $(4) LAYOUT_HOOKS=tools/hooks.tcl BLOCK=$(1) BLOCK_BUILD=$(BUILD)/$(1) \
  BLOCK_LEFS="$($(1)_LEFS)" BLOCK_LIBS_SS="$($(1)_LIBS_SS)" BLOCK_LIBS_FF="$($(1)_LIBS_FF)" BLOCK_LIBS_TT="$($(1)_LIBS_TT)" \
    timeout $(STEP_TIMEOUT) laypnr -no_init -no_splash -threads $(THREADS) -exit $(2) \
    > $(BUILD)/$(1)/logs/$(3).log 2>&1 \
    || { grep -E "ERROR|Error" $(BUILD)/$(1)/logs/$(3).log | tail -20; exit 1; }

# a layout script in a folder of its own, with partition views given apart from the block's own:
# $(1) block, $(2) script, $(3) folder, $(4) the views' path without .lef or _ss.lib, $(5) further environment
layout_in = echo "layout: $(1) $(2) in $(3)"; mkdir -p $(3)/logs; \
  $(5) LAYOUT_HOOKS=tools/hooks.tcl BLOCK=$(1) BLOCK_BUILD=$(3) NETLIST=$(BUILD)/$(1)/synth/$(call top_of,$(1)).v \
  BLOCK_LEFS="$(abspath $(4).lef)" BLOCK_LIBS_SS="$(abspath $(4)_ss.lib)" BLOCK_LIBS_FF="$(abspath $(4)_ff.lib)" \
  BLOCK_LIBS_TT="$(abspath $(4)_tt.lib)" \
    timeout $(STEP_TIMEOUT) laypnr -no_init -no_splash -threads $(THREADS) -exit $(2) \
    > $(3)/logs/$(notdir $(basename $(2))).log 2>&1 \
    || { grep -E "ERROR|Error" $(3)/logs/$(notdir $(basename $(2))).log | tail -20; exit 1; }
