Mutant runs
===========

The sign-off command draws 30 mutants over all modules and 20 more in
control logic, and the benches must catch 26 and 14 of them. Each level has
its own draw. The tile's mutants lie in the tile's modules and are run where
the tile stands in the top-level testbench, and the top's lie in every
module of the engine.

==========================  ======  ===========  ========  =========
run                         level   all modules  control   survivors
==========================  ======  ===========  ========  =========
first, bench of eight runs  top     passed       passed    3
recheck of the survivors    top     28 of 30     19 of 20  3
earlier tile sign-off run   tile    27 of 30     16 of 20  own draw
release 1.0, whole run      tile    27 of 30     16 of 20  7
release 1.0, whole run      top     27 of 30     19 of 20  4
release 1.0 with the        tile    28 of 30     16 of 20  6
stream bench
release 1.0 with the        top     28 of 30     19 of 20  3
stream bench
==========================  ======  ===========  ========  =========

We drew release 1.0 again with ``--only mutants`` at four jobs, and both
levels gave the same survivors as their whole runs (tile 133 s, top 576 s).
The last two rows are the same draws with the stream bench added as an extra
bench (tile 126 s, top 550 s). Note that an extra bench does not count at a
release. There the command reports what the top-level testbench catches on
its own, 90% and 80% at the tile and 90% and 95% at the top, which still
clears both bars.

Survivors of release 1.0
------------------------

======  ======  =======  ========================================  ===============
level   number  draw     mutant                                    answer
======  ======  =======  ========================================  ===============
tile    8       all      test pin of output lane 4's alignment     gate check
                         clock gate stuck at 1
tile    17      all      bit 26 of the negation in row output      run
                         lane 3's ``fixed_to_bf16`` stuck at 0     ``headroom``
tile    19      all      ``read_slot[3]`` stuck at 1 in row        gate check
                         output lane 0's magnitude enable
tile    93      control  row output lane 4's magnitude enable      gate check
                         stuck at 1
tile    94      control  reset term of output lane 5's product     gate check
                         gate stuck at 1
tile    99      control  ``rst_n`` inverted in the reset term of   gate check
                         row output lane 5's magnitude gate
tile    102     control  reset term of score lane 1's select       gate check
                         gate stuck at 1
top     11      all      ``last_arrived`` inverted in              none
                         ``last_pending <= 1'b1``
top     15      all      test pin of leaf 1's C-bus clock gate     gate check
                         stuck at 1
top     16      all      ``max_quarter[28]`` stuck at 0 in         run
                         ``max_quarter[q] > beat_max``             ``row_maximum``
top     93      control  reset term lost from tile 4's score       gate check
                         lane 6 alignment gate
======  ======  =======  ========================================  ===============

The two runs belong to the stream bench (``tests/stream_tb.sv``). It sends
one chunk of model vectors without stalls and checks every result beat and
the registers, and both configurations run it as an extra bench, because
the top-level testbench and its run list stay as released. Both runs pass on
the released RTL, and each failed on its own copy of the RTL with the
mutant written in by hand. In the sign-off draws with the stream bench,
survivor 17 of the tile was caught by ``headroom`` and survivor 16 of the
top by ``row_maximum``.

Accumulator past 2^26 (tile 17)
-------------------------------

The mutant clears bit 26 of the two's complement of a negative value before
it is rounded, so a negative accumulator whose magnitude lies between 2^26
and 2^27 comes out 2^26 too small. The plan's alignment allows such a value.
A term is at most 255 x 255 x 8 = 520,200, below 2^19, and a bound that
never moves lets a row of 256 tokens add 256 of them, 133,171,200, which
is still below 2^27. That is the 8 bits of headroom of the accumulator
exponent rule, and 130 equal terms of the largest size already pass 2^26.
The mutant is therefore not equivalent.

The ``headroom`` run sends 256 tokens with no decay. C is all 1.0 and B is
all 1.9921875 x 2^-6, so every score is 1.9921875 and every column adds the
largest term at the same bound. X falls one binade a quarter and changes sign
every eight elements. Row i then holds (i + 1) x 520,200 in the first
quarter, of either sign, and passes 2^26 from row 129 on. Under the mutant,
element 11 of rows 129 to 255 was wrong (127 mismatches, row 129 gave
``c07d`` for ``c401``).

Row exponent one to fifteen apart (top 16)
------------------------------------------

Prescale finds the largest exponent of a beat from the largest of each of
its four quarters of eight elements. The mutant clears bit 4 of quarter 0's
exponent where quarter 1 is compared with it. When quarter 0 holds the
largest exponent, with bit 4 set, and quarter 1 holds one 1 to 15 below it,
the beat's largest exponent comes out as quarter 1's. The row exponent store
then holds too small a value for that B or X row.

The plan's renormalization does not hide this. Prescale multiplies every
element of a B row by the same power 2^-t, and leaves X unchanged, so the
distance between the exponents of one row reaches the store as it entered
(one binade either way at most, from rounding). In the tile, the element
with the true largest exponent then needs a negative alignment shift, which
the lane takes as one of more than 31 places. That product is cleared, so
the score or the result element changes.

The ``row_maximum`` run sends 32 segments of one token each. In every B and
X row the largest exponent lies in one quarter of a beat and the next
largest, 1 to 15 below it, in another quarter of the same beat, and the
other elements stay at least 16 below. The quarters and both halves of the
row take turns, and tokens 0, 4, 24 and 28 put the largest exponent in
quarter 0 with bit 4 set and the next in quarter 1. Under the mutant, 170
elements were wrong.

Clock gates
-----------

The seven clock-gate survivors change only the cycles in which a gate
passes the clock. Each register behind such a gate is read only in the cycle
after its own enable, when design and mutant have loaded the same value, so
no port changes in any cycle. The sign-off bench may look only at the ports,
so these mutants stay survivors in its notes.

* Tile 8, 19, 93, 94 and 102 open a gate in every cycle. The registers
  behind it (an output lane's aligned term or product, a row output lane's
  magnitude, a score lane's select stage) reload idle values that nothing
  reads.
* Tile 99 opens row output lane 5's magnitude gate in every cycle out of
  reset and keeps it closed in reset. The magnitude register has no reset.
* Top 15 reloads leaf 1's C part, data and scale registers in every cycle.
  The tiles use them only with ``cl_valid``, which implies a load in that
  cycle.
* Top 93 keeps tile 4's score lane 6 alignment gate closed in reset. The
  aligned register has no reset and is read only in the cycle after a valid
  product, and sums taken in reset are dropped at the first slot after it.

The gate check (``tests/gate_check.sv``, ``make gate-check``) gives the
enables a check of their own. It runs the nine runs of the top-level
testbench with two checkers bound into the RTL.

* In each tile, the 92 gate enables are rebuilt from the tile's input
  registers and the fixed schedule. A gate must never open with nothing to
  do, must open when it has work, and must open in every cycle of reset. An
  accumulator slice gate also depends on whether the column changes the row,
  so it is only held closed outside its slot.
* Each of the 1,331 clock gates of the design must pass the clock exactly in
  the cycles whose enable or test enable its wrapper holds high. This finds
  a cell pin that is stuck, in the tiles and at the top.

All nine runs pass on the released RTL. We wrote each survivor into one copy
of the RTL, selected at run time, and ran the ``core_reset`` run with it.

=========  =============  ===========  ===============================
mutant     top-level      gate check   first error
           testbench
=========  =============  ===========  ===============================
none       BENCH PASS     passes
tile 8     BENCH PASS     fails        lane 4 alignment gate pulsed
                                       while not enabled
tile 19    BENCH PASS     fails        lane 0 magnitude gate opened
                                       with nothing to do
tile 93    BENCH PASS     fails        lane 4 magnitude gate, same
tile 94    BENCH PASS     fails        lane 5 product gate, same
tile 99    BENCH PASS     fails        lane 5 magnitude gate stayed
                                       closed in reset
tile 102   BENCH PASS     fails        lane 1 select gate opened with
                                       nothing to do
top 15     BENCH PASS     fails        leaf 1 C-bus gate pulsed while
                                       not enabled
top 93     BENCH PASS     fails        tile 4 lane 6 alignment gate
                                       stayed closed in reset
=========  =============  ===========  ===============================

The gates of the top are held only to their wrappers. Their enables are not
rebuilt from a schedule, so a mutant in the enable logic of a top gate would
still pass the gate check.

Survivor 11 of the top
----------------------

``tokens_written`` is the smaller of the SRAM count and the row count.
Under the mutant the SRAM count moves one cycle later, on the same edge as
the row count, and a stale value just after a segment start is hidden
because the row count is 0 then. ``tokens_written`` is the same in every
cycle, so no test can catch it, and it stays a survivor. It is the one
survivor of the top's draw that no check of ours answers.
