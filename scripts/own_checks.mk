# Own checks: scan shift through every chain, unknown outputs after reset, and
# equivalence of the time base

OWN_CHECKS := $(BUILD)/own_checks

.PHONY: scan-sim scan-sim-carrier scan-sim-carrier-final scan-sim-top x-check equiv-time-base

# With SCAN_SIM_FLOW empty the shift reads the databases that are there and
# asks the flow for none.
SCAN_SIM_FLOW ?= 1

scan-sim: scan-sim-carrier-final scan-sim-top

# Each level must pass on its stitched netlist and fail on a copy in which
# one cell of its first chain is bypassed.
define scan_sim_run
	scripts/scan_sim.sh $(1) $(2) $(3)
	! scripts/scan_sim.sh $(1) $(2) $(3) bad > $(3)_bad.log 2>&1
	grep -q '^chain $(4): FAIL.*comes back after' $(3)/netlist_bad.sim.log
endef

# CI builds the partition through placement only, so its shift reads the
# placed database. make signoff shifts the routed one, whose scan paths
# carry the buffers and delay cells of the clock tree and route stages.
scan-sim-carrier: $(if $(SCAN_SIM_FLOW),carrier-place)
	$(call scan_sim_run,brx_carrier,$(BUILD)/brx_carrier/3_place.odb,$(OWN_CHECKS)/scan_carrier,0)

scan-sim-carrier-final: $(if $(SCAN_SIM_FLOW),carrier-route)
	$(call scan_sim_run,brx_carrier,$(BUILD)/brx_carrier/final.odb,$(OWN_CHECKS)/scan_carrier_final,0)

# The top's chains shift on its final database, where the route stage and
# the ECO have added buffers on the scan paths.
scan-sim-top: $(if $(SCAN_SIM_FLOW),$(TOP_DONE))
	$(call scan_sim_run,brx,$(TOP_OUT)/final.odb,$(OWN_CHECKS)/scan_top,16)

# The run must fail when core_rst_n is left out of the first assertion.
X_CHECK = scripts/x_check.sh

x-check:
	$(X_CHECK) $(OWN_CHECKS)/x_check
	! $(X_CHECK) $(OWN_CHECKS)/x_check core_rst_n > $(OWN_CHECKS)/x_check_bad.log 2>&1
	grep -q '^control outputs unknown: [1-9]' $(OWN_CHECKS)/x_check/x_check_core_rst_n.log

# The time base must be proven equal to its revision before the carry-select
# sums, and must fail on a copy in which one block carry ignores its carry-in.
equiv-time-base:
	scripts/equiv_time_base.sh $(OWN_CHECKS)/equiv_time_base
	! scripts/equiv_time_base.sh $(OWN_CHECKS)/equiv_time_base bad \
	    > $(OWN_CHECKS)/equiv_time_base_bad.log 2>&1
	grep -q 'are proven and [1-9][0-9]* are unproven' $(OWN_CHECKS)/equiv_time_base/bad/equiv.log
