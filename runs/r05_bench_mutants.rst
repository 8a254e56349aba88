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
and ``--seed 3``. Coverage came from ``--only coverage`` and from the
complete partition run.

2. Results
==========

The following table gives the caught mutants before and after the checks
that the survivors led to (commit 87ae42f). Every "all" draw is of 30, and
every "control" draw of 20.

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
The twelve runs take 19.1 s together, against 15.9 s before.

3. Survivors
============

Each remaining survivor, and why no test at the ports catches it yet:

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
- top 100, ``ready_q`` not reset: shows only for a ``rst_core_n`` pulse that
  no edge samples, which the interface specification now rules out.

These stay listed until a test reaches them or a proof shows that no
output can change.
