# EIGHT SETS IN ONE SYMBOL
# The testbench's workload run on the derivative's RTL, inside a wrapper that checks every SNAP register read
# against the model. It passes only when a legal symbol measured eight distinct resources (eight enabled sets, each
# with its own resource and its own PRBs) and all 128 SNAP registers of those sets were read back equal to the
# model. The testbench prints its verdict before the wrapper's, so a pass needs BENCH PASS as the last line and no
# BENCH FAIL anywhere.
R8_BENCH_DIR ?= build/r8/bench
R8_BENCH_RTL := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
  r8/design.json)
R8_BENCH_CELLS := $(R8_BENCH_DIR)/cells_zero.v
EIGHT_SETS_BENCH = model/cli_model_pkg.sv +incdir+tb tb/gorzowa_cli_tb.sv tests/eight_sets_tb.sv --top eight_sets_tb

.PHONY: check-eight-sets check-eight-sets-bad

$(R8_BENCH_CELLS): scripts/cell_models.py
	python3 scripts/cell_models.py --kit $(KIT_MODELS)/stdcell --clock-to-q-ps 0 --delay-cell-ps 0 -o $@

check-eight-sets: build/r8/rtl/.patched $(R8_BENCH_CELLS) tests/eight_sets_tb.sv
	@mkdir -p $(R8_BENCH_DIR)
	$(SIM) $(SIM_FLAGS) $(R8_BENCH_CELLS) $(MACRO_MODELS) $(R8_BENCH_RTL) $(EIGHT_SETS_BENCH) +test=workload \
	  >$(R8_BENCH_DIR)/eight_sets.log 2>&1 || { tail -n 30 $(R8_BENCH_DIR)/eight_sets.log; exit 1; }
	! grep -q 'BENCH FAIL' $(R8_BENCH_DIR)/eight_sets.log
	test "$$(grep -v '^ *$$' $(R8_BENCH_DIR)/eight_sets.log | tail -n 1)" = 'BENCH PASS'
	grep -E '^eight sets: slot [0-9]+ symbol [0-9]+, all 128 SNAP registers of the eight sets match the model' \
	  $(R8_BENCH_DIR)/eight_sets.log

# Two bad inputs. In the first, set 7 takes set 0's PRB enables, so it sums mask 0's PRBs in place of its own, which
# only a symbol with eight distinct masks shows. The second is the stream run, whose eight sets share four masks.
# The simulator exits 1 on the wrapper's error, and each case must also print its own fault.
$(R8_BENCH_DIR)/set7_on_set0/gorzowa_cli.sv: build/r8/rtl/.patched
	@mkdir -p $(@D)
	sed -e 's/\.en_total(en_total\[j\]),/.en_total(en_total[(j == N_ACC - 1) ? 0 : j]),/' \
	  -e 's/\.en_resid(en_resid\[j\]),/.en_resid(en_resid[(j == N_ACC - 1) ? 0 : j]),/' build/r8/rtl/gorzowa_cli.sv >$@
	test "$$(diff build/r8/rtl/gorzowa_cli.sv $@ | grep -c '^>')" = 2

check-eight-sets-bad: $(R8_BENCH_DIR)/set7_on_set0/gorzowa_cli.sv $(R8_BENCH_CELLS) tests/eight_sets_tb.sv
	! $(SIM) $(SIM_FLAGS) $(R8_BENCH_CELLS) $(MACRO_MODELS) $(filter-out build/r8/rtl/gorzowa_cli.sv,$(R8_BENCH_RTL)) \
	  $< $(EIGHT_SETS_BENCH) +test=workload >$(R8_BENCH_DIR)/eight_sets_set7.log 2>&1
	grep -q '^BENCH FAIL' $(R8_BENCH_DIR)/eight_sets_set7.log
	grep -E -m 1 '^eight sets: SNAP\[7\]\[[0-7]\] half [01] of slot [0-9]+ symbol [0-9]+ reads' \
	  $(R8_BENCH_DIR)/eight_sets_set7.log
	! $(SIM) $(SIM_FLAGS) $(R8_BENCH_CELLS) $(MACRO_MODELS) $(R8_BENCH_RTL) $(EIGHT_SETS_BENCH) +test=stream \
	  >$(R8_BENCH_DIR)/eight_sets_stream.log 2>&1
	grep -q '^BENCH FAIL' $(R8_BENCH_DIR)/eight_sets_stream.log
	grep -E '^eight sets: none of [0-9]+ legal symbols measured eight distinct resources' \
	  $(R8_BENCH_DIR)/eight_sets_stream.log
