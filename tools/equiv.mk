# EQUIVALENCE
# The reference is the RTL as one flat module of word-level cells.
# $(call equiv_reference,TOP,REFERENCE,REMOVED OUTPUTS,BLACK BOXES,LIBERTY,SOURCES)
equiv_reference = gatesyn ref --top $(1) $(addprefix --lib ,$(5)) $(addprefix --blackbox ,$(4)) \
  $(addprefix --remove-port ,$(3)) --findings $(2).findings --threads 4 -o $(2) $(6)

# The job reads its inputs from in/ below the folder that it runs in.
# $(call equiv_job,TOP,LIBERTY,CLOCKS,HELD INPUTS,WALL SECONDS,NETLIST) > JOB
equiv_job = python3 tools/equiv_job.py --top $(1) --reference in/reference.v --netlist in/$(6) \
  --stages in/stages $(addprefix --lib ,$(2)) $(addprefix --clock ,$(3)) $(addprefix --hold ,$(4)) \
  --wall $(5) --threads 4 --report report.json --log check.log --trace difference.vcd

# A layout netlist against the synthesized one, registers paired by name.
# $(call equiv_pair_job,TOP,LIBERTY,CLOCKS,HELD INPUTS,WALL SECONDS,GOLDEN,NETLIST,NAME) > JOB
equiv_pair_job = python3 tools/equiv_job.py --paired --top $(1) --reference in/$(6) --netlist in/$(7) \
  --boxes in/reference.v.boxes $(addprefix --lib ,$(2)) $(addprefix --clock ,$(3)) $(addprefix --hold ,$(4)) \
  --wall $(5) --threads 4 --report $(8)_report.json --log $(8)_check.log --trace $(8)_difference.vcd

# The checker refuses a path through a link, so it runs in the real folder.
# Exit 1 is a difference and 2 no answer, and both fail.
# $(call equiv_run,FOLDER,JOB)
equiv_run = cd "$$(readlink -f $(1))" && $(EQUIV) $(2)
