# Equivalence with eqcheck

include tools/synth.mk

EQ_NETLIST ?= $(SYN_DIR)/$(DESIGN_TOP).v
EQ_HINTS ?= $(SYN_DIR)/hints
EQ_NAME ?= syn
EQ_THREADS ?= 4
EQ_WALL ?= 3600
EQ_KIT := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
EQ_SRAMS := $(SYN_DIR)/views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib \
  $(SYN_DIR)/views/sky130_sram_1kbyte_1rw1r_8x1024_8_TT_1p8V_25C.lib

# The checker refuses a path through a link and inputs beside its job, so it runs in the real folder.
# Where the reference holds x (reads past an end), an x may match any value. The hints name the keys that
# the gates of synthesis need, such as clock gates taken as enables.
EQ_DIR = $(realpath build)/eq/$(EQ_NAME)

.PHONY: eq
eq: $(EQ_NETLIST) $(EQ_SRAMS)
	@test -n "$(realpath build)" || { echo "equivalence: build/ does not exist"; exit 1; }
	@test -d $(EQ_HINTS) || { echo "equivalence: no hints in $(EQ_HINTS)"; exit 1; }
	@rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	@echo "equivalence: $(EQ_NETLIST) against the RTL in $(EQ_DIR)"
	@gatesyn ref --top $(DESIGN_TOP) --lib $(EQ_KIT) $(addprefix --lib ,$(EQ_SRAMS)) --remove-port scan_out \
	  $(foreach folder,$(DESIGN_INC),-I $(folder)) $(foreach name,$(DESIGN_DEFINES),-D $(name)) \
	  -o $(EQ_DIR)/in/ref.v --findings $(EQ_DIR)/in/ref.findings $(DESIGN_RTL) > $(EQ_DIR)/ref.log 2>&1 \
	  || { tail -20 $(EQ_DIR)/ref.log; exit 1; }
	@python3 tools/eqcheck/strip_port.py $(DESIGN_TOP) scan_out $(EQ_NETLIST) $(EQ_DIR)/in/netlist.v
	@cp $(EQ_KIT) $(EQ_DIR)/in/cells.lib
	@cp $(word 1,$(EQ_SRAMS)) $(EQ_DIR)/in/sram_2kbyte.lib
	@cp $(word 2,$(EQ_SRAMS)) $(EQ_DIR)/in/sram_1kbyte.lib
	@cp -r $(EQ_HINTS) $(EQ_DIR)/in/hints
	@golden_x=free; grep -qE '^(x|undriven|full_case|parallel_case) ' $(EQ_DIR)/in/ref.findings && golden_x=dont_care; \
	  sed 's/@THREADS@/$(EQ_THREADS)/; s/@WALL@/$(EQ_WALL)/; s/@GOLDEN_X@/'$$golden_x'/' tools/eqcheck/job.yaml.in \
	  > $(EQ_DIR)/job.yaml
	@sed -n 's/^# the job needs //p' $(EQ_DIR)/in/hints/hints.lec >> $(EQ_DIR)/job.yaml
	@cd $(EQ_DIR) && eqcheck --config job.yaml > run.log 2>&1; status=$$?; \
	  grep -h "Verdict" $(EQ_DIR)/run.log || tail -5 $(EQ_DIR)/run.log; \
	  echo "equivalence: exit $$status"; exit $$status
