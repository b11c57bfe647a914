Six-engine function checks
==========================

The derivative spc6 runs release 1.1's testbench at ENGINE_COUNT 6, with the top, the ID value (0x5350_0264) and
the engine count changed by its own patches. This record gives the bench, the extra bench of port checks, the
mutant and coverage checks, the four-state reset check and the reference model at six engines, on the working
tree at commit 5a26694 with the derivative's patches and build/spc6/src made by ``make spc6-src``.

Bench
-----

.. code-block:: text

   signoff run signoff/spc6.toml --only lock,design,bench -j 4 --out build/signoff-bench6-bench

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 22 s
   PASS  bench        20 of 20 items passed, 398 s
   figures: bench_output_msps=983.05 bench_latency_spread_ns=0.741

Every run passed. The times are the simulator's own wall times from each run's log. The twelve runs take
6.5 s together, against the 40 s that the design's bench allows, where the four-engine bench took 4.2 s
(verification plan, section Runs).
The 398 s of the check are almost all the compile of the bench, which the budget does not count, so nothing in
the bench had to change to fit.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Time (s)
   * - test=workload
     - pass, 983.050 MS/s, 3,348 groups checked
     - 0.71
   * - test=latency
     - pass, spread 0.741 ns
     - 1.02
   * - test=lane_reset
     - pass
     - 0.74
   * - test=core_reset
     - pass
     - 0.51
   * - test=bus_reset
     - pass
     - 0.14
   * - test=mode_change
     - pass
     - 0.79
   * - test=interpolation
     - pass
     - 0.33
   * - test=skew_12
     - pass
     - 0.39
   * - test=skew_13
     - pass
     - 0.45
   * - test=registers
     - pass
     - 0.20
   * - test=reference_change
     - pass
     - 0.55
   * - test=hold_sweep
     - pass
     - 0.67
   * - Total
     -
     - 6.49

Extra bench
-----------

The extra bench runs in the coverage and mutant checks, not in the bench check. Its nine runs passed in the
coverage check below (build/signoff-bench6-mutants/coverage/line1), 7.4 s together. Each run with
``+port_checks`` reports the bound checkers, and the four hold runs also the bank checks:

.. code-block:: text

   engine_enable: port checks: 4 buffer memories, 6 clock gates, reads 1211 1211 985 1212,
                  closed-gate cycles 5563 4941 5563 4941 3904 3904, 0 failures
   hold_sweep: port checks: 4 buffer memories, 6 clock gates, reads 3171 3171 3172 3172,
               closed-gate cycles 2608 2608 2608 2608 2608 2608, 0 failures
   hold_sweep: bank checks: 24 banks, 104208 writes matched (15360 in clears) up to edge 21080,
               4168 write edges of held groups
   hold_mode: bank checks: 24 banks, 33976 writes matched (11496 in clears) up to edge 10339, ...
   hold_restart: bank checks: 24 banks, 49260 writes matched (3072 in clears) up to edge 14523, ...
   hold_reset: bank checks: 24 banks, 51168 writes matched (9216 in clears) up to edge 17671, ...

Every one of the eight port-check runs bound 4 buffer checkers and 6 gate checkers, read every buffer and saw
every engine's gate closed. The bench fails a run unless 4 and ENGINE_COUNT checkers are bound, and unless 4 x
ENGINE_COUNT bank checkers are bound where the bank checks are armed, so all 24 template banks were compared in
each hold run. In engine_enable the gates of engines 0 to 3 were closed longer, because modes 2 and 3 turn
them off, while engines 4 and 5 stay on in every mode.

Mutants and coverage
--------------------

.. code-block:: text

   signoff run signoff/spc6.toml --only mutants,coverage -j 4 --out build/signoff-bench6-mutants

   PASS  coverage     3 of 3 items passed, 1564 s
   PASS  mutants      2 of 2 items passed, 1996 s

The bars are those of spc.

.. list-table::
   :header-rows: 1

   * - Figure
     - Bar
     - Design bench alone
     - With the extra bench
   * - Mutants, all modules
     - 26 of 30
     - 27 of 30
     - 29 of 30
   * - Mutants, control logic
     - 14 of 20
     - 17 of 20
     - 17 of 20
   * - Line coverage
     - 90%
     - 99.1% (858 of 866)
     - 99.1%
   * - Branch coverage
     - 90%
     - 97.6% (330 of 338)
     - 97.6%

Mutant 96 of the control draw was proved equivalent by the check and replaced. Mutants 18 and 20 (lane 1's
buffer read enable and engine 3's gate enable, each held at 1) are caught only by the extra bench, in
``+test=hold_mode +port_checks``, as in release 1.1. Three survivors are release 1.1's known ones under new
numbers, with the same changes at the same lines:

.. list-table::
   :header-rows: 1

   * - Six engines
     - Release 1.1
     - Change
   * - 14
     - 13
     - the scheduler's slot flag held at 1 (spc_scheduler_unpack.sv line 84)
   * - 105
     - 100
     - engine 2's live flag assignment enabled at every edge (spc_engine.sv line 219)
   * - 107
     - 106
     - engine 2's correction index counting backwards (spc_engine_nco.sv line 46)

Mutant 100 is new. It holds at 1 the term ``!mode_switch`` in the update write enable of engine 5, which exists
only at six engines (spc_engine_update.sv line 110). It can only let a write-back through in the cycle of a mode
switch. The samples in flight at a switch are void, and the clear that the switch starts writes every bank of
every engine, so such a write is expected to leave no trace. A scratch build of the mutated design that the
mutant check writes (build/signoff-bench6-mutants/mutants/mutated.v) was given a bind that logged the read and write pins (enable, address,
data and mask) of all 24 template banks. In all seventeen tests of both benches the bank pins and the output
samples (``+trace``) were the same with and without the mutant. In ``+test=mode_change`` four of the ten switches
had a read of engine 5, while it was on, ten or eleven edges before the switch edge. No run at the ports or the
bank pins tells the mutant apart, so no test was written for it. It stays open until a proof like those of
mutants 13, 100 and 106 (verification plan, section Proofs) shows it equivalent.

Groups back to back
-------------------

The monitor rebuilds each group from the output timing and fails a group that starts fewer than four cycles
after the previous one (``monitor_sample`` in spc_tb.sv), and ``check_group`` compares every sample of every
group bit for bit with the model's residual, whatever the spacing. The bench did not count how many groups came
back to back, so the workload now counts, over its rate window, the groups that start exactly four cycles after
the previous one and fails with fewer than a tenth. At that spacing a path's next sample is read before the
previous one is written back, so the model's forwarding and its two visibility rules decide the residuals.

.. code-block:: text

   workload: 1483 of the 2959 groups started four cycles after the previous one

The count was run in a scratch build of build/spc6/src with the new testbench and the sign-off's compile options,
where all twelve runs passed in 4.1 s together. Seeds 7, 12 and 46 gave 1,486, 1,495 and 1,489 of about 2,960.
The check failed once as it must, in a scratch copy of the bench whose bar was every group:

.. code-block:: text

   ERROR 15311.4 ns: fewer than a tenth of the measured groups followed the previous one back to back

From the ``+trace`` lines of the whole workload run, 1,681 of the 3,347 gaps between groups were four cycles,
781 five, and the others eight or more, after a fill word or a marker.

Reference model
---------------

.. code-block:: text

   cd build/spc6/src && python3 -m model selftest
   build/signoff-bench6-bench/bench/obj/bench +test=workload +trace +period_ns=0.7407 > build/bench6/trace/workload.log
   cd build/spc6/src && python3 -m model replay ../../bench6/trace/workload.log --engines 6

The self-test passed all 25 cases. Its canceller takes six engines by default.
The bench hands ENGINE_COUNT to its own model at power-on (``model.engines = engine_count`` in ``power_on``), and
its ``TRACE cfg`` lines cover engines 0 to 5. The traces of ``+test=workload`` and ``+test=mode_change`` replay
with ``python3 -m model replay --engines 6`` without a mismatch (13,254 and 11,888 slots, 2 and 10 mode
switches).

Four-state reset check
----------------------

``make spc6-xcheck`` (spc6/checks.mk) runs tests/xcheck of the spc6 copy at six engines, as ``eco1-xcheck`` does
for release 1.1. Until spc6/spc6.mk includes spc6/checks.mk, you name both files:

.. code-block:: text

   make -f Makefile -f spc6/checks.mk spc6-xcheck
   make -f Makefile -f spc6/checks.mk spc6-xcheck SPC6_XCHECK_RTL=$PWD/build/bench6/xbad/files.f \
       SPC6_XCHECK_BUILD=build/bench6/xcheck-bad

On the real RTL it passed: the ID read 0x5350_0264 after every reset, and 13,121 core cycles
and 967 bus cycles were checked with 6,501 samples. On a scratch top that drives smp_tag from a register without
reset, made in build/bench6/xbad and given by ``SPC6_XCHECK_RTL``, it failed from the first checked cycle:

.. code-block:: text

   xcheck: 5.9 ns: smp_valid or smp_tag unknown (0 xx)
   xcheck: 2237 errors
   XCHECK FAIL

Open
----

* Mutant 100 at six engines survives and is unproved. Nothing at the ports or the bank pins shows it.
* The sign-off runs above used the testbench before the back-to-back count was added to spc6/tb.patch. The copy
  was not made again while a whole sign-off of spc6 was reading it, so ``make spc6-src`` and the bench check
  are still to be run on the new patch.
