Mutant runs
===========

The sign-off command draws 30 mutants over all modules and 20 more in
control logic, and the top-level testbench must catch 85% and 70% of them.
The draw was made at the top, where every module of the engine is
instantiated.

=====================  ===========  ============  ===========
run                    all modules  control       survivors
=====================  ===========  ============  ===========
first, bench of eight  passed       passed        3
runs
recheck after review   28 of 30     19 of 20      3 (the same)
of the survivors       (93.3%)      (95%)
tile sign-off run      90%          80%           (own draw)
=====================  ===========  ============  ===========

Each survivor was built as its own RTL copy and run through the eight bench
runs and two more seeds, with traces of the signals around it. None changes
a port in any cycle that the testbench reaches, so no test of the ports can
catch it, and the design was left as it is. The command's proof of each
ended undecided after 20 s of CPU, so they stay survivors.

* ``sram_writer``: ``last_arrived`` inverted in ``last_pending <= 1'b1``.
  ``tokens_written`` is the smaller of the SRAM count and the row count.
  Under the mutant the SRAM count moves on the same edge as the row count
  instead of one cycle earlier, and a stale value just after a segment start
  is hidden because the row count is 0 then. ``tokens_written`` is the same
  in every cycle.
* Test pin of leaf 1's C-bus clock gate stuck at 1. Leaf 1 then reloads its
  C part, data and scale registers every cycle. The tiles use them only with
  ``cl_valid``, which implies a load on that cycle, so only power changes.
* Reset term removed from a score lane's alignment clock gate. The aligned
  register has no reset of its own and is read only the cycle after a
  product is valid, when both designs have just reloaded it, and sums taken
  during reset are dropped at the first slot after reset. The term is there
  only so that every gate passes reset.

The first run took 12 minutes at four cores; CI runs the check at eight.
