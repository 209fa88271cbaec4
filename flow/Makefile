# ============================================================================
# Makefile : dumai_mpe flow from RTL to the routed database
# ============================================================================

FLOW   := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
ROOT   := $(patsubst %/,%,$(dir $(FLOW)))
DESIGN := dumai_mpe
BUILD  ?= $(ROOT)/build/$(DESIGN)

export FLOW_BUILD := $(BUILD)
export FLOW_RTL    = $(RTL)

YOSYS    ?= yosys
OPENROAD ?= openroad -no_init -exit

RTL     ?= $(ROOT)/rtl/mpe_pkg.sv $(sort $(filter-out %/mpe_pkg.sv,$(wildcard $(ROOT)/rtl/*.sv)))
SDC     := $(wildcard $(ROOT)/constraints/*.sdc)
SETUP   := $(FLOW)/setup.tcl $(FLOW)/bondpad.lef
MODES   := func shift bist

.PHONY: all synth floorplan scan grid global place stitch clock route_global route eco eco2 eco_shift eco_skew eco_hold eco_last final views gds clock_report route_report timing picture congestion checks check_floorplan ci clean FORCE
all: place

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# A stage reruns only when the checksum of its inputs changes; the stamp file keeps its date otherwise
define stamp
	@mkdir -p $(BUILD)
	@{ md5sum $(filter-out FORCE,$^); echo "kit $(PDK_ROOT)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define run_openroad
	@echo "$(1): $(BUILD)/$(1).log"
	@$(OPENROAD) $(2) > $(BUILD)/$(1).log 2>&1 || { tail -n 30 $(BUILD)/$(1).log; exit 1; }
endef

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
$(BUILD)/synth.md5: $(RTL) $(FLOW)/synth.tcl $(SETUP) FORCE
	$(stamp)
$(BUILD)/synth.v: $(BUILD)/synth.md5
	@echo "synth: $(BUILD)/synth.log"
	@$(YOSYS) -c $(FLOW)/synth.tcl > $(BUILD)/synth.log 2>&1 || { tail -n 30 $(BUILD)/synth.log; exit 1; }

$(BUILD)/floorplan.md5: $(BUILD)/synth.v $(FLOW)/floorplan.tcl $(FLOW)/floorplan_settings.tcl $(SETUP) FORCE
	$(stamp)
$(BUILD)/floorplan.odb: $(BUILD)/floorplan.md5
	$(call run_openroad,floorplan,$(FLOW)/floorplan.tcl)

$(BUILD)/scan.md5: $(BUILD)/floorplan.odb $(FLOW)/scan.tcl $(SETUP) FORCE
	$(stamp)
$(BUILD)/scan.odb: $(BUILD)/scan.md5
	$(call run_openroad,scan,$(FLOW)/scan.tcl)

$(BUILD)/grid.md5: $(BUILD)/scan.odb $(FLOW)/grid.tcl $(FLOW)/floorplan_settings.tcl $(SETUP) FORCE
	$(stamp)
$(BUILD)/grid.odb: $(BUILD)/grid.md5
	$(call run_openroad,grid,$(FLOW)/grid.tcl)

$(BUILD)/global.md5: $(BUILD)/grid.odb $(FLOW)/global.tcl $(SDC) $(SETUP) FORCE
	$(stamp)
$(BUILD)/global.odb: $(BUILD)/global.md5
	$(call run_openroad,global,$(FLOW)/global.tcl)

$(BUILD)/place.md5: $(BUILD)/global.odb $(FLOW)/place.tcl $(SDC) $(SETUP) FORCE
	$(stamp)
$(BUILD)/place.odb: $(BUILD)/place.md5
	$(call run_openroad,place,$(FLOW)/place.tcl)

$(BUILD)/stitch.md5: $(BUILD)/place.odb $(FLOW)/stitch.tcl $(SDC) $(SETUP) FORCE
	$(stamp)
$(BUILD)/stitch.odb: $(BUILD)/stitch.md5
	$(call run_openroad,stitch,$(FLOW)/stitch.tcl)

# The shift-mode hold repair needs a session of its own, and a failed one leaves no clock.odb behind
$(BUILD)/clock.md5: $(BUILD)/stitch.odb $(FLOW)/clock.tcl $(FLOW)/clock_shift.tcl $(FLOW)/check_inputs.tcl $(SDC) $(SETUP) FORCE
	$(stamp)
$(BUILD)/clock.odb: $(BUILD)/clock.md5
	$(call run_openroad,clock,$(FLOW)/clock.tcl)
	@echo "clock_shift: $(BUILD)/clock_shift.log"
	@$(OPENROAD) $(FLOW)/clock_shift.tcl > $(BUILD)/clock_shift.log 2>&1 || { tail -n 30 $(BUILD)/clock_shift.log; rm -f $@; exit 1; }

$(BUILD)/route_global.md5: $(BUILD)/clock.odb $(FLOW)/route_global.tcl $(FLOW)/check_inputs.tcl $(SDC) $(SETUP) FORCE
	$(stamp)
$(BUILD)/route_global.odb: $(BUILD)/route_global.md5
	$(call run_openroad,route_global,$(FLOW)/route_global.tcl)

$(BUILD)/route.md5: $(BUILD)/route_global.odb $(FLOW)/route_detail.tcl $(FLOW)/reroute.tcl $(FLOW)/check_inputs.tcl $(SETUP) FORCE
	$(stamp)
$(BUILD)/route.odb: $(BUILD)/route.md5
	$(call run_openroad,route_detail,$(FLOW)/route_detail.tcl)

# Parasitics of a routed stage at the slow and fast corner, with its timing, in a session that saves nothing
# Stamped like the stages, so that an extraction reruns when its script's content changes, not its date
define extract_stage
$(BUILD)/$(1)_extract.md5: $(BUILD)/$(1).odb $(FLOW)/extract.tcl $(FLOW)/names.tcl $(SDC) $(SETUP) FORCE
	$$(stamp)
$(BUILD)/$(1)_slow.spef $(BUILD)/$(1)_fast.spef &: $(BUILD)/$(1)_extract.md5
	@echo "$(1) extract: $(BUILD)/$(1)_extract.log"
	@FLOW_STAGE=$(1) $(OPENROAD) $(FLOW)/extract.tcl > $(BUILD)/$(1)_extract.log 2>&1 || { tail -n 30 $(BUILD)/$(1)_extract.log; exit 1; }
$(1)_extract: $(BUILD)/$(1)_slow.spef
endef
$(foreach stage,route eco eco2 eco_shift eco_skew eco_hold,$(eval $(call extract_stage,$(stage))))
.PHONY: route_extract eco_extract eco2_extract eco_shift_extract eco_skew_extract eco_hold_extract

# Repair on the routed database's own parasitics, functional constraints first, then shift hold, each
# routing again only the nets it changed
$(BUILD)/eco.md5: $(BUILD)/route.odb $(BUILD)/route_slow.spef $(BUILD)/route_fast.spef $(FLOW)/eco.tcl $(FLOW)/reroute.tcl $(FLOW)/eco_window.tcl $(FLOW)/eco_ports.tcl $(FLOW)/eco_rules.tcl $(FLOW)/names.tcl $(FLOW)/check_inputs.tcl $(SDC) $(SETUP) FORCE
	$(stamp)
$(BUILD)/eco.odb: $(BUILD)/eco.md5
	$(call run_openroad,eco,$(FLOW)/eco.tcl)

# A second functional pass on the first one's routed and extracted result (see eco.tcl)
$(BUILD)/eco2.md5: $(BUILD)/eco.odb $(BUILD)/eco_slow.spef $(BUILD)/eco_fast.spef $(FLOW)/eco.tcl $(FLOW)/reroute.tcl $(FLOW)/eco_window.tcl $(FLOW)/eco_ports.tcl $(FLOW)/eco_rules.tcl $(FLOW)/names.tcl $(FLOW)/check_inputs.tcl $(SDC) $(SETUP) FORCE
	$(stamp)
# The stages are named on the command line: a target-specific export would reach eco.odb's recipe too
$(BUILD)/eco2.odb: $(BUILD)/eco2.md5
	@echo "eco2: $(BUILD)/eco2.log"
	@FLOW_ECO_FROM=eco FLOW_ECO_TO=eco2 $(OPENROAD) $(FLOW)/eco.tcl > $(BUILD)/eco2.log 2>&1 || { tail -n 30 $(BUILD)/eco2.log; exit 1; }

$(BUILD)/eco_shift.md5: $(BUILD)/eco2.odb $(BUILD)/eco2_slow.spef $(BUILD)/eco2_fast.spef $(FLOW)/eco_shift.tcl $(FLOW)/reroute.tcl $(FLOW)/eco_window.tcl $(FLOW)/names.tcl $(FLOW)/check_inputs.tcl $(SDC) $(SETUP) FORCE
	$(stamp)
$(BUILD)/eco_shift.odb: $(BUILD)/eco_shift.md5
	$(call run_openroad,eco_shift,$(FLOW)/eco_shift.tcl)

# Useful skew at the clock gates on the shift ECO's routed and extracted result (see eco_skew.tcl)
$(BUILD)/eco_skew.md5: $(BUILD)/eco_shift.odb $(BUILD)/eco_shift_slow.spef $(BUILD)/eco_shift_fast.spef $(FLOW)/eco_skew.tcl $(FLOW)/reroute.tcl $(FLOW)/eco_rules.tcl $(FLOW)/eco_ports.tcl $(FLOW)/names.tcl $(FLOW)/check_inputs.tcl $(SDC) $(SETUP) FORCE
	$(stamp)
$(BUILD)/eco_skew.odb: $(BUILD)/eco_skew.md5
	$(call run_openroad,eco_skew,$(FLOW)/eco_skew.tcl)

# Shift hold once more on the last functional stage's routed and extracted result (see eco_hold.tcl)
$(BUILD)/eco_hold.md5: $(BUILD)/eco_skew.odb $(BUILD)/eco_skew_slow.spef $(BUILD)/eco_skew_fast.spef $(FLOW)/eco_hold.tcl $(FLOW)/reroute.tcl $(FLOW)/names.tcl $(FLOW)/check_inputs.tcl $(SDC) $(SETUP) FORCE
	$(stamp)
$(BUILD)/eco_hold.odb: $(BUILD)/eco_hold.md5
	$(call run_openroad,eco_hold,$(FLOW)/eco_hold.tcl)

# Scan links out of a synchronizer's first stage and the last setup misses, on the extracted result (see
# eco_last.tcl); it also writes the chain list that the scan flush reads
$(BUILD)/eco_last.md5: $(BUILD)/eco_hold.odb $(BUILD)/eco_hold_slow.spef $(BUILD)/eco_hold_fast.spef $(BUILD)/stitch.odb $(FLOW)/eco_last.tcl $(FLOW)/reroute.tcl $(FLOW)/names.tcl $(FLOW)/check_inputs.tcl $(SDC) $(SETUP) FORCE
	$(stamp)
$(BUILD)/eco_last.odb $(BUILD)/scan_chains_final.txt &: $(BUILD)/eco_last.md5
	$(call run_openroad,eco_last,$(FLOW)/eco_last.tcl)

# ----------------------------------------------------------------------------
# Final database, hand-off views and layout
# ----------------------------------------------------------------------------
FINAL_FROM ?= eco_last
CORNERS    := slow typ fast
PYTHON_EXE ?= python3
KLAYOUT    ?= klayout
KIT_SCRIPT := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts
KIT_RUN     = PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout $(KLAYOUT) -n sg13g2 -zz -r
# Die width, die height and bond pad size as the floorplan sets them
FLOORPLAN   = $(shell echo 'source $(FLOW)/floorplan_settings.tcl; puts "[lrange $$die_area 2 3] $$bond_pad_size"' | tclsh)

define run_tool
	@echo "$(1): $(BUILD)/$(1).log"
	@$(2) > $(BUILD)/$(1).log 2>&1 || { tail -n 30 $(BUILD)/$(1).log; rm -f $@; exit 1; }
endef

$(BUILD)/final.md5: $(BUILD)/$(FINAL_FROM).odb $(FLOW)/final.tcl $(FLOW)/names.tcl $(FLOW)/check_inputs.tcl $(SDC) $(SETUP) FORCE
	$(stamp)
$(BUILD)/final.odb: export FLOW_FINAL_FROM = $(FINAL_FROM)
$(BUILD)/final.odb: $(BUILD)/final.md5
	$(call run_openroad,final,$(FLOW)/final.tcl)

# Parasitics and timing view, one corner a session
$(BUILD)/final_%.lib $(BUILD)/final_%.spef: $(BUILD)/final.odb $(FLOW)/final_views.tcl $(SDC) $(SETUP)
	@echo "final views $*: $(BUILD)/final_views_$*.log"
	@FLOW_CORNER=$* $(OPENROAD) $(FLOW)/final_views.tcl > $(BUILD)/final_views_$*.log 2>&1 || { tail -n 30 $(BUILD)/final_views_$*.log; exit 1; }

# Die abstract, and the netlist without and with the physical-only cells
$(BUILD)/final_abstract.lef $(BUILD)/final_netlist.v $(BUILD)/final_netlist_physical.v &: $(BUILD)/final.odb $(ROOT)/scripts/handoff_views.tcl $(SETUP)
	$(call run_openroad,handoff_views,$(ROOT)/scripts/handoff_views.tcl)

# Constraints of one mode as the final database reads them, with every corner's extraction
$(BUILD)/final_%.sdc: $(BUILD)/final.odb $(foreach corner,$(CORNERS),$(BUILD)/final_$(corner).spef) $(ROOT)/scripts/handoff_sdc.tcl $(SDC) $(SETUP)
	@echo "final sdc $*: $(BUILD)/handoff_sdc_$*.log"
	@HANDOFF_MODE=$* $(OPENROAD) $(ROOT)/scripts/handoff_sdc.tcl > $(BUILD)/handoff_sdc_$*.log 2>&1 || { tail -n 30 $(BUILD)/handoff_sdc_$*.log; exit 1; }

# Pad map of the final database, judged against the specification's; a difference fails views
$(BUILD)/final_pads.txt: $(BUILD)/final.odb $(ROOT)/scripts/pad_map.tcl $(FLOW)/floorplan_settings.tcl
	$(call run_openroad,pad_map,$(ROOT)/scripts/pad_map.tcl)

$(BUILD)/pad_map_check.txt: $(BUILD)/final_pads.txt $(ROOT)/doc/pad_map.txt $(ROOT)/scripts/check_pad_map.py
	@$(PYTHON_EXE) $(ROOT)/scripts/check_pad_map.py $(ROOT)/doc/pad_map.txt $< > $@.tmp; status=$$?; \
	cat $@.tmp; if [ $$status -eq 0 ]; then mv $@.tmp $@; else rm -f $@.tmp; exit 1; fi

# The kit's generator names the cell after the file, which must differ from the LEF's mpe_bondpad
$(BUILD)/bondpad_square.gds: $(FLOW)/floorplan_settings.tcl
	$(call run_tool,bondpad,$(KIT_RUN) $(KIT_SCRIPT)/bondpad.py -rd diameter=$(word 3,$(FLOORPLAN)) -rd shape=square -rd output=$@)

$(BUILD)/stream.gds: $(BUILD)/final.odb $(BUILD)/bondpad_square.gds $(FLOW)/stream.py $(FLOW)/bondpad.lef
	$(call run_tool,stream,$(PYTHON_EXE) $(FLOW)/stream.py $(BUILD)/final.def $(BUILD)/bondpad_square.gds $@)

# The kit's seal ring script takes the die height as its width
$(BUILD)/seal.gds: $(BUILD)/stream.gds $(FLOW)/floorplan_settings.tcl
	$(call run_tool,seal,$(KIT_RUN) $(KIT_SCRIPT)/sealring.py -rd input=$< -rd output=$@ -rd width=$(word 2,$(FLOORPLAN)) -rd height=$(word 1,$(FLOORPLAN)))

# The kit fills the metals; its Activ fill does not finish on a die of this size, so fill.py takes it
$(BUILD)/metal_fill.gds: $(BUILD)/seal.gds
	$(call run_tool,metal_fill,$(KIT_RUN) $(KIT_SCRIPT)/filler.py -rd no_activ -rd output_file=$@ $<)

$(BUILD)/final.gds: $(BUILD)/metal_fill.gds $(FLOW)/fill.py
	$(call run_tool,fill,$(PYTHON_EXE) $(FLOW)/fill.py $< $@)

# The hand-off parasitics must carry sign-off's corner scaling of resistance and capacitance
$(BUILD)/final_views_check.txt: $(foreach corner,$(CORNERS),$(BUILD)/final_$(corner).spef) $(ROOT)/scripts/check_views.py
	@echo "views check: $@"
	@python3 $(ROOT)/scripts/check_views.py $(BUILD) > $@.new || { cat $@.new; rm -f $@.new; exit 1; }
	@mv $@.new $@

final: $(BUILD)/final.odb
views: $(foreach corner,$(CORNERS),$(BUILD)/final_$(corner).lib) $(BUILD)/final_views_check.txt
views: $(BUILD)/final_abstract.lef $(BUILD)/final_netlist.v $(foreach mode,$(MODES),$(BUILD)/final_$(mode).sdc) $(BUILD)/pad_map_check.txt
gds:   $(BUILD)/final.gds

synth:     $(BUILD)/synth.v
floorplan: $(BUILD)/floorplan.odb
scan:      $(BUILD)/scan.odb
grid:      $(BUILD)/grid.odb
global:    $(BUILD)/global.odb
place:     $(BUILD)/place.odb
stitch:    $(BUILD)/stitch.odb
clock:     $(BUILD)/clock.odb
route_global: $(BUILD)/route_global.odb
route:     $(BUILD)/route.odb
eco:       $(BUILD)/eco.odb
eco2:      $(BUILD)/eco2.odb
eco_shift: $(BUILD)/eco_shift.odb
eco_skew:  $(BUILD)/eco_skew.odb
eco_hold:  $(BUILD)/eco_hold.odb
eco_last:  $(BUILD)/eco_last.odb

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
$(BUILD)/timing.md5: $(BUILD)/place.odb $(FLOW)/timing.tcl $(SDC) $(SETUP) FORCE
	$(stamp)
$(BUILD)/timing.txt: $(BUILD)/timing.md5
	@rm -f $@
	@for mode in $(MODES); do \
	  echo "timing $$mode: $(BUILD)/timing_$$mode.log"; \
	  FLOW_MODE=$$mode $(OPENROAD) $(FLOW)/timing.tcl > $(BUILD)/timing_$$mode.log 2>&1 || exit 1; \
	  cat $(BUILD)/timing_$$mode.txt >> $@; \
	done
	@grep -h -A4 "^mode" $@

timing: $(BUILD)/timing.txt

# Insertion delay and skew at every corner in func, slack in every mode at slow and fast, one corner a session
CLOCK_RUNS := func:slow func:typ func:fast shift:slow shift:fast bist:slow bist:fast

$(BUILD)/clock_report.txt: $(BUILD)/clock.odb $(FLOW)/clock_report.tcl $(SDC) $(SETUP)
	@rm -f $@
	@for run in $(CLOCK_RUNS); do \
	  mode=$${run%:*}; corner=$${run#*:}; \
	  echo "clock report $$mode $$corner: $(BUILD)/clock_report_$${mode}_$$corner.log"; \
	  FLOW_MODE=$$mode FLOW_CORNER=$$corner $(OPENROAD) $(FLOW)/clock_report.tcl > $(BUILD)/clock_report_$${mode}_$$corner.log 2>&1 || exit 1; \
	  cat $(BUILD)/clock_report_$${mode}_$$corner.txt >> $@; \
	done
	@grep -h -A10 "^mode" $@ | grep -v "^\[\|^--"

clock_report: $(BUILD)/clock_report.txt

# The same figures on the routed database, with extracted parasitics
$(BUILD)/route_report.txt: $(BUILD)/$(FINAL_FROM).odb $(FLOW)/clock_report.tcl $(SDC) $(SETUP)
	@rm -f $@
	@for run in $(CLOCK_RUNS); do \
	  mode=$${run%:*}; corner=$${run#*:}; \
	  echo "route report $$mode $$corner: $(BUILD)/route_report_$${mode}_$$corner.log"; \
	  FLOW_STAGE=$(FINAL_FROM) FLOW_MODE=$$mode FLOW_CORNER=$$corner $(OPENROAD) $(FLOW)/clock_report.tcl > $(BUILD)/route_report_$${mode}_$$corner.log 2>&1 || exit 1; \
	  cat $(BUILD)/$(FINAL_FROM)_report_$${mode}_$$corner.txt >> $@; \
	done
	@grep -h -A10 "^mode" $@ | grep -v "^\[\|^--"
	@targets=$$(grep -c "^  clock target clk .*: \(PASS\|FAIL\)$$" $@); \
	if [ "$$targets" -ne 3 ] || grep -q "^  clock target clk .*: FAIL$$" $@; then \
	  echo "route report: clk insertion or skew target missed, or not judged at every corner"; \
	  mv $@ $@.failed; exit 1; \
	fi

route_report: $(BUILD)/route_report.txt

# Layout picture of the placed design, committed beside the README
picture: $(BUILD)/place.odb $(FLOW)/picture.tcl $(FLOW)/picture.py
	@FLOW_STAGE=place $(OPENROAD) $(FLOW)/picture.tcl > $(BUILD)/picture.log 2>&1
	@python3 $(FLOW)/picture.py $(BUILD)/place.def $(BUILD)/place.boxes $(ROOT)/doc/layout_place.png >> $(BUILD)/picture.log 2>&1
	@echo "picture: $(ROOT)/doc/layout_place.png"

# ----------------------------------------------------------------------------
# Hand-off reports of the final database
# ----------------------------------------------------------------------------
# Slack of every mode at every corner and clock latency per corner, one mode and corner a session
$(BUILD)/handoff_timing.txt: $(BUILD)/final.odb $(foreach corner,$(CORNERS),$(BUILD)/final_$(corner).spef) $(ROOT)/scripts/handoff_timing.tcl $(ROOT)/scripts/handoff_report.py $(SDC) $(SETUP)
	@rm -f $@
	@for mode in $(MODES); do for corner in $(CORNERS); do \
	  log=$(BUILD)/handoff_timing_$${mode}_$$corner.log; echo "handoff timing $$mode $$corner: $$log"; \
	  HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner $(OPENROAD) $(ROOT)/scripts/handoff_timing.tcl > $$log 2>&1 || { tail -n 30 $$log; exit 1; }; \
	done; done
	@$(PYTHON_EXE) $(ROOT)/scripts/handoff_report.py timing $(BUILD) $@

# The bench runs of the power ratios; a ratio over its limit still gives the report
$(BUILD)/handoff_power.txt: $(BUILD)/final.odb $(BUILD)/final_netlist.v $(BUILD)/final_typ.spef $(ROOT)/scripts/power_ratio.sh $(ROOT)/scripts/power_ratio.tcl $(ROOT)/scripts/handoff_report.py
	@rm -f $@ $(BUILD)/handoff_power/*.power.log
	@echo "handoff power: $(BUILD)/handoff_power.log"
	@POWER_BUILD=$(BUILD)/handoff_power $(ROOT)/scripts/power_ratio.sh $(BUILD)/final_netlist.v $(BUILD)/final.odb $(BUILD)/final_typ.spef \
	  > $(BUILD)/handoff_power.log 2>&1 || tail -n 5 $(BUILD)/handoff_power.log
	@$(PYTHON_EXE) $(ROOT)/scripts/handoff_report.py power $(BUILD) $@

# Static drop of VDD and VSS from the workload's activity, fed at the core supply pads
$(BUILD)/handoff_ir.txt: $(BUILD)/handoff_power.txt $(BUILD)/final_typ.spef $(ROOT)/scripts/handoff_ir.tcl $(ROOT)/scripts/handoff_report.py $(SETUP)
	@rm -f $@ $(BUILD)/handoff_ir_data.txt
	$(call run_openroad,handoff_ir,$(ROOT)/scripts/handoff_ir.tcl)
	@$(PYTHON_EXE) $(ROOT)/scripts/handoff_report.py ir $(BUILD) $@

.PHONY: handoff handoff_timing handoff_power handoff_ir
handoff_timing: $(BUILD)/handoff_timing.txt
handoff_power:  $(BUILD)/handoff_power.txt
handoff_ir:     $(BUILD)/handoff_ir.txt
handoff: handoff_timing handoff_power handoff_ir

$(BUILD)/congestion.txt: $(BUILD)/place.odb $(FLOW)/congestion.tcl
	$(call run_openroad,congestion,$(FLOW)/congestion.tcl)

congestion: $(BUILD)/congestion.txt
	@cat $<

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
# Constraints are read once for each mode in a fresh session, then the layout is judged once
checks: $(BUILD)/place.odb
	@status=0; \
	for mode in $(MODES); do \
	  FLOW_MODE=$$mode $(OPENROAD) $(FLOW)/check_constraints.tcl > $(BUILD)/check_$$mode.log 2>&1 || status=1; \
	  grep -h "^check" $(BUILD)/check_$$mode.log; \
	done; \
	$(OPENROAD) $(FLOW)/check_layout.tcl > $(BUILD)/check_layout.log 2>&1 || status=1; \
	grep -h "^check" $(BUILD)/check_layout.log; \
	exit $$status

check_floorplan: $(BUILD)/place.odb
	@$(OPENROAD) $(ROOT)/scripts/check_floorplan.tcl > $(BUILD)/check_floorplan.log 2>&1; \
	status=$$?; grep -h "^floorplan" $(BUILD)/check_floorplan.log; exit $$status

ci: place
	@$(MAKE) -f $(FLOW)/Makefile --no-print-directory -k checks check_floorplan

clean:
	rm -rf $(BUILD)

FORCE:
