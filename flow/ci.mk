# Checks that run on every landing
# Revision C0 is the design in development. A0 and B0 are released, and make signoff covers them in
# full; here their benches still run, so that a change to a shared file shows at once.

.PHONY: ci

# pytest exits 5 when it finds no test, which fails the recipe like any other error.
ci:
	python3 designs/update.py --check
	python3 -m pytest -q model
	$(MAKE) eco-rtl c0-rtl
	signoff run signoff/fft_lane.toml --only lock,design,bench
	signoff run signoff/fft_top.toml --only lock,design,bench
	signoff run signoff/fft_lane_b0.toml --only lock,design,bench
	signoff run signoff/fft_top_b0.toml --only lock,design,bench
	signoff run signoff/fft_lane_c0.toml --only lock,design,bench,coverage,mutants
	signoff run signoff/fft_top_c0.toml --only lock,design,bench,coverage,mutants
	$(MAKE) check-c0-units check-x-c0 check-fault-reaction-c0
	$(MAKE) fft_lane_c0.check
	signoff run signoff/fft_lane_c0.toml --early build/fft_lane_c0/scan.odb
	$(MAKE) fft_top_c0.check fft_top_c0.scan
	$(MAKE) check-fault-path-c0
	signoff run signoff/fft_top_c0.toml --early build/fft_top_c0/scan.odb -D lane_views=build/fft_top_c0/lane_cts_views
