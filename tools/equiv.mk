# EQUIVALENCE
# gatesyn writes the RTL of a level as the reference, and eqcheck proves a netlist
# against it with the stages of the synthesis run as hints. Only exit 0 is a proof.
EQUIV_TOOL ?= eqcheck
EQUIV_THREADS ?= 4
EQUIV_BUDGET_S ?= 1800

# Slow-corner cells of every Vt, then the SRAMs, as synthesis reads them.
EQUIV_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_LIBS = $(foreach vt,RVT LVT SLVT,$(foreach group,AO INVBUF OA SIMPLE,$(wildcard $(EQUIV_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2?????.lib*)) \
	$(EQUIV_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
	$(foreach macro,fakeram_256x128 fakeram7_256x32 fakeram7_256x256 fakeram7_128x64,$(EQUIV_LIB_DIR)/$(macro).lib)

# Each level's clocks. With two clocks the checker's pulse guard is turned off, so
# glitches and crossings stay unchecked here.
EQUIV_CLOCKS_epi_slice := 'clk'
EQUIV_CLOCKS_epi_top := 'clk', 'reg_clk'
EQUIV_EXTRA_epi_top := control_rule: off

# $(call equiv_reference,TOP,OUT,OPTIONS,SOURCES)
# The scan outputs leave the reference, as they leave the netlist copy.
equiv_reference = $(SYNTH_TOOL) ref --top $(1) $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
	$(3) -o $(2) --findings $(2).findings $(4)

# $(call equiv_job,TOP,OUT)
comma := ,
EQUIV_LIB_LIST = $(subst ' ','$(comma) ',$(strip $(patsubst %,'%',$(EQUIV_LIBS))))
equiv_job = sed -e "s|@TOP@|$(1)|" -e "s|@CLOCKS@|$(EQUIV_CLOCKS_$(1))|" -e "s|@THREADS@|$(EQUIV_THREADS)|" \
	-e "s|@BUDGET@|$(EQUIV_BUDGET_S)|" -e "s|@LIBS@|$(EQUIV_LIB_LIST)|" tools/equiv_job.yaml > $(2) \
	$(if $(EQUIV_EXTRA_$(1)),&& echo '$(EQUIV_EXTRA_$(1))' >> $(2))

# $(call equiv_prove,DIR)
# The checker refuses a path through a link and inputs beside its job, so it runs in
# the real folder with the inputs in in/.
equiv_prove = dir="$$(readlink -f $(1))"; (cd "$$dir" && $(EQUIV_TOOL) --config job.yaml > run.log 2>&1); status=$$?; \
	grep -h 'Verdict' "$$dir/run.log" | sed 's/^.*\] //'; test $$status -eq 0

# The slices are boxes at the top, compared at their pins.
EQUIV_REFERENCE_epi_top := --blackbox epi_slice

# RTL AGAINST RTL
# The checker takes word cells in the golden only, so both references are taken down to
# gate cells without optimisation, by one script, and their registers pair by name. Their
# x constants become 0 on both sides. Zero-width wires are dropped, since the checker
# refuses their range.
YOSYS ?= yosys

# $(call equiv_rtl_reference,TOP,OUT,OPTIONS,SOURCES)
equiv_rtl_reference = $(SYNTH_TOOL) ref --top $(1) $(addprefix --lib ,$(EQUIV_LIBS)) $(3) -o $(2) --findings $(2).findings $(4)

# $(call equiv_lower,TOP,REFERENCE,OUT)
equiv_lower = TMPDIR=/tmp $(YOSYS) -q -l $(3).log -p '$(foreach lib,$(EQUIV_LIBS),read_liberty -lib $(lib);) \
	read_verilog -sv $(2).boxes; read_verilog -sv -icells $(2); hierarchy -top $(1); techmap; setundef -zero; \
	write_verilog -noattr -noexpr $(3)' && sed -i '/^  wire \[-1:0\] /d' $(3) && cp $(2).boxes $(3).boxes

# $(call equiv_rtl_job,TOP,OUT)
equiv_rtl_job = sed -e "s|@TOP@|$(1)|" -e "s|@CLOCKS@|$(EQUIV_CLOCKS_$(1))|" -e "s|@THREADS@|$(EQUIV_THREADS)|" \
	-e "s|@BUDGET@|$(EQUIV_BUDGET_S)|" -e "s|@LIBS@|$(EQUIV_LIB_LIST)|" tools/equiv_rtl_job.yaml > $(2) \
	$(if $(EQUIV_EXTRA_$(1)),&& echo '$(EQUIV_EXTRA_$(1))' >> $(2))

# $(call equiv_all_paired,DIR)
# A pass counts only when no register of either side is left without a partner.
equiv_all_paired = $(PYTHON) -c 'import json, sys; pairs = json.load(open(sys.argv[1]))["registers"]; \
	print("registers paired", pairs["paired"], "without partner", pairs["unpaired"]); \
	sys.exit(0 if pairs["unpaired"] == [0, 0] else 1)' $(1)/report.json
