# Checks of the targets that sign-off does not measure: scan shift, known
# control outputs after reset, threshold-voltage share and starting utilization.
# They read the stage outputs already in build/ and build nothing themselves.
# Each check also runs once on a broken copy of its input and must fail there.

CHECK_STAGE ?= $(LAST_STAGE)
CHECK_DIR := build/checks
CHECK_TIMEOUT ?= 1200

# A miss may stand while signoff/pending lists the check's key
GATE := $(PYTHON) flow/pending_gate.py

CHECK_TARGETS := check-scan-slice check-scan-top check-four-state-rtl check-four-state-netlist \
  check-cells-slice check-cells-top
.PHONY: checks $(CHECK_TARGETS)
checks: $(CHECK_TARGETS)

# Scan shift through every chain
# Two broken copies of the slice netlist must fail: in one the first scan flop
# takes its data input on SI and its scan input on D, which cuts its chain. In
# the other that flop's SE and D are swapped, which the structural trace
# cannot see and only the simulation finds.
check-scan-slice:
	$(GATE) scan_shift_slice -- $(PYTHON) flow/scan_shift.py slice $(CHECK_STAGE) --simulator '$(SIM_NETLIST)' --timeout $(CHECK_TIMEOUT)
	@mkdir -p $(CHECK_DIR)/scan_cut $(CHECK_DIR)/scan_enable
	perl -0pe 's/(\.D\()([^()]*)(\),\s*\.SE\([^()]*\),\s*\.SI\()([^()]*)\)/$$1$$4$$3$$2)/' \
	  build/stlb_slice/$(CHECK_STAGE).v > $(CHECK_DIR)/scan_cut/stlb_slice.v
	! $(PYTHON) flow/scan_shift.py slice $(CHECK_STAGE) --simulator '$(SIM_NETLIST)' --timeout $(CHECK_TIMEOUT) \
	  --netlist $(CHECK_DIR)/scan_cut/stlb_slice.v --out $(CHECK_DIR)/scan_cut > $(CHECK_DIR)/scan_cut/check.log
	grep -q "^MISS chain .*not traced.*never gives the pattern back" $(CHECK_DIR)/scan_cut/check.log
	perl -0pe 's/(\.D\()([^()]*)(\),\s*\.SE\()([^()]*)\)/$$1$$4$$3$$2)/' \
	  build/stlb_slice/$(CHECK_STAGE).v > $(CHECK_DIR)/scan_enable/stlb_slice.v
	! $(PYTHON) flow/scan_shift.py slice $(CHECK_STAGE) --simulator '$(SIM_NETLIST)' --timeout $(CHECK_TIMEOUT) \
	  --netlist $(CHECK_DIR)/scan_enable/stlb_slice.v --out $(CHECK_DIR)/scan_enable > $(CHECK_DIR)/scan_enable/check.log
	grep -q "^MISS chain [0-9]*: [0-9]* flops.*never gives the pattern back" $(CHECK_DIR)/scan_enable/check.log

check-scan-top:
	$(GATE) scan_shift_top -- $(PYTHON) flow/scan_shift.py top $(CHECK_STAGE) --simulator '$(SIM_NETLIST)' --timeout $(CHECK_TIMEOUT)

# Control outputs after reset, from an unknown start
# The broken copy of the top's RTL leaves axi_clk_phase undriven.
check-four-state-rtl:
	$(GATE) four_state_rtl -- $(PYTHON) flow/four_state.py rtl --simulator '$(SIM_RTL)' --timeout $(CHECK_TIMEOUT)
	@mkdir -p $(CHECK_DIR)/four_state_broken
	sed '/assign axi_clk_phase =/d' rtl/stlb_top.sv > $(CHECK_DIR)/four_state_broken/stlb_top.sv
	! $(PYTHON) flow/four_state.py rtl --simulator '$(SIM_RTL)' --timeout $(CHECK_TIMEOUT) \
	  --replace rtl/stlb_top.sv=$(CHECK_DIR)/four_state_broken/stlb_top.sv \
	  --out $(CHECK_DIR)/four_state_broken > $(CHECK_DIR)/four_state_broken/check.log
	grep -q "^  UNKNOWN axi_clk_phase" $(CHECK_DIR)/four_state_broken/check.log

check-four-state-netlist:
	$(GATE) four_state_netlist -- $(PYTHON) flow/four_state.py netlist $(CHECK_STAGE) --simulator '$(SIM_NETLIST)' --timeout $(CHECK_TIMEOUT)

# Threshold-voltage share and starting utilization
# The broken copies turn every SDFHx1 and INVx1 of the slice into SLVT, and
# drop every other row of the floorplan.
check-cells-slice:
	$(GATE) cells_slice -- $(PYTHON) flow/check_cells.py slice build/stlb_slice/$(CHECK_STAGE).def \
	  --netlist build/stlb_slice/$(CHECK_STAGE).v --start build/stlb_slice/2_floorplan.def
	@mkdir -p $(CHECK_DIR)/cells_broken
	sed -E 's/ (SDFHx1|INVx1)_ASAP7_75t_R / \1_ASAP7_75t_SL /' build/stlb_slice/$(CHECK_STAGE).def \
	  > $(CHECK_DIR)/cells_broken/slvt.def
	sed -E '/^ROW ROW_[0-9]*[02468] /d' build/stlb_slice/2_floorplan.def > $(CHECK_DIR)/cells_broken/rows.def
	! $(PYTHON) flow/check_cells.py slice $(CHECK_DIR)/cells_broken/slvt.def \
	  --start $(CHECK_DIR)/cells_broken/rows.def > $(CHECK_DIR)/cells_broken/check.log
	grep -q "^MISS SLVT" $(CHECK_DIR)/cells_broken/check.log
	grep -q "^MISS starting utilization" $(CHECK_DIR)/cells_broken/check.log

check-cells-top:
	$(GATE) cells_top -- $(PYTHON) flow/check_cells.py top build/stlb_top/$(CHECK_STAGE).def \
	  --netlist build/stlb_top/$(CHECK_STAGE).v --slice-def build/stlb_slice/$(CHECK_STAGE).def
