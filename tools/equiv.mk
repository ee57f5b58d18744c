# EQUIVALENCE
# The reference is the RTL as one flat module of word-level cells.
# $(call equiv_reference,TOP,REFERENCE,REMOVED OUTPUTS,BLACK BOXES,LIBERTY,SOURCES)
equiv_reference = gatesyn ref --top $(1) $(addprefix --lib ,$(5)) $(addprefix --blackbox ,$(4)) \
  $(addprefix --remove-port ,$(3)) --findings $(2).findings --threads 4 -o $(2) $(6)

# The job reads its inputs from in/ below the folder that it runs in.
# $(call equiv_job,TOP,LIBERTY,CLOCKS,HELD INPUTS,WALL SECONDS) > JOB
equiv_job = python3 tools/equiv_job.py --top $(1) --reference in/reference.v --netlist in/netlist.v \
  --stages in/stages $(addprefix --lib ,$(2)) $(addprefix --clock ,$(3)) $(addprefix --hold ,$(4)) \
  --wall $(5) --threads 4 --report report.json --log check.log --trace difference.vcd

# The checker refuses a path through a link, so it runs in the real folder.
# Exit 1 is a difference and 2 no answer, and both fail.
# $(call equiv_run,FOLDER)
equiv_run = cd "$$(readlink -f $(1))" && $(EQUIV) job.yaml
