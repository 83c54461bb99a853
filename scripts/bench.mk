# Release 1.3's testbench and reference model on the head's seu

BENCH_R13_COMMIT := 10c79d0
BENCH_R13_WORK := build/bench_r13
BENCH_R13_THREADS ?= 4
BENCH_R13_FILES := model/seu_model_pkg.sv tb/seu_tb_pkg.sv tb/seu_tb_lsu.sv tb/seu_tb_issue.sv tb/seu_tb_ahb.sv \
  tb/seu_tb_env.sv tb/seu_tb.sv

# Copies the bench of the release into $(1), applies the patch $(2) if one is named, and writes a design
# description that takes the RTL and clocks from the head's design.json and the bench section from the
# release's, with its files in the copy. Paths stay relative, since sign-off reads them from the project root.
bench_r13_prepare = rm -rf $(1) && mkdir -p $(1)/tb $(1)/model && \
  for file in $(BENCH_R13_FILES) design.json; do \
    git show $(BENCH_R13_COMMIT):$$file > $(1)/$$file || exit 1; \
  done && \
  $(if $(2),patch -s -p1 -d $(1) < $(2) &&) \
  mv $(1)/design.json $(1)/release.json && \
  python3 -c 'import json, sys; \
    head = json.load(open("design.json")); release = json.load(open(sys.argv[1] + "/release.json")); \
    bench = release["bench"]; bench["files"] = [sys.argv[1] + "/" + name for name in bench["files"]]; \
    head["bench"] = bench; head["model"] = sys.argv[1] + "/" + release["model"]; \
    json.dump(head, open(sys.argv[1] + "/design.json", "w"), indent=2)' $(1) && \
  printf '%s\n' 'include = ["signoff/seu.limits.toml"]' 'design = "$(1)/design.json"' '' \
    '[[macro]]' 'name = "fakeram7_256x32"' 'model = ["tb/models/fakeram7_256x32.sv"]' '' \
    '[[macro]]' 'name = "fakeregfile_32x46"' 'model = ["tb/models/fakeregfile_32x46.sv"]' > $(1)/seu_r13.toml

# Runs the design and bench checks into $(1)/out. The verdict is good only when the run ends in SIGNOFF
# PARTIAL with both checks passed and a passed item for every run of the release's bench.
bench_r13_run = $(SIGNOFF) run $(1)/seu_r13.toml --only design,bench -v -j $(BENCH_R13_THREADS) --out $(1)/out \
  > $(1)/signoff.log 2>&1; \
  runs=$$(python3 -c 'import json, sys; print(len(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' \
    $(1)/design.json); \
  passed=$$(grep -c '^ *pass run/' $(1)/signoff.log); \
  tail -n 1 $(1)/signoff.log | grep -q '^SIGNOFF PARTIAL' && grep -q '^PASS  design' $(1)/signoff.log && \
    grep -q '^PASS  bench' $(1)/signoff.log && [ "$$passed" -eq "$$runs" ] && [ "$$runs" -gt 0 ]

bench-r13:
	@$(call bench_r13_prepare,$(BENCH_R13_WORK))
	@if $(call bench_r13_run,$(BENCH_R13_WORK)); then \
	  echo "PASS bench-r13: release 1.3's bench passed every run on the head's seu"; \
	else \
	  grep -E '^(PASS|FAIL|ERROR) |^ *(fail|error) |^SIGNOFF' $(BENCH_R13_WORK)/signoff.log; \
	  echo "FAIL bench-r13: see $(BENCH_R13_WORK)/signoff.log"; false; \
	fi

# The same target on a copy whose registers test expects ID to change on a write: it must fail, on that run
bench-r13-case:
	@$(call bench_r13_prepare,$(BENCH_R13_WORK)_case,tests/bench_r13_case.patch)
	@if $(call bench_r13_run,$(BENCH_R13_WORK)_case); then \
	  echo "FAIL bench-r13-case: the copy with a wrong expectation passed"; false; \
	elif ! grep -q '^ *fail run/test=regs' $(BENCH_R13_WORK)_case/signoff.log; then \
	  echo "FAIL bench-r13-case: the run failed, but not on the registers test; see $(BENCH_R13_WORK)_case/signoff.log"; \
	  false; \
	else \
	  grep '^ *fail run/' $(BENCH_R13_WORK)_case/signoff.log; \
	  echo "PASS bench-r13-case: a wrong expectation in the registers test fails the target"; \
	fi

.PHONY: bench-r13 bench-r13-case
