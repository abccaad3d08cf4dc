FLOW_HOME ?= /opt/orfs/flow
# Runs repeat exactly only at one thread count, and the recorded runs used 8.
NUM_CORES ?= 8
OR_SEED ?= 17

export TMPDIR = /tmp

build := $(CURDIR)/build
platform := $(build)/platform/ihp-sg13g2
sram_views := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
srams := RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
slice_results := $(build)/aclr_slice/results/ihp-sg13g2/aclr_slice/base
slice_eco := $(build)/aclr_slice/results/ihp-sg13g2/aclr_slice/eco
top_eco := $(build)/aclr_engine/results/ihp-sg13g2/aclr_engine/eco
SLICE_VIEWS ?= $(build)/aclr_slice/views

orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	PLATFORM_DIR=$(platform) NUM_CORES=$(NUM_CORES) OR_SEED=$(OR_SEED)
slice = $(orfs) DESIGN_CONFIG=$(CURDIR)/flow/aclr_slice/config.mk WORK_HOME=$(build)/aclr_slice
top = $(orfs) DESIGN_CONFIG=$(CURDIR)/flow/aclr_engine/config.mk WORK_HOME=$(build)/aclr_engine \
	SLICE_VIEWS=$(SLICE_VIEWS)

picture = LAYOUT_ODB=$(build)/$(1)/results/ihp-sg13g2/$(1)/$(or $(4),base)/$(2).odb \
	LAYOUT_IMAGE=$(CURDIR)/runs/$(1)_$(3).png QT_QPA_PLATFORM=offscreen \
	openroad -no_init -no_splash -gui $(CURDIR)/flow/scripts/save_layout.tcl

# timing views, one corner a session, since with several corners loaded the
# fast view gets the slow corner's clock-to-output
level_views = for corner in slow fast typ; do \
		$(1) run RUN_SCRIPT=$(CURDIR)/flow/scripts/write_views.tcl RUN_LOG_NAME_STEM=7_views_$$corner \
			CORNERS=$$corner VIEWS_DIR=$(2) VIEWS_SDC=$(CURDIR)/constraints/$(3)_views.sdc || exit 1 ; \
	done

# The route report and its excerpts in runs.
route_report = $(1) run RUN_SCRIPT=$(CURDIR)/flow/scripts/route_report.tcl RUN_LOG_NAME_STEM=6_9_report && \
	for report in summary paths skew; do \
		cp $(build)/$(2)/reports/ihp-sg13g2/$(2)/base/route_$$report.txt $(CURDIR)/runs/$(2)_route_$$report.txt ; \
	done

# closure ECO
# Sign-off extracts the routed layout of the flow variant base, and the ECO
# repairs what that extraction shows (at the top early clock leaves and the
# slices' clock offsets, then clock pins over the slew limit, drivers over
# their load limit and hold), routes the touched nets again and writes the
# flow variant eco1. The nets that a round adds or reroutes have no
# extracted parasitics while it repairs: on the 1.0 release's slice one round
# left hold at -0.053 ns behind the new clock buffers, and a rerouted net over
# its load limit. So sign-off extracts eco1, and the same ECO runs a second
# round on it, which writes the flow variant eco, from which the views,
# sign-off and the hand-off read.
eco_round = signoff run signoff/$(2).toml --only parasitics -D variant=$(3) -j 4 --out $(build)/signoff/$(2)_$(3)_input ; \
	$(1) FLOW_VARIANT=$(3) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=6_eco \
		ECO_PARASITICS=$(build)/signoff/$(2)_$(3)_input/parasitics ECO_RESULTS=$(5) \
		ECO_CLOCK_SLEW=0.15 ECO_SETUP_MARGIN=0.05 ECO_HOLD_MARGIN=0.05 $(4)
eco = rm -rf $(3) $(3)1 && \
	$(call eco_round,$(1),$(2),base,$(4),$(3)1) && \
	$(1) FLOW_VARIANT=eco1 do-6_report && \
	$(call eco_round,$(1),$(2),eco1,$(4),$(3)) && \
	$(1) FLOW_VARIANT=eco do-6_report do-gds

.PHONY: all platform place slice top \
	slice-synth slice-floorplan slice-place slice-abstract slice-cts slice-grt slice-route \
	slice-final slice-eco slice-views \
	top-synth top-floorplan top-place top-cts top-grt top-route top-final top-eco top-views handoff

all: slice top

# make place, which continuous integration runs, places the top against the
# abstracts of the placed slice.
place: SLICE_VIEWS = $(slice_results)
place: slice-place slice-abstract top-place

slice: slice-place slice-cts slice-grt slice-route slice-final slice-eco slice-views

top: top-synth top-floorplan top-place top-cts top-grt top-route top-final top-eco top-views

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
	$(call picture,aclr_slice,3_place,place)

slice-cts: platform
	$(slice) clean_cts cts

slice-grt: platform
	$(slice) clean_route grt

slice-route: platform
	rm -f $(slice_results)/5_2_* $(slice_results)/5_3_* $(slice_results)/5_route.*
	$(slice) route

slice-final: platform
	$(slice) clean_finish finish
	$(call route_report,$(slice),aclr_slice)
	LAYOUT_ROUTED=1 $(call picture,aclr_slice,6_final,route)

# One session per corner, because a view written with several corners loaded
# carries the slow clock-to-output into the fast view.
slice-abstract: platform
	$(slice) do-generate_abstract ABSTRACT_SOURCE=3_place CORNERS=slow
	$(slice) do-generate_abstract ABSTRACT_SOURCE=3_place CORNERS=fast
	$(slice) do-generate_abstract ABSTRACT_SOURCE=3_place CORNERS=typ

# The slice's ECO first sets the size of each clock stage's trim buffer, so
# that the stages' sinks meet at one arrival on sign-off's extraction.
stage_trims := sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16 \
	sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1
# Its load check stays at the limit: run 48 signed the slice off with no
# driver over it. The top's ECO counts drivers within 5% of theirs.
slice-eco: platform
	$(call eco,$(slice),aclr_slice,$(slice_eco),ECO_STAGE_TRIMS="$(stage_trims)" ECO_CAP_MARGIN=0)
	LAYOUT_ROUTED=1 $(call picture,aclr_slice,6_final,route,eco)

slice-views: platform
	$(call level_views,$(slice) FLOW_VARIANT=eco,$(SLICE_VIEWS),aclr_slice)

# top
top-synth: platform
	$(top) clean_synth synth
	$(top) run RUN_SCRIPT=$(CURDIR)/flow/scripts/synth_cells.tcl RUN_LOG_NAME_STEM=1_3_cells

top-floorplan: platform
	$(top) clean_floorplan floorplan

top-place: platform
	$(top) clean_place place
	$(top) run RUN_SCRIPT=$(CURDIR)/flow/scripts/place_report.tcl RUN_LOG_NAME_STEM=3_7_report
	LAYOUT_STRIP_IMAGE=$(CURDIR)/runs/aclr_engine_strip.png $(call picture,aclr_engine,3_place,place)

top-cts: platform
	$(top) clean_cts cts

top-grt: platform
	$(top) clean_route grt

top-route: platform
	rm -f $(build)/aclr_engine/results/ihp-sg13g2/aclr_engine/base/5_2_* \
		$(build)/aclr_engine/results/ihp-sg13g2/aclr_engine/base/5_3_* \
		$(build)/aclr_engine/results/ihp-sg13g2/aclr_engine/base/5_route.*
	$(top) route

top-final: platform
	$(top) clean_finish finish
	$(call route_report,$(top),aclr_engine)
	LAYOUT_ROUTED=1 LAYOUT_STRIP_IMAGE=$(CURDIR)/runs/aclr_engine_route_strip.png \
		$(call picture,aclr_engine,6_final,route)

top-eco: platform
	$(call eco,$(top),aclr_engine,$(top_eco),ECO_LEAF_WINDOW=0.3 ECO_CLOCK_SIZING=1 ECO_CAP_MARGIN=0.05)
	LAYOUT_ROUTED=1 LAYOUT_STRIP_IMAGE=$(CURDIR)/runs/aclr_engine_route_strip.png \
		$(call picture,aclr_engine,6_final,route,eco)

top-views: platform
	$(call level_views,$(top) FLOW_VARIANT=eco,$(build)/aclr_engine/views,aclr_engine)

# functional ECOs
# Release 1.3 holds the memory BIST start while a coefficient access is in
# progress (bist_start_order, on release 1.2.1's top after its closure ECO).
# Release 1.5 blocks a trace read in the cycle of an ABORT, keeps the
# register port's answer through a core reset and clears the BIST flags and
# BUSY on different edges (abort_read_busy, on release 1.4's top). Each
# ECO's RTL and bench are a copy under build/eco with the patches of every
# ECO up to its own applied in order, and that copy's synthesis is the
# reference for equivalence. The ECO script edits the routed database of the
# release before it and writes the flow variant of the ECO's name, from
# which its sign-off, views and hand-off read.
eco_patches.bist_start_order := bist_start_order
eco_patches.abort_read_busy := bist_start_order abort_read_busy
eco_tests.bist_start_order := bist_order
eco_tests.abort_read_busy := bist_order drain_abort read_reset
eco_name := bist_start_order
eco_copy = $(build)/eco/$(1)
eco_synth = $(build)/eco/$(1)/synth/results/ihp-sg13g2/aclr_engine/base
top_functional := $(build)/aclr_engine/results/ihp-sg13g2/aclr_engine/$(eco_name)
eco_verilog = $(sort $(wildcard $(call eco_copy,$(1))/rtl/common/*.sv)) $(sort $(wildcard $(call eco_copy,$(1))/rtl/top/*.sv))

.PHONY: eco-sources eco-synth top-functional top-functional-views

# patch runs inside the copy, since GNU patch refuses to write through a
# build folder that is a link
eco-sources: eco-sources-bist_start_order eco-sources-abort_read_busy

eco-sources-%:
	rm -rf $(call eco_copy,$*)/rtl $(call eco_copy,$*)/tb
	mkdir -p $(call eco_copy,$*)
	cp -r rtl tb $(call eco_copy,$*)/
	set -e; cd $(call eco_copy,$*) && for patch in $(eco_patches.$*); do \
		patch -p1 -s -i $(CURDIR)/eco/$$patch/rtl.patch ; \
		patch -p1 -s -i $(CURDIR)/eco/$$patch/tb.patch ; \
	done
	python3 scripts/eco_design.py build/eco/$* $(eco_tests.$*)

eco-synth: eco-synth-bist_start_order eco-synth-abort_read_busy

eco-synth-%: platform eco-sources-%
	$(top) WORK_HOME=$(call eco_copy,$*)/synth VERILOG_FILES="$(call eco_verilog,$*)" clean_synth synth
	RESULTS=$(call eco_synth,$*) openroad -exit -no_init -no_splash scripts/synth_netlist.tcl

top-functional: platform
	rm -rf $(top_functional)
	$(top) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_bist_start_order.tcl \
		RUN_LOG_NAME_STEM=6_eco_$(eco_name) ECO_RESULTS=$(top_functional)
	$(top) FLOW_VARIANT=$(eco_name) do-6_report do-gds
	LAYOUT_ROUTED=1 LAYOUT_STRIP_IMAGE=$(CURDIR)/runs/aclr_engine_$(eco_name)_strip.png \
		$(call picture,aclr_engine,6_final,$(eco_name),$(eco_name))

top-functional-views: platform
	$(call level_views,$(top) FLOW_VARIANT=$(eco_name),$(build)/aclr_engine/views_$(eco_name),aclr_engine)

# scan chain recovery
# Release 1.4 re-stitches the slice's chains along its clock tree on the
# routed slice after its closure ECO (flow variant eco). The first round
# removes the hold buffers of the shift paths, re-stitches, places the spare
# cells and routes (variant scan_order1); sign-off extracts that layout, and
# the second round repairs hold on the extraction (variant scan_order), from
# which the recovery's sign-off, views and hand-off read. The spare grid and
# the hold margin are derived in the implementation manual (Scan chain
# recovery).
slice_scan_order := $(build)/aclr_slice/results/ihp-sg13g2/aclr_slice/scan_order
scan_round = $(slice) FLOW_VARIANT=$(1) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_scan_order.tcl \
	RUN_LOG_NAME_STEM=6_eco_$(2) ECO_ROUND=$(2) ECO_PARASITICS=$(build)/signoff/$(3)/parasitics ECO_RESULTS=$(4) \
	ECO_SPARE_PITCH=130 ECO_SPARE_REACH=150 ECO_HOLD_MARGIN=0.05

.PHONY: slice-scan-order slice-scan-order-views
slice-scan-order: platform
	rm -rf $(slice_scan_order) $(slice_scan_order)1
	signoff run signoff/aclr_slice.toml --only parasitics -j 4 --out $(build)/signoff/aclr_slice_eco_input
	$(call scan_round,eco,stitch,aclr_slice_eco_input,$(slice_scan_order)1)
	$(slice) FLOW_VARIANT=scan_order1 do-6_report
	signoff run signoff/aclr_slice_scan_order.toml --only parasitics -D variant=scan_order1 -j 4 \
		--out $(build)/signoff/aclr_slice_scan_order1_input
	$(call scan_round,scan_order1,hold,aclr_slice_scan_order1_input,$(slice_scan_order))
	$(slice) FLOW_VARIANT=scan_order do-6_report do-gds
	LAYOUT_ROUTED=1 $(call picture,aclr_slice,6_final,scan_order,scan_order)

# A routed top read again from its DEF (in FROM) with another slice's
# abstract, taking the core area from FROM's database, and streamed with
# that slice's GDS, into the top's flow variant VARIANT.
# $(call reread_top,VARIANT,FROM,SLICE_VIEWS=... ADDITIONAL_GDS=...)
reread_top = rm -rf $(top_results)/$(1) && \
	mkdir -p $(top_results)/$(1) $(build)/aclr_engine/logs/ihp-sg13g2/aclr_engine/$(1) && \
	(cd $(2) && cp 6_final.def 6_final.v 6_final.sdc 6_final.spef $(top_results)/$(1)/) && \
	$(top) FLOW_VARIANT=$(1) $(3) run RELEASED_ODB=$(2)/6_final.odb \
		RUN_SCRIPT=$(CURDIR)/flow/scripts/slice_abstract.tcl RUN_LOG_NAME_STEM=6_slice_abstract && \
	$(top) FLOW_VARIANT=$(1) $(3) do-gds
top_results := $(build)/aclr_engine/results/ihp-sg13g2/aclr_engine

# The top of release 1.4 is release 1.3's database with the recovered
# slice's abstract, whose obstructions reach 0.145 um further west, streamed
# again with its GDS (flow variant scan_order of the top).
top_scan_order := $(build)/aclr_engine/results/ihp-sg13g2/aclr_engine/scan_order

.PHONY: top-scan-order
top-scan-order: platform
	rm -rf $(top_scan_order)
	mkdir -p $(top_scan_order) $(build)/aclr_engine/logs/ihp-sg13g2/aclr_engine/scan_order
	cd $(top_functional) && cp 6_final.def 6_final.v 6_final.sdc 6_final.spef $(top_scan_order)/
	$(top) FLOW_VARIANT=scan_order SLICE_VIEWS=$(build)/aclr_slice/views_scan_order run \
		RELEASED_ODB=$(top_functional)/6_final.odb RUN_SCRIPT=$(CURDIR)/flow/scripts/slice_abstract.tcl RUN_LOG_NAME_STEM=6_slice_abstract
	$(top) FLOW_VARIANT=scan_order ADDITIONAL_GDS=$(slice_scan_order)/6_final.gds do-gds

# Release 1.5's top is release 1.4's after the functional ECO
# abort_read_busy. The edit runs on release 1.3's database (variant
# bist_start_order), which release 1.4's top equals but for the slice's
# abstract, because the detailed router reads spacing violations round the
# top's clock cells in the database read from DEF, and does not clear them
# (variant abort_read_busy1). The result is then read again from its DEF with
# the recovered slice's abstract, as release 1.4's top was, and streamed with
# the recovered slice's GDS (variant abort_read_busy).
top_release := $(build)/aclr_engine/results/ihp-sg13g2/aclr_engine/abort_read_busy
release_slice = SLICE_VIEWS=$(build)/aclr_slice/views_scan_order ADDITIONAL_GDS=$(slice_scan_order)/6_final.gds

.PHONY: top-abort-read-busy top-abort-read-busy-views
top-abort-read-busy: platform
	rm -rf $(top_release) $(top_release)1
	$(top) FLOW_VARIANT=$(eco_name) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_abort_read_busy.tcl \
		RUN_LOG_NAME_STEM=6_eco_abort_read_busy ECO_RESULTS=$(top_release)1
	$(top) FLOW_VARIANT=abort_read_busy1 do-6_report
	$(call reread_top,abort_read_busy,$(top_release)1,$(release_slice))
	LAYOUT_ROUTED=1 LAYOUT_STRIP_IMAGE=$(CURDIR)/runs/aclr_engine_abort_read_busy_strip.png \
		$(call picture,aclr_engine,6_final,abort_read_busy,abort_read_busy)

top-abort-read-busy-views: platform
	$(call level_views,$(top) FLOW_VARIANT=abort_read_busy $(release_slice),$(build)/aclr_engine/views_abort_read_busy,aclr_engine)

# The removed hold buffers stand under except in the recovery's frozen check.
# The list is written from the first round's, and committed.
.PHONY: scan-order-except
scan-order-except:
	python3 scripts/frozen_except.py $(slice_scan_order)1/removed_hold_buffers.txt \
		signoff/aclr_slice_scan_order.toml "make scan-order-except"

slice-scan-order-views: platform
	$(call level_views,$(slice) FLOW_VARIANT=scan_order,$(build)/aclr_slice/views_scan_order,aclr_slice)

# SRAM input diodes
# Release 1.6 puts an antenna diode beside every SRAM input of the recovered
# slice, whose GDS broke the antenna rule on a net that ends in a macro, and
# routes the touched nets again (flow variant sram_antenna). The reach bound
# is derived in the implementation manual (SRAM input diodes).
slice_release := $(build)/aclr_slice/results/ihp-sg13g2/aclr_slice/sram_antenna

.PHONY: slice-sram-antenna slice-sram-antenna-views top-sram-antenna top-sram-antenna-views
slice-sram-antenna: platform
	rm -rf $(slice_release)
	$(slice) FLOW_VARIANT=scan_order run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_sram_antenna.tcl \
		RUN_LOG_NAME_STEM=6_eco_sram_antenna ECO_RESULTS=$(slice_release) ECO_DIODE_REACH=12
	$(slice) FLOW_VARIANT=sram_antenna do-6_report do-gds
	LAYOUT_ROUTED=1 $(call picture,aclr_slice,6_final,sram_antenna,sram_antenna)

slice-sram-antenna-views: platform
	$(call level_views,$(slice) FLOW_VARIANT=sram_antenna,$(build)/aclr_slice/views_sram_antenna,aclr_slice)

# Release 1.6's top is release 1.5's, read again from the same DEF with the
# new slice's abstract and streamed with its GDS (flow variant sram_antenna).
release_1_6_slice = SLICE_VIEWS=$(build)/aclr_slice/views_sram_antenna ADDITIONAL_GDS=$(slice_release)/6_final.gds

top-sram-antenna: platform
	$(call reread_top,sram_antenna,$(top_release)1,$(release_1_6_slice))
	LAYOUT_ROUTED=1 LAYOUT_STRIP_IMAGE=$(CURDIR)/runs/aclr_engine_sram_antenna_strip.png \
		$(call picture,aclr_engine,6_final,sram_antenna,sram_antenna)

top-sram-antenna-views: platform
	$(call level_views,$(top) FLOW_VARIANT=sram_antenna $(release_1_6_slice),$(build)/aclr_engine/views_sram_antenna,aclr_engine)

# hand-off views
# GDS, abstract LEF, Liberty at three corners, netlist, parasitics at three
# corners, the constraints of each mode and the scan chain order (chain,
# position, flop, clock edge, written from the routed database), for release
# 1.6: the slice with its SRAM input diodes and the top read again with it.
# The parasitics are sign-off's own extraction.
handoff_dir := $(build)/handoff
handoff_levels := aclr_slice:sram_antenna:views_sram_antenna:aclr_slice_sram_antenna \
	aclr_engine:sram_antenna:views_sram_antenna:aclr_engine_sram_antenna
handoff:
	rm -rf $(handoff_dir)
	set -e; for entry in $(handoff_levels); do \
		set -- $$(echo $$entry | tr : ' ') ; level=$$1 ; variant=$$2 ; views=$$3 ; config=$$4 ; \
		results=$(build)/$$level/results/ihp-sg13g2/$$level/$$variant ; \
		views=$(build)/$$level/$$views ; \
		mkdir -p $(handoff_dir)/$$level ; \
		cp $$results/6_final.gds $(handoff_dir)/$$level/$$level.gds ; \
		cp $$results/6_final.v $(handoff_dir)/$$level/$$level.v ; \
		signoff run signoff/$$config.toml --only parasitics -j 4 --out $(build)/signoff/$${config}_handoff ; \
		for corner in slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C; do \
			cp $(build)/signoff/$${config}_handoff/parasitics/$$corner.spef $(handoff_dir)/$$level/$${level}_$$corner.spef ; \
		done ; \
		cp $$views/$$level.lef $$views/$${level}_slow.lib $$views/$${level}_fast.lib \
			$$views/$${level}_typ.lib $(handoff_dir)/$$level/ ; \
		for mode in func shift bist; do \
			cp constraints/$${level}_$$mode.sdc $(handoff_dir)/$$level/ ; \
		done ; \
		LEVEL=$$level ODB=$$results/6_final.odb OUT=$(handoff_dir)/$$level/$${level}_scan_order.csv \
			openroad -exit -no_init -no_splash scripts/scan_order.tcl ; \
	done
	ls -l $(handoff_dir)/*

# project checks and continuous integration
include checks.mk
include scripts/acceptance.mk
