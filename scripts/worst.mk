# Worst endpoints of a sign-off run

WORST_SIGNOFF ?= build/signoff/$(SIGNOFF_CONFIG)
WORST_RUN ?=
WORST_OUT ?= runs/worst_paths_release$(subst .,,$(FLOW_RELEASE))_$(SPEED_GRADE).rst
WORST_BROKEN = build/worst
WORST_SCRIPT = scripts/worst_paths.py

# The report that the first broken copy lacks, and the one with a cut slack row in the second
WORST_REMOVED = timing/shift/FF/sta.tsv
WORST_MANGLED = timing/func/SS/sta.tsv

.PHONY: worst-paths worst-paths-broken

worst-paths:
	@test -n "$(WORST_RUN)" || { echo "Name the run: make worst-paths WORST_RUN=..."; exit 1; }
	python3 $(WORST_SCRIPT) --signoff $(WORST_SIGNOFF) --run "$(WORST_RUN)" --grade $(SPEED_GRADE) --out $(WORST_OUT)

# Copy the sign-off folder into $(1) as links, so that the run's own files are never written.
define worst_copy
rm -rf $(1) && cp -rs $(abspath $(WORST_SIGNOFF)) $(1)
endef

# Run the script on copy $(1) into $(1).rst and its log, and fail unless it fails
# with message $(2) and leaves no record.
define worst_expect_failure
rm -f $(1).rst; \
if python3 $(WORST_SCRIPT) --signoff $(1) --run broken --out $(1).rst > $(1).log 2>&1; then \
	echo "worst paths broken: the script passed on $(1)"; failed=1; \
elif ! grep -qF -- "$(2)" $(1).log; then \
	echo "worst paths broken: $(1).log lacks '$(2)'"; tail -n 3 $(1).log; failed=1; \
elif [ -e $(1).rst ]; then \
	echo "worst paths broken: a record was written for $(1)"; failed=1; \
else \
	echo "worst paths broken: failed as expected, $$(grep FAIL $(1).log | cut -c1-160)"; \
fi
endef

# The untouched copy must pass first, so that both failures come from the damage alone.
worst-paths-broken:
	@test -f $(WORST_SIGNOFF)/$(WORST_REMOVED) -a -f $(WORST_SIGNOFF)/$(WORST_MANGLED) \
		|| { echo "worst paths broken: $(WORST_SIGNOFF) lacks $(WORST_REMOVED) or $(WORST_MANGLED)"; exit 1; }
	@mkdir -p $(WORST_BROKEN)
	@start=$$(date +%s); failed=0; \
	echo "worst paths broken: untouched copy $(WORST_BROKEN)/intact"; \
	$(call worst_copy,$(WORST_BROKEN)/intact); \
	rm -f $(WORST_BROKEN)/intact.rst; \
	python3 $(WORST_SCRIPT) --signoff $(WORST_BROKEN)/intact --run intact --out $(WORST_BROKEN)/intact.rst \
		> $(WORST_BROKEN)/intact.log 2>&1 \
		|| { tail -n 3 $(WORST_BROKEN)/intact.log; echo "FAIL worst-paths-broken: the untouched copy fails"; exit 1; }; \
	echo "worst paths broken: copy $(WORST_BROKEN)/removed without $(WORST_REMOVED)"; \
	$(call worst_copy,$(WORST_BROKEN)/removed); \
	rm $(WORST_BROKEN)/removed/$(WORST_REMOVED); \
	$(call worst_expect_failure,$(WORST_BROKEN)/removed,FAIL missing $(WORST_BROKEN)/removed/$(WORST_REMOVED)); \
	$(call worst_copy,$(WORST_BROKEN)/mangled); \
	line=$$(grep -n -m 1 -P '^slack\t' $(WORST_SIGNOFF)/$(WORST_MANGLED) | cut -d: -f1); \
	test -n "$$line" || { echo "FAIL worst-paths-broken: no slack row in $(WORST_MANGLED)"; exit 1; }; \
	echo "worst paths broken: copy $(WORST_BROKEN)/mangled with line $$line of $(WORST_MANGLED) cut short"; \
	rm $(WORST_BROKEN)/mangled/$(WORST_MANGLED); \
	awk -v line=$$line 'NR == line { $$0 = substr($$0, 1, 24) } { print }' $(WORST_SIGNOFF)/$(WORST_MANGLED) \
		> $(WORST_BROKEN)/mangled/$(WORST_MANGLED); \
	$(call worst_expect_failure,$(WORST_BROKEN)/mangled,FAIL $(WORST_BROKEN)/mangled/$(WORST_MANGLED):$$line: cannot parse); \
	if [ $$failed -eq 0 ]; then \
		echo "PASS worst-paths-broken ($$(( $$(date +%s) - start )) s): both copies failed with their reason"; \
	else \
		echo "FAIL worst-paths-broken ($$(( $$(date +%s) - start )) s)"; exit 1; \
	fi
