Latency of the six-engine derivative
====================================

The latency check of spc6 measures three figures in core cycles, counted from the edge that registers the buffer
read address (cycle 0, the specification, section Pipeline). These are the output register (buffer read to
smp_valid, at most 8), the write-back of every bank of every engine (bank read to update write, at most 12), and
the PLL correction of every engine. The last is the edge at which the NCO's correction store takes the correction
of a group, counted from the bank read of the group's first slot, and must be at most 14. The check also counts
the cycles from that edge to the NCO step that reads the correction, four groups later, and fails unless the
correction is registered at least one edge before that step (section Phase detector and PLL). A group that steps
during the measurement and has no correction or no step four groups later within 64 cycles is an error, as is an
engine with no measured group.

The correction is probed at the store's write port in each engine (correction_write and correction_index of the
NCO), the group's start at the bank read of slot path 0, and the step at the NCO's group_announce. In every
group of the run below the first slot's bank read came one edge after the NCO step, as the section Pipeline
gives. The test runs mode 3 with six engines at FRAME_LEN 64 and four lanes, as for release 1.1.

The target spc6-latency is defined in spc6/latency.mk. The runs below named that file on the command line:

.. code-block:: text

   make -f Makefile -f spc6/latency.mk spc6-latency

The target builds the derivative's patched copy (build/spc6/src) and runs in build/spc6/checks/latency. The figures
below come from the working tree at commit 5a26694 with the derivative's patches, at six engines. The run took
about 20 s with four build threads.

Results
-------

The output column of a bank is the worst of the two lanes whose slots read it (lanes 0 and 1 for banks 0 and 1,
lanes 2 and 3 for banks 2 and 3). The last column is the least number of cycles from the correction to the NCO
step that uses it.

.. csv-table::
   :header: Engine, Bank, Output, Write-back, Correction, Correction to step

   0, 0, 7, 11, 14, 2
   0, 1, 7, 11, 14, 2
   0, 2, 7, 11, 14, 2
   0, 3, 7, 11, 14, 2
   1, 0, 7, 11, 14, 2
   1, 1, 7, 11, 14, 2
   1, 2, 7, 11, 14, 2
   1, 3, 7, 11, 14, 2
   2, 0, 7, 11, 14, 2
   2, 1, 7, 11, 14, 2
   2, 2, 7, 11, 14, 2
   2, 3, 7, 11, 14, 2
   3, 0, 7, 11, 14, 2
   3, 1, 7, 11, 14, 2
   3, 2, 7, 11, 14, 2
   3, 3, 7, 11, 14, 2
   4, 0, 7, 11, 14, 2
   4, 1, 7, 11, 14, 2
   4, 2, 7, 11, 14, 2
   4, 3, 7, 11, 14, 2
   5, 0, 7, 11, 14, 2
   5, 1, 7, 11, 14, 2
   5, 2, 7, 11, 14, 2
   5, 3, 7, 11, 14, 2

Every engine measured 1,475 groups with the correction at cycle 14 and 2 to 15 cycles before the step four groups
later, and none unmatched. The lanes gave 1,474 samples each at 7 cycles, and the banks 2,948 to 2,950 updates
each at 11 cycles.

.. code-block:: text

   FIGURE sample_latency_cycles 7
   FIGURE update_latency_cycles 11
   FIGURE correction_cycles 14
   FIGURE correction_to_step_cycles 2
   latency: 5896 samples and 70776 updates measured
   latency: 8850 corrections measured
   LATENCY PASS

Failing runs
------------

The correction figure was seen to fail in three runs. The first set the target to 13 on the command line, with
no edit to the sources:

.. code-block:: text

   make -f Makefile -f spc6/latency.mk spc6-latency SPC6_LATENCY_PLUSARGS=+correction_target=13

   latency: correction target set to 13 cycles
   latency: 10392.9 ns: engine 0: correction at cycle 14, over the target
   FIGURE correction_cycles 14
   latency: 6 errors
   LATENCY FAIL

The second ran the check from a scratch copy of the derivative's sources in build/spc6-latency/extra-stage,
whose phase detector has one more register stage between the detector sum and the group sum. The output and
write-back figures stayed at 7 and 11, and every engine failed on the correction:

.. code-block:: text

   cd build/spc6-latency
   VERILATOR=verilator CHECKS_BUILD=$PWD/extra-stage/checks extra-stage/src/tests/latency/run_latency.sh

   latency:   engine  groups  min  max  to step min  max  unmatched
   latency:        0    1475   15   15            1   14          0
   latency: 10392.9 ns: engine 0: correction at cycle 15, over the target
   FIGURE correction_cycles 15
   FIGURE correction_to_step_cycles 1
   LATENCY FAIL

The third (build/spc6-latency/extra-stage2) added a second stage after the group sum, so that the correction
reached the store at the same edge as the step that reads it. Both limits then failed:

.. code-block:: text

   latency: 10392.9 ns: engine 0: correction at cycle 16, over the target
   latency: 10392.9 ns: engine 0: correction registered 0 cycles before the NCO step that uses it
   FIGURE correction_cycles 16
   FIGURE correction_to_step_cycles 0
   LATENCY FAIL

Open points
-----------

The distance to the step depends on how closely the scheduler releases groups. The test saw the step four groups
later at cycle 16 at the earliest, and back-to-back groups would step it at cycle 15. The limit of 14 on the
correction covers that case, and the measured distance of 2 cycles is not a bound. The run uses one mode and one
seed, with HOLD at 0 and no mode change during the measurement, so held groups and the groups around a switch
were not measured.
