# Own checks: scan shift through every chain, unknown outputs after reset, and
# equivalence of the time base

OWN_CHECKS := $(BUILD)/own_checks

.PHONY: scan-sim scan-sim-carrier scan-sim-top x-check equiv-time-base

# With SCAN_SIM_FLOW empty the shift reads the databases that are there and
# asks the flow for none.
SCAN_SIM_FLOW ?= 1

scan-sim: scan-sim-carrier scan-sim-top

# Each level must pass on its stitched netlist and fail on a copy in which
# one cell of its first chain is bypassed.
scan-sim-carrier: $(if $(SCAN_SIM_FLOW),carrier-place)
	scripts/scan_sim.sh brx_carrier $(BUILD)/brx_carrier/3_place.odb $(OWN_CHECKS)/scan_carrier
	! scripts/scan_sim.sh brx_carrier $(BUILD)/brx_carrier/3_place.odb $(OWN_CHECKS)/scan_carrier bad \
	    > $(OWN_CHECKS)/scan_carrier_bad.log 2>&1
	grep -q '^chain 0: FAIL.*comes back after' $(OWN_CHECKS)/scan_carrier/netlist_bad.sim.log

# The top's chains shift on its final database, where the route stage and
# the ECO have added buffers on the scan paths.
scan-sim-top: $(if $(SCAN_SIM_FLOW),rev2-gds)
	scripts/scan_sim.sh brx $(TOP_OUT)/final.odb $(OWN_CHECKS)/scan_top
	! scripts/scan_sim.sh brx $(TOP_OUT)/final.odb $(OWN_CHECKS)/scan_top bad \
	    > $(OWN_CHECKS)/scan_top_bad.log 2>&1
	grep -q '^chain 16: FAIL.*comes back after' $(OWN_CHECKS)/scan_top/netlist_bad.sim.log

# The run must fail when core_rst_n is left out of the first assertion. It
# runs on the RTL of layout revision 2.
X_CHECK = env X_CHECK_DEFINES=-DBRX_LAYOUT_REV2 scripts/x_check.sh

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
