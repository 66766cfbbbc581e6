FLOW_HOME ?= /opt/orfs/flow
FLOW_BUILD := $(CURDIR)/build/flow
FLOW_BANK_VIEWS := $(FLOW_BUILD)/ctu_bank/views
# thread counts are fixed, so that a rerun repeats; the top runs alone once the
# bank's views are written
FLOW_CORES_ctu_bank := 8
FLOW_CORES_ctu_top := 12
FLOW_LEVELS := ctu_bank ctu_top
FLOW_STAGES_ctu_bank := synth floorplan place cts grt route repair finish
FLOW_STAGES_ctu_top := synth floorplan place cts grt route eco repair finish

# the platform sets DONT_USE_CELLS with '=', so the list goes on the command line;
# DFFHQx4 has no scan twin, and SDFH stays usable so that repair can size scan flops
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4*

flow_orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(FLOW_BUILD)/$(1) \
  NUM_CORES=$(or $(FLOW_CORES_$(1)),$(FLOW_CORES_ctu_bank)) DONT_USE_CELLS='$(FLOW_DONT_USE)'
flow_results = $(FLOW_BUILD)/$(1)/results/asap7/$(1)/base
flow_stamps = $(FLOW_BUILD)/$(1)/stamps

# ORFS steps, result and own scripts of each stage
flow_steps_synth := do-yosys-canonicalize do-yosys do-1_synth
flow_steps_floorplan := do-floorplan
flow_steps_place := do-place
flow_steps_cts := do-cts
# the top's hook and routing settings are given here, not in its config, which
# every stage hashes. Nets that cross the queue SRAM row in the band were taken
# round it on M2 and M3, 218 ps of setup before repair in run 29's route; with
# resistance-aware layers the critical tenth of the nets run over it on M6, and
# the same database started repair at -18.9 ps
FLOW_GRT_TOP := PRE_GLOBAL_ROUTE_TCL=$(CURDIR)/flow/scripts/top_pre_global_route.tcl ENABLE_RESISTANCE_AWARE=1 \
  GLOBAL_ROUTE_ARGS="-congestion_iterations 30 -congestion_report_iter_step 5 -verbose -critical_nets_percentage 10"
flow_steps_grt = do-grt$(if $(filter ctu_top,$(1)), $(FLOW_GRT_TOP))
flow_steps_route := do-5_2_route
# the top's ECO stage keeps a setup margin for its full reroute and a hold
# margin at the bank inputs, and keeps every register within 95 ps of the
# latest clock sink of either level, the bank's by the insertion that its views
# measure; its port registers stay within 5% of the period of their mean
# (sign-off's port skew limit)
FLOW_ECO_TOP := ECO_PARTITION=ctu_bank ECO_PARTITION_HOLD_MARGIN=20 \
  ECO_PARTITION_CLOCK=$(FLOW_BANK_VIEWS)/ctu_bank_clock.txt ECO_SKEW_LIMIT=95 ECO_PORT_SKEW_LIMIT=47.15
flow_steps_eco = run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=5_4_eco \
  $(if $(filter ctu_top,$(1)),ECO_SETUP_MARGIN=10 $(FLOW_ECO_TOP) ECO_PORT_SKEW_MARGIN=8) ECO_RESULT=5_4_eco.odb \
  do-5_route.sdc
# the repair mends what the extraction still misses, with an incremental route,
# on the detailed route itself: the ECO stage's full reroute lost what its edits
# gained, at the bank from -18.8 to -36.7 ps (run 27) and at the top from
# +9.8 to -23.1 ps (run 25), and took two hours at the top. The ECO stage stays
# a target of its own, outside the chain of stages. The top repairs in one
# round, since each of its incremental routes takes about an hour; with no
# round it only reports and fills, as in run 32, whose round stopped on DRT-1231
FLOW_TOP_REPAIR_ROUNDS ?= 1
flow_steps_repair = run RUN_SCRIPT=$(CURDIR)/flow/scripts/repair.tcl RUN_LOG_NAME_STEM=5_5_repair ECO_SETUP_MARGIN=5 \
  REPAIR_START=5_2_route.odb $(if $(filter ctu_top,$(1)),$(FLOW_ECO_TOP) ECO_PORT_SKEW_MARGIN=4 REPAIR_ROUNDS=$(FLOW_TOP_REPAIR_ROUNDS),REPAIR_ROUNDS=2) \
  do-5_route.sdc
flow_steps_finish := do-finish do-gds

flow_result_synth := 1_synth.odb
flow_result_floorplan := 2_floorplan.odb
flow_result_place := 3_place.odb
flow_result_cts := 4_cts.odb
flow_result_grt := 5_1_grt.odb
flow_result_route := 5_2_route.odb
flow_result_eco := 5_4_eco.odb
flow_result_repair := 5_route.odb
flow_result_finish := 6_final.odb

flow_scripts_synth :=
flow_scripts_floorplan = flow/scripts/scan_swap.tcl flow/scripts/pin_rows.tcl $(wildcard flow/$(1)/*.tcl)
flow_scripts_place := flow/scripts/post_global_place.tcl flow/scripts/scan_stitch.tcl flow/scripts/supply_connect.tcl
flow_scripts_cts = flow/scripts/pre_cts.tcl flow/scripts/post_cts.tcl flow/scripts/clock_attach.tcl \
  flow/scripts/clock_report.tcl flow/scripts/vt_share.tcl \
  $(if $(filter ctu_top,$(1)),flow/scripts/top_pre_cts.tcl flow/scripts/top_post_cts.tcl flow/scripts/top_clock_arrival.tcl)
flow_scripts_grt = flow/scripts/pre_global_route.tcl flow/scripts/supply_connect.tcl \
  $(if $(filter ctu_top,$(1)),flow/scripts/top_pre_global_route.tcl flow/scripts/top_post_global_route.tcl)
flow_scripts_route :=
flow_scripts_eco := flow/scripts/eco.tcl flow/scripts/eco_common.tcl flow/scripts/eco_extract.tcl flow/scripts/eco_route.tcl \
  flow/scripts/eco_clock_slew.tcl flow/scripts/eco_skew.tcl flow/scripts/eco_register_skew.tcl \
  flow/scripts/eco_timing.tcl
flow_scripts_repair := flow/scripts/repair.tcl flow/scripts/repair_round.tcl flow/scripts/repair_route.tcl \
  flow/scripts/eco_common.tcl flow/scripts/eco_extract.tcl flow/scripts/eco_timing.tcl flow/scripts/eco_register_skew.tcl
flow_scripts_finish :=

flow_previous_synth :=
flow_previous_floorplan := synth
flow_previous_place := floorplan
flow_previous_cts := place
flow_previous_grt := cts
flow_previous_route := grt
flow_previous_eco := route
flow_previous_repair := route
flow_previous_finish := repair

# synthesis reads only these settings besides the RTL; the SDC, which it only
# copies, is given to the floorplan afresh
FLOW_SYNTH_SETTINGS := ^export (PLATFORM|DESIGN_NAME|SYNTH_\w+|ASAP7_USE_VT|ADDER_MAP_FILE|ABC_\w+|CORNER|ADDITIONAL_LIBS|ADDITIONAL_LEFS)\b

# a stage runs again when the content of its inputs changes: the .inputs stamp
# holds their hashes and is rewritten only when one of them differs
# the bank's views are listed when the recipe runs, since a clean build writes
# them after make has read this file
define flow_stage
$(call flow_stamps,$(1))/$(2).inputs: $(if $(flow_previous_$(2)),$(call flow_stamps,$(1))/$(flow_previous_$(2)).done) flow-force
	@mkdir -p $$(@D)
	@{ echo '$$(call flow_orfs,$(1)) $(flow_steps_$(2))'; \
	  $(if $(filter synth,$(2)),grep -hE '$(FLOW_SYNTH_SETTINGS)' flow/common.mk flow/$(1)/config.mk;) \
	  sha256sum $(if $(filter-out synth,$(2)),flow/common.mk flow/$(1)/config.mk constraints/$(1).sdc) $(call flow_scripts_$(2),$(1)) \
	    $(if $(flow_previous_$(2)),$(call flow_results,$(1))/$(flow_result_$(flow_previous_$(2)))) \
	    $(if $(filter synth,$(2)),$$$$($$(call flow_orfs,$(1)) print-VERILOG_FILES | sed -n 's/^VERILOG_FILES: //p')) \
	    $(if $(filter ctu_top,$(1)),$$(filter-out $(if $(filter finish,$(2)),,%.gds),$$(wildcard $(FLOW_BUILD)/ctu_bank/views/*))); \
	} > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "flow: $(1) $(2) inputs changed"; fi

$(call flow_stamps,$(1))/$(2).done: $(call flow_stamps,$(1))/$(2).inputs
	$(if $(filter floorplan,$(2)),cp constraints/$(1).sdc $(call flow_results,$(1))/1_synth.sdc)
	$$(call flow_orfs,$(1)) $(flow_steps_$(2))
	@touch $$@

.PHONY: flow-$(1)-$(2)
flow-$(1)-$(2): $(call flow_stamps,$(1))/$(2).done
endef

$(foreach level,$(FLOW_LEVELS),$(foreach stage,$(FLOW_STAGES_$(level)),$(eval $(call flow_stage,$(level),$(stage)))))

# views of a level for the level above, one corner a session, the bank's from
# the stage named here and the top's from its final database; a routed level's
# GDS goes beside them
FLOW_BANK_VIEW_STAGE ?= finish
flow_view_stage_ctu_bank = $(FLOW_BANK_VIEW_STAGE)
flow_view_stage_ctu_top := finish
flow_view_corners_ctu_bank := slow typical fast
flow_view_corners_ctu_top := slow fast
# the top's views are also timed by the bank's Liberty, which its database does
# not hold. Its SPEF is named so that a missing one stops the rule, where the
# script would fall back to estimated parasitics.
flow_view_inputs_ctu_top := $(call flow_results,ctu_top)/6_final.spef $(FLOW_BANK_VIEWS)/ctu_bank_slow.lib \
  $(FLOW_BANK_VIEWS)/ctu_bank_fast.lib

define flow_views
$(call flow_stamps,$(1))/views.inputs: $(call flow_stamps,$(1))/$(flow_view_stage_$(1)).done flow-force
	@{ echo $(flow_view_stage_$(1)); sha256sum flow/scripts/abstract.tcl constraints/$(1).sdc \
	    $(call flow_results,$(1))/$(flow_result_$(flow_view_stage_$(1))) \
	    $(if $(filter finish,$(flow_view_stage_$(1))),$(call flow_results,$(1))/6_final.gds) $(flow_view_inputs_$(1)); } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "flow: $(1) views inputs changed"; fi

$(call flow_stamps,$(1))/views.done: $(call flow_stamps,$(1))/views.inputs
	for corner in $(flow_view_corners_$(1)); do \
	  $$(call flow_orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/abstract.tcl CORNERS=$$$$corner \
	    RUN_LOG_NAME_STEM=abstract_$$$$corner ABSTRACT_DIR=$(FLOW_BUILD)/$(1)/views \
	    ABSTRACT_STAGE=$(basename $(flow_result_$(flow_view_stage_$(1)))) || exit 1; \
	done
	$(if $(filter finish,$(flow_view_stage_$(1))),cp $(call flow_results,$(1))/6_final.gds $(FLOW_BUILD)/$(1)/views/$(1).gds)
	@touch $$@

.PHONY: flow-$(1)-views
flow-$(1)-views: $(call flow_stamps,$(1))/views.done
endef

$(foreach level,$(FLOW_LEVELS),$(eval $(call flow_views,$(level))))

$(call flow_stamps,ctu_top)/synth.inputs: $(call flow_stamps,ctu_bank)/views.done

.PHONY: flow flow-force
flow: flow-ctu_bank-finish flow-ctu_bank-views flow-ctu_top-finish flow-ctu_top-views

flow-force:

# setup and hold paths of a level's stage in one mode at one corner
FLOW_REPORT_CORNER ?= slow
FLOW_REPORT_MODE ?= func

flow-%-report:
	$(call flow_orfs,$(firstword $(subst -, ,$*))) run RUN_SCRIPT=$(CURDIR)/flow/scripts/report_timing.tcl \
	  CORNERS=$(FLOW_REPORT_CORNER) SIGNOFF_MODE=$(FLOW_REPORT_MODE) \
	  RUN_LOG_NAME_STEM=report_$(lastword $(subst -, ,$*))_$(FLOW_REPORT_MODE)_$(FLOW_REPORT_CORNER) \
	  REPORT_DB=$(call flow_results,$(firstword $(subst -, ,$*)))/$(flow_result_$(lastword $(subst -, ,$*)))

# floorplan and scan targets on the placed bank
.PHONY: check-floorplan check-floorplan-%
check-floorplan: check-floorplan-ctu_bank

check-floorplan-%: $(FLOW_BUILD)/%/stamps/place.done
	CHECK_LEVEL=$* CHECK_DB=$(call flow_results,$*)/3_place.odb openroad -no_init -exit scripts/check_floorplan.tcl
