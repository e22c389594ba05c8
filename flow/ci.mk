# Checks that run on every landing

.PHONY: ci

# pytest exits 5 when it finds no test, which fails the recipe like any other error.
ci:
	python3 designs/update.py --check
	python3 -m pytest -q model
	signoff run signoff/fft_lane.toml --only lock,design,bench,coverage,mutants
	signoff run signoff/fft_top.toml --only lock,design,bench,coverage,mutants
	$(MAKE) ci-flow fft_lane.scan
	signoff run signoff/fft_lane.toml --early build/fft_lane/scan.odb
	$(MAKE) fft_top.synth
	signoff run signoff/fft_top.toml --early build/fft_top/synth.v
	$(MAKE) check-x check-fault-path
	openroad -python -exit flow/scripts/check_floorplan.py
