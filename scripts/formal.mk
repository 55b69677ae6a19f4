# Proofs of the register counters' rules, by k-induction on SymbiYosys

FORMAL_OUT := $(BUILD)/formal
COUNTER_SBY := tests/formal/brx_counter.sby
COUNTER_WRAP := $(FORMAL_OUT)/wrap
# sby takes job tokens from make's jobserver when it finds one in MAKEFLAGS,
# and under make -j3 a task waited for a token past its 60 s time-out, so
# it runs outside the jobserver.
COUNTER_RUN = env -u MAKEFLAGS -u MFLAGS COUNTER_WRAP=$(COUNTER_WRAP) sby -f --prefix $(FORMAL_OUT)/counter $(COUNTER_SBY)
COUNTER_TOOLS := sby yosys yosys-smtbmc z3

.PHONY: counter-proof counter-proof-fails counter-tools

counter-tools:
	for tool in $(COUNTER_TOOLS); do \
	    command -v $$tool > /dev/null || { echo "counter-proof: $$tool is not installed"; exit 1; }; \
	done

# Each task must end in a proof. A failed, undecided or timed-out task
# leaves sby with a non-zero code and no PASS in its status file.
counter-proof: counter-tools | $(FORMAL_OUT)
	$(COUNTER_RUN) cfg carrier > $(FORMAL_OUT)/counter.log 2>&1; status=$$?; \
	    grep -E 'summary: (successful|engine_0 .* for|  failed)|DONE' $(FORMAL_OUT)/counter.log; exit $$status
	for task in cfg carrier; do \
	    grep -q '^PASS' $(FORMAL_OUT)/counter_$$task/status || exit 1; \
	    grep -q 'successful proof by k-induction' $(FORMAL_OUT)/counter_$$task/logfile.txt || exit 1; \
	done

# Copies of both counters that wrap to zero at all ones must fail the
# saturation rule.
counter-proof-fails: counter-tools | $(COUNTER_WRAP)
	sed 's/event_seen && value != 32.hFFFFFFFF/event_seen/' rtl/top/brx_cfg_counter.v \
	    > $(COUNTER_WRAP)/brx_cfg_counter.v
	! cmp -s rtl/top/brx_cfg_counter.v $(COUNTER_WRAP)/brx_cfg_counter.v
	sed 's/event_pulse & ~(&count)/event_pulse/' rtl/carrier/brx_carrier_counter.v \
	    > $(COUNTER_WRAP)/brx_carrier_counter.v
	! cmp -s rtl/carrier/brx_carrier_counter.v $(COUNTER_WRAP)/brx_carrier_counter.v
	! $(COUNTER_RUN) cfg_wrap carrier_wrap > $(FORMAL_OUT)/counter_wrap.log 2>&1
	grep -E 'summary:   failed|DONE' $(FORMAL_OUT)/counter_wrap.log
	for top in cfg carrier; do \
	    grep -q '^FAIL' $(FORMAL_OUT)/counter_$${top}_wrap/status || exit 1; \
	    grep -q "failed assertion brx_$${top}_counter_formal.properties.saturate " \
	        $(FORMAL_OUT)/counter_wrap.log || exit 1; \
	done

$(FORMAL_OUT) $(COUNTER_WRAP):
	mkdir -p $@
