# Sequential proof of a mutant unit against the unit, from the reset on. Both references are written
# from the RTL, and the mutant's is then lowered to gate cells, because the checker takes word cells
# in the golden design only. Undriven bits of the lowered copy are tied to 0, which can only make a
# pass harder, since those of the golden stay free.
SEQUENTIAL_JOB = tools/eqcheck/sequential.yaml.in
SEQUENTIAL_LIBS = $(EQUIV_LIB) $(MACRO_LIBS)
SEQUENTIAL_LIB_LIST = $(subst $(space),$(comma)$(space),$(strip $(foreach lib,$(SEQUENTIAL_LIBS),'$(lib)')))
SEQUENTIAL_WALL ?= 900

# the line that names an output that differs
EQUIV_DIFFERENCE = Found difference for PO

# folder, top, golden files, mutant files; the checker's exit code goes to the folder's file exit
define prove_sequential
	rm -rf $(1)/in $(1)/exit $(1)/equiv.log $(1)/report.json $(1)/difference.vcd
	mkdir -p $(1)/in
	$(SYNTH_REF) --top $(2) $(addprefix --lib ,$(SEQUENTIAL_LIBS)) --findings $(1)/golden.findings \
		-o $(1)/in/golden.v $(3) > $(1)/golden.log 2>&1 || { tail -n 20 $(1)/golden.log; exit 1; }
	$(SYNTH_REF) --top $(2) $(addprefix --lib ,$(SEQUENTIAL_LIBS)) --findings $(1)/mutant.findings \
		-o $(1)/mutant_words.v $(4) > $(1)/mutant.log 2>&1 || { tail -n 20 $(1)/mutant.log; exit 1; }
	TMPDIR=/tmp yosys -q -l $(1)/lower.log -p 'read_verilog -icells $(1)/mutant_words.v; hierarchy -top $(2); \
		proc; techmap; setundef -zero; opt_clean; write_verilog -noattr -noexpr $(1)/in/mutant.v' > /dev/null
	sed -e 's|@TOP@|$(2)|g' -e "s|@LIBS@|$(SEQUENTIAL_LIB_LIST)|g" -e 's|@THREADS@|$(THREADS)|g' \
		-e 's|@WALL@|$(SEQUENTIAL_WALL)|g' $(SEQUENTIAL_JOB) > $(1)/job.yaml
	cd "$$(realpath $(1))" && { $(EQUIV) --config job.yaml > equiv.log 2>&1; echo $$? > exit; }
	@grep -E "Verdict|$(EQUIV_DIFFERENCE)" $(1)/equiv.log || tail -n 5 $(1)/equiv.log
endef
