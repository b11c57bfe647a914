Latency over resets and re-locks
================================

The latency of the reference lane from its pin to the sample output is RELEASE + 7 + p core cycles plus one
lane cycle, plus up to one core cycle for the sampling of the write pointer's synchronizer. At RELEASE 64 and
p = 0 this is 75.32 to 76.32 core cycles. ``+test=latency`` checks that the latency of lane 0 repeats to
within one core cycle after ten resets and re-locks, each with a new phase and ppm offset of the lane clock.

The figures below come from the bench run of ``make signoff`` at commit 6948bf1, release 1.0 (the step
``bench-latency``):

.. code-block:: text

   signoff run signoff/spc.toml --only bench --out build/signoff-bench

Its log of ``+test=latency`` is ``build/signoff-bench/bench/run.test=latency.log``. The bench run on the working
tree of commit 41f7a2b and the whole runs at commits 41b7a60 and 6948bf1 printed the same lines. The phase is that of lane
0's first rising edge after the restart within the core cycle, and the offset is from 312.5 MHz. Each range
is the least and the greatest latency of lane 0 over the groups of that epoch.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Reset or loss
     - Phase (ns)
     - Offset (ppm)
     - Pin to output (ns)
     - Pin to output (core cycles)
     - Groups
   * - 0
     - core reset
     - 0.013
     - +10.1
     - 55.792 to 56.530
     - 75.32 to 76.32
     - 284
   * - 1
     - reset of lane 0
     - 0.699
     - -65.0
     - 55.810 to 56.528
     - 75.35 to 76.32
     - 189
   * - 2
     - core reset
     - 0.633
     - -51.5
     - 55.799 to 56.514
     - 75.33 to 76.30
     - 287
   * - 3
     - lane 0 disabled and enabled
     - 0.445
     - -80.2
     - 55.790 to 56.529
     - 75.32 to 76.32
     - 192
   * - 4
     - core reset
     - 0.234
     - +15.3
     - 55.791 to 56.528
     - 75.32 to 76.32
     - 291
   * - 5
     - lane 0 clock outage
     - 0.146
     - +0.7
     - 55.798 to 56.530
     - 75.33 to 76.32
     - 198
   * - 6
     - core reset
     - 0.328
     - -65.5
     - 55.804 to 56.527
     - 75.34 to 76.32
     - 284
   * - 7
     - reset of lane 0
     - 0.180
     - +22.4
     - 55.791 to 56.530
     - 75.32 to 76.32
     - 195
   * - 8
     - core reset
     - 0.386
     - -6.7
     - 55.791 to 56.530
     - 75.32 to 76.32
     - 246
   * - 9
     - lane 0 disabled and enabled
     - 0.621
     - -50.5
     - 55.815 to 56.529
     - 75.35 to 76.32
     - 196

Over the ten epochs the latency lies from 55.790 to 56.530 ns, a spread of 0.740 ns, or 0.999 of one core
cycle (0.7407 ns). Each epoch alone already spans nearly the whole cycle. A lane word takes 4.32 core cycles,
so successive words reach the synchronizer at every phase of the core clock. No reset or re-lock moved the
window. The ``FIGURE`` line gives the spread over every epoch of the run, the one before the first reset
included.

.. code-block:: text

   [5498.6 ns] latency: cycle 0, core reset: lane 0 clock phase 0.013 ns, 10.1 ppm, pin to output 55.792 to
               56.530 ns, 75.32 to 76.32 cycles
   [16212.1 ns] latency: cycle 5, lane 0 clock outage: lane 0 clock phase 0.146 ns, 0.7 ppm, pin to output
                55.798 to 56.530 ns, 75.33 to 76.32 cycles
   [24507.9 ns] latency: over the 10 re-locks: 55.790 to 56.530 ns, spread 0.740 ns, 0.999 of one core cycle
                (0.7407 ns)
   [24507.9 ns] latency: lane 0 pin to output 75.321 to 76.320 cycles, window 75.32 to 76.32
   FIGURE latency_spread_ns 0.740

Only lane 0 is measured as the reference lane here, at RELEASE 64. ``+test=reference_change`` checks lane 1
and the RELEASE values 60 and 64. The run uses one seed, so the ten phases and offsets are one draw.
