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
