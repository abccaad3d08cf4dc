FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4
OR_SEED ?= 17

export TMPDIR = /tmp

build := $(CURDIR)/build
platform := $(build)/platform/ihp-sg13g2
sram_views := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
srams := RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist

orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	PLATFORM_DIR=$(platform) NUM_CORES=$(NUM_CORES) OR_SEED=$(OR_SEED)
slice = $(orfs) DESIGN_CONFIG=$(CURDIR)/flow/aclr_slice/config.mk WORK_HOME=$(build)/aclr_slice
top = $(orfs) DESIGN_CONFIG=$(CURDIR)/flow/aclr_engine/config.mk WORK_HOME=$(build)/aclr_engine

picture = LAYOUT_ODB=$(build)/$(1)/results/ihp-sg13g2/$(1)/base/3_place.odb \
	LAYOUT_IMAGE=$(CURDIR)/runs/$(1)_place.png QT_QPA_PLATFORM=offscreen \
	openroad -no_init -no_splash -gui $(CURDIR)/flow/scripts/save_layout.tcl

.PHONY: platform place slice-synth slice-floorplan slice-place slice-abstract slice-cts \
	top-synth top-floorplan top-place top-cts

place: slice-place slice-abstract top-place

# platform copy
# The ORFS platform lacks two of the slice's macros, so a copy with the
# kit's views of all three is made outside FLOW_HOME.
platform: $(platform)/config.mk

$(platform)/config.mk:
	rm -rf $(platform)
	mkdir -p $(dir $(platform))
	cp -r $(FLOW_HOME)/platforms/ihp-sg13g2 $(platform)
	for macro in $(srams); do \
		cp $(sram_views)/lef/$$macro.lef $(platform)/lef/ && \
		cp $(sram_views)/gds/$$macro.gds $(platform)/gds/ && \
		cp $(sram_views)/lib/$${macro}_*.lib $(platform)/lib/ ; \
	done

# slice
# Each stage removes its own results and restarts from the saved database
# of the stage before, which ORFS builds first when it is missing or stale.
slice-synth: platform
	$(slice) clean_synth synth
	$(slice) run RUN_SCRIPT=$(CURDIR)/flow/scripts/synth_cells.tcl RUN_LOG_NAME_STEM=1_3_cells

slice-floorplan: platform
	$(slice) clean_floorplan floorplan

slice-place: platform
	$(slice) clean_place place
	$(slice) run RUN_SCRIPT=$(CURDIR)/flow/scripts/place_report.tcl RUN_LOG_NAME_STEM=3_7_report
	$(call picture,aclr_slice)

slice-cts: platform
	$(slice) clean_cts cts

# One session per corner, because a view written with both corners loaded
# carries the slow clock-to-output into the fast view.
slice-abstract: platform
	$(slice) do-generate_abstract ABSTRACT_SOURCE=3_place CORNERS=slow
	$(slice) do-generate_abstract ABSTRACT_SOURCE=3_place CORNERS=fast
	$(slice) do-generate_abstract ABSTRACT_SOURCE=3_place CORNERS=typ

# top
top-synth: platform
	$(top) clean_synth synth
	$(top) run RUN_SCRIPT=$(CURDIR)/flow/scripts/synth_cells.tcl RUN_LOG_NAME_STEM=1_3_cells

top-floorplan: platform
	$(top) clean_floorplan floorplan

top-place: platform
	$(top) clean_place place
	$(top) run RUN_SCRIPT=$(CURDIR)/flow/scripts/place_report.tcl RUN_LOG_NAME_STEM=3_7_report
	LAYOUT_STRIP_IMAGE=$(CURDIR)/runs/aclr_engine_strip.png $(call picture,aclr_engine)

top-cts: platform
	$(top) clean_cts cts

# project checks and continuous integration
include checks.mk
