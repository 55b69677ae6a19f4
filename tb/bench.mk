# Top-level testbench: build with Verilator, run every test

# runs in the form signoff names them; each becomes +test=... +seed=...
BENCH_RUNS := \
	test=workload \
	test=errors \
	test=overflow \
	test=order \
	test=target_rate \
	test=target_live \
	test=gap \
	test=registers \
	test=reset_domains \
	test=reset_minimum,seed=1 \
	test=reset_minimum,seed=2 \
	test=reset_sweep

BENCH_DIR       := $(BUILD)/bench
BENCH_PERIOD_NS ?= 8.5106
BENCH_JOBS      ?= 2

BENCH_CELLS := \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
BENCH_RTL   := $(wildcard rtl/common/*.v) $(wildcard rtl/carrier/*.v) $(wildcard rtl/top/*.v)
BENCH_FILES := tb/brx_ref_model.sv tb/brx_tb.sv

# uninitialised state starts random, as in sign-off; rtl/ is layout
# revision 2, which the bench checks under its define
BENCH_FLAGS := --binary --timing --timescale 1ns/1ps --top-module brx_tb \
	-Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD \
	+define+FUNCTIONAL +define+BRX_LAYOUT_REV2 --x-initial unique --x-assign unique \
	-j $(BENCH_JOBS) -CFLAGS -O1

.PHONY: bench bench-build

bench-build: $(BENCH_DIR)/obj/brx_bench

$(BENCH_DIR)/obj/brx_bench: $(BENCH_FILES) $(BENCH_RTL)
	@mkdir -p $(BENCH_DIR)
	verilator $(BENCH_FLAGS) --Mdir $(BENCH_DIR)/obj -o brx_bench \
		$(BENCH_CELLS) $(BENCH_RTL) $(BENCH_FILES) > $(BENCH_DIR)/build.log 2>&1 \
		|| { grep -m 5 '%Error' $(BENCH_DIR)/build.log; exit 1; }

# A run passes when its last line, Verilator's own lines aside, is BENCH PASS.
bench: bench-build
	@failed=0; \
	for run in $(BENCH_RUNS); do \
		args=$$(echo "+$$run" | sed 's/,/ +/g'); \
		log=$(BENCH_DIR)/$$(echo $$run | tr '=,' '_.').log; \
		$(BENCH_DIR)/obj/brx_bench $$args +period_ns=$(BENCH_PERIOD_NS) +verilator+seed+1 > $$log 2>&1; \
		verdict=$$(grep -v -E '^- (Verilator|S i m|.*: Verilog )|^FIGURE ' $$log | grep -v '^\s*$$' | tail -1); \
		cpu=$$(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' $$log); \
		if [ "$$verdict" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
			echo "pass  $$run  ($$cpu s)"; \
		else \
			echo "FAIL  $$run  ($$cpu s): $$verdict"; failed=1; \
		fi; \
		grep '^FIGURE ' $$log | sed 's/^/      /'; \
	done; \
	exit $$failed
