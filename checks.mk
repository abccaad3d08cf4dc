.PHONY: check cases

# checks at every landing
check:
	bash scripts/check.sh

# vector cases from the reference model
cases:
	python3 model/gen_cases.py
