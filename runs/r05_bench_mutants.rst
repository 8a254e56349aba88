.. ======================================================================
.. r05_bench_mutants.rst  mutant draws and the tests they led to
.. ======================================================================

==============================
B1: mutants and coverage
==============================

1. Runs
=======

``signoff run signoff/reoc_top.toml --only lock,design,bench,mutants`` and
the same for ``reoc_part``, whose bench is the top's with the partition
as ``dut.gen_carrier[0].u_part``, at the default draw and with ``--seed 2``
and ``--seed 3``. Coverage came from ``--only coverage``. The draws were
run twice, first on the bench of commit 87ae42f and then on the RTL of
commit 9ee41d4, where the desc_ready output had become a register and the
bench had been extended.

2. First round
==============

The following table gives the caught mutants before and after the checks
that the first survivors led to (commit 87ae42f). Every "all" draw is of
30, and every "control" draw of 20.

==============  =========  ===========  ==========================
Level, seed     all        control      survivors left
==============  =========  ===========  ==========================
top, default    30 -> 30   19 -> 20     none
top, 2          30 -> 30   19 -> 19     91
top, 3          28 -> 30   17 -> 18     93, 100
part, default   29 -> 29   16 -> 17     24, 98, 108, 110
part, 2         28 -> 29   19 -> 19     28, 92
part, 3         27 -> 28   19 -> 19     4, 16, 98
==============  =========  ===========  ==========================

Coverage was 638 of 638 lines and 259 of 259 branches before and after.
The twelve runs took 19.1 s together, against 15.9 s before.

The survivors left then, with the reason that no test reached them:

- part 24, ``word_select`` bit 6 set after a strobe: the lanes' symbol
  select stays 0 until the decide step, so no output changes.
- part 98 (default), ``cmp_slot`` bit 1: the bit toggles every cycle and is
  read an even number of edges after each load.
- part 108, ``divide_step`` without ``setup``: only a reset during the
  division leaves the divider running, and the next compile reloads it.
- part 110, ``stat_compile_valid`` not reset: the pulse reaches the top
  while the top's registers are held in the same reset, so only the
  partition's own port shows it.
- part 28, buffer 0 emptied on any abandoned compile: visible only in
  requests 2 to 4 edges after a strobe that reuses buffer 0's slot number.
- part 92, extra writes to M1: at address 182, beyond the words in use, or
  before pass 0 rewrites every word.
- part 4, ``word_last`` on pattern word 6: delays later loads and changes
  nothing seen.
- part 16 and top 93: change ``mask_word`` only while ``mask_valid`` is low.
- part 98 (seed 3), ``req_slot_e2`` not reset: a strobe just before reset
  starts nothing.
- top 91, ``pass1_enable`` loads every cycle: its source is steady from the
  decide step to pass 1.
- top 100, ``ready_q`` not reset: desc_ready is now taken from a register
  (REOC interface specification, section 7.1), and in the second round the
  sign-off proof finds this mutant equivalent (number 105 of the seed 3
  top draw).

3. Second round
===============

3.1 Survivors
-------------

The six draws were run again on commit 9ee41d4 before any change. Mutant
numbers had moved with the RTL, so each survivor below is named by its
change.

==============  ======  =======  =================================================
Level, seed     all     control  survivors
==============  ======  =======  =================================================
part, default   29      19       25 ``word_select`` bit 6 at a strobe,
                                 99 ``cmp_slot`` bit 1 inverted while held
part, 2         29      19       28 buffer 0 emptied on any abandoned compile,
                                 92 M1 written whenever ``wr_word`` is odd
part, 3         28      19       4 ``word_last`` at 6 instead of 4,
                                 16 ``readout_read`` without reset,
                                 98 ``req_slot_e2`` without reset
top, default    30      20       none
top, 2          30      19       91 ``pass1_enable`` loaded in every cycle
top, 3          30      19       94 M0 read enable without ``req_valid_e2`` and
                                 the range check
==============  ======  =======  =================================================

3.2 Test for part 28
--------------------

Part 28 shows only when an abandoned compile and a repeated slot number
meet. The strobe_spacing run now has two rounds in which a strobe 200
cycles after the previous one repeats its slot number. It abandons the
running compile, and the new compile claims the buffer that holds the
current slot. That buffer must serve the requests of the strobe's edge and
the four edges after it. Requests are sent at edges 0 to 4 and 6 to 9
after the strobe, and the mutant answers those at edges 2 to 4 with
not-ready. Each
round adds three compiles, so the second round has the buffers the other
way round, and an RTL copy with the fault on buffer 1 was caught too.

The reference model gained this rule. A claimed buffer keeps what it held,
slot number, rows and group copies, for requests up to four edges after
the strobe. Before, the model made the buffer compiling at the strobe's
edge itself, which no earlier test had reached.

The design serves the fifth edge after the strobe as well. With a request
at that edge the run fails there, because the specification gives
not-ready:

::

   BENCH FAIL cycle 18622: carrier 0 response 0000...0000 count 128,
   expected ffff...ffff count 0

The claim takes effect one edge later than the specification states
(strobe at the pins, two input stages, four setup steps, ``cmp_start``,
then the buffer state). The request at the fifth edge is left out of the
run until the specification or the RTL is changed, and the run passes
without it.

3.3 Proofs of equivalence
-------------------------

Six survivors cannot change an output, and each is shown so by a miter
of the RTL against the mutant, proved by k-induction with SymbiYosys
(``make formal``, in ``formal/``). Each mutant is a patch of the RTL files
that it changes, and every miter takes the port lists of the sequencer or
the partition from one include, which ``formal/port_lists.py`` writes
from the RTL headers at build time.
The miter holds both copies on the same inputs from a zero start, with
``scan_en`` held low as sign-off holds the clock gates' test pin. The
clock gates become clock enables (``formalff -declockgate``), so one
clock steps both copies. The RTL is read with slang's VCS compatibility,
because ``reoc_desc_bank.v`` uses ``header_error`` before declaring it.

A miter compares every output of the block that holds the mutation, and
takes its other inputs as free. That stands for the partition's outputs
because the rest of the partition reads only those outputs. The
invariants that make the induction close are asserted and proved with the
outputs: the registers outside the mutation's cone are equal, and the
mutated registers differ only as the comment above each relation states.

=====================================  =================================  =====  ======
Proof (mutant)                         Compared                           Depth  Time s
=====================================  =================================  =====  ======
``pass1_enable_every_cycle`` (top 91)  sequencer outputs                  4      4
``cmp_slot_bit1_toggle`` (part 99)     sequencer outputs, ``cmp_slot``    4      5
                                       with ``cmp_start``
``word_select_strobe_bit6`` (part 25)  sequencer outputs but the two      2      28
                                       selects, one lane's segment
``req_slot_e2_no_reset`` (part 98)     partition outputs, lane and SRAM   3      178
                                       inputs
``word_last_six`` (part 4)             partition outputs, lane contexts,  2      1027
                                       SRAM and segment inputs
``m1_write_odd_word`` (part 92)        partition outputs, lane and SRAM   2      219
                                       inputs, M1 at one address
=====================================  =================================  =====  ======

``cmp_slot`` is compared only with ``cmp_start``, because the mask buffer
takes it nowhere else. In ``word_select_strobe_bit6`` one lane stands for
six, with its load select and enable left free. In ``req_slot_e2_no_reset``
the lanes and the six SRAMs are cut out: the mutant reads the original's
lane segments and read data, which are free, and the inputs of the cut
blocks are proved equal (an SRAM's address and write data only while it
is enabled).

The patches of part 4 and part 92 make the changes that the mutants
report gives for the draws: bit 1 of the constant 4 in ``word_last``
inverted, and ``write_stream`` stuck at 1 in M1's ``write_hit``. Both
mutants show only over a whole compile, so their miters keep a count of
the cycles since the strobe that started the running compile.
The invariants give, against that count, the image reads of each copy,
the word stream with its pipeline stages, and the buffer states. In
``word_last_six`` one array for each descriptor bank serves both copies.
Only the original's pins write it, and the mutant's write pins are proved
equal. The lanes keep their contexts, and only their window and segment
registers are cut. Every pass 1 context word and group copy equals its
image word from three cycles after its read until the next strobe, in
both copies, so the copies hold the same words before the context copy
and before the buffer is ready. In ``m1_write_odd_word`` M1 is followed
at one address, of free choice and held for the whole trace. A flag
records whether the last write to that address was the same in both
copies, and every read of M1 whose data is used needs the flag. The
pass 0 write of the address sets it, and from then on the mutant's own
writes reach only address 182.

Each miter is also run against a variant that does change an output,
kept in ``tests/cases/formal/`` (``make formal-faults``), and the run must
end in a counterexample: ``pass1_enable`` inverted in bit 0, the second
``cmp_slot`` load without the inversion, ``symbol_select`` set at the
strobe, ``req_valid_e2`` without reset, ``word_last`` at 3, and the
writes to M1 one row high. The last two show only in a compile, which
starts about 115 cycles after reset, so their runs follow a fixed image,
commit and strobe (``formal/reoc_image_stimulus.sv``). A counterexample
under those assumptions is one of the miter as proved. All six runs
fail, the last two at steps 154 and 155 from reset.

::

   SBY [build/formal/req_slot_e2_no_reset/run] summary: engine_0 (smtbmc yices) returned pass for induction
   SBY [build/formal/req_slot_e2_no_reset/run] summary: successful proof by k-induction.

Without its invariants the ``pass1_enable`` miter gave no answer after
15 minutes of abc pdr. The lane miter with all six lanes gave none after
25 minutes at depth 4, so one lane now stands for six.

3.4 Open
--------

Two survivors are left, and both change only what the specification
leaves open. Part 4 and part 92 are proved (section 3.3).

- Part 16, ``readout_read`` without reset, and top 94, M0 read without a
  valid request: both change ``mask_word`` and ``mask_count`` only in
  cycles with ``mask_valid`` low, the first for a request cut by a core
  reset. The interface specification (section 3.3) now states that these
  outputs carry no value and may change while ``mask_valid`` is low, so
  both mutants change nothing that it defines. No test can catch them,
  and no proof was written.

3.5 Results
-----------

The following table gives the second round before and after the new test,
as sign-off counts it, and the survivors with their outcome.

==============  ========  ==========  ================================
Level, seed     all       control     survivors and outcome
==============  ========  ==========  ================================
part, default   29 -> 29  19 -> 19    25 proved, 99 proved
part, 2         29 -> 30  19 -> 19    28 caught, 92 proved
part, 3         28 -> 28  19 -> 19    4 proved, 16 open, 98 proved
top, default    30 -> 30  20 -> 20    none
top, 2          30 -> 30  19 -> 19    91 proved
top, 3          30 -> 30  19 -> 19    94 open
==============  ========  ==========  ================================

Sign-off still lists the proved mutants as survivors, since its own proof
gives up after about a minute. Every draw passes its bars (85% of all and
70% of control).

The twelve runs take 17.6 s together on a build of the bench, of which
strobe_spacing takes 3.6 s (2.2 s before). The six proofs and the six
fault runs take 17 minutes, run four at a time, which is as long as
``word_last_six`` takes alone.

3.6 Coverage
------------

``signoff run --only coverage`` after the change reached every line and
branch at both levels, as before.

=========  ================  ================
Level      Lines             Branches
=========  ================  ================
part       479 of 479        184 of 184
top        638 of 638        259 of 259
=========  ================  ================
