# Speed grade bench and design description

# Sign-off configuration of each grade
SIGNOFF_CONFIG_1400 = demod
SIGNOFF_CONFIG_1500 = demod_fast
SIGNOFF_CONFIG = $(SIGNOFF_CONFIG_$(SPEED_GRADE))

GRADE_OUT = build/grade
GRADE_BENCH = python3 scripts/grade_bench.py
GRADE_BROKEN = $(GRADE_OUT)/broken

.PHONY: grade-bench grade-bench-broken

# The 1.50 GHz grade's bench and the design description that signoff/demod_fast.toml names
grade-bench:
	@mkdir -p $(GRADE_OUT)
	$(GRADE_BENCH) --grade 1500 --out-bench $(GRADE_OUT)/demod_tb_1500.sv --out-design $(GRADE_OUT)/demod_fast.json

# Run the script on damaged input $(1) (bench) and $(2) (design) into $(3), and fail
# unless it fails with message $(4) and writes neither output.
define grade_expect_failure
rm -f $(3).sv $(3).json; \
if $(GRADE_BENCH) --grade 1500 --bench $(1) --design $(2) --out-bench $(3).sv --out-design $(3).json \
	> $(3).log 2>&1; then \
	echo "grade bench broken: the script passed on $(3)"; failed=1; \
elif ! grep -qF -- "$(4)" $(3).log; then \
	echo "grade bench broken: $(3).log lacks '$(4)'"; tail -n 3 $(3).log; failed=1; \
elif [ -e $(3).sv -o -e $(3).json ]; then \
	echo "grade bench broken: an output was written for $(3)"; failed=1; \
else \
	echo "grade bench broken: failed as expected, $$(tail -n 1 $(3).log)"; \
fi
endef

# Copy a design description without one clock
define GRADE_DROP_CLOCK
import json, sys
design = json.load(open(sys.argv[1]))
design["clocks"] = [clock for clock in design["clocks"] if clock["port"] != sys.argv[2]]
json.dump(design, sys.stdout, indent=2)
endef
export GRADE_DROP_CLOCK

# A bench without the ADC_HALF_NS line, and a design description without core_clk, must each
# stop the script. The untouched pair must pass first, so that each failure comes from its damage.
grade-bench-broken:
	@rm -rf $(GRADE_BROKEN)
	@mkdir -p $(GRADE_BROKEN)
	@failed=0; \
	echo "grade bench broken: untouched bench and design description"; \
	$(GRADE_BENCH) --grade 1500 --out-bench $(GRADE_BROKEN)/intact.sv --out-design $(GRADE_BROKEN)/intact.json \
		> $(GRADE_BROKEN)/intact.log 2>&1 \
		|| { cat $(GRADE_BROKEN)/intact.log; echo "FAIL grade-bench-broken: the untouched inputs fail"; exit 1; }; \
	grep -v 'localparam real ADC_HALF_NS' tb/demod_tb.sv > $(GRADE_BROKEN)/bench_without_half.sv; \
	echo "grade bench broken: bench without ADC_HALF_NS ($(GRADE_BROKEN)/bench_without_half.sv)"; \
	$(call grade_expect_failure,$(GRADE_BROKEN)/bench_without_half.sv,design.json,$(GRADE_BROKEN)/no_half,holds 0 ADC_HALF_NS lines); \
	python3 -c "$$GRADE_DROP_CLOCK" design.json core_clk > $(GRADE_BROKEN)/design_without_clock.json; \
	echo "grade bench broken: design description without core_clk ($(GRADE_BROKEN)/design_without_clock.json)"; \
	$(call grade_expect_failure,tb/demod_tb.sv,$(GRADE_BROKEN)/design_without_clock.json,$(GRADE_BROKEN)/no_clock,lists clock core_clk 0 times); \
	if [ $$failed -eq 0 ]; then \
		echo "PASS grade-bench-broken: both damaged inputs stopped the script"; \
	else \
		echo "FAIL grade-bench-broken"; exit 1; \
	fi
