# Proofs on SymbiYosys: the register counters' rules by k-induction, and
# the delay line's write buffer by abc pdr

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

# Write buffer of the delay line, from the spacing of fragment words
WRITE_BUFFER_SBY := tests/formal/brx_write_buffer.sby
WRITE_BUFFER_RUN = env -u MAKEFLAGS -u MFLAGS sby -f -j 2 --prefix $(FORMAL_OUT)/write_buffer $(WRITE_BUFFER_SBY)
WRITE_BUFFER_TOOLS := sby yosys yosys-abc yosys-smtbmc z3

.PHONY: write-buffer-proof write-buffer-proof-fails write-buffer-tools

write-buffer-tools:
	for tool in $(WRITE_BUFFER_TOOLS); do \
	    command -v $$tool > /dev/null || { echo "write-buffer-proof: $$tool is not installed"; exit 1; }; \
	done

# Both proofs must converge in abc pdr, and every cover must be reached.
write-buffer-proof: write-buffer-tools | $(FORMAL_OUT)
	$(WRITE_BUFFER_RUN) spacing spacing_cover buffer buffer_cover > $(FORMAL_OUT)/write_buffer.log 2>&1; status=$$?; \
	    grep -E 'summary: (engine_0 .* returned|  reached|unreached|  brx_|  failed)|DONE' $(FORMAL_OUT)/write_buffer.log; exit $$status
	for task in spacing buffer; do \
	    grep -q '^PASS' $(FORMAL_OUT)/write_buffer_$$task/status || exit 1; \
	    grep -q 'engine_0: Property proved\.' $(FORMAL_OUT)/write_buffer_$$task/logfile.txt || exit 1; \
	done
	for task in spacing_cover buffer_cover; do \
	    grep -q '^PASS' $(FORMAL_OUT)/write_buffer_$$task/status || exit 1; \
	done
	for cover in word_spacing_formal.four_apart write_buffer_formal.two_cycle_wait write_buffer_formal.pair_first; do \
	    grep -q "reached cover statement brx_$$cover " $(FORMAL_OUT)/write_buffer.log || exit 1; \
	done

# Fragment words three cycles apart must find the buffer occupied.
write-buffer-proof-fails: write-buffer-tools | $(FORMAL_OUT)
	! $(WRITE_BUFFER_RUN) loose > $(FORMAL_OUT)/write_buffer_loose.log 2>&1
	grep -E 'summary:   failed|DONE' $(FORMAL_OUT)/write_buffer_loose.log
	grep -q '^FAIL' $(FORMAL_OUT)/write_buffer_loose/status
	grep -q 'failed assertion brx_write_buffer_formal.empty_at_push ' $(FORMAL_OUT)/write_buffer_loose.log

$(FORMAL_OUT) $(COUNTER_WRAP):
	mkdir -p $@
