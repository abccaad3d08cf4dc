.PHONY: check cases

# checks at every landing
check:
	bash scripts/check.sh

# vector cases from the reference model
cases:
	python3 model/gen_cases.py

# synthesised netlists for sign-off
signoff_slice := build/aclr_slice/results/ihp-sg13g2/aclr_slice/base
signoff_top := build/aclr_engine/results/ihp-sg13g2/aclr_engine/base

.PHONY: synth-netlists
synth-netlists: $(signoff_slice)/1_synth.v $(signoff_top)/1_synth.v

%/1_synth.v: %/1_synth.odb
	RESULTS=$* openroad -exit -no_init -no_splash scripts/synth_netlist.tcl

# the project's own sign-off scripts
include scripts/checks_own.mk

# full sign-off
# Rebuilds both levels to GDS and the functional ECO on the frozen top, which
# are release 1.3's layouts, then the scan chain recovery on the slice, which
# with release 1.3's top is release 1.4, the functional ECO abort_read_busy
# on release 1.4's top, which is release 1.5, and the SRAM input diodes on
# release 1.5's slice, which with release 1.5's top read again is release
# 1.6. Sign-off judges the slice and release 1.3's top with --record, so that
# record holds the rebuild to the committed figures of release 1.3, the
# frozen top without it (release 1.2.1's figures), and the later releases'
# levels with it. Then it builds the hand-off views and runs the project's
# own checks and their planted faults on release 1.6's layouts. The slice's
# sign-off and the slice's ECOs run beside the top's flow, and each top's
# sign-off after the slice run whose power it reads. Every step runs, and
# the target fails if any of them failed.
.PHONY: signoff own-faults
own-faults: fault-scan-sim fault-scan-order fault-four-state fault-flat-timing fault-level-figures \
	fault-power-ratios fault-gated-flops fault-hold-buffers fault-tap-release fault-floorplan fault-antenna-gds

release_1_6 := SLICE_VARIANT=sram_antenna SLICE_SIGNOFF=aclr_slice_sram_antenna \
	SLICE_VIEWS=build/aclr_slice/views_sram_antenna ENGINE_VARIANT=sram_antenna \
	ENGINE_SIGNOFF=aclr_engine_sram_antenna

signoff:
	$(MAKE) slice-synth slice $(signoff_slice)/1_synth.v
	mkdir -p build/logs
	status=0; \
	signoff run signoff/aclr_slice.toml --record -j 4 >build/logs/signoff_aclr_slice.log 2>&1 & slice_run=$$!; \
	( $(MAKE) slice-scan-order slice-scan-order-views && \
		signoff run signoff/aclr_slice_scan_order.toml --record -j 4 && \
		$(MAKE) slice-sram-antenna slice-sram-antenna-views && \
		signoff run signoff/aclr_slice_sram_antenna.toml --record -j 4 ) >build/logs/scan_order.log 2>&1 & recovery_run=$$!; \
	$(MAKE) top $(signoff_top)/1_synth.v || status=1; \
	$(MAKE) eco-synth top-functional || status=1; \
	wait $$slice_run || status=1; \
	cat build/logs/signoff_aclr_slice.log; \
	signoff run signoff/aclr_engine.toml -j 7 >build/logs/signoff_aclr_engine.log 2>&1 & frozen_run=$$!; \
	signoff run signoff/aclr_engine_eco.toml --record -j 7 || status=1; \
	wait $$frozen_run || status=1; \
	cat build/logs/signoff_aclr_engine.log; \
	wait $$recovery_run || status=1; \
	cat build/logs/scan_order.log; \
	$(MAKE) top-scan-order || status=1; \
	signoff run signoff/aclr_engine_scan_order.toml --record -j 6 >build/logs/signoff_aclr_engine_scan_order.log 2>&1 & \
		scan_order_run=$$!; \
	$(MAKE) top-abort-read-busy top-abort-read-busy-views || status=1; \
	signoff run signoff/aclr_engine_abort_read_busy.toml --record -j 8 || status=1; \
	wait $$scan_order_run || status=1; \
	cat build/logs/signoff_aclr_engine_scan_order.log; \
	$(MAKE) top-sram-antenna top-sram-antenna-views || status=1; \
	signoff run signoff/aclr_engine_sram_antenna.toml --record -j 12 || status=1; \
	$(MAKE) handoff || status=1; \
	$(MAKE) -k own-checks STAGE=6_final $(release_1_6) || status=1; \
	$(MAKE) -k own-faults STAGE=6_final $(release_1_6) || status=1; \
	exit $$status

# power and drop per workload
# Sign-off's power and ir checks for the bench's idle and partial-load runs,
# each level in a folder of its own, then the drop map of each rail at full
# load from the whole sign-off run, on release 1.6's layouts.
workloads := idle partial
workload_levels := aclr_slice_sram_antenna aclr_engine_sram_antenna

.PHONY: power-workloads drop-maps
power-workloads:
	status=0; for level in $(workload_levels); do for workload in $(workloads); do \
		signoff run signoff/$$level.toml --only power,ir -D workload=test=$$workload -j 4 \
			--out build/signoff/$${level}_$$workload || status=1; \
	done; done; exit $$status

drop-maps:
	set -e; for pair in aclr_slice:aclr_slice_sram_antenna aclr_engine:aclr_engine_sram_antenna; do \
		level=$${pair%%:*}; run=build/signoff/$${pair#*:}/ir; \
		python3 scripts/drop_map.py $$run/VDD.voltage.csv runs/$${level}_drop_vdd.png --supply 1.2 ; \
		python3 scripts/drop_map.py $$run/VSS.voltage.csv runs/$${level}_drop_vss.png --supply 0 ; \
	done

# power table
# Standard-cell power of each workload with the clock network's share, and
# each level's clock, hold and cell figures, read from a run's build after
# power-workloads, for the before-and-after table in runs/ (power_table.py
# render BEFORE AFTER OUT).
# Release 1.6's layouts by default; release 1.3's are
# POWER_SOURCES="aclr_slice=aclr_slice:eco aclr_engine=aclr_engine_eco:bist_start_order".
POWER_SOURCES ?= aclr_slice=aclr_slice_sram_antenna:sram_antenna aclr_engine=aclr_engine_sram_antenna:sram_antenna
.PHONY: power-table
power-table:
	@test -n "$(RUN)" || { echo "FAIL power-table: give RUN, the run's number"; exit 1; }
	python3 scripts/power_table.py extract build "run $(RUN)" runs/power_run$(RUN).json $(POWER_SOURCES)
