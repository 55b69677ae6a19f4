# Power of the top and of each partition copy at the slow, typical and fast
# corners, from the workload run that sign-off applied

POWER ?= $(BUILD)/own_checks/power
POWER_CASES := $(POWER)/cases

# The sign-off runs whose netlists, parasitics and activity are read, and
# the names that the table gives them. With HANDOFF_FLOW empty, make reads
# what is there and runs no flow or sign-off.
POWER_TOP_SIGNOFF ?= $(TOP_SIGNOFF)
POWER_CARRIER_SIGNOFF ?= $(CARRIER_SIGNOFF)
POWER_CARRIER_VIEWS ?= $(CARRIER_VIEWS)
POWER_TOP_RUN ?= $(POWER_TOP_SIGNOFF)
POWER_CARRIER_RUN ?= $(POWER_CARRIER_SIGNOFF)

POWER_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
POWER_RUNS := $(foreach level,brx brx_carrier,$(addprefix $(level).,$(POWER_CORNERS)))
POWER_COPIES := u_carrier0 u_carrier1 u_carrier2 u_carrier3
POWER_COPY_RUNS := $(foreach copy,$(POWER_COPIES),$(addprefix $(copy).,$(POWER_CORNERS)))
POWER_REPLAY := $(POWER)/replay
POWER_REPLAY_JOBS ?= 3

POWER_STA = sta -no_init -threads 1 -exit
POWER_LEVEL_ENV = POWER_OUT=$(POWER) POWER_CARRIER_VIEWS=$(POWER_CARRIER_VIEWS)
POWER_TOP_ENV = POWER_LEVEL=brx POWER_SIGNOFF=$(POWER_TOP_SIGNOFF) POWER_RUN=$(POWER_TOP_RUN)
POWER_CARRIER_ENV = POWER_LEVEL=brx_carrier POWER_SIGNOFF=$(POWER_CARRIER_SIGNOFF) POWER_RUN=$(POWER_CARRIER_RUN)
POWER_TABLE_ENV = POWER_TOP_SIGNOFF=$(POWER_TOP_SIGNOFF) POWER_CARRIER_SIGNOFF=$(POWER_CARRIER_SIGNOFF)

.PHONY: power power-corners power-replay power-fails

power: power-corners power-fails

power-corners: $(addprefix power.,$(POWER_RUNS)) $(addprefix power-copy.,$(POWER_COPY_RUNS))
	env POWER_OUT=$(POWER) $(POWER_TABLE_ENV) $(POWER_STA) scripts/power_table.tcl > $(POWER)/power_table.log 2>&1

power.brx.%: $(if $(HANDOFF_FLOW),signoff-top) | $(POWER)
	env $(POWER_LEVEL_ENV) $(POWER_TOP_ENV) POWER_CORNER=$* \
	    $(POWER_STA) scripts/power_corners.tcl > $(POWER)/brx_$*.log 2>&1

power.brx_carrier.%: $(if $(HANDOFF_FLOW),signoff-carrier) | $(POWER)
	env $(POWER_LEVEL_ENV) $(POWER_CARRIER_ENV) POWER_CORNER=$* \
	    $(POWER_STA) scripts/power_corners.tcl > $(POWER)/brx_carrier_$*.log 2>&1

# Sign-off's activity holds u_carrier0 alone, so its workload run is made
# again in Verilator with the nets of every copy counted.
power-replay: $(if $(HANDOFF_FLOW),signoff-carrier) | $(POWER)
	env POWER_REPLAY_JOBS=$(POWER_REPLAY_JOBS) scripts/power_replay.sh $(POWER_CARRIER_SIGNOFF) $(POWER_REPLAY) \
	    $(POWER_COPIES) > $(POWER)/replay.log 2>&1 || { tail -5 $(POWER)/replay.log; exit 1; }

# power-copy.u_carrier1.typ_1p20V_25C and the like
power-copy.%: power-replay
	env $(POWER_LEVEL_ENV) $(POWER_CARRIER_ENV) POWER_CORNER=$(subst .,,$(suffix $*)) \
	    POWER_REPLAY=$(POWER_REPLAY) POWER_COPY=$(basename $*) \
	    $(POWER_STA) scripts/power_corners.tcl > $(POWER)/brx_carrier_$(subst .,_,$*).log 2>&1

# Each script on an input broken on purpose, on the partition at the typical
# corner. Every case must fail with its own message.
.PHONY: power-corners-fails power-replay-fails power-table-fails

power-fails: power-corners-fails power-replay-fails power-table-fails

POWER_CARRIER_TYP = env $(POWER_LEVEL_ENV) $(POWER_CARRIER_ENV) POWER_CORNER=typ_1p20V_25C

power-corners-fails: power-corners | $(POWER_CASES)
	! $(POWER_CARRIER_TYP) POWER_OUT=$(POWER_CASES)/missing POWER_ACTIVITY=$(POWER_CASES)/missing.tcl \
	    $(POWER_STA) scripts/power_corners.tcl > $(POWER_CASES)/missing.log 2>&1
	grep -q '^FAIL: missing input .*/missing.tcl' $(POWER_CASES)/missing.log
	grep -q '^power_corners: [1-9][0-9]* failures' $(POWER_CASES)/missing.log
	awk 'NR % 4 == 0 || !/^set "::so::activity/' $(POWER_CARRIER_SIGNOFF)/activity/activity.tcl \
	    > $(POWER_CASES)/quarter.tcl
	! $(POWER_CARRIER_TYP) POWER_OUT=$(POWER_CASES)/quarter POWER_ACTIVITY=$(POWER_CASES)/quarter.tcl \
	    $(POWER_STA) scripts/power_corners.tcl > $(POWER_CASES)/quarter.log 2>&1
	grep -q '^FAIL: activity annotates .* pins (.* %, at least 95 %)' $(POWER_CASES)/quarter.log
	grep -q '^power_corners: [1-9][0-9]* failures' $(POWER_CASES)/quarter.log
	rm -rf $(POWER_CASES)/figures $(POWER_CASES)/short
	mkdir -p $(POWER_CASES)/figures $(POWER_CASES)/short
	sed 's/^FIGURE cycles .*/FIGURE cycles 10874/' $(POWER_REPLAY)/run.log > $(POWER_CASES)/figures/run.log
	ln -s $(abspath $(POWER_REPLAY))/u_carrier1.tcl $(POWER_CASES)/figures/
	! $(POWER_CARRIER_TYP) POWER_OUT=$(POWER_CASES)/figures POWER_REPLAY=$(POWER_CASES)/figures POWER_COPY=u_carrier1 \
	    $(POWER_STA) scripts/power_corners.tcl > $(POWER_CASES)/figures.log 2>&1
	grep -q "^FAIL: replay .*/run.log does not repeat sign-off's run" $(POWER_CASES)/figures.log
	grep -q '^power_corners: [1-9][0-9]* failures' $(POWER_CASES)/figures.log
	sed 's/^set replay_ns .*/set replay_ns 46276.85/' $(POWER_REPLAY)/u_carrier1.tcl > $(POWER_CASES)/short/u_carrier1.tcl
	ln -s $(abspath $(POWER_REPLAY))/run.log $(POWER_CASES)/short/
	! $(POWER_CARRIER_TYP) POWER_OUT=$(POWER_CASES)/short POWER_REPLAY=$(POWER_CASES)/short POWER_COPY=u_carrier1 \
	    $(POWER_STA) scripts/power_corners.tcl > $(POWER_CASES)/short.log 2>&1
	grep -q '^FAIL: activity .*/u_carrier1.tcl covers 46276.85 ns' $(POWER_CASES)/short.log
	grep -q '^power_corners: [1-9][0-9]* failures' $(POWER_CASES)/short.log

# Sign-off runs made up from the real one: without inputs, with a window,
# with a netlist cut short, and with a test that the bench does not know.
# The last reuses the replay's build, whose inputs it shares. Then a probe
# of a module that the netlist lacks, and counts of a copy that are
# missing, garbled or cut short.
POWER_FAKE = mkdir -p $(1)/layout $(1)/activity && ln -sfn $(abspath $(POWER_CARRIER_SIGNOFF))/activity/run.log $(1)/activity/

power-replay-fails: power-corners | $(POWER_CASES)
	rm -rf $(POWER_CASES)/replay_*
	! scripts/power_replay.sh $(POWER_CASES)/replay_none $(POWER_CASES)/replay_missing u_carrier0 \
	    > $(POWER_CASES)/replay_missing.log 2>&1
	grep -q '^FAIL: missing input .*/replay_none/layout/final.v' $(POWER_CASES)/replay_missing.log
	$(call POWER_FAKE,$(POWER_CASES)/replay_window)
	ln -s $(abspath $(POWER_CARRIER_SIGNOFF))/layout/final.v $(POWER_CASES)/replay_window/layout/
	sed 's/ +test=/ +so_from_ns=2000 +test=/' $(POWER_CARRIER_SIGNOFF)/activity/run.log.cmd \
	    > $(POWER_CASES)/replay_window/activity/run.log.cmd
	! scripts/power_replay.sh $(POWER_CASES)/replay_window $(POWER_CASES)/replay_window/out u_carrier0 \
	    > $(POWER_CASES)/replay_window.log 2>&1
	grep -q '^FAIL: the sign-off run has a window (+so_from_ns=2000)' $(POWER_CASES)/replay_window.log
	$(call POWER_FAKE,$(POWER_CASES)/replay_cut)
	head -c 2000000 $(POWER_CARRIER_SIGNOFF)/layout/final.v > $(POWER_CASES)/replay_cut/layout/final.v
	cp $(POWER_CARRIER_SIGNOFF)/activity/run.log.cmd $(POWER_CASES)/replay_cut/activity/
	! scripts/power_replay.sh $(POWER_CASES)/replay_cut $(POWER_CASES)/replay_cut/out u_carrier0 \
	    > $(POWER_CASES)/replay_cut.log 2>&1
	grep -q '^FAIL: Verilator build' $(POWER_CASES)/replay_cut.log
	$(call POWER_FAKE,$(POWER_CASES)/replay_test)
	ln -s $(abspath $(POWER_CARRIER_SIGNOFF))/layout/final.v $(POWER_CASES)/replay_test/layout/
	sed 's/ +test=[^ ]*/ +test=nosuch/' $(POWER_CARRIER_SIGNOFF)/activity/run.log.cmd \
	    > $(POWER_CASES)/replay_test/activity/run.log.cmd
	! env POWER_REPLAY_BUILD=$(POWER_REPLAY)/obj scripts/power_replay.sh $(POWER_CASES)/replay_test \
	    $(POWER_CASES)/replay_test/out $(POWER_COPIES) > $(POWER_CASES)/replay_test.log 2>&1
	grep -q '^FAIL: replay .*+test=nosuch.*: BENCH FAIL' $(POWER_CASES)/replay_test.log
	! python3 scripts/power_probe.py probe $(POWER_CARRIER_SIGNOFF)/layout/final.v brx_nosuch \
	    $(POWER_CASES)/replay_nets.txt $(POWER_CASES)/replay_bind.sv > $(POWER_CASES)/replay_module.log 2>&1
	grep -q '^FAIL: no nets of module brx_nosuch' $(POWER_CASES)/replay_module.log
	mkdir -p $(POWER_CASES)/replay_counts
	! python3 scripts/power_probe.py activity $(POWER_REPLAY)/nets.txt $(POWER_REPLAY) brx_tb.dut u_carrier4 \
	    > $(POWER_CASES)/replay_copy.log 2>&1
	grep -q '^FAIL: no counts for u_carrier4' $(POWER_CASES)/replay_copy.log
	sed '5s/.*/12 high/' $(POWER_REPLAY)/brx_tb.dut.u_carrier1.counts > $(POWER_CASES)/replay_counts/brx_tb.dut.u_carrier1.counts
	head -n 1000 $(POWER_REPLAY)/brx_tb.dut.u_carrier2.counts > $(POWER_CASES)/replay_counts/brx_tb.dut.u_carrier2.counts
	! python3 scripts/power_probe.py activity $(POWER_REPLAY)/nets.txt $(POWER_CASES)/replay_counts brx_tb.dut \
	    u_carrier1 u_carrier2 > $(POWER_CASES)/replay_counts.log 2>&1
	grep -q '^FAIL: .*/brx_tb.dut.u_carrier1.counts has a line that is not a count' $(POWER_CASES)/replay_counts.log
	grep -q '^FAIL: .*/brx_tb.dut.u_carrier2.counts has 999 counts over .* ns for [0-9]* nets' $(POWER_CASES)/replay_counts.log

POWER_RESULTS = $(addprefix $(POWER)/,$(subst .,_,$(POWER_RUNS))) \
                $(addprefix $(POWER)/brx_carrier_,$(subst .,_,$(POWER_COPY_RUNS)))

power-table-fails: power-corners | $(POWER_CASES)
	rm -rf $(POWER_CASES)/garbled $(POWER_CASES)/drift
	mkdir -p $(POWER_CASES)/garbled $(POWER_CASES)/drift
	cp -r $(POWER_RESULTS) $(POWER_CASES)/garbled/
	sed -i 's/^total_mw .*/total_mw 2.29e+01.5/' $(POWER_CASES)/garbled/brx_carrier_slow_1p08V_125C/power.txt
	! env POWER_OUT=$(POWER_CASES)/garbled $(POWER_TABLE_ENV) $(POWER_STA) scripts/power_table.tcl \
	    > $(POWER_CASES)/garbled.log 2>&1
	grep -q '^FAIL: no number for total_mw in .*brx_carrier_slow_1p08V_125C/power.txt' $(POWER_CASES)/garbled.log
	grep -q '^power_table: [1-9][0-9]* failures' $(POWER_CASES)/garbled.log
	cp -r $(POWER_RESULTS) $(POWER_CASES)/drift/
	awk '/^total_mw / { $$2 = sprintf("%.6f", $$2 * 1.01) } 1' \
	    $(POWER)/brx_carrier_u_carrier0_fast_1p32V_m40C/power.txt > $(POWER_CASES)/drift/brx_carrier_u_carrier0_fast_1p32V_m40C/power.txt
	! env POWER_OUT=$(POWER_CASES)/drift $(POWER_TABLE_ENV) $(POWER_STA) scripts/power_table.tcl \
	    > $(POWER_CASES)/drift.log 2>&1
	grep -q '^FAIL: u_carrier0 fast_1p32V_m40C power of the replay is +1\.[0-9]* % from sign-off' $(POWER_CASES)/drift.log
	grep -q '^power_table: [1-9][0-9]* failures' $(POWER_CASES)/drift.log

$(POWER) $(POWER_CASES):
	mkdir -p $@
