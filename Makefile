SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
THREADS ?= 4
BUILD := build
export PLATFORM_DIR

include tools/tools.mk

json = $(shell python3 -c 'import json; d=json.load(open("$(1)")); print(" ".join(d$(2)) if isinstance(d$(2), list) else d$(2))' 2>/dev/null)
kit = $(shell echo 'source flow/common/kit.tcl; puts [join $(1)]' | tclsh)

# LEVELS
# Settings that the Makefile needs per level. The flow's own settings stand
# in flow/LEVEL/config.tcl.
LEVELS := decoder_slice vouvray_fec

decoder_slice_design := designs/decoder_slice.json
decoder_slice_boxes :=
decoder_slice_macro_lefs :=
decoder_slice_macro_libs_slow :=
decoder_slice_macro_libs_fast :=
decoder_slice_macro_libs_typical :=

vouvray_fec_design := design.json
vouvray_fec_boxes := decoder_slice fakeram7_256x256 fakeregfile_128x64
vouvray_fec_slice_views := $(BUILD)/decoder_slice/views
vouvray_fec_macro_lefs := $(PLATFORM_DIR)/lef/fakeram7_256x256.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
	$(vouvray_fec_slice_views)/decoder_slice.lef
vouvray_fec_macro_libs_slow := $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
	$(vouvray_fec_slice_views)/decoder_slice_slow.lib
vouvray_fec_macro_libs_fast := $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
	$(vouvray_fec_slice_views)/decoder_slice_fast.lib
vouvray_fec_macro_libs_typical := $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
	$(vouvray_fec_slice_views)/decoder_slice_typical.lib
# The top is synthesized and laid out against the slice's own views, so they
# are brought up to date first.
$(BUILD)/vouvray_fec/stamps/synth: decoder_slice-views

# Release 1.1's top is release 1.0's with an ECO (see RELEASE 1.1 ECO), and
# release 1.2's is release 1.1's with another (see RELEASE 1.2 ECO).
ECO_SOURCES := $(BUILD)/eco/src
ECO_BUILD := $(BUILD)/vouvray_fec_eco
REL12_SOURCES := $(BUILD)/eco_1_2/src
REL12_BUILD := $(BUILD)/vouvray_fec_1_2

# STAGES
# Each router stage reads the database of the one before and saves its own
# as NUMBER_STAGE.odb, with a DEF beside it.
ROUTER_STAGES := floorplan pdn scan_swap place cts route finish
floorplan_file := 2_floorplan
floorplan_input := 1_synth.v
floorplan_after := synth
pdn_file := 3_pdn
pdn_input := 2_floorplan.odb
pdn_after := floorplan
scan_swap_file := 4_scan_swap
scan_swap_input := 3_pdn.odb
scan_swap_after := pdn
place_file := 5_place
place_input := 4_scan_swap.odb
place_after := scan_swap
cts_file := 6_cts
cts_input := 5_place.odb
cts_after := place
route_file := 7_route
route_input := 6_cts.odb
route_after := cts
finish_file := 8_finish
finish_input := 7_route.odb
finish_after := route

# CONTENT STAMPS
# A stage is redone when the content of its inputs changes. Each stamp holds
# the checksums of the inputs and of the previous stage's stamp, and is only
# rewritten when that text changes, so make sees a new date only then.
define content_stamp
	@mkdir -p $(dir $(1))
	@sha256sum $(2) > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "stamp $(1) changed"; fi
endef

.PHONY: FORCE
FORCE:

define level_rules
$(1)_top := $$(call json,$$($(1)_design),["top"])
$(1)_files := $$(call json,$$($(1)_design),["files"])
$(1)_sdc := constraints/$(1).func.sdc
router_env_$(1) := LEVEL=$(1) FLOW_BUILD=$(BUILD)/$(1) FLOW_SDC='$$($(1)_sdc)' DESIGN_TOP=$$($(1)_top) \
	MACRO_LEFS='$$($(1)_macro_lefs)' MACRO_LIBS_SLOW='$$($(1)_macro_libs_slow)' \
	MACRO_LIBS_FAST='$$($(1)_macro_libs_fast)' MACRO_LIBS_TYPICAL='$$($(1)_macro_libs_typical)' PLATFORM_DIR=$(PLATFORM_DIR)

$(BUILD)/$(1)/stamps/synth: FORCE
	$$(call content_stamp,$$@,$$($(1)_design) $$($(1)_files) $$($(1)_sdc) $$($(1)_macro_libs_slow) \
		tools/synth.tcl tools/tools.mk flow/common/kit.tcl)

$(BUILD)/$(1)/1_synth.v: $(BUILD)/$(1)/stamps/synth
	@mkdir -p $(BUILD)/$(1)/logs
	$$(call synthesize,$(1),$$($(1)_top),$$($(1)_files),$$($(1)_sdc),$$($(1)_boxes),$$($(1)_macro_libs_slow))

.PHONY: $(1)-synth
$(1)-synth: $(BUILD)/$(1)/1_synth.v

# A picture of the placed level, drawn by OpenROAD without a display.
.PHONY: $(1)-picture
$(1)-picture: $(BUILD)/$(1)/5_place.odb
	QT_QPA_PLATFORM=offscreen MACRO_LEFS='$$($(1)_macro_lefs)' DEF=$(BUILD)/$(1)/5_place.def \
		PICTURE=$(BUILD)/$(1)/placed.png openroad -no_splash -threads $(THREADS) -exit flow/common/picture.tcl
endef

# A stage without a script of the level's own runs the common one.
define stage_rules
$(1)_$(2)_script := $$(firstword $$(wildcard flow/$(1)/$(2).tcl) flow/common/$(2).tcl)

$(BUILD)/$(1)/stamps/$(2): $(BUILD)/$(1)/$($(2)_input) FORCE
	$$(call content_stamp,$$@,$(BUILD)/$(1)/stamps/$($(2)_after) $$(wildcard flow/common/*.tcl) \
		flow/$(1)/config.tcl $$(wildcard flow/$(1)/clock_procs.tcl flow/$(1)/balance.tcl) \
		$$($(1)_$(2)_script) $$($(1)_sdc) tools/tools.mk tools/router_hooks.tcl)

$(BUILD)/$(1)/$($(2)_file).odb: $(BUILD)/$(1)/stamps/$(2)
	@mkdir -p $(BUILD)/$(1)/logs
	$$(router_env_$(1)) $$(call router,$(1),$$($(1)_$(2)_script),$(BUILD)/$(1)/logs/$(2).log)

.PHONY: $(1)-$(2)
$(1)-$(2): $(BUILD)/$(1)/$($(2)_file).odb
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))
$(foreach level,$(LEVELS),$(foreach stage,$(ROUTER_STAGES),$(eval $(call stage_rules,$(level),$(stage)))))

# Detailed routing runs on more threads, pinned like the rest.
ROUTE_THREADS := 8
$(BUILD)/decoder_slice/7_route.odb $(BUILD)/vouvray_fec/7_route.odb: private THREADS := $(ROUTE_THREADS)

# GDS
# The kit's cell layouts merged with the finished DEF by KLayout, which also
# counts the via cuts of the DEF in the merged layout.
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
kit_gds = $(foreach flavor,$(call kit,$$kit_flavors),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds)

$(BUILD)/decoder_slice/decoder_slice.gds: $(BUILD)/decoder_slice/8_finish.odb flow/common/merge_gds.py
	$(KLAYOUT_PYTHON) flow/common/merge_gds.py --def $(BUILD)/decoder_slice/8_finish.def \
		--tech $(PLATFORM_DIR)/KLayout/asap7.lyt --top decoder_slice \
		--lef $(call kit,[concat $$kit_tech_lef $$kit_cell_lefs]) --gds $(kit_gds) --out $@ \
		> $(BUILD)/decoder_slice/logs/gds.log 2>&1 || { tail -5 $(BUILD)/decoder_slice/logs/gds.log; false; }

.PHONY: decoder_slice-gds
decoder_slice-gds: $(BUILD)/decoder_slice/decoder_slice.gds

# A picture of the finished slice, and a small copy for the documents.
.PHONY: decoder_slice-routed-picture
decoder_slice-routed-picture: $(BUILD)/decoder_slice/8_finish.odb
	QT_QPA_PLATFORM=offscreen DEF=$(BUILD)/decoder_slice/8_finish.def PICTURE=$(BUILD)/decoder_slice/routed.png \
		SMALL_PICTURE=doc/images/decoder_slice.png openroad -no_splash -threads $(THREADS) -exit flow/decoder_slice/routed_picture.tcl

# TOP GDS
# The kit's cell layouts and the slice's own GDS merged with the top's finished
# DEF. The kit ships no layout for the RAMs, which stay empty cells under their
# names (black boxes); any other master without a drawn cell stops the merge.
vouvray_fec_black_boxes := fakeram7_256x256 fakeregfile_128x64

$(BUILD)/vouvray_fec/vouvray_fec.gds: $(BUILD)/vouvray_fec/8_finish.odb $(BUILD)/decoder_slice/decoder_slice.gds \
		flow/common/merge_gds.py
	$(KLAYOUT_PYTHON) flow/common/merge_gds.py --def $(BUILD)/vouvray_fec/8_finish.def \
		--tech $(PLATFORM_DIR)/KLayout/asap7.lyt --top vouvray_fec \
		--lef $(call kit,[concat $$kit_tech_lef $$kit_cell_lefs]) $(vouvray_fec_macro_lefs) \
		--gds $(kit_gds) $(BUILD)/decoder_slice/decoder_slice.gds --black-box $(vouvray_fec_black_boxes) --out $@ \
		> $(BUILD)/vouvray_fec/logs/gds.log 2>&1 || { tail -5 $(BUILD)/vouvray_fec/logs/gds.log; false; }

.PHONY: vouvray_fec-gds
vouvray_fec-gds: $(BUILD)/vouvray_fec/vouvray_fec.gds

# A picture of the finished top, and a small copy for the documents.
.PHONY: vouvray_fec-routed-picture
vouvray_fec-routed-picture: $(BUILD)/vouvray_fec/8_finish.odb
	QT_QPA_PLATFORM=offscreen MACRO_LEFS='$(vouvray_fec_macro_lefs)' DEF=$(BUILD)/vouvray_fec/8_finish.def \
		PICTURE=$(BUILD)/vouvray_fec/routed.png SMALL_PICTURE=doc/images/vouvray_fec.png \
		openroad -no_splash -threads $(THREADS) -exit flow/vouvray_fec/routed_picture.tcl

# IR DROP
# The drop of the finished top from its bumps (the sources of [power]), with
# the power check that it needs.
.PHONY: signoff-ir-vouvray_fec
signoff-ir-vouvray_fec: $(BUILD)/vouvray_fec/vouvray_fec.gds
	signoff run signoff/vouvray_fec.toml --only ir --out $(BUILD)/signoff/vouvray_fec.ir

# SLICE GDS CASE
# A slice, a RAM and two cells, merged with every kit library and the RAMs
# named as black boxes but without the slice's GDS. The merge must fail, and
# on the slice alone.
merge_slice_case := tests/cases/merge_gds/slice_and_ram.def

.PHONY: merge-gds-slice-case
merge-gds-slice-case: $(vouvray_fec_slice_views)/decoder_slice.lef
	@rm -rf $(BUILD)/merge_gds_slice_case && mkdir -p $(BUILD)/merge_gds_slice_case
	$(KLAYOUT_PYTHON) flow/common/merge_gds.py --def $(merge_slice_case) --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
		--top slice_and_ram --lef $(call kit,[concat $$kit_tech_lef $$kit_cell_lefs]) $(vouvray_fec_macro_lefs) \
		--gds $(kit_gds) --black-box $(vouvray_fec_black_boxes) --out $(BUILD)/merge_gds_slice_case/missing.gds \
		> $(BUILD)/merge_gds_slice_case/missing.log 2>&1; \
		status=$$?; tail -1 $(BUILD)/merge_gds_slice_case/missing.log; \
		[ $$status -ne 0 ] && grep -q "no drawn cell for 1 masters, such as \['decoder_slice'\]" $(BUILD)/merge_gds_slice_case/missing.log

# VIEWS
# Each level's abstract and timing views, from the latest stage that has a
# database: placed at first, routed once routing exists. The top uses the
# slice's; chip integration takes the top's. Each corner's Liberty is written
# in a session of its own, from a copy of the SDC without the driving cell,
# which the model would count into every arc.
VIEW_CORNERS := slow typical fast

define view_rules
$(1)_view_dir := $(BUILD)/$(1)/views
# VIEWS_FROM on make's command line names the stage instead.
$(1)_view_stage := $$(or $$(VIEWS_FROM),$$(firstword $$(foreach stage,finish route cts place,$$(if $$(wildcard $(BUILD)/$(1)/$$($$(stage)_file).odb),$$(stage))) place))
$(1)_view_env = $$(router_env_$(1)) FLOW_SDC=$$($(1)_view_dir)/$(1).views.sdc VIEW_DIR=$$($(1)_view_dir) \
	VIEW_STAGE=$$($$($(1)_view_stage)_file) CLOCK_TREE_BUILT=$$(if $$(filter cts route finish,$$($(1)_view_stage)),1,0)

$$($(1)_view_dir)/stamp: $(BUILD)/$(1)/$$($$($(1)_view_stage)_file).odb FORCE
	$$(call content_stamp,$$@,$(BUILD)/$(1)/stamps/$$($(1)_view_stage) flow/$(1)/abstract.tcl \
		flow/common/timing_model.tcl flow/common/setup.tcl flow/common/procs.tcl flow/$(1)/config.tcl \
		$$($(1)_sdc) tools/tools.mk)

$$($(1)_view_dir)/$(1).views.sdc: $$($(1)_view_dir)/stamp
	grep -v '^ *set_driving_cell' $$($(1)_sdc) > $$@

$$($(1)_view_dir)/$(1).lef: $$($(1)_view_dir)/$(1).views.sdc
	@mkdir -p $(BUILD)/$(1)/logs
	$$($(1)_view_env) $$(call router,$(1),flow/$(1)/abstract.tcl,$(BUILD)/$(1)/logs/views_lef.log)

$$($(1)_view_dir)/$(1)_%.lib: $$($(1)_view_dir)/$(1).views.sdc
	@mkdir -p $(BUILD)/$(1)/logs
	$$($(1)_view_env) FLOW_CORNERS=$$* $$(call router,$(1),flow/common/timing_model.tcl,$(BUILD)/$(1)/logs/views_$$*.log)

$$($(1)_view_dir)/$(1).gds: $(BUILD)/$(1)/$(1).gds
	cp $$< $$@

.PHONY: $(1)-views
$(1)-views: $$($(1)_view_dir)/$(1).lef $$(foreach corner,$(VIEW_CORNERS),$$($(1)_view_dir)/$(1)_$$(corner).lib) \
		$$(if $$(filter finish,$$($(1)_view_stage)),$$($(1)_view_dir)/$(1).gds)
	@echo "views of $(1) from $$($$($(1)_view_stage)_file)"
endef

$(foreach level,$(LEVELS),$(eval $(call view_rules,$(level))))

# HAND-OFF
# Every view that chip integration takes, for both levels, gathered from the
# finished layouts: routed database and DEF, GDS, LEF, Liberty per corner,
# netlist, SPEF, both modes' SDC as the project writes it and as the timer
# writes it for each corner, and the top's clock reports. A manifest lists
# each file with its size, checksum and the stage or rule that made it.
HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_MODES := func shift
HANDOFF_CORNERS := slow fast
handoff_sdc_case_dir := $(BUILD)/handoff_sdc_case

# Release 1.2 hands off the slice as built and release 1.2's top.
HANDOFF_RELEASE := 1.2
handoff_build_decoder_slice := $(BUILD)/decoder_slice
handoff_stage_decoder_slice := 8_finish
handoff_views_decoder_slice := $(BUILD)/decoder_slice/views
handoff_gds_decoder_slice := $(BUILD)/decoder_slice/decoder_slice.gds
handoff_origin_decoder_slice := layout stage finish (flow/common/finish.tcl)
handoff_build_vouvray_fec := $(REL12_BUILD)
handoff_stage_vouvray_fec := 9_eco
handoff_views_vouvray_fec := $(REL12_BUILD)/views
handoff_gds_vouvray_fec := $(REL12_BUILD)/vouvray_fec.gds
handoff_origin_vouvray_fec := layout ECO (flow/vouvray_fec/eco.tcl) on release 1.1's top

# STANDALONE SDC
# The timer writes each mode's constraints at each corner from the routed
# design, and a fresh session reads the file back without the sign-off
# command's procedures. $(1) level, $(2) mode, $(3) corner
define handoff_sdc_rules
$(1)_handoff_sdc_$(2)_$(3) := $(handoff_build_$(1))/handoff_sdc/$(1).$(2).$(3).sdc

$$($(1)_handoff_sdc_$(2)_$(3)): $$(handoff_build_$(1))/$$(handoff_stage_$(1)).odb constraints/$(1).$(2).sdc $$($(1)_macro_libs_$(3)) \
		scripts/handoff/write_sdc.tcl
	@mkdir -p $(handoff_build_$(1))/handoff_sdc $(handoff_build_$(1))/logs
	$$(router_env_$(1)) FLOW_BUILD=$$(handoff_build_$(1)) HANDOFF_STAGE=$$(handoff_stage_$(1)) FLOW_SDC=constraints/$(1).$(2).sdc \
		FLOW_CORNERS=$(3) HANDOFF_MODE=$(2) HANDOFF_SDC=$$@ \
		$$(call router,$(1),scripts/handoff/write_sdc.tcl,$(handoff_build_$(1))/logs/handoff_sdc_$(2)_$(3).log)

$$($(1)_handoff_sdc_$(2)_$(3)).checked: $$($(1)_handoff_sdc_$(2)_$(3)) scripts/handoff/check_sdc.tcl
	@$$(call check_sdc,$(1),$(3),$$<,$$<.slacks,$(handoff_build_$(1))/logs/handoff_sdc_check_$(2)_$(3).log)
	@touch $$@
endef

# $(1) level, $(2) corner, $(3) SDC, $(4) port slacks under the project's
# constraints, $(5) log. The verdict lines are printed, and the session's exit
# status is the check's.
check_sdc = $(router_env_$(1)) FLOW_BUILD=$(handoff_build_$(1)) HANDOFF_STAGE=$(handoff_stage_$(1)) FLOW_CORNERS=$(2) HANDOFF_SDC=$(3) HANDOFF_SLACKS=$(4) \
	$(call router,$(1),scripts/handoff/check_sdc.tcl,$(5)); \
	status=$$?; grep -E '^(FIGURE|PASS|FAIL)' $(5); [ $$status -eq 0 ]

$(foreach level,$(LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	$(eval $(call handoff_sdc_rules,$(level),$(mode),$(corner))))))

define handoff_level_rules
$(1)_handoff_sdc := $$(foreach mode,$(HANDOFF_MODES),$$(foreach corner,$(HANDOFF_CORNERS),$$($(1)_handoff_sdc_$$(mode)_$$(corner))))

.PHONY: $(1)-handoff-sdc
$(1)-handoff-sdc: $$(addsuffix .checked,$$($(1)_handoff_sdc))

# Each file is copied under its hand-off name, and its origin is noted for
# the manifest.
.PHONY: $(1)-handoff
$(1)-handoff: $(1)-handoff-views $(1)-handoff-sdc
	@rm -rf $(HANDOFF_DIR)/$(1) $(BUILD)/$(1)/handoff.origins && mkdir -p $(HANDOFF_DIR)/$(1)
	@$$(call gather,$(1),$$(handoff_build_$(1))/$$(handoff_stage_$(1)).odb,$(1).odb,$$(handoff_origin_$(1)))
	@$$(call gather,$(1),$$(handoff_build_$(1))/$$(handoff_stage_$(1)).def,$(1).def,$$(handoff_origin_$(1)))
	@$$(call gather,$(1),$$(handoff_build_$(1))/$$(handoff_stage_$(1)).v,$(1).v,$$(handoff_origin_$(1)))
	@$$(call gather,$(1),$$(handoff_build_$(1))/$$(handoff_stage_$(1)).spef,$(1).spef,$$(handoff_origin_$(1))$$(comma) one extraction for every corner)
	@$$(call gather,$(1),$$(handoff_gds_$(1)),$(1).gds,GDS merge (flow/common/merge_gds.py) from $$(handoff_stage_$(1)).def)
	@$$(call gather,$(1),$$(handoff_views_$(1))/$(1).lef,$(1).lef,views (flow/$(1)/abstract.tcl) from $$(handoff_stage_$(1)))
	@$$(foreach corner,$(VIEW_CORNERS),$$(call gather,$(1),$$(handoff_views_$(1))/$(1)_$$(corner).lib,$(1)_$$(corner).lib,views (flow/common/timing_model.tcl) from $$(handoff_stage_$(1))$$(comma) $$(corner) corner);)
	@$$(foreach mode,$(HANDOFF_MODES),$$(call gather,$(1),constraints/$(1).$$(mode).sdc,$(1).$$(mode).sdc,project constraints$$(comma) $$(mode) mode$$(comma) which source the SDC procedures of the sign-off command);)
	@$$(foreach mode,$(HANDOFF_MODES),$$(foreach corner,$(HANDOFF_CORNERS),\
		$$(call gather,$(1),$$($(1)_handoff_sdc_$$(mode)_$$(corner)),$(1).$$(mode).$$(corner).sdc,rule $(1)-handoff-sdc (scripts/handoff/write_sdc.tcl) from $$(handoff_stage_$(1))$$(comma) $$(mode) mode$$(comma) $$(corner) corner$$(comma) read back by scripts/handoff/check_sdc.tcl);))
endef

# $(1) level, $(2) source, $(3) hand-off name, $(4) origin, whose
# apostrophes are quoted for the shell
gather = cp $(2) $(HANDOFF_DIR)/$(1)/$(3) && echo '$(1)/$(3)|$(subst ','\'',$(4))' >> $(BUILD)/$(1)/handoff.origins

$(foreach level,$(LEVELS),$(eval $(call handoff_level_rules,$(level))))

# The views of each level come from its finished layout; the top's are
# written from release 1.2's ECO database (RELEASE 1.2 VIEWS).
.PHONY: decoder_slice-handoff-views vouvray_fec-handoff-views
decoder_slice-handoff-views: decoder_slice-views decoder_slice-gds
	$(if $(filter finish,$(decoder_slice_view_stage)),,$(error the views of decoder_slice come from $(decoder_slice_view_stage), not from the finished layout))

vouvray_fec-handoff-views: vouvray_fec_1_2-views vouvray_fec_1_2-gds

# The reading check is shown to fail on its bad inputs before the manifest
# is written.
.PHONY: handoff
handoff: decoder_slice-handoff vouvray_fec-handoff handoff-sdc-case
	$(MAKE) --no-print-directory flat-clocks $(REL12_FLAT)
	@$(call gather,vouvray_fec,$(BUILD)/flat_1_2/clock_report.txt,clock_report_slow.txt,rule flat-clocks (scripts/flat/clocks.tcl) on release 1.2's top$(comma) slow corner$(comma) limits judged)
	@$(call gather,vouvray_fec,$(BUILD)/flat_1_2/clock_report_fast.txt,clock_report_fast.txt,rule flat-clocks (scripts/flat/clocks.tcl) on release 1.2's top$(comma) fast corner$(comma) figures only)
	@$(MAKE) --no-print-directory handoff-manifest

# MANIFEST
# The release and the commit of the checkout, marked when the tree differs
# from it, the checksum of the stamp of each level's layout, whose chain of
# stage stamps covers the content of every input of its layout, and for each
# file its size, SHA-256, whether release 1.0's hand-off (runs/) had the
# same file, and its origin.
.PHONY: handoff-manifest
handoff-manifest:
	@commit=$$(git rev-parse HEAD); changed=$$(git status --porcelain | wc -l); \
	{ echo "Hand-off of vouvray_fec release $(HANDOFF_RELEASE) from commit $$commit$$( [ $$changed -eq 0 ] || echo ", with $$changed files changed or added in the checkout")"; \
	  echo "Written by make handoff on $$(date -u '+%Y-%m-%d %H:%M UTC')"; \
	  echo "Layout of decoder_slice: finish stamp $$(sha256sum $(BUILD)/decoder_slice/stamps/finish | cut -d' ' -f1)"; \
	  echo "Layout of vouvray_fec: release 1.2 ECO stamp $$(sha256sum $(REL12_BUILD)/stamps/eco | cut -d' ' -f1), on release 1.1's ECO stamp $$(sha256sum $(ECO_BUILD)/stamps/eco | cut -d' ' -f1), on release 1.0's finish stamp $$(sha256sum $(BUILD)/vouvray_fec/stamps/finish | cut -d' ' -f1)"; \
	  echo "Against release 1.0 ($(release_1_0_manifest)): same, changed or new"; \
	  echo; \
	  printf '%-44s %12s  %-64s  %-7s  %s\n' file bytes sha256 "1.0" origin; \
	  cat $(foreach level,$(LEVELS),$(BUILD)/$(level)/handoff.origins) | while IFS='|' read -r file origin; do \
		[ -f $(HANDOFF_DIR)/$$file ] || { echo "missing $$file" >&2; exit 1; }; \
		sum=$$(sha256sum $(HANDOFF_DIR)/$$file | cut -d' ' -f1); \
		before=$$(awk -v name=$$file '$$1 == name {print $$3}' $(release_1_0_manifest)); \
		if [ -z "$$before" ]; then against=new; elif [ "$$before" = "$$sum" ]; then against=same; else against=changed; fi; \
		printf '%-44s %12d  %-64s  %-7s  %s\n' $$file $$(stat -c %s $(HANDOFF_DIR)/$$file) $$sum $$against "$$origin"; \
	  done; \
	} > $(HANDOFF_DIR)/manifest.txt
	@cat $(HANDOFF_DIR)/manifest.txt
	@echo "hand-off views in $(HANDOFF_DIR)"

# STANDALONE SDC CASES
# The check must fail on a written file with one line added that names a
# port the slice does not have, and on the project's own SDC, which sources
# the sign-off command's procedures.
.PHONY: handoff-sdc-case
handoff-sdc-case: $(decoder_slice_handoff_sdc_func_slow)
	@rm -rf $(handoff_sdc_case_dir) && mkdir -p $(handoff_sdc_case_dir)
	@echo "standalone SDC check on bad inputs, each of which must fail"
	cat $< tests/cases/handoff/missing_port.sdc > $(handoff_sdc_case_dir)/missing_port.sdc
	@! ( $(call check_sdc,decoder_slice,slow,$(handoff_sdc_case_dir)/missing_port.sdc,$<.slacks,$(handoff_sdc_case_dir)/missing_port.log) ) \
		&& grep -q "^FAIL read .*'get_ports lane_strobe' matches nothing" $(handoff_sdc_case_dir)/missing_port.log
	@! ( $(call check_sdc,decoder_slice,slow,constraints/decoder_slice.func.sdc,$<.slacks,$(handoff_sdc_case_dir)/project.log) ) \
		&& grep -q '^FAIL standalone line 1: source ' $(handoff_sdc_case_dir)/project.log

# EQUIVALENCE
# The placed netlist against the RTL. The checker needs a real path and its
# inputs one folder below its working folder.
.PHONY: decoder_slice-equiv
decoder_slice-equiv: $(BUILD)/decoder_slice/5_place.odb
	@rm -rf $(BUILD)/decoder_slice/equiv
	@mkdir -p $(BUILD)/decoder_slice/equiv/in
	$(eval equiv_dir := $(realpath $(BUILD))/decoder_slice/equiv)
	$(call equiv_reference,$(equiv_dir)/in/reference.v,$(decoder_slice_top),$(decoder_slice_files),,$(call kit,$$kit_libs(slow)))
	cp $(BUILD)/decoder_slice/5_place.equiv.v $(equiv_dir)/in/netlist.v
	cp -r $(BUILD)/decoder_slice/synth_stages $(equiv_dir)/in/stages
	$(call equiv_job,$(equiv_dir),$(decoder_slice_top),core_clk,$(call kit,$$kit_libs(slow)),reset_n: 0)

# SIGN-OFF
.PHONY: signoff-early-decoder_slice signoff-early-vouvray_fec
signoff-early-decoder_slice: $(BUILD)/decoder_slice/5_place.odb
	signoff run signoff/decoder_slice.toml --early $(BUILD)/decoder_slice/5_place.def

signoff-early-vouvray_fec: $(BUILD)/vouvray_fec/1_synth.v
	signoff run signoff/vouvray_fec.toml --early $(BUILD)/vouvray_fec/1_synth.v

.PHONY: signoff-design-decoder_slice signoff-design-vouvray_fec signoff-design-vouvray_fec_eco signoff-design-vouvray_fec_1_2
signoff-design-decoder_slice signoff-design-vouvray_fec: signoff-design-%:
	signoff run signoff/$*.toml --only lock,design,bench

# The ECO's configuration judges the patched copy.
signoff-design-vouvray_fec_eco: eco-sources
	signoff run signoff/vouvray_fec_eco.toml --only lock,design,bench --out $(BUILD)/signoff/vouvray_fec_eco.design

# Release 1.2's configuration judges its patched copy.
signoff-design-vouvray_fec_1_2: rel12-sources
	signoff run signoff/vouvray_fec_1_2.toml --only lock,design,bench --out $(BUILD)/signoff/vouvray_fec_1_2.design

# Coverage of each level's RTL over every run of the top's bench, judged
# from RTL freeze on.
.PHONY: signoff-coverage-decoder_slice signoff-coverage-vouvray_fec
signoff-coverage-decoder_slice signoff-coverage-vouvray_fec: signoff-coverage-%:
	signoff run signoff/$*.toml --only coverage --out $(BUILD)/signoff/$*.coverage

# Mutants of each level, drawn over its own RTL and caught by the top's bench.
MUTANT_CORES ?= 8
.PHONY: signoff-mutants-decoder_slice signoff-mutants-vouvray_fec
signoff-mutants-decoder_slice signoff-mutants-vouvray_fec: signoff-mutants-%:
	signoff run signoff/$*.toml --only mutants -j $(MUTANT_CORES) --out $(BUILD)/signoff/$*.mutants

# FLOORPLAN CHECK
.PHONY: check-floorplan-decoder_slice check-floorplan-case
check-floorplan-decoder_slice: $(BUILD)/decoder_slice/5_place.odb
	LEVEL=decoder_slice DEF=$(BUILD)/decoder_slice/5_place.def \
		openroad -no_splash -threads $(THREADS) -exit scripts/check_floorplan.tcl > $(BUILD)/decoder_slice/reports/check_floorplan.txt 2>&1; \
		status=$$?; grep -E '^(PASS|FAIL|NOT JUDGED|Error)' $(BUILD)/decoder_slice/reports/check_floorplan.txt; [ $$status -eq 0 ]

# The case moves the clock pin of the placed slice to the wrong edge; the
# check must fail, and on that pin.
check-floorplan-case: $(BUILD)/decoder_slice/5_place.odb
	LEVEL=decoder_slice DEF=$(BUILD)/decoder_slice/5_place.def CASE=tests/cases/check_floorplan/clock_pin_west.tcl \
		openroad -no_splash -threads $(THREADS) -exit scripts/check_floorplan.tcl > $(BUILD)/decoder_slice/reports/check_floorplan_case.txt 2>&1; \
		status=$$?; grep -E '^(PASS|FAIL)' $(BUILD)/decoder_slice/reports/check_floorplan_case.txt; \
		[ $$status -ne 0 ] && grep -q '^FAIL clock_pin' $(BUILD)/decoder_slice/reports/check_floorplan_case.txt

# FLOW CHECK CASE
# The floorplan stage reads an SDC that names a missing port, and must stop.
.PHONY: check-flow-case
check-flow-case: $(BUILD)/decoder_slice/1_synth.v
	@rm -rf $(BUILD)/decoder_slice/case && mkdir -p $(BUILD)/decoder_slice/case
	cp $(BUILD)/decoder_slice/1_synth.v $(BUILD)/decoder_slice/case/
	$(router_env_decoder_slice) FLOW_BUILD=$(BUILD)/decoder_slice/case FLOW_SDC=tests/cases/flow/unmatched_port.sdc \
		$(call router,decoder_slice,flow/decoder_slice/floorplan.tcl,$(BUILD)/decoder_slice/case/floorplan.log); \
		status=$$?; [ $$status -ne 0 ] && grep -q 'lane_strobe.* matches nothing' $(BUILD)/decoder_slice/case/floorplan.log

# GDS MERGE CASE
# Two cells of different flavors, merged first with every cell library and
# then with the library of one flavor left out. The second merge must fail.
merge_case := tests/cases/merge_gds/two_flavors.def
merge_case_args = --def $(merge_case) --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --top two_flavors \
	--lef $(call kit,[concat $$kit_tech_lef $$kit_cell_lefs])

.PHONY: merge-gds-case
merge-gds-case:
	@rm -rf $(BUILD)/merge_gds_case && mkdir -p $(BUILD)/merge_gds_case
	$(KLAYOUT_PYTHON) flow/common/merge_gds.py $(merge_case_args) --gds $(kit_gds) \
		--out $(BUILD)/merge_gds_case/whole.gds > $(BUILD)/merge_gds_case/whole.log 2>&1
	$(KLAYOUT_PYTHON) flow/common/merge_gds.py $(merge_case_args) --gds $(filter-out %_L_220121a.gds,$(kit_gds)) \
		--out $(BUILD)/merge_gds_case/missing.gds > $(BUILD)/merge_gds_case/missing.log 2>&1; \
		status=$$?; tail -1 $(BUILD)/merge_gds_case/missing.log; \
		[ $$status -ne 0 ] && grep -q "no drawn cell for 1 masters, such as \['BUFx4_ASAP7_75t_L'\]" $(BUILD)/merge_gds_case/missing.log

# RESET X CHECK
# Four-state simulation from unknown registers: no control output of the top
# may be unknown after reset. The case removes one reset and must fail.
.PHONY: reset-xcheck reset-xcheck-case
reset-xcheck:
	SIMULATOR='$(SIMULATE_XCHECK)' tests/reset_xcheck/run.sh

reset-xcheck-case:
	SIMULATOR='$(SIMULATE_XCHECK)' tests/reset_xcheck/run_bad.sh

# The same check on the final netlists of both levels, after the RTL.
.PHONY: reset-xcheck-final
reset-xcheck-final: $(BUILD)/vouvray_fec/8_finish.odb $(BUILD)/decoder_slice/8_finish.odb
	OUT_DIR=$(BUILD)/reset_xcheck_final SIMULATOR='$(SIMULATE_XCHECK)' \
		tests/reset_xcheck/run.sh $(BUILD)/vouvray_fec/8_finish.v $(BUILD)/decoder_slice/8_finish.v

# FLAT TIMING
# The top and its four slices linked flat from their final netlists, each
# slice's parasitics read under its instance, one router session for each
# corner and mode. Until the top is routed its netlist and parasitics are
# written from its latest placed DEF, estimated, and every report says so.
FLAT_DIR ?= $(BUILD)/flat
FLAT_TOP ?= $(BUILD)/vouvray_fec
FLAT_SLICE ?= $(BUILD)/decoder_slice
FLAT_STAGE ?= 8_finish

flat_routed := $(wildcard $(FLAT_TOP)/$(FLAT_STAGE).spef)
flat_stage := $(firstword $(foreach stage,route cts place,$(if $(wildcard $(FLAT_TOP)/$($(stage)_file).def),$(stage))) place)
flat_estimate := $(FLAT_DIR)/estimated
flat_top_netlist := $(if $(flat_routed),$(FLAT_TOP)/$(FLAT_STAGE).v,$(flat_estimate)/top.v)
flat_top_spef := $(if $(flat_routed),$(FLAT_TOP)/$(FLAT_STAGE).spef,$(flat_estimate)/top.spef)
flat_top_parasitics := $(if $(flat_routed),extracted,estimated from the placement of $($(flat_stage)_file).def)
flat_macro_libs := $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

flat_env = PLATFORM_DIR=$(PLATFORM_DIR) FLAT_REPORTS=$(FLAT_DIR) FLAT_TOP_NETLIST=$(flat_top_netlist) \
	FLAT_TOP_SPEF=$(flat_top_spef) FLAT_TOP_PARASITICS='$(flat_top_parasitics)' \
	FLAT_SLICE_NETLIST=$(FLAT_SLICE)/8_finish.v FLAT_SLICE_SPEF=$(FLAT_SLICE)/8_finish.spef \
	FLAT_MACRO_LIBS='$(flat_macro_libs)'

# One check in one session. $(1) script, $(2) corner, $(3) mode, $(4) log,
# $(5) further settings. The verdict lines are printed, and the session's
# exit status is the check's.
flat_check = $(flat_env) FLAT_CORNER=$(2) FLAT_MODE=$(3) FLAT_SDC=constraints/vouvray_fec.$(3).sdc $(5) \
	$(call router,vouvray_fec,scripts/flat/$(1).tcl,$(4)); \
	status=$$?; grep -E '^(NOTE|FIGURE|PASS|FAIL)' $(4); [ $$status -eq 0 ]

$(flat_estimate)/top.v: $(FLAT_TOP)/$($(flat_stage)_file).def scripts/flat/estimate_top.tcl
	@mkdir -p $(flat_estimate)
	PLATFORM_DIR=$(PLATFORM_DIR) TOP_DEF=$< FLAT_OUT=$(flat_estimate) MACRO_LEFS='$(vouvray_fec_macro_lefs)' \
		MACRO_LIBS_SLOW='$(vouvray_fec_macro_libs_slow)' \
		$(call router,vouvray_fec,scripts/flat/estimate_top.tcl,$(flat_estimate)/estimate.log)

$(flat_estimate)/top.spef: $(flat_estimate)/top.v

.PHONY: flat-inputs
flat-inputs: $(flat_top_netlist) $(flat_top_spef)
	@mkdir -p $(FLAT_DIR)
	@echo "top parasitics: $(flat_top_parasitics)"

# Setup and hold by path group at both corners in both modes
.PHONY: flat-timing
flat-timing: flat-inputs
	@status=0; for corner in slow fast; do for mode in func shift; do \
		echo "=== $$mode $$corner"; \
		( $(call flat_check,timing,$$corner,$$mode,$(FLAT_DIR)/timing_$${mode}_$$corner.log) ) || status=1; \
	done; done; [ $$status -eq 0 ]

# The earliest slice_enable after the edge at each slice's clock pin, and
# its setup at the bank gate, at both corners
.PHONY: flat-slice-enable
flat-slice-enable: flat-inputs
	@status=0; for corner in slow fast; do \
		( $(call flat_check,slice_enable,$$corner,func,$(FLAT_DIR)/slice_enable_$$corner.log) ) || status=1; \
	done; [ $$status -eq 0 ]

# The clock report of the hand-off, judged at the slow corner, and its
# figures at the fast corner
.PHONY: flat-clocks
flat-clocks: flat-inputs
	@status=0; \
	( $(call flat_check,clocks,slow,func,$(FLAT_DIR)/clocks.log) ) || status=1; \
	( $(call flat_check,clocks,fast,func,$(FLAT_DIR)/clocks_fast.log) ) || status=1; \
	[ $$status -eq 0 ]

# The port paths of each interface (review finding R3), at both corners
.PHONY: flat-ports
flat-ports: flat-inputs
	@status=0; for corner in slow fast; do \
		( $(call flat_check,ports,$$corner,func,$(FLAT_DIR)/ports_$$corner.log) ) || status=1; \
	done; [ $$status -eq 0 ]

.PHONY: flat-slvt
flat-slvt: flat-inputs
	@$(call flat_check,slvt,slow,func,$(FLAT_DIR)/slvt.log)

.PHONY: flat
flat: flat-inputs
	@status=0; for check in flat-timing flat-slice-enable flat-clocks flat-ports flat-slvt; do \
		$(MAKE) --no-print-directory $$check || status=1; \
	done; [ $$status -eq 0 ]

# FLAT CASES
# Each check must fail on a bad input, and on the line that names it:
# - the late clock makes the trunk branch to u_slice2 300 ps longer, which
#   breaks timing, that slice's slice_enable budget (judged at the slow
#   corner, where the other slices meet theirs) and the clock limits;
# - the late top leaves delay one register of the parity generator's region
#   and one of the top's own leaves by 150 ps, which breaks those regions'
#   skew;
# - the slice SPEF with one net taken out leaves that net without parasitics
#   in each of the four slices;
# - the renamed net of the top no longer matches its SPEF by name, which the
#   reader warns about;
# - the extra SDC names a port that the top does not have;
# - the missing file is a slice SPEF that does not exist;
# - the SLVT case makes every buffer and inverter of the slice SLVT.
flat_case_dir := $(FLAT_DIR)/case
late_clock_case := FLAT_CASE=tests/cases/flat/late_slice_clock.tcl FLAT_REPORTS=$(flat_case_dir)

.PHONY: flat-timing-case flat-slice-enable-case flat-clocks-case flat-clocks-region-case flat-annotation-case flat-unparsed-case flat-sdc-case \
	flat-missing-case flat-slvt-case flat-ports-case flat-cases
flat-timing-case: flat-inputs
	@mkdir -p $(flat_case_dir)
	@! ( $(call flat_check,timing,slow,func,$(flat_case_dir)/timing.log,$(late_clock_case)) ) \
		&& grep -q -E '^FAIL (setup|hold) ' $(flat_case_dir)/timing.log

flat-slice-enable-case: flat-inputs
	@mkdir -p $(flat_case_dir)
	@! ( $(call flat_check,slice_enable,slow,func,$(flat_case_dir)/slice_enable.log,$(late_clock_case)) ) \
		&& grep -q '^FAIL slice_enable u_slice2 ' $(flat_case_dir)/slice_enable.log \
		&& ! grep -q '^FAIL slice_enable u_slice[013] ' $(flat_case_dir)/slice_enable.log

flat-clocks-case: flat-inputs
	@mkdir -p $(flat_case_dir)
	@! ( $(call flat_check,clocks,slow,func,$(flat_case_dir)/clocks.log,$(late_clock_case)) ) \
		&& grep -q '^FAIL trunk u_slice2/u_bank_gate' $(flat_case_dir)/clocks.log \
		&& grep -q '^FAIL insertion' $(flat_case_dir)/clocks.log && grep -q '^FAIL skew block' $(flat_case_dir)/clocks.log

# A late leaf in the parity generator's region and another among the top's
# own leaves break those two regions' skew, and no slice's.
flat-clocks-region-case: flat-inputs
	@mkdir -p $(flat_case_dir)
	@! ( $(call flat_check,clocks,slow,func,$(flat_case_dir)/clocks_region.log,FLAT_CASE=tests/cases/flat/late_top_leaves.tcl FLAT_REPORTS=$(flat_case_dir)) ) \
		&& grep -q '^FAIL skew parity region' $(flat_case_dir)/clocks_region.log \
		&& grep -q '^FAIL skew top ungated' $(flat_case_dir)/clocks_region.log \
		&& [ $$(grep -c '^PASS skew u_slice[0-3] ' $(flat_case_dir)/clocks_region.log) -eq 4 ]

flat-annotation-case: flat-inputs
	@mkdir -p $(flat_case_dir)
	python3 tests/cases/flat/drop_net.py $(FLAT_SLICE)/8_finish.spef $(flat_case_dir)/dropped_net.spef
	@! ( $(call flat_check,timing,slow,func,$(flat_case_dir)/annotation.log,FLAT_SLICE_SPEF=$(flat_case_dir)/dropped_net.spef FLAT_REPORTS=$(flat_case_dir)) ) \
		&& grep -q '^FAIL annotation 4 loaded' $(flat_case_dir)/annotation.log

flat-unparsed-case: flat-inputs
	@mkdir -p $(flat_case_dir)
	python3 tests/cases/flat/rename_net.py $(flat_top_netlist) $(flat_case_dir)/renamed_net.v
	@! ( $(call flat_check,timing,slow,func,$(flat_case_dir)/unparsed.log,FLAT_TOP_NETLIST=$(flat_case_dir)/renamed_net.v FLAT_REPORTS=$(flat_case_dir)) ) \
		&& grep -q '^FAIL input $(flat_top_spef) read with' $(flat_case_dir)/unparsed.log

flat-sdc-case: flat-inputs
	@mkdir -p $(flat_case_dir)
	@! ( $(call flat_check,timing,slow,func,$(flat_case_dir)/sdc.log,FLAT_SDC='constraints/vouvray_fec.func.sdc tests/cases/flat/missing_port.sdc' FLAT_REPORTS=$(flat_case_dir)) ) \
		&& grep -q "^FAIL input constraints .*'get_ports lane_strobe' matches nothing" $(flat_case_dir)/sdc.log

flat-missing-case: flat-inputs
	@mkdir -p $(flat_case_dir)
	@! ( $(call flat_check,timing,slow,func,$(flat_case_dir)/missing.log,FLAT_SLICE_SPEF=$(flat_case_dir)/absent.spef FLAT_REPORTS=$(flat_case_dir)) ) \
		&& grep -q '^FAIL input .*absent.spef is missing' $(flat_case_dir)/missing.log

flat-slvt-case: flat-inputs
	@mkdir -p $(flat_case_dir)
	sed -f tests/cases/flat/slvt_buffers.sed $(FLAT_SLICE)/8_finish.v > $(flat_case_dir)/slvt_slice.v
	@! ( $(call flat_check,slvt,slow,func,$(flat_case_dir)/slvt.log,FLAT_SLICE_NETLIST=$(flat_case_dir)/slvt_slice.v FLAT_REPORTS=$(flat_case_dir)) ) \
		&& grep -q '^FAIL slvt u_slice0 ' $(flat_case_dir)/slvt.log && grep -q '^PASS slvt top ' $(flat_case_dir)/slvt.log

# The pointer processor's outputs with a budget of 900 ps in place of 500
flat-ports-case: flat-inputs
	@mkdir -p $(flat_case_dir)
	@! ( $(call flat_check,ports,slow,func,$(flat_case_dir)/ports.log,FLAT_SDC='constraints/vouvray_fec.func.sdc tests/cases/flat/late_pointer_outputs.sdc' FLAT_REPORTS=$(flat_case_dir)) ) \
		&& grep -q '^FAIL port pointer output' $(flat_case_dir)/ports.log \
		&& ! grep -q '^FAIL port serdes' $(flat_case_dir)/ports.log

flat-cases: flat-ports-case flat-timing-case flat-slice-enable-case flat-clocks-case flat-clocks-region-case flat-annotation-case flat-unparsed-case flat-sdc-case \
	flat-missing-case flat-slvt-case

# SCAN SHIFT
# Every chain of a level shifts a pseudo-random stream in four-state
# simulation with the kit's cell models, resets released and scan_en high,
# and each scan output is checked against its input, delayed by the chain's
# length and inverted by its parity as traced from the netlist. The case
# breaks copies of the slice's netlist, and each copy must fail.
SCAN_SHIFT_OUT ?= $(BUILD)/scan_shift
SCAN_SHIFT_THREADS := 3
scan_shift_targets := scan-shift-decoder_slice scan-shift-vouvray_fec scan-shift-placed-vouvray_fec scan-shift-case

.PHONY: $(scan_shift_targets)
$(scan_shift_targets): private THREADS := $(SCAN_SHIFT_THREADS)

scan-shift-decoder_slice: $(BUILD)/decoder_slice/8_finish.odb
	SIMULATOR='$(SIMULATE_XCHECK)' tests/scan_shift/run.sh decoder_slice $(SCAN_SHIFT_OUT)/decoder_slice \
		$(BUILD)/decoder_slice/8_finish.v

scan-shift-vouvray_fec: $(BUILD)/vouvray_fec/8_finish.odb $(BUILD)/decoder_slice/8_finish.odb
	SIMULATOR='$(SIMULATE_XCHECK)' tests/scan_shift/run.sh vouvray_fec $(SCAN_SHIFT_OUT)/vouvray_fec \
		$(BUILD)/vouvray_fec/8_finish.v $(BUILD)/decoder_slice/8_finish.v

# The placed top, whose chains are already stitched, from a netlist written
# out of its DEF.
scan-shift-placed-vouvray_fec: $(BUILD)/vouvray_fec/5_place.odb $(BUILD)/decoder_slice/8_finish.odb \
		$(vouvray_fec_slice_views)/decoder_slice.lef
	@mkdir -p $(SCAN_SHIFT_OUT)
	DEF=$(BUILD)/vouvray_fec/5_place.def NETLIST=$(SCAN_SHIFT_OUT)/vouvray_fec_5_place.v \
		MACRO_LEFS='$(vouvray_fec_macro_lefs)' openroad -no_splash -threads $(THREADS) \
		-exit tests/scan_shift/def_netlist.tcl > $(SCAN_SHIFT_OUT)/def_netlist.log 2>&1 \
		|| { tail -5 $(SCAN_SHIFT_OUT)/def_netlist.log; false; }
	SIMULATOR='$(SIMULATE_XCHECK)' tests/scan_shift/run.sh vouvray_fec $(SCAN_SHIFT_OUT)/vouvray_fec_placed \
		$(SCAN_SHIFT_OUT)/vouvray_fec_5_place.v $(BUILD)/decoder_slice/8_finish.v

scan-shift-case: $(BUILD)/decoder_slice/8_finish.odb
	SIMULATOR='$(SIMULATE_XCHECK)' tests/scan_shift/run_case.sh $(SCAN_SHIFT_OUT)/case \
		$(BUILD)/decoder_slice/8_finish.v

# TOP UTILIZATION
# Utilization over the L-shaped core and the channels between slices. The
# case has vertical channels of 14 um and must fail on them.
.PHONY: check-utilization-vouvray_fec check-utilization-case
check-utilization-vouvray_fec: $(BUILD)/vouvray_fec/5_place.odb
	DEF=$(BUILD)/vouvray_fec/5_place.def MACRO_LEFS='$(vouvray_fec_macro_lefs)' \
		openroad -no_splash -threads $(THREADS) -exit scripts/utilization_top.tcl > $(BUILD)/vouvray_fec/reports/utilization_top.txt 2>&1; \
		status=$$?; sed -n '/^figure/,$$p' $(BUILD)/vouvray_fec/reports/utilization_top.txt; [ $$status -eq 0 ]

check-utilization-case: $(vouvray_fec_slice_views)/decoder_slice.lef
	@mkdir -p $(BUILD)/vouvray_fec/reports
	DEF=tests/cases/utilization_top/wide_channel.def MACRO_LEFS='$(vouvray_fec_macro_lefs)' \
		openroad -no_splash -threads $(THREADS) -exit scripts/utilization_top.tcl > $(BUILD)/vouvray_fec/reports/utilization_case.txt 2>&1; \
		status=$$?; grep -E '^(PASS|FAIL)' $(BUILD)/vouvray_fec/reports/utilization_case.txt; \
		[ $$status -ne 0 ] && grep -q '^FAIL .* wider than' $(BUILD)/vouvray_fec/reports/utilization_case.txt

# STARTING UTILIZATION
# Synthesized and scan-swapped cells, taps and macros over the core, before
# placement, against the specification's 58% in the slice and 54% at the top.
# The case holds the slice to the top's figure and must fail.
start_utilization_target_decoder_slice := 58
start_utilization_target_vouvray_fec := 54

.PHONY: check-start-utilization-decoder_slice check-start-utilization-vouvray_fec check-start-utilization-case
check-start-utilization-decoder_slice check-start-utilization-vouvray_fec: check-start-utilization-%: $(BUILD)/%/4_scan_swap.odb
	DEF=$(BUILD)/$*/4_scan_swap.def MACRO_LEFS='$($*_macro_lefs)' TARGET_PCT=$(start_utilization_target_$*) \
		openroad -no_splash -threads $(THREADS) -exit scripts/start_utilization.tcl > $(BUILD)/$*/reports/start_utilization.txt 2>&1; \
		status=$$?; grep -E '^(FIGURE|PASS|FAIL)' $(BUILD)/$*/reports/start_utilization.txt; [ $$status -eq 0 ]

check-start-utilization-case: $(BUILD)/decoder_slice/4_scan_swap.odb
	DEF=$(BUILD)/decoder_slice/4_scan_swap.def MACRO_LEFS='' TARGET_PCT=$(start_utilization_target_vouvray_fec) \
		openroad -no_splash -threads $(THREADS) -exit scripts/start_utilization.tcl > $(BUILD)/decoder_slice/reports/start_utilization_case.txt 2>&1; \
		status=$$?; grep -E '^(PASS|FAIL)' $(BUILD)/decoder_slice/reports/start_utilization_case.txt; \
		[ $$status -ne 0 ] && grep -q '^FAIL start utilization' $(BUILD)/decoder_slice/reports/start_utilization_case.txt

# MODEL
# The exhaustive decode of every single and double error takes about half a
# minute, so it runs apart from CI.
.PHONY: model-tests model-exhaustive
model-tests:
	python3 -m pytest -q -m "not exhaustive" model/tests

model-exhaustive:
	python3 -m pytest -q -m exhaustive --durations=3 model/tests

# BENCH
# Every run of the top's testbench, with the kit's cell models for the
# clock gates that the RTL instantiates. The simulator can exit 0 on a run
# that ends in BENCH FAIL, so each run is judged by its log.
bench_files = $(call json,design.json,["files"]) $(call json,design.json,["bench"]["files"]) \
	$(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

.PHONY: bench
bench:
	@mkdir -p $(BUILD)/bench; status=0; \
	for run in $$(python3 -c 'import json; [print(run) for run in json.load(open("design.json"))["bench"]["plusargs"]]'); do \
		echo "run $$run"; \
		( $(call bench_run,$$run,$(BUILD)/bench/$${run#+test=}.log,^BENCH ) ) || status=1; \
	done; [ $$status -eq 0 ]

# A run of the bench that ends in BENCH PASS, its log in $(2).
# $(1) plusargs, $(2) log, $(3) lines of the log to show
define bench_run
	$(call simulate,$(bench_files),$(call json,design.json,["bench"]["top"]),$(1) +period_ns=1.0) > $(2) 2>&1; \
		status=$$?; grep -E '$(3)|^run |: FAIL$$' $(2); \
		[ $$status -eq 0 ] && ! grep -q '^BENCH FAIL' $(2) && [ "$$(grep '^BENCH ' $(2) | tail -1)" = "BENCH PASS" ]
endef

# GOLDEN CODEWORDS
# The model's golden codewords sent through the receive path. The run
# simulates about 1.5 ms, too long for the bench list. The cases are a copy
# of the file with one mask bit and one symbol count changed, which must
# fail on exactly those, and a copy cut short, which must fail on parsing.
GOLDEN_DIR := $(BUILD)/golden
golden_file := tests/cases/golden_codewords.txt

.PHONY: bench-golden bench-golden-case
bench-golden:
	@mkdir -p $(GOLDEN_DIR)
	$(call bench_run,+test=golden,$(GOLDEN_DIR)/golden.log,^CHECK golden: CORRECTED)

bench-golden-case:
	@mkdir -p $(GOLDEN_DIR)
	python3 tests/cases/golden/corrupt.py $(golden_file) $(GOLDEN_DIR)/changed.txt
	python3 tests/cases/golden/corrupt.py --cut $(golden_file) $(GOLDEN_DIR)/cut.txt
	@! ( $(call bench_run,+test=golden +golden=$(GOLDEN_DIR)/changed.txt,$(GOLDEN_DIR)/changed.log,^golden) ) \
		&& [ "$$(grep -c ': FAIL$$' $(GOLDEN_DIR)/changed.log)" -eq 4 ] \
		&& grep -q '^CHECK golden case 4 .*: design output equals .*: FAIL$$' $(GOLDEN_DIR)/changed.log \
		&& grep -q '^CHECK golden case 4 .*: bench decoder agrees .*: FAIL$$' $(GOLDEN_DIR)/changed.log \
		&& grep -q '^CHECK golden frame 101, cases 4 to 7: counters as the file gives .*: FAIL$$' $(GOLDEN_DIR)/changed.log \
		&& grep -q '^CHECK golden: CORRECTED_SYMBOLS against the file .*: FAIL$$' $(GOLDEN_DIR)/changed.log
	@! ( $(call bench_run,+test=golden +golden=$(GOLDEN_DIR)/cut.txt,$(GOLDEN_DIR)/cut.log,^golden) ) \
		&& grep -q '^CHECK golden: .* cases read, every line parsed .*: FAIL$$' $(GOLDEN_DIR)/cut.log

# LOOPBACK CAMPAIGN
# Encoder-to-decoder loopback with one- and two-symbol errors until every
# pair of positions, and every position alone in both banks of every slice,
# has been planted: about 90 frames, 11 ms simulated. It runs outside CI,
# and its log lists every miss.
CAMPAIGN_DIR := $(BUILD)/campaign

.PHONY: loopback-campaign
loopback-campaign:
	@mkdir -p $(CAMPAIGN_DIR)
	@start=$$(date +%s); \
	( $(call bench_run,+test=loopback_campaign,$(CAMPAIGN_DIR)/campaign.log,^(CAMPAIGN|MISS)) ); \
	status=$$?; echo "campaign took $$(( $$(date +%s) - start )) s"; exit $$status

# RELEASE 1.1 ECO
# Release 1.1 is release 1.0's routed top with a functional change. The RTL
# and testbench of release 1.0 stay as they are; the change is a pair of
# patches that are applied to a copy. The copy is synthesized, its netlist
# is compared with release 1.0's to find the registers that change, and the
# fan-in cones of those registers are brought into the routed top by
# flow/vouvray_fec/eco.tcl.
eco_design := designs/vouvray_fec_eco.json
eco_patches := eco/rtl.patch eco/tb.patch

$(ECO_SOURCES)/stamp: FORCE
	$(call content_stamp,$@,$(wildcard rtl/*.sv tb/*.sv tb/*.svh tb/models/*.sv) $(eco_patches))

$(ECO_SOURCES)/applied: $(ECO_SOURCES)/stamp
	rm -rf $(ECO_SOURCES)/rtl $(ECO_SOURCES)/tb
	cp -r rtl tb $(ECO_SOURCES)/
	$(foreach patch,$(eco_patches),patch --quiet --no-backup-if-mismatch -p1 -d $(ECO_SOURCES) < $(patch) &&) true
	touch $@

.PHONY: eco-sources
eco-sources: $(ECO_SOURCES)/applied

# SYNTHESIS OF THE PATCHED COPY
# The same script and constraints as the top, against the slice's views.
vouvray_fec_eco_files = $(call json,$(eco_design),["files"])

$(ECO_BUILD)/stamps/synth: $(ECO_SOURCES)/applied decoder_slice-views FORCE
	$(call content_stamp,$@,$(eco_design) $(vouvray_fec_eco_files) $(vouvray_fec_sdc) $(vouvray_fec_macro_libs_slow) \
		tools/synth.tcl tools/tools.mk flow/common/kit.tcl)

$(ECO_BUILD)/1_synth.v: $(ECO_BUILD)/stamps/synth
	@mkdir -p $(ECO_BUILD)/logs
	$(call synthesize,vouvray_fec_eco,vouvray_fec,$(vouvray_fec_eco_files),$(vouvray_fec_sdc),$(vouvray_fec_boxes),$(vouvray_fec_macro_libs_slow))

.PHONY: vouvray_fec_eco-synth
vouvray_fec_eco-synth: $(ECO_BUILD)/1_synth.v

# CHANGED REGISTERS
# Every compare point where the netlists differ, with the slice's slow view
# and the RAMs' views for the macros.
eco_changes_dir = $(realpath $(BUILD))/vouvray_fec_eco/changes

$(ECO_BUILD)/changes/changes.json: $(BUILD)/vouvray_fec/1_synth.v $(ECO_BUILD)/1_synth.v
	rm -rf $(ECO_BUILD)/changes && mkdir -p $(ECO_BUILD)/changes/in
	cp $(BUILD)/vouvray_fec/1_synth.v $(ECO_BUILD)/changes/in/released.v
	cp $(ECO_BUILD)/1_synth.v $(ECO_BUILD)/changes/in/changed.v
	$(call netlist_changes,$(eco_changes_dir),vouvray_fec,$(call kit,$$kit_libs(slow)) $(vouvray_fec_macro_libs_slow))

$(ECO_BUILD)/eco_cones.tcl: $(ECO_BUILD)/changes/changes.json flow/vouvray_fec/eco_cones.py
	python3 flow/vouvray_fec/eco_cones.py --released $(BUILD)/vouvray_fec/1_synth.v --changed $(ECO_BUILD)/1_synth.v \
		--equivalence $< --macro-lib $(vouvray_fec_macro_libs_slow) --out $@ --summary $(ECO_BUILD)/eco_cones.txt

# LAYOUT ECO
# One session on release 1.0's finished top, at the routing threads, since
# the routes repeat exactly only at one thread count.
$(ECO_BUILD)/stamps/eco: $(BUILD)/vouvray_fec/8_finish.odb $(ECO_BUILD)/eco_cones.tcl FORCE
	$(call content_stamp,$@,$(BUILD)/vouvray_fec/stamps/finish $(ECO_BUILD)/eco_cones.tcl flow/vouvray_fec/eco.tcl \
		$(wildcard flow/common/*.tcl) flow/vouvray_fec/config.tcl $(vouvray_fec_sdc) tools/tools.mk tools/router_hooks.tcl)

$(ECO_BUILD)/9_eco.odb: private THREADS := $(ROUTE_THREADS)
$(ECO_BUILD)/9_eco.odb: $(ECO_BUILD)/stamps/eco
	@mkdir -p $(ECO_BUILD)/logs
	$(router_env_vouvray_fec) FLOW_BUILD=$(ECO_BUILD) ECO_START=$(BUILD)/vouvray_fec/8_finish.odb \
		ECO_CONES=$(ECO_BUILD)/eco_cones.tcl $(call router,vouvray_fec,flow/vouvray_fec/eco.tcl,$(ECO_BUILD)/logs/eco.log)
	@grep -v '^  swept' $(ECO_BUILD)/reports/eco.txt

.PHONY: vouvray_fec_eco-eco
vouvray_fec_eco-eco: $(ECO_BUILD)/9_eco.odb

# The ECO's top merged with the unchanged slice's GDS, as for release 1.0.
$(ECO_BUILD)/vouvray_fec.gds: $(ECO_BUILD)/9_eco.odb $(BUILD)/decoder_slice/decoder_slice.gds flow/common/merge_gds.py
	$(KLAYOUT_PYTHON) flow/common/merge_gds.py --def $(ECO_BUILD)/9_eco.def \
		--tech $(PLATFORM_DIR)/KLayout/asap7.lyt --top vouvray_fec \
		--lef $(call kit,[concat $$kit_tech_lef $$kit_cell_lefs]) $(vouvray_fec_macro_lefs) \
		--gds $(kit_gds) $(BUILD)/decoder_slice/decoder_slice.gds --black-box $(vouvray_fec_black_boxes) --out $@ \
		> $(ECO_BUILD)/logs/gds.log 2>&1 || { tail -5 $(ECO_BUILD)/logs/gds.log; false; }

.PHONY: vouvray_fec_eco-gds
vouvray_fec_eco-gds: $(ECO_BUILD)/vouvray_fec.gds

# A picture of the ECO's area for the documents: the cells near the register
# block as outlines, the added gates in red and the two new flops in blue.
.PHONY: vouvray_fec_eco-picture
vouvray_fec_eco-picture: $(ECO_BUILD)/9_eco.odb
	LEFS='$(call kit,$$kit_cell_lefs)' DEF=$(ECO_BUILD)/9_eco.def CONES=$(ECO_BUILD)/eco_cones.tcl \
		AREA='95 0 160 145' PICTURE=doc/images/vouvray_fec_eco.png klayout -zz -r flow/vouvray_fec/eco_picture.py

# RELEASE 1.2 ECO
# Release 1.2 is release 1.1's routed top with the transmit parity of A1 and
# A2 and the receive count across a stopped rx_clk repaired. Its patches
# follow release 1.1's on another copy, the registers that change are found
# against release 1.1's netlist, and the same ECO script edits release
# 1.1's finished layout. New gates, nets and fillers take the prefix eco12.
rel12_design := designs/vouvray_fec_1_2.json
rel12_patches := $(eco_patches) eco/rtl_1_2.patch eco/tb_1_2.patch

$(REL12_SOURCES)/stamp: FORCE
	$(call content_stamp,$@,$(wildcard rtl/*.sv tb/*.sv tb/*.svh tb/models/*.sv) $(rel12_patches))

$(REL12_SOURCES)/applied: $(REL12_SOURCES)/stamp
	rm -rf $(REL12_SOURCES)/rtl $(REL12_SOURCES)/tb
	cp -r rtl tb $(REL12_SOURCES)/
	$(foreach patch,$(rel12_patches),patch --quiet --no-backup-if-mismatch -p1 -d $(REL12_SOURCES) < $(patch) &&) true
	touch $@

.PHONY: rel12-sources
rel12-sources: $(REL12_SOURCES)/applied

vouvray_fec_1_2_files = $(call json,$(rel12_design),["files"])

$(REL12_BUILD)/stamps/synth: $(REL12_SOURCES)/applied decoder_slice-views FORCE
	$(call content_stamp,$@,$(rel12_design) $(vouvray_fec_1_2_files) $(vouvray_fec_sdc) $(vouvray_fec_macro_libs_slow) \
		tools/synth.tcl tools/tools.mk flow/common/kit.tcl)

$(REL12_BUILD)/1_synth.v: $(REL12_BUILD)/stamps/synth
	@mkdir -p $(REL12_BUILD)/logs
	$(call synthesize,vouvray_fec_1_2,vouvray_fec,$(vouvray_fec_1_2_files),$(vouvray_fec_sdc),$(vouvray_fec_boxes),$(vouvray_fec_macro_libs_slow))

.PHONY: vouvray_fec_1_2-synth
vouvray_fec_1_2-synth: $(REL12_BUILD)/1_synth.v

rel12_changes_dir = $(realpath $(BUILD))/vouvray_fec_1_2/changes

$(REL12_BUILD)/changes/changes.json: $(ECO_BUILD)/1_synth.v $(REL12_BUILD)/1_synth.v
	rm -rf $(REL12_BUILD)/changes && mkdir -p $(REL12_BUILD)/changes/in
	cp $(ECO_BUILD)/1_synth.v $(REL12_BUILD)/changes/in/released.v
	cp $(REL12_BUILD)/1_synth.v $(REL12_BUILD)/changes/in/changed.v
	$(call netlist_changes,$(rel12_changes_dir),vouvray_fec,$(call kit,$$kit_libs(slow)) $(vouvray_fec_macro_libs_slow))

$(REL12_BUILD)/eco_cones.tcl: $(REL12_BUILD)/changes/changes.json flow/vouvray_fec/eco_cones.py
	python3 flow/vouvray_fec/eco_cones.py --released $(ECO_BUILD)/1_synth.v --changed $(REL12_BUILD)/1_synth.v \
		--equivalence $< --macro-lib $(vouvray_fec_macro_libs_slow) --prefix eco12 --out $@ --summary $(REL12_BUILD)/eco_cones.txt

$(REL12_BUILD)/stamps/eco: $(ECO_BUILD)/9_eco.odb $(REL12_BUILD)/eco_cones.tcl FORCE
	$(call content_stamp,$@,$(ECO_BUILD)/stamps/eco $(REL12_BUILD)/eco_cones.tcl flow/vouvray_fec/eco.tcl \
		$(wildcard flow/common/*.tcl) flow/vouvray_fec/config.tcl $(vouvray_fec_sdc) tools/tools.mk tools/router_hooks.tcl)

$(REL12_BUILD)/9_eco.odb: private THREADS := $(ROUTE_THREADS)
$(REL12_BUILD)/9_eco.odb: $(REL12_BUILD)/stamps/eco
	@mkdir -p $(REL12_BUILD)/logs
	$(router_env_vouvray_fec) FLOW_BUILD=$(REL12_BUILD) ECO_START=$(ECO_BUILD)/9_eco.odb ECO_PREFIX=eco12 ECO_REPAIR=1 \
		ECO_CONES=$(REL12_BUILD)/eco_cones.tcl $(call router,vouvray_fec,flow/vouvray_fec/eco.tcl,$(REL12_BUILD)/logs/eco.log)
	@grep -v '^  swept' $(REL12_BUILD)/reports/eco.txt

.PHONY: vouvray_fec_1_2-eco
vouvray_fec_1_2-eco: $(REL12_BUILD)/9_eco.odb

$(REL12_BUILD)/vouvray_fec.gds: $(REL12_BUILD)/9_eco.odb $(BUILD)/decoder_slice/decoder_slice.gds flow/common/merge_gds.py
	$(KLAYOUT_PYTHON) flow/common/merge_gds.py --def $(REL12_BUILD)/9_eco.def \
		--tech $(PLATFORM_DIR)/KLayout/asap7.lyt --top vouvray_fec \
		--lef $(call kit,[concat $$kit_tech_lef $$kit_cell_lefs]) $(vouvray_fec_macro_lefs) \
		--gds $(kit_gds) $(BUILD)/decoder_slice/decoder_slice.gds --black-box $(vouvray_fec_black_boxes) --out $@ \
		> $(REL12_BUILD)/logs/gds.log 2>&1 || { tail -5 $(REL12_BUILD)/logs/gds.log; false; }

.PHONY: vouvray_fec_1_2-gds
vouvray_fec_1_2-gds: $(REL12_BUILD)/vouvray_fec.gds

# Pictures of release 1.2's two ECO areas for the documents: the transmit
# core's position_data cone, and the register block's reg_rdata cone with
# the receive word position's above it. The cells are outlines, and those
# that release 1.1's layout lacks are red.
.PHONY: vouvray_fec_1_2-picture
vouvray_fec_1_2-picture: $(REL12_BUILD)/9_eco.odb
	LEFS='$(call kit,$$kit_cell_lefs)' DEF=$(REL12_BUILD)/9_eco.def START_DEF=$(ECO_BUILD)/9_eco.def \
		AREA='360 84 404 136' PICTURE=doc/images/vouvray_fec_1_2_tx.png klayout -zz -r flow/vouvray_fec/eco_picture.py
	LEFS='$(call kit,$$kit_cell_lefs)' DEF=$(REL12_BUILD)/9_eco.def START_DEF=$(ECO_BUILD)/9_eco.def \
		AREA='110 0 150 244' PICTURE=doc/images/vouvray_fec_1_2_reg_rx.png klayout -zz -r flow/vouvray_fec/eco_picture.py

# ECO VIEWS
# The top's abstract and timing views of release 1.1, from the ECO's
# database, each corner's Liberty in a session of its own as for release 1.0.
eco_view_dir := $(ECO_BUILD)/views
eco_view_env = $(router_env_vouvray_fec) FLOW_BUILD=$(ECO_BUILD) FLOW_SDC=$(eco_view_dir)/vouvray_fec.views.sdc \
	VIEW_DIR=$(eco_view_dir) VIEW_STAGE=9_eco CLOCK_TREE_BUILT=1

$(eco_view_dir)/vouvray_fec.views.sdc: $(ECO_BUILD)/9_eco.odb $(vouvray_fec_sdc)
	@mkdir -p $(eco_view_dir)
	grep -v '^ *set_driving_cell' $(vouvray_fec_sdc) > $@

$(eco_view_dir)/vouvray_fec.lef: $(eco_view_dir)/vouvray_fec.views.sdc flow/vouvray_fec/abstract.tcl
	$(eco_view_env) $(call router,vouvray_fec,flow/vouvray_fec/abstract.tcl,$(ECO_BUILD)/logs/views_lef.log)

$(eco_view_dir)/vouvray_fec_%.lib: $(eco_view_dir)/vouvray_fec.views.sdc flow/common/timing_model.tcl
	$(eco_view_env) FLOW_CORNERS=$* $(call router,vouvray_fec,flow/common/timing_model.tcl,$(ECO_BUILD)/logs/views_$*.log)

.PHONY: vouvray_fec_eco-views
vouvray_fec_eco-views: $(eco_view_dir)/vouvray_fec.lef $(foreach corner,$(VIEW_CORNERS),$(eco_view_dir)/vouvray_fec_$(corner).lib)

# ECO CHECKS
# The project's own checks on the ECO's top. Flat timing, the clock report,
# the slice_enable budget, the ports and the SLVT share read its netlist and
# parasitics in place of release 1.0's, and so do their failing cases.
ECO_FLAT := FLAT_TOP=$(ECO_BUILD) FLAT_STAGE=9_eco FLAT_DIR=$(BUILD)/flat_eco

.PHONY: flat-eco flat-cases-eco
flat-eco: $(ECO_BUILD)/9_eco.odb
	$(MAKE) --no-print-directory flat $(ECO_FLAT)

flat-cases-eco: $(ECO_BUILD)/9_eco.odb
	$(MAKE) --no-print-directory flat-cases $(ECO_FLAT)

.PHONY: scan-shift-vouvray_fec_eco
scan-shift-vouvray_fec_eco: private THREADS := $(SCAN_SHIFT_THREADS)
scan-shift-vouvray_fec_eco: $(ECO_BUILD)/9_eco.odb $(BUILD)/decoder_slice/8_finish.odb
	SIMULATOR='$(SIMULATE_XCHECK)' tests/scan_shift/run.sh vouvray_fec $(SCAN_SHIFT_OUT)/vouvray_fec_eco \
		$(ECO_BUILD)/9_eco.v $(BUILD)/decoder_slice/8_finish.v

# The four-state reset check runs the patched RTL first, then the netlists.
.PHONY: reset-xcheck-eco
reset-xcheck-eco: $(ECO_BUILD)/9_eco.odb $(BUILD)/decoder_slice/8_finish.odb
	RTL_DIR=$(ECO_SOURCES)/rtl OUT_DIR=$(BUILD)/reset_xcheck_eco SIMULATOR='$(SIMULATE_XCHECK)' \
		tests/reset_xcheck/run.sh $(ECO_BUILD)/9_eco.v $(BUILD)/decoder_slice/8_finish.v

.PHONY: check-utilization-vouvray_fec_eco
check-utilization-vouvray_fec_eco: $(ECO_BUILD)/9_eco.odb
	DEF=$(ECO_BUILD)/9_eco.def MACRO_LEFS='$(vouvray_fec_macro_lefs)' \
		openroad -no_splash -threads $(THREADS) -exit scripts/utilization_top.tcl > $(ECO_BUILD)/reports/utilization_top.txt 2>&1; \
		status=$$?; sed -n '/^figure/,$$p' $(ECO_BUILD)/reports/utilization_top.txt; [ $$status -eq 0 ]

# BENCH ON THE RELEASED DESIGN
# The patched testbench against release 1.0's RTL: the new run must fail,
# and on the interrupt bit and the ID.
ECO_CASE := $(BUILD)/eco/case
eco_case_files = $(patsubst $(ECO_SOURCES)/rtl/%,rtl/%,$(call json,$(eco_design),["files"]) $(call json,$(eco_design),["bench"]["files"])) \
	$(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

.PHONY: eco-bench-case
eco-bench-case: $(ECO_SOURCES)/applied
	@rm -rf $(ECO_CASE) && mkdir -p $(ECO_CASE)
	@! ( $(call simulate,$(eco_case_files),vouvray_fec_tb,+test=frame_regained +period_ns=1.0) > $(ECO_CASE)/frame_regained.log 2>&1 \
		&& [ "$$(grep '^BENCH ' $(ECO_CASE)/frame_regained.log | tail -1)" = "BENCH PASS" ] ) \
		&& grep -E ': FAIL$$' $(ECO_CASE)/frame_regained.log \
		&& grep -q '^CHECK first alignment: FRAME_REGAINED set.*: FAIL$$' $(ECO_CASE)/frame_regained.log \
		&& grep -q '^CHECK ID reads release 1.1.*: FAIL$$' $(ECO_CASE)/frame_regained.log

# FAULT CASES IN THE NEW LOGIC
# Each patch in tests/cases/eco is a deliberate fault of FRAME_REGAINED or
# its register widths, applied to a copy of the patched sources. The new run
# must fail on each, and on the check named for that fault.
eco_fault_cases := stale_copy loss_in_answer enable_width edge_inverted
eco_fault_check_stale_copy := reg_reset_n alone: no FRAME_REGAINED from the first receive answer
eco_fault_check_enable_width := IRQ_ENABLE bit 7 written 1 with FRAME_REGAINED set: reg_irq rises
eco_fault_check_edge_inverted := loss of frame: RX_IN_FRAME 0, OUT_OF_FRAME set, FRAME_REGAINED clear
eco_fault_check_loss_in_answer := reg_reset_n across a loss and a regain: the first receive answer sets OUT_OF_FRAME and FRAME_REGAINED at the same edge

# Known misses, run but not counted.
eco_fault_misses :=

eco_fault_dir = $(BUILD)/eco/fault_$(1)
eco_fault_files = $(subst $(ECO_SOURCES)/,$(call eco_fault_dir,$(1))/,$(call json,$(eco_design),["files"]) \
	$(call json,$(eco_design),["bench"]["files"])) $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# $(1) case. A listed miss must still end with BENCH PASS, so that a crash
# or a catch is not taken for the known miss.
define eco_fault_run
	log=$(call eco_fault_dir,$(1))/frame_regained.log; start=$$(date +%s); \
	rm -rf $(call eco_fault_dir,$(1)) && cp -r $(ECO_SOURCES) $(call eco_fault_dir,$(1)) \
		&& patch --quiet --no-backup-if-mismatch -p1 -d $(call eco_fault_dir,$(1)) < tests/cases/eco/$(1).patch > $$log 2>&1 \
		&& $(call simulate,$(call eco_fault_files,$(1)),vouvray_fec_tb,+test=frame_regained +period_ns=1.0) >> $$log 2>&1; \
	last=$$(grep '^BENCH ' $$log | tail -1); failed=$$(grep -c '^CHECK .*: FAIL$$' $$log); \
	took="$$(( $$(date +%s) - start )) s, $$failed checks failed"; \
	if [ -n "$(filter $(1),$(eco_fault_misses))" ]; then \
		if [ "$$last" = "BENCH PASS" ]; then echo "MISS $(1): BENCH PASS, listed as a known miss ($$took)"; \
		else echo "FAIL $(1): listed as a known miss but the run ended with '$$last' ($$took, $$log)"; status=1; fi; \
	elif [ -n "$(eco_fault_check_$(1))" ] && [ "$$last" = "BENCH FAIL" ] && grep -q '^CHECK $(eco_fault_check_$(1)).*: FAIL$$' $$log; then \
		echo "PASS $(1): caught by '$(eco_fault_check_$(1))' ($$took)"; \
	else echo "FAIL $(1): not caught, the run ended with '$$last' ($$took, $$log)"; status=1; fi;
endef

.PHONY: eco-fault-cases
eco-fault-cases: $(ECO_SOURCES)/applied
	@status=0; $(foreach case,$(eco_fault_cases),$(call eco_fault_run,$(case))) [ $$status -eq 0 ]

# RELEASE 1.0 REBUILT
# The rebuilt slice and release 1.0 top must equal release 1.0's hand-off,
# whose manifest is kept in runs/: DEF and GDS by their SHA-256. The case is
# a copy of the manifest with one checksum changed, which must fail.
release_1_0_manifest := runs/release_1_0_manifest.txt
release_1_0_files := decoder_slice/decoder_slice.def:$(BUILD)/decoder_slice/8_finish.def \
	decoder_slice/decoder_slice.gds:$(BUILD)/decoder_slice/decoder_slice.gds \
	vouvray_fec/vouvray_fec.def:$(BUILD)/vouvray_fec/8_finish.def \
	vouvray_fec/vouvray_fec.gds:$(BUILD)/vouvray_fec/vouvray_fec.gds

# $(1) manifest
check_release_1_0 = $(call check_release,$(1),$(release_1_0_files),1.0)

.PHONY: check-release-1.0 check-release-1.0-case
check-release-1.0: $(BUILD)/decoder_slice/decoder_slice.gds $(BUILD)/vouvray_fec/vouvray_fec.gds
	@$(call check_release_1_0,$(release_1_0_manifest))

check-release-1.0-case: $(BUILD)/decoder_slice/decoder_slice.gds $(BUILD)/vouvray_fec/vouvray_fec.gds
	@mkdir -p $(BUILD)/release_case
	awk '$$1 == "vouvray_fec/vouvray_fec.gds" { $$3 = (substr($$3, 1, 1) == "0" ? "1" : "0") substr($$3, 2) } { print }' \
		$(release_1_0_manifest) > $(BUILD)/release_case/manifest.txt
	@! ( $(call check_release_1_0,$(BUILD)/release_case/manifest.txt) ) > $(BUILD)/release_case/check.log; \
		grep -E '^(PASS|FAIL)' $(BUILD)/release_case/check.log; \
		[ "$$(grep -c '^FAIL' $(BUILD)/release_case/check.log)" -eq 1 ] && grep -q '^FAIL vouvray_fec/vouvray_fec.gds ' $(BUILD)/release_case/check.log

# RELEASE 1.2 VIEWS
# The top's abstract and timing views of release 1.2, from its ECO's
# database, each corner's Liberty in a session of its own.
rel12_view_dir := $(REL12_BUILD)/views
rel12_view_env = $(router_env_vouvray_fec) FLOW_BUILD=$(REL12_BUILD) FLOW_SDC=$(rel12_view_dir)/vouvray_fec.views.sdc \
	VIEW_DIR=$(rel12_view_dir) VIEW_STAGE=9_eco CLOCK_TREE_BUILT=1

$(rel12_view_dir)/vouvray_fec.views.sdc: $(REL12_BUILD)/9_eco.odb $(vouvray_fec_sdc)
	@mkdir -p $(rel12_view_dir)
	grep -v '^ *set_driving_cell' $(vouvray_fec_sdc) > $@

$(rel12_view_dir)/vouvray_fec.lef: $(rel12_view_dir)/vouvray_fec.views.sdc flow/vouvray_fec/abstract.tcl
	$(rel12_view_env) $(call router,vouvray_fec,flow/vouvray_fec/abstract.tcl,$(REL12_BUILD)/logs/views_lef.log)

$(rel12_view_dir)/vouvray_fec_%.lib: $(rel12_view_dir)/vouvray_fec.views.sdc flow/common/timing_model.tcl
	$(rel12_view_env) FLOW_CORNERS=$* $(call router,vouvray_fec,flow/common/timing_model.tcl,$(REL12_BUILD)/logs/views_$*.log)

.PHONY: vouvray_fec_1_2-views
vouvray_fec_1_2-views: $(rel12_view_dir)/vouvray_fec.lef $(foreach corner,$(VIEW_CORNERS),$(rel12_view_dir)/vouvray_fec_$(corner).lib)

# RELEASE 1.2 CHECKS
# The project's own checks on release 1.2's top, as on release 1.1's: flat
# timing, the clock report, the slice_enable budget, the ports and the SLVT
# share with their failing cases, the scan shift through every chain, the
# four-state reset check on the patched RTL and the netlists, and the
# utilization.
REL12_FLAT := FLAT_TOP=$(REL12_BUILD) FLAT_STAGE=9_eco FLAT_DIR=$(BUILD)/flat_1_2

.PHONY: flat-1_2 flat-cases-1_2
flat-1_2: $(REL12_BUILD)/9_eco.odb
	$(MAKE) --no-print-directory flat $(REL12_FLAT)

flat-cases-1_2: $(REL12_BUILD)/9_eco.odb
	$(MAKE) --no-print-directory flat-cases $(REL12_FLAT)

.PHONY: scan-shift-vouvray_fec_1_2
scan-shift-vouvray_fec_1_2: private THREADS := $(SCAN_SHIFT_THREADS)
scan-shift-vouvray_fec_1_2: $(REL12_BUILD)/9_eco.odb $(BUILD)/decoder_slice/8_finish.odb
	SIMULATOR='$(SIMULATE_XCHECK)' tests/scan_shift/run.sh vouvray_fec $(SCAN_SHIFT_OUT)/vouvray_fec_1_2 \
		$(REL12_BUILD)/9_eco.v $(BUILD)/decoder_slice/8_finish.v

.PHONY: reset-xcheck-1_2
reset-xcheck-1_2: $(REL12_BUILD)/9_eco.odb $(BUILD)/decoder_slice/8_finish.odb
	RTL_DIR=$(REL12_SOURCES)/rtl OUT_DIR=$(BUILD)/reset_xcheck_1_2 SIMULATOR='$(SIMULATE_XCHECK)' \
		tests/reset_xcheck/run.sh $(REL12_BUILD)/9_eco.v $(BUILD)/decoder_slice/8_finish.v

.PHONY: check-utilization-vouvray_fec_1_2
check-utilization-vouvray_fec_1_2: $(REL12_BUILD)/9_eco.odb
	DEF=$(REL12_BUILD)/9_eco.def MACRO_LEFS='$(vouvray_fec_macro_lefs)' \
		openroad -no_splash -threads $(THREADS) -exit scripts/utilization_top.tcl > $(REL12_BUILD)/reports/utilization_top.txt 2>&1; \
		status=$$?; sed -n '/^figure/,$$p' $(REL12_BUILD)/reports/utilization_top.txt; [ $$status -eq 0 ]

# RELEASE 1.2 BENCH ON RELEASE 1.1
# Release 1.2's testbench against release 1.1's RTL: each run that carries
# a defect's checks must end in BENCH FAIL, and on those checks.
REL12_CASE := $(BUILD)/eco_1_2/case
rel12_case_files = $(patsubst $(REL12_SOURCES)/rtl/%,$(ECO_SOURCES)/rtl/%,$(call json,$(rel12_design),["files"]) \
	$(call json,$(rel12_design),["bench"]["files"])) $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
rel12_case_runs := fec_transmit fec_random
rel12_case_check_fec_transmit := tx_framing: parity of triplet 0 computed over A1 and A2 as on the line
rel12_case_check_fec_random := rx_clock_gap, gap in triplet 0: triplets 1 and 2 of frame [0-9]* corrected

.PHONY: rel12-bench-case
rel12-bench-case: $(ECO_SOURCES)/applied $(REL12_SOURCES)/applied
	@rm -rf $(REL12_CASE) && mkdir -p $(REL12_CASE); status=0; \
	for run in $(rel12_case_runs); do \
		log=$(REL12_CASE)/$$run.log; \
		$(call simulate,$(rel12_case_files),vouvray_fec_tb,+test=$$run +period_ns=1.0) > $$log 2>&1; \
		last=$$(grep '^BENCH ' $$log | tail -1); grep -E '^CHECK .*: FAIL$$' $$log; \
		case $$run in fec_transmit) check='$(rel12_case_check_fec_transmit)';; fec_random) check='$(rel12_case_check_fec_random)';; esac; \
		if [ "$$last" = "BENCH FAIL" ] && grep -q "^CHECK $$check.*: FAIL$$" $$log; then echo "PASS $$run fails on release 1.1's RTL, at '$$check'"; \
		else echo "FAIL $$run on release 1.1's RTL ended with '$$last', without a failed '$$check' ($$log)"; status=1; fi; \
	done; [ $$status -eq 0 ]

# RELEASE 1.1 REBUILT
# Release 1.2 starts from release 1.1's ECO layout, which must be rebuilt
# byte for byte: its DEF and merged GDS by their SHA-256, against
# runs/release_1_1_manifest.txt. The case changes one checksum of a copy.
release_1_1_manifest := runs/release_1_1_manifest.txt
release_1_1_files := vouvray_fec/vouvray_fec.def:$(ECO_BUILD)/9_eco.def vouvray_fec/vouvray_fec.gds:$(ECO_BUILD)/vouvray_fec.gds

# $(1) manifest, $(2) name:file pairs, $(3) release
define check_release
	status=0; for pair in $(2); do \
		name=$${pair%%:*}; file=$${pair#*:}; \
		expected=$$(awk -v name=$$name '$$1 == name {print $$3}' $(1)); \
		[ -n "$$expected" ] || { echo "FAIL $$name not in $(1)"; status=1; continue; }; \
		[ -f $$file ] || { echo "FAIL $$file is missing"; status=1; continue; }; \
		actual=$$(sha256sum $$file | cut -d' ' -f1); \
		if [ "$$actual" = "$$expected" ]; then echo "PASS $$name $$actual"; \
		else echo "FAIL $$name $$actual, release $(3) has $$expected"; status=1; fi; \
	done; [ $$status -eq 0 ]
endef

.PHONY: check-release-1.1 check-release-1.1-case
check-release-1.1: $(ECO_BUILD)/vouvray_fec.gds
	@$(call check_release,$(release_1_1_manifest),$(release_1_1_files),1.1)

check-release-1.1-case: $(ECO_BUILD)/vouvray_fec.gds
	@mkdir -p $(BUILD)/release_case
	awk '$$1 == "vouvray_fec/vouvray_fec.def" { $$3 = (substr($$3, 1, 1) == "0" ? "1" : "0") substr($$3, 2) } { print }' \
		$(release_1_1_manifest) > $(BUILD)/release_case/manifest_1_1.txt
	@! ( $(call check_release,$(BUILD)/release_case/manifest_1_1.txt,$(release_1_1_files),1.1) ) > $(BUILD)/release_case/check_1_1.log; \
		grep -E '^(PASS|FAIL)' $(BUILD)/release_case/check_1_1.log; \
		[ "$$(grep -c '^FAIL' $(BUILD)/release_case/check_1_1.log)" -eq 1 ] && grep -q '^FAIL vouvray_fec/vouvray_fec.def ' $(BUILD)/release_case/check_1_1.log

# SIGN-OFF
# Every level from its sources to GDS, the sign-off command on each level and
# the project's own checks. Each step is a make call of its own, so the top
# takes the slice's views from its finished layout. Every step runs, whatever
# failed before it, and the closing line counts them.
# Release 1.0's top and release 1.1's ECO on it are rebuilt and held to
# their releases by checksum, so their sign-offs stand; the whole sign-off
# and the project's checks run on the slice and on release 1.2's top.
SIGNOFF_STEPS := \
	decoder_slice-gds \
	decoder_slice-views \
	vouvray_fec-gds \
	check-release-1.0 \
	check-release-1.0-case \
	vouvray_fec_eco-gds \
	check-release-1.1 \
	check-release-1.1-case \
	vouvray_fec_1_2-gds \
	signoff-run-decoder_slice \
	signoff-run-vouvray_fec_1_2 \
	flat-1_2 \
	flat-cases-1_2 \
	scan-shift-decoder_slice \
	scan-shift-vouvray_fec_1_2 \
	scan-shift-case \
	reset-xcheck-1_2 \
	reset-xcheck-case \
	eco-bench-case \
	eco-fault-cases \
	rel12-bench-case \
	check-floorplan-decoder_slice \
	check-floorplan-case \
	check-utilization-vouvray_fec_1_2 \
	check-utilization-case \
	check-start-utilization-decoder_slice \
	check-start-utilization-vouvray_fec \
	check-start-utilization-case \
	merge-gds-case \
	handoff

# SIGNOFF_RECORD=--record renews runs/signoff.csv from the run.
.PHONY: signoff-run-decoder_slice signoff-run-vouvray_fec signoff-run-vouvray_fec_eco signoff-run-vouvray_fec_1_2
signoff-run-decoder_slice signoff-run-vouvray_fec signoff-run-vouvray_fec_eco signoff-run-vouvray_fec_1_2: signoff-run-%:
	signoff run signoff/$*.toml -j $(MUTANT_CORES) $(SIGNOFF_RECORD)

# The recorded layouts were built at eight threads, and a run repeats exactly
# only at the same count.
SIGNOFF_THREADS := 8

.PHONY: signoff
signoff:
	@$(MAKE) --no-print-directory run-steps STEPS='$(SIGNOFF_STEPS)' THREADS=$(SIGNOFF_THREADS)

# CI
# Every step runs, whatever failed before it; the closing line counts them.
# The slice's flow and the steps that read it come first, as the longest
# chain that must keep its order, with its short checks ahead of the early
# runs, then the mutant runs, the longest steps.
TEST_STEPS := \
	decoder_slice-place \
	decoder_slice-equiv \
	check-flow-case \
	check-floorplan-decoder_slice \
	check-floorplan-case \
	signoff-early-decoder_slice \
	check-utilization-case \
	merge-gds-slice-case \
	signoff-early-vouvray_fec \
	signoff-mutants-vouvray_fec \
	signoff-mutants-decoder_slice \
	signoff-design-vouvray_fec \
	signoff-design-decoder_slice \
	signoff-coverage-vouvray_fec \
	signoff-coverage-decoder_slice \
	model-tests \
	reset-xcheck \
	reset-xcheck-case \
	merge-gds-case \
	bench-golden \
	bench-golden-case \
	signoff-design-vouvray_fec_1_2 \
	eco-bench-case \
	eco-fault-cases \
	rel12-bench-case

# Steps run side by side, each started in the order above once its group is
# idle and its cores are free. Steps that write folders of their own and
# read nothing that another step makes form a group each. Every other step
# goes into the flow group, because each make call rewrites the flow's content
# stamps in place.
CI_CORES ?= $(shell nproc)
CI_LOGS := $(BUILD)/ci
ci_own_group := signoff-mutants-vouvray_fec signoff-mutants-decoder_slice signoff-design-vouvray_fec \
	signoff-design-decoder_slice signoff-coverage-vouvray_fec signoff-coverage-decoder_slice model-tests \
	reset-xcheck reset-xcheck-case merge-gds-case

# A step counts the cores that it keeps busy: a mutant run its own -j, a
# sign-off run without -j what it used on average, because it takes every
# core only for short spells, a Python step one, and the steps of the
# router, simulator and equivalence checker THREADS. The top's mutant run,
# the longest step, gets 8 of every 15 cores and the slice's 4.
ci_share = $(shell echo $$(( $(CI_CORES) * $(1) / 15 > 0 ? $(CI_CORES) * $(1) / 15 : 1 )))
ci_mutant_cores_vouvray_fec = $(call ci_share,8)
ci_mutant_cores_decoder_slice = $(call ci_share,4)

ci_cores_signoff-mutants-vouvray_fec = $(ci_mutant_cores_vouvray_fec)
ci_settings_signoff-mutants-vouvray_fec = MUTANT_CORES=$(ci_mutant_cores_vouvray_fec)
ci_cores_signoff-mutants-decoder_slice = $(ci_mutant_cores_decoder_slice)
ci_settings_signoff-mutants-decoder_slice = MUTANT_CORES=$(ci_mutant_cores_decoder_slice)
ci_cores_signoff-early-decoder_slice := 3
ci_cores_signoff-early-vouvray_fec := 3
ci_cores_signoff-design-vouvray_fec := 3
ci_cores_signoff-design-decoder_slice := 2
ci_cores_signoff-coverage-vouvray_fec := 3
ci_cores_signoff-coverage-decoder_slice := 2
ci_cores_model-tests := 1
ci_cores_merge-gds-case := 1
ci_cores_merge-gds-slice-case := 1

# The golden run, its case and the ECO's bench and fault cases share the
# simulator's build folder, and the ECO's steps its patched copy, so they
# form one group.
ci_group_bench-golden := golden
ci_group_bench-golden-case := golden
ci_group_signoff-design-vouvray_fec_eco := golden
ci_group_eco-bench-case := golden
ci_group_eco-fault-cases := golden
ci_cores_bench-golden := 2
ci_cores_bench-golden-case := 2
ci_cores_signoff-design-vouvray_fec_eco := 3
ci_cores_eco-bench-case := 2
ci_cores_eco-fault-cases := 2

# NAME:CORES:GROUP[:SETTINGS] for the runner
ci_step = $(1):$(or $(ci_cores_$(1)),$(THREADS)):$(or $(ci_group_$(1)),$(if $(filter $(1),$(ci_own_group)),$(1),flow))$(if \
	$(ci_settings_$(1)),:$(ci_settings_$(1)))

.PHONY: test
test:
	@python3 scripts/run_steps.py --cores $(CI_CORES) --logs $(CI_LOGS) --make '$(MAKE)' \
		$(foreach step,$(TEST_STEPS),$(call ci_step,$(step)))

.PHONY: run-steps
run-steps:
	@passed=0; failed=0; missed=""; \
	for step in $(STEPS); do \
		echo "=== $$step"; \
		start=$$(date +%s); \
		if $(MAKE) --no-print-directory $$step; then \
			passed=$$((passed + 1)); echo "=== $$step passed in $$(( $$(date +%s) - start )) s"; \
		else \
			failed=$$((failed + 1)); missed="$$missed $$step"; echo "=== $$step FAILED in $$(( $$(date +%s) - start )) s"; \
		fi; \
	done; \
	[ -z "$$missed" ] || echo "failed:$$missed"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

.PHONY: clean
clean:
	rm -rf $(BUILD)/decoder_slice $(BUILD)/vouvray_fec
