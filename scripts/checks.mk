# ==============================================================================
# checks.mk  Project checks beside sign-off
# ==============================================================================

# Either netlist may be named on the command line, as a Verilog file or, for
# scan-shift, a database. CHECK_SCAN_WORK moves the scan-shift work folders.
# The top's checks read its final database in TOP_WORK, the strict round's
# folder (make top-strict), and its sign-off run in TOP_SIGNOFF.
TOP_WORK    ?= build/top-final
TOP_SIGNOFF ?= build/signoff/top
export CHECK_LANE_NETLIST
export CHECK_TOP_NETLIST
export CHECK_SCAN_WORK
export CHECK_TOP_WORK    = $(TOP_WORK)
export CHECK_TOP_SIGNOFF = $(TOP_SIGNOFF)

CHECK_TOP_RESULTS = $(TOP_WORK)/results/ihp-sg13g2/top/base
CHECK_TOP_LAYOUT  = $(wildcard $(CHECK_TOP_RESULTS)/3_place.odb $(CHECK_TOP_RESULTS)/6_final.v) $(CHECK_TOP_NETLIST)

.PHONY: scan-shift x-check gate-check power-ratio flat-timing die-check ir-sum antenna-strict cap-calibrate offgrid-check

# The top follows once it has a placed netlist
scan-shift:
	scripts/scan_shift.sh lane
	$(if $(strip $(CHECK_TOP_LAYOUT)),scripts/scan_shift.sh top)

x-check:
	scripts/x_check.sh

# The clock gate enable rules over the RTL's twenty-two bench runs
gate-check:
	scripts/gate_check.sh

# Four windowed power runs of sign-off, or the reports of earlier ones in the
# folder that POWER_REPORTS names
power-ratio:
	scripts/power_ratio.sh $(POWER_REPORTS)

flat-timing:
	sta -no_init -no_splash -exit scripts/flat_timing.tcl

# The top's latest database, or the one that CHECK_ODB names
die-check:
	openroad -no_init -no_splash -exit scripts/check_die.tcl

# Both levels' reports of a whole sign-off run
ir-sum:
	$(or $(PYTHON_EXE),python3) scripts/ir_sum.py

# The top's GDS by a copy of the kit's antenna deck that counts no diode
# behind a via, for the nets across the lanes' edges (ANTENNA_GDS may name
# another GDS, with ANTENNA_TOPCELL)
antenna-strict:
	scripts/antenna_strict.sh $(ANTENNA_GDS) $(ANTENNA_TOPCELL)

# Extracted against estimated wire capacitance on a routed lane (the factors of
# flow/scripts/rc_scale.tcl): CAL_DB a routed database, CAL_SPEF sign-off's
# typical extraction of it, CAL_OUT a folder for the net lists
CAL_DB   ?= build/lane/results/ihp-sg13g2/lane/base/6_final.odb
CAL_SPEF ?= build/signoff/lane/parasitics/typ_1p20V_25C.spef
CAL_OUT  ?= build/calibrate
cap-calibrate:
	CAL_DB=$(CAL_DB) CAL_SPEF=$(CAL_SPEF) CAL_OUT=$(CAL_OUT) \
	ROUTE_ADJUSTMENTS="$$(sed -n 's/^export ROUTE_ADJUSTMENTS *= *//p' flow/lane/config.mk)" \
	  openroad -no_init -no_splash -exit scripts/cap_calibrate.tcl
	$(or $(PYTHON_EXE),python3) scripts/cap_calibrate.py $(CAL_OUT)

# The top drc's off-grid Metal1 pin markers against the kit's SRAM layout,
# which holds them itself (OFFGRID_DRC names a drc folder of sign-off)
OFFGRID_DRC ?= build/signoff/top/drc
offgrid-check:
	$(or $(PYTHON_EXE),python3) scripts/offgrid_check.py $(OFFGRID_DRC)/checked.gds $(OFFGRID_DRC)/back.lyrdb \
	  metal1_pin_Offgrid 8/2 5 'RM_IHPSG13_1P_512x64*'
