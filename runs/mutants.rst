.. ===========================================================================
.. mutants.rst : surviving mutants and the tests they led to
.. ===========================================================================

=====================
Surviving mutants
=====================

1. Runs
=======

``signoff run signoff/ilvaite_bcjr.toml --only design,bench,mutants`` caught 27 of 30 mutants over
all modules and 14 of 20 in control logic on its first run, above both bars. One survivor, a lost
reset of the partition BIST's address, led to a better test: the ``mbist`` run now resets the core
twice in the middle of the register-file test and checks that the restarted test passes. The
next run caught 27 of 30 and 15 of 20. The partition configuration, with the same bench, passed
both bars with ten survivors. The ``twins`` run was added at the same time; it feeds both rails
the same samples, so lane 0 must equal lane 2 and lane 1 lane 3, and it covers ``bnd_enable`` 0
and ``bm_shift`` 7, which no other case does. It catches faults in one engine only.

After the coverage tests of commit 4bfe353 (passes field 0 and the reset-synchronizer bypass),
the top caught 27 of 30 and 15 of 20 with the same survivors, and the partition 26 of 30 and 14
of 20, exactly on both bars. At the partition, mutant 15 (the clock gate's test enable) is now
set aside by signoff's own rule, and mutants 25 and 33 are new survivors, which also survive the
bench of the commit before; they are listed below.

The partition's edge registers (commit 00bdf0f) shifted the partition's mutant numbers by
one. The top then caught 27 of 30 and 15 of 20, and the partition 26 of 30 and 15 of 20, with
the survivors below under their new numbers. Of the three mutants drawn in the new lines (the
inverted BIST copy, the reset term of the gate enable stuck at 0, and the constant in
``!rail_start_q``), ``mbist``, ``regport`` and ``workload`` caught one each.

2. Survivors
============

The survivors below change no port behaviour under the stimuli that the specification allows,
by the reasoning given. Each was read from its mutant run; none was proved equivalent by a tool,
and the one marked "not shown" rests on reasoning alone.

.. list-table:: Survivors and reasons
   :header-rows: 1
   :widths: 12 38 50

   * - Mutant
     - Change
     - Reason it is not seen
   * - top 4
     - ``u_input.lanes[30]`` inverted
     - The inverted output also feeds the register's hold path, so the stored word is right.
   * - top 16, engine 96
     - BIST mismatch term stuck at 0; register-file reads moved into the write-back cycle
     - They change only how a faulty macro is reported, and the bench cannot corrupt a macro.
   * - top 25, engine 16
     - one state of ``equal_start`` picks the other branch
     - It seeds only the 64-step warm-up of window 3, which converges on every case. A low-SNR
       case aimed at it would need new vectors.
   * - top 91
     - BIST drain flag stuck at 1
     - ``mbist_done`` rises 2 cycles early; the specification bounds the BIST at 3,000 cycles
       without giving its exact length.
   * - top 99
     - settings request held one ``clk_reg`` cycle only
     - The core still sees each request, which repeats, so every copy is whole and in time.
   * - top 101
     - sample-memory read enable stuck at 1
     - Extra reads whose data no reader captures.
   * - top 102
     - engine prior register loaded every cycle
     - The engines take it only at step edges, where its value is unchanged.
   * - top 107, engine 11
     - stale lanes after sample 8,099 in the last frame-buffer or sample-memory word
     - Those lanes never reach a trellis step.
   * - engine 25
     - ``unit_a_from_end`` inverted
     - Unit A's 64-step warm-ups converge from either start, and its 18-step warm-up of window
       63 gives the same extrinsics on every case (not shown). A case aimed at it would need new
       vectors.
   * - engine 33
     - bit 5 of the constant in ``slot <= 7'd66`` inverted
     - Slot 67 and beyond is never reached within a pass, as for engine 97.
   * - engine 97
     - upper bound of the slot count removed
     - Never reached during a pass.
   * - engine 104
     - ``last_check`` without reset
     - Recomputed from the reset state before the reset ends.
   * - engine 105
     - forward recursion runs outside its valid steps
     - The extra steps fall after the last forward-metric write and after ``alpha_4050`` is sent
       (not shown).
   * - engine 109
     - partial sample word written on every capture tick
     - The last write of each word is unchanged, and no read of the word falls earlier.
