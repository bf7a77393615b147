# Testbench runs beside the sign-off list

.PHONY: bench_cap12

# Ring limits at the largest capture depth that the design accepts
bench_cap12:
	scripts/bench_run.sh --cap-depth 12 limit_lower limit_lower_held
