# Hand-off checks: flat timing with the clock and lane report, TopMetal2 in
# the GDS, and the floorplan check on the routed partition

HANDOFF ?= $(BUILD)/handoff
HANDOFF_THREADS ?= 4
PYTHON_EXE ?= python3

# The sign-off runs whose netlists and parasitics the flat timing reads. With
# HANDOFF_FLOW empty, make reads what is there and runs no flow or sign-off.
CARRIER_SIGNOFF ?= $(BUILD)/signoff/brx_carrier
TOP_SIGNOFF ?= $(BUILD)/signoff/brx
HANDOFF_FLOW ?= 1

FLAT_CORNERS := slow_1p08V_125C fast_1p32V_m40C
FLAT_RUNS := $(foreach mode,func shift,$(addprefix $(mode).,$(FLAT_CORNERS)))

FLAT_NETLISTS = FLAT_OUT=$(HANDOFF)/flat FLAT_TOP_NETLIST=$(TOP_SIGNOFF)/layout/final.v \
                FLAT_CARRIER_NETLIST=$(CARRIER_SIGNOFF)/layout/final.v
FLAT_TIMING = sta -no_init -threads $(HANDOFF_THREADS) -exit scripts/flat_timing.tcl

FLAT_SPEF = FLAT_TOP_SPEF=$(HANDOFF)/spef/brx_$(1).spef \
            FLAT_CARRIER_SPEF=$(CARRIER_SIGNOFF)/parasitics/$(1).spef

CARRIER_FLOORPLAN = env CHECK_LEVEL=brx_carrier CHECK_ODB=$(BUILD)/brx_carrier/final.odb \
                    CHECK_SIZING_ODB=$(BUILD)/brx_carrier/2_floorplan.odb \
                    openroad -no_init -threads $(HANDOFF_THREADS) -exit scripts/check_floorplan.tcl

.PHONY: handoff handoff-flat handoff-spef handoff-gds handoff-floorplan handoff-fails

handoff: handoff-flat handoff-gds handoff-floorplan handoff-fails

handoff-flat: $(addprefix handoff-flat.,$(FLAT_RUNS))

# The top's SPEF with the partition's part of each boundary net joined in
handoff-spef: $(if $(HANDOFF_FLOW),signoff-top) | $(HANDOFF)
	mkdir -p $(HANDOFF)/spef
	for corner in $(FLAT_CORNERS); do \
	    $(PYTHON_EXE) scripts/stitch_spef.py $(TOP_SIGNOFF)/parasitics/$$corner.spef \
	        $(CARRIER_SIGNOFF)/parasitics/$$corner.spef $(HANDOFF)/spef/brx_$$corner.spef \
	        u_carrier0 u_carrier1 u_carrier2 u_carrier3 || exit 1; \
	done

# One session for each mode and corner. The func runs also write the clock
# and lane report (clock.rpt, lanes.rpt).
handoff-flat.%: handoff-spef
	env $(FLAT_NETLISTS) $(call FLAT_SPEF,$(subst .,,$(suffix $*))) \
	    FLAT_MODE=$(basename $*) FLAT_CORNER=$(subst .,,$(suffix $*)) \
	    $(FLAT_TIMING) > $(HANDOFF)/flat_$*.log 2>&1

handoff-gds: $(if $(HANDOFF_FLOW),signoff-top) | $(HANDOFF)
	$(PYTHON_EXE) scripts/check_gds_layers.py $(BUILD)/brx_carrier/final.gds $(TOP_OUT)/final.gds \
	    > $(HANDOFF)/gds_layers.log 2>&1

handoff-floorplan: $(if $(HANDOFF_FLOW),carrier-gds) | $(HANDOFF)
	env CHECK_SETTINGS=flow/carrier/floorplan.tcl $(CARRIER_FLOORPLAN) > $(HANDOFF)/floorplan_carrier.log 2>&1

# Each check on an input broken on purpose, at the slow corner. Every one
# must fail, and with its own message rather than a crash.
HANDOFF_CASES := $(HANDOFF)/cases
SLOW_SPEF := $(call FLAT_SPEF,slow_1p08V_125C)

handoff-fails: handoff-spef | $(HANDOFF_CASES)
	! env $(FLAT_NETLISTS) $(SLOW_SPEF) FLAT_MODE=func FLAT_CORNER=slow_1p08V_125C \
	    FLAT_CARRIER_SPEF=$(HANDOFF_CASES)/missing.spef FLAT_OUT=$(HANDOFF_CASES)/missing \
	    $(FLAT_TIMING) > $(HANDOFF_CASES)/missing.log 2>&1
	grep -q '^FAIL: missing input .*missing.spef' $(HANDOFF_CASES)/missing.log
	grep -q '^flat_timing: [1-9][0-9]* failures' $(HANDOFF_CASES)/missing.log
	sed '0,/^ sg13g2_buf_4 /s// sg13g2_nosuch_4 /' $(CARRIER_SIGNOFF)/layout/final.v > $(HANDOFF_CASES)/unlinked.v
	! env $(FLAT_NETLISTS) $(SLOW_SPEF) FLAT_MODE=func FLAT_CORNER=slow_1p08V_125C \
	    FLAT_CARRIER_NETLIST=$(HANDOFF_CASES)/unlinked.v FLAT_OUT=$(HANDOFF_CASES)/unlinked \
	    $(FLAT_TIMING) > $(HANDOFF_CASES)/unlinked.log 2>&1
	grep -q '^FAIL: 4 instances have no Liberty cell' $(HANDOFF_CASES)/unlinked.log
	grep -q '^flat_timing: [1-9][0-9]* failures' $(HANDOFF_CASES)/unlinked.log
	awk -f tests/cases/spef_drop_nets.awk $(CARRIER_SIGNOFF)/parasitics/slow_1p08V_125C.spef \
	    > $(HANDOFF_CASES)/dropped.spef
	! env $(FLAT_NETLISTS) $(SLOW_SPEF) FLAT_MODE=func FLAT_CORNER=slow_1p08V_125C \
	    FLAT_CARRIER_SPEF=$(HANDOFF_CASES)/dropped.spef FLAT_OUT=$(HANDOFF_CASES)/dropped \
	    $(FLAT_TIMING) > $(HANDOFF_CASES)/dropped.log 2>&1
	grep -q '^FAIL: [1-9][0-9]* loaded drivers unannotated' $(HANDOFF_CASES)/dropped.log
	grep -q '^flat_timing: [1-9][0-9]* failures' $(HANDOFF_CASES)/dropped.log
	! env $(FLAT_NETLISTS) $(SLOW_SPEF) FLAT_MODE=func FLAT_CORNER=slow_1p08V_125C \
	    FLAT_TOP_SPEF=$(TOP_SIGNOFF)/parasitics/slow_1p08V_125C.spef FLAT_OUT=$(HANDOFF_CASES)/unstitched \
	    $(FLAT_TIMING) > $(HANDOFF_CASES)/unstitched.log 2>&1
	grep -q '^FAIL: [1-9][0-9]* boundary nets have no wire' $(HANDOFF_CASES)/unstitched.log
	grep -q '^flat_timing: [1-9][0-9]* failures' $(HANDOFF_CASES)/unstitched.log
	! env $(FLAT_NETLISTS) $(SLOW_SPEF) FLAT_MODE=func FLAT_CORNER=slow_1p08V_125C \
	    FLAT_SDC=tests/cases/flat_tight_clock.sdc FLAT_OUT=$(HANDOFF_CASES)/tight \
	    $(FLAT_TIMING) > $(HANDOFF_CASES)/tight.log 2>&1
	grep -q '^FAIL: setup WNS -' $(HANDOFF_CASES)/tight.log
	grep -q '^flat_timing: [1-9][0-9]* failures' $(HANDOFF_CASES)/tight.log
	! env $(FLAT_NETLISTS) $(SLOW_SPEF) FLAT_MODE=func FLAT_CORNER=slow_1p08V_125C \
	    FLAT_SDC=tests/cases/flat_lane_skew.sdc FLAT_OUT=$(HANDOFF_CASES)/lane_skew \
	    $(FLAT_TIMING) > $(HANDOFF_CASES)/lane_skew.log 2>&1
	grep -q '^FAIL: lane 0 spread' $(HANDOFF_CASES)/lane_skew.log
	grep -q '^flat_timing: [1-9][0-9]* failures' $(HANDOFF_CASES)/lane_skew.log
	! env $(FLAT_NETLISTS) $(SLOW_SPEF) FLAT_MODE=func FLAT_CORNER=slow_1p08V_125C \
	    FLAT_SDC=tests/cases/flat_slow_clock_tree.sdc FLAT_OUT=$(HANDOFF_CASES)/slow_tree \
	    $(FLAT_TIMING) > $(HANDOFF_CASES)/slow_tree.log 2>&1
	grep -q '^FAIL: rx_clk0 insertion' $(HANDOFF_CASES)/slow_tree.log
	grep -q '^flat_timing: [1-9][0-9]* failures' $(HANDOFF_CASES)/slow_tree.log
	! env $(FLAT_NETLISTS) $(SLOW_SPEF) FLAT_MODE=shift FLAT_CORNER=slow_1p08V_125C \
	    FLAT_SDC=tests/cases/flat_late_reset.sdc FLAT_OUT=$(HANDOFF_CASES)/late_reset \
	    $(FLAT_TIMING) > $(HANDOFF_CASES)/late_reset.log 2>&1
	grep -q '^FAIL: rx_rst_n3 reaches u_carrier3/rx_rst_n at .* over the top' $(HANDOFF_CASES)/late_reset.log
	grep -q '^FAIL: u_carrier2/rx_rst_n takes .* over the partition' $(HANDOFF_CASES)/late_reset.log
	grep -q '^flat_timing: [1-9][0-9]* failures' $(HANDOFF_CASES)/late_reset.log
	$(PYTHON_EXE) tests/cases/topmetal2_gds.py $(HANDOFF_CASES)/topmetal2.gds
	! $(PYTHON_EXE) scripts/check_gds_layers.py $(HANDOFF_CASES)/topmetal2.gds > $(HANDOFF_CASES)/topmetal2.log 2>&1
	grep -q '^FAIL: 1 shapes on TopMetal2 134/0 in cell strap' $(HANDOFF_CASES)/topmetal2.log
	grep -q '^check_gds_layers: 1 of 1 files fail' $(HANDOFF_CASES)/topmetal2.log
	! env CHECK_SETTINGS=tests/cases/floorplan_bad_settings.tcl $(CARRIER_FLOORPLAN) \
	    > $(HANDOFF_CASES)/floorplan.log 2>&1
	grep -q '^FAIL: setting max_routing_layer is TopMetal2' $(HANDOFF_CASES)/floorplan.log
	grep -q '^check_floorplan: brx_carrier has [1-9][0-9]* failures' $(HANDOFF_CASES)/floorplan.log

$(HANDOFF) $(HANDOFF_CASES):
	mkdir -p $@
