# own checks
# STAGE=3_place judges the placed databases, with parasitics estimated from
# placement and ideal clocks in the flat timing. A fault-* target succeeds
# only when its check misses the figure that the planted fault breaks.

STAGE ?= 6_final
CHECKS_WORK ?= build/work/checks
OWN_THREADS ?= 3
own_work := $(CHECKS_WORK)
own_views := $(own_work)/$(STAGE)
# The routed slice is SLICE_VARIANT, whose sign-off run SLICE_SIGNOFF
# extracted it, the routed top the functional ECO's (ENGINE_VARIANT, whose
# sign-off run ENGINE_SIGNOFF extracted it), and the placed ones the flow's
# own. The defaults are release 1.3's layouts; make signoff judges release
# 1.5's with SLICE_VARIANT=scan_order, ENGINE_VARIANT=abort_read_busy and
# their configurations. ENGINE_VARIANT=eco ENGINE_SIGNOFF=aclr_engine judge
# the frozen top.
SLICE_VARIANT ?= eco
SLICE_SIGNOFF ?= aclr_slice
ENGINE_VARIANT ?= bist_start_order
ENGINE_SIGNOFF ?= aclr_engine_eco
slice_base := build/aclr_slice/results/ihp-sg13g2/aclr_slice/base
engine_base := build/aclr_engine/results/ihp-sg13g2/aclr_engine/base
layout_variant := $(if $(filter 3_place,$(STAGE)),base,$(SLICE_VARIANT))
engine_variant := $(if $(filter 3_place,$(STAGE)),base,$(ENGINE_VARIANT))
SLICE_ODB ?= build/aclr_slice/results/ihp-sg13g2/aclr_slice/$(layout_variant)/$(STAGE).odb
ENGINE_ODB ?= build/aclr_engine/results/ihp-sg13g2/aclr_engine/$(engine_variant)/$(STAGE).odb
SLICE_VIEWS ?= build/aclr_slice/views
check_platform := build/platform/ihp-sg13g2
check_libs := $(check_platform)/lib
check_srams := RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
check_corners := slow_1p08V_125C fast_1p32V_m40C typ_1p20V_25C
stdcell_liberty := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
own_openroad := openroad -exit -no_init -no_splash -threads $(OWN_THREADS)
own_sta := sta -no_init -no_splash -exit -threads $(OWN_THREADS)

# parasitics and slice views
# A routed level is read from the parasitics that sign-off extracted, one
# file per corner (CORNER stands for its name). A placed level gets one
# file estimated from placement, which serves every corner. The top reads
# the slice's Liberty from the routed slice's views, whose clock-to-output
# arcs hold its clock tree, and from the placed slice's abstract only while
# the top itself is placed.
ifeq ($(STAGE),3_place)
SLICE_SPEF ?= $(own_views)/aclr_slice.spef
ENGINE_SPEF ?= $(own_views)/aclr_engine.spef
CLOCKS ?= ideal
slice_liberty := $(slice_base)
else
SLICE_SPEF ?= build/signoff/$(SLICE_SIGNOFF)/parasitics/CORNER.spef
ENGINE_SPEF ?= build/signoff/$(ENGINE_SIGNOFF)/parasitics/CORNER.spef
CLOCKS ?= propagated
slice_liberty := $(SLICE_VIEWS)
endif
typical_spef = $(subst CORNER,typ_1p20V_25C,$(1))
slow_spef = $(subst CORNER,slow_1p08V_125C,$(1))

.PHONY: own-checks scan-sim four-state flat-timing level-figures power-ratios gated-flops floorplan \
	fault-scan-sim fault-four-state fault-flat-timing fault-level-figures fault-power-ratios fault-gated-flops \
	fault-tap-release fault-floorplan antenna-gds fault-antenna-gds

own-checks: scan-sim hold-buffers four-state flat-timing level-figures power-ratios gated-flops floorplan \
	antenna-gds

# netlists from the databases
view_liberty := $(check_libs)/sg13g2_stdcell_typ_1p20V_25C.lib $(foreach sram,$(check_srams),$(check_libs)/$(sram)_typ_1p20V_25C.lib)
write_views = mkdir -p $(own_views) && \
	ODB=$(1) NETLIST=$(own_views)/$(2).v NETLIST_SIM=$(own_views)/$(2)_sim.v PLATFORM_DIR=$(check_platform) \
	SPEF=$(if $(filter 3_place,$(STAGE)),$(own_views)/$(2).spef) LIBERTY="$(view_liberty) $(3)" \
	$(own_openroad) scripts/write_netlist.tcl > $(own_views)/$(2).views.log

$(own_views)/aclr_slice.v: $(SLICE_ODB)
	$(call write_views,$<,aclr_slice,)

$(own_views)/aclr_engine.v: $(ENGINE_ODB)
	$(call write_views,$<,aclr_engine,$(slice_liberty)/aclr_slice_typ.lib)

own_netlists := $(own_views)/aclr_slice.v $(own_views)/aclr_engine.v
sim_netlists := $(own_views)/aclr_slice_sim.v $(own_views)/aclr_engine_sim.v

# scan order and hold buffers
.PHONY: scan-orders hold-buffers fault-scan-order
scan_orders := $(own_views)/scan_order_aclr_slice.csv $(own_views)/scan_order_aclr_engine.csv
order_options = --slice-order $(1) --engine-order $(own_views)/scan_order_aclr_engine.csv
write_order = mkdir -p $(own_views) && LEVEL=$(2) ODB=$(1) OUT=$(own_views)/scan_order_$(2).csv \
	$(own_openroad) scripts/scan_order.tcl

$(own_views)/scan_order_aclr_slice.csv: $(SLICE_ODB) scripts/scan_order.tcl
	$(call write_order,$<,aclr_slice)

$(own_views)/scan_order_aclr_engine.csv: $(ENGINE_ODB) scripts/scan_order.tcl
	$(call write_order,$<,aclr_engine)

scan-orders: $(scan_orders)

hold-buffers:
	mkdir -p $(own_views)
	status=0; \
	LEVEL=aclr_slice ODB=$(SLICE_ODB) LIST=$(own_views)/shift_hold_aclr_slice.txt \
		$(own_openroad) scripts/hold_buffers.tcl || status=1; \
	LEVEL=aclr_engine ODB=$(ENGINE_ODB) LIST=$(own_views)/shift_hold_aclr_engine.txt \
		$(own_openroad) scripts/hold_buffers.tcl || status=1; \
	exit $$status

scan-sim: $(own_netlists) $(scan_orders)
	python3 -u scripts/scan_shift.py $(sim_netlists) $(own_views)/scan \
		$(call order_options,$(own_views)/scan_order_aclr_slice.csv)

four-state: $(own_netlists)
	python3 -u scripts/four_state.py $(sim_netlists) $(own_views)/four_state

gated-flops: $(own_netlists)
	python3 -u scripts/gated_flops.py $(own_netlists) $(stdcell_liberty)

power-ratios: $(own_netlists)
	python3 -u scripts/power_ratios.py $(sim_netlists) $(SLICE_ODB) $(ENGINE_ODB) $(own_views)/power \
		--slice-abstract $(slice_liberty)/aclr_slice_typ.lib --threads $(OWN_THREADS) \
		--slice-spef "$(call typical_spef,$(filter-out $(own_views)/aclr_slice.spef,$(SLICE_SPEF)))" \
		--engine-spef "$(call typical_spef,$(filter-out $(own_views)/aclr_engine.spef,$(ENGINE_SPEF)))"

# One sta session per mode and corner holds both levels.
flat_timing = MODE=$(1) CORNER=$(2) SLICE_NETLIST=$(own_views)/aclr_slice.v ENGINE_NETLIST=$(own_views)/aclr_engine.v \
	SLICE_SPEF=$(3) ENGINE_SPEF=$(4) PLATFORM_DIR=$(check_platform) CLOCKS=$(CLOCKS) REPORTS=$(5) \
	$(own_sta) scripts/flat_timing.tcl

flat-timing: $(own_netlists)
	mkdir -p $(own_views)/timing
	status=0; for mode in func shift bist; do \
		for corner in $(check_corners); do \
			$(call flat_timing,$$mode,$$corner,$(SLICE_SPEF),$(ENGINE_SPEF),$(own_views)/timing) || status=1; \
		done; \
	done; exit $$status

level-figures:
	status=0; \
	LEVEL=aclr_slice ODB=$(SLICE_ODB) PLATFORM_DIR=$(check_platform) \
	SPEF="$(call slow_spef,$(filter-out $(own_views)/aclr_slice.spef,$(SLICE_SPEF)))" \
	LIBERTY="$(check_libs)/sg13g2_stdcell_slow_1p08V_125C.lib $(foreach sram,$(check_srams),$(check_libs)/$(sram)_slow_1p08V_125C.lib)" \
	$(own_openroad) scripts/level_figures.tcl || status=1; \
	LEVEL=aclr_engine ODB=$(ENGINE_ODB) PLATFORM_DIR=$(check_platform) \
	SPEF="$(call slow_spef,$(filter-out $(own_views)/aclr_engine.spef,$(ENGINE_SPEF)))" \
	LIBERTY="$(check_libs)/sg13g2_stdcell_slow_1p08V_125C.lib $(foreach sram,$(check_srams),$(check_libs)/$(sram)_slow_1p08V_125C.lib) $(slice_liberty)/aclr_slice_slow.lib" \
	$(own_openroad) scripts/level_figures.tcl || status=1; \
	exit $$status

# floorplan and scan targets
floorplan_check = LEVEL=$(1) ODB=$(2) CONFIG=flow/$(1)/config.mk LIMITS=signoff/$(1).limits.toml \
	$(own_openroad) scripts/check_floorplan.tcl

floorplan:
	status=0; \
	$(call floorplan_check,aclr_slice,$(SLICE_ODB)) || status=1; \
	$(call floorplan_check,aclr_engine,$(ENGINE_ODB)) || status=1; \
	exit $$status

# GDS antennas
# The kit's deck, made stricter, on each level's routed GDS, which holds the
# SRAMs' own metal and gates. Both levels run side by side, about half an
# hour each.
slice_gds := build/aclr_slice/results/ihp-sg13g2/aclr_slice/$(SLICE_VARIANT)/6_final.gds
engine_gds := build/aclr_engine/results/ihp-sg13g2/aclr_engine/$(ENGINE_VARIANT)/6_final.gds
antenna_gds = python3 -u scripts/antenna_gds.py $(1) $(2) $(3) $(own_work)/antenna_$(1) $(OWN_THREADS)

antenna-gds:
	mkdir -p $(own_work)
	$(call antenna_gds,$(SLICE_SIGNOFF),$(slice_gds),aclr_slice) > $(own_work)/antenna_slice.log 2>&1 & slice=$$!; \
	$(call antenna_gds,$(ENGINE_SIGNOFF),$(engine_gds),aclr_engine) > $(own_work)/antenna_engine.log 2>&1 & engine=$$!; \
	status=0; wait $$slice || status=1; wait $$engine || status=1; \
	cat $(own_work)/antenna_slice.log $(own_work)/antenna_engine.log; exit $$status

# planted faults
# The pending list is left out, so a planted fault always prints MISS.
own_faults := $(own_views)/faults
fault-scan-sim fault-four-state fault-flat-timing fault-level-figures fault-power-ratios fault-gated-flops \
	fault-floorplan fault-antenna-gds: export PENDING = /dev/null

fault-scan-sim: $(own_netlists) $(scan_orders)
	mkdir -p $(own_faults)
	python3 -u scripts/plant_fault.py cut-chain $(own_views)/aclr_slice_sim.v $(own_faults)/aclr_slice_cut.v
	python3 -u scripts/scan_shift.py $(own_faults)/aclr_slice_cut.v $(own_views)/aclr_engine_sim.v $(own_faults)/scan \
		$(call order_options,$(own_views)/scan_order_aclr_slice.csv) | tee $(own_faults)/scan.log
	grep -q "^MISS aclr_engine.scan_chain_" $(own_faults)/scan.log

# Release 1.3's slice, whose shift paths hold about 1,100 hold buffers, must
# miss the aim of fewer than 150.
.PHONY: fault-hold-buffers
fault-hold-buffers: export PENDING = /dev/null
fault-hold-buffers:
	mkdir -p $(own_faults)
	LEVEL=aclr_slice ODB=build/aclr_slice/results/ihp-sg13g2/aclr_slice/eco/6_final.odb \
		$(own_openroad) scripts/hold_buffers.tcl | tee $(own_faults)/hold_buffers.log
	grep -q "^MISS aclr_slice.shift_hold_buffers" $(own_faults)/hold_buffers.log

fault-scan-order: export PENDING = /dev/null
fault-scan-order: $(own_netlists) $(scan_orders)
	mkdir -p $(own_faults)
	python3 -u scripts/plant_fault.py wrong-order $(own_views)/scan_order_aclr_slice.csv $(own_faults)/scan_order_wrong.csv
	python3 -u scripts/scan_shift.py $(sim_netlists) $(own_faults)/scan_order \
		$(call order_options,$(own_faults)/scan_order_wrong.csv) | tee $(own_faults)/scan_order.log
	grep -q "^MISS aclr_slice.scan_order_chain_" $(own_faults)/scan_order.log

fault-four-state: $(own_netlists)
	mkdir -p $(own_faults)
	python3 -u scripts/plant_fault.py unreset-tlast $(own_views)/aclr_engine_sim.v $(own_faults)/aclr_engine_unreset.v
	python3 -u scripts/four_state.py $(own_views)/aclr_slice_sim.v $(own_faults)/aclr_engine_unreset.v $(own_faults)/four_state \
		| tee $(own_faults)/four_state.log
	grep -q "^MISS aclr_engine.four_state_m_axis_tlast" $(own_faults)/four_state.log

fault-gated-flops: $(own_netlists)
	mkdir -p $(own_faults)
	python3 -u scripts/plant_fault.py ungated $(own_views)/aclr_slice.v $(own_faults)/aclr_slice_ungated.v
	python3 -u scripts/gated_flops.py $(own_faults)/aclr_slice_ungated.v $(own_views)/aclr_engine.v $(stdcell_liberty) \
		| tee $(own_faults)/gated_flops.log
	grep -q "^MISS aclr_engine.gated_flop_share" $(own_faults)/gated_flops.log

fault-power-ratios: $(own_netlists)
	mkdir -p $(own_faults)
	python3 -u scripts/power_ratios.py $(sim_netlists) $(SLICE_ODB) $(ENGINE_ODB) $(own_faults)/power \
		--simulation $(own_views)/power --plant-running-slice \
		--slice-abstract $(slice_liberty)/aclr_slice_typ.lib --threads $(OWN_THREADS) \
		--slice-spef "$(call typical_spef,$(filter-out $(own_views)/aclr_slice.spef,$(SLICE_SPEF)))" \
		--engine-spef "$(call typical_spef,$(filter-out $(own_views)/aclr_engine.spef,$(ENGINE_SPEF)))" \
		| tee $(own_faults)/power.log
	grep -q "^MISS aclr_engine.power_idle_ratio" $(own_faults)/power.log

# The fault loads only the nets of the top's register decode 20 times. The
# check must then miss setup by more than 1 ns (the layout itself misses by
# at most a few tenths), and the worst path of the report must pass through
# the register decode; it may start in a slice, whose configuration
# handshake the decode reads.
fault-flat-timing: $(own_netlists)
	mkdir -p $(own_faults)/timing
	python3 -u scripts/plant_fault.py heavy-decode $(call typical_spef,$(ENGINE_SPEF)) $(own_faults)/aclr_engine_heavy.spef
	$(call flat_timing,func,typ_1p20V_25C,$(SLICE_SPEF),$(own_faults)/aclr_engine_heavy.spef,$(own_faults)/timing) \
		| tee $(own_faults)/timing.log
	grep "^MISS aclr_engine.flat_setup_func_typ_1p20V_25C:" $(own_faults)/timing.log \
		| awk '{ for (i = 1; i < NF; i++) if ($$i == "slack") found = $$(i + 1) } END { exit !(found != "" && found < -1.0) }'
	awk '/^Startpoint/ { paths++ } paths == 1' $(own_faults)/timing/flat_func_typ_1p20V_25C_setup.rpt \
		| grep -q " u_global_regs/"

fault-level-figures:
	mkdir -p $(own_faults)
	ODB=$(SLICE_ODB) ODB_OUT=$(own_faults)/aclr_slice_sparse.odb $(own_openroad) scripts/sparse_database.tcl
	LEVEL=aclr_slice ODB=$(own_faults)/aclr_slice_sparse.odb PLATFORM_DIR=$(check_platform) \
		SPEF="$(call slow_spef,$(filter-out $(own_views)/aclr_slice.spef,$(SLICE_SPEF)))" \
		LIBERTY="$(check_libs)/sg13g2_stdcell_slow_1p08V_125C.lib $(foreach sram,$(check_srams),$(check_libs)/$(sram)_slow_1p08V_125C.lib)" \
		$(own_openroad) scripts/level_figures.tcl | tee $(own_faults)/level_figures.log
	grep -q "^MISS aclr_slice.utilisation" $(own_faults)/level_figures.log

fault-floorplan:
	mkdir -p $(own_faults)
	LEVEL=aclr_engine ODB=$(ENGINE_ODB) ODB_OUT=$(own_faults)/aclr_engine_floorplan.odb \
		$(own_openroad) scripts/floorplan_fault.tcl
	$(call floorplan_check,aclr_engine,$(own_faults)/aclr_engine_floorplan.odb) | tee $(own_faults)/floorplan.log
	grep -q "^MISS  aclr_engine channel 2:" $(own_faults)/floorplan.log
	grep -q "^MISS  aclr_engine pin_side west" $(own_faults)/floorplan.log

# The fault makes the TAP's jtag_tdo flop take jtag_tdi at a falling edge in
# Test-Logic-Reset. The bench's resets run on that RTL must then fail in its
# TAP release check, which covers the multicycle on jtag_trst_n, at its
# first look, ahead of the first rising jtag_tck edge after the release.
# patch writes to its standard output, because GNU patch 2.8 refuses to
# create a file through build/ when that is a link out of the checkout.
# The bench and RTL are release 1.5's patched copy (make eco-sources), whose TAP
# is the frozen one.
tap_fault := $(own_faults)/tap_release
tap_design ?= build/eco/abort_read_busy
tap_fault_rtl = $(filter-out %/rtl/top/aclr_jtag_tap.sv,$(shell python3 -c \
	'import json; print(" ".join(json.load(open("$(tap_design)/design.json"))["files"]))'))
tap_fault_models := $(foreach model,RM_IHPSG13_1P_core_behavioral_bm_bist RM_IHPSG13_2P_core_behavioral_bm_bist_ideal, \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/$(model).v) tb/sram_models.sv

fault-tap-release:
	mkdir -p $(tap_fault)
	patch -s -o - $(tap_design)/rtl/top/aclr_jtag_tap.sv < tests/cases/faults/tap_release.patch > $(tap_fault)/aclr_jtag_tap.sv
	grep -q "jtag_tdo <= jtag_tdi" $(tap_fault)/aclr_jtag_tap.sv
	python3 scripts/cell_models.py $(stdcell_liberty) $(tap_fault)/cells.sv
	verilator --binary --timing --no-assert -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP -DFUNCTIONAL --timescale 1ns/1ps \
		-j $(OWN_THREADS) -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" --Mdir $(tap_fault)/obj \
		--top-module aclr_engine_tb -o bench $(tap_fault)/cells.sv $(tap_fault_models) $(tap_fault_rtl) $(tap_fault)/aclr_jtag_tap.sv \
		$(tap_design)/tb/aclr_engine_tb.sv > $(tap_fault)/build.log 2>&1
	$(tap_fault)/obj/bench +test=resets +period_ns=7.14 | tee $(tap_fault)/resets.log
	grep -Eq "^BENCH FAIL TAP release: jtag_tdo is 1 .* ahead of the first rising (jtag_tck )?edge" $(tap_fault)/resets.log
	! grep -q "^BENCH PASS" $(tap_fault)/resets.log

# One bare long wire on a gate and one joined to a diode on Metal2: the check
# must flag the first net alone.
fault-antenna-gds:
	mkdir -p $(own_faults)
	klayout -b -r scripts/antenna_fault.py -rd out=$(own_faults)/antenna_fault.gds
	$(call antenna_gds,antenna_fault,$(own_faults)/antenna_fault.gds,antenna_fault) >$(own_faults)/antenna.log; \
		status=$$?; cat $(own_faults)/antenna.log; test $$status -ne 0
	grep -q "^MISS antenna_fault.antenna_gds: 1 net at" $(own_faults)/antenna.log
