Colesberg-SPC verification
==========================

The top-level testbench ``spc_tb`` (``tb/spc_tb.sv``, with ``tb/spc_tb_pkg.sv`` and
``tb/spc_tb_tests.svh``, listed in ``tb/files.f``) drives ``spc`` at its ports with
default parameters and checks every sample that leaves it. It is written from the
specification and the interface document alone, so it checks the RTL independently.

Stimulus
--------

The core clock period comes from ``+period_ns``. Each lane clock runs at 312.5 MHz
with its own offset of up to 100 ppm and a random phase, and pclk runs at 100 MHz.
scan_en, test_mode and scan_in are held at 0.

Each lane has a transmitter that sends a marker and then FRAME_LEN samples per frame.
The markers take their own place in a schedule shared by all lanes, so every lane
carries the same sample instants at 245.76 MS/s and stays within one word of them.
A lane is then delayed by its skew in words, and some runs add random fill words
(never more than three control words in a row). Samples hold a spur at the frequency
of each engine of the mode in force, with a random phase per path, plus noise of
up to 300 counts.

Checking
--------

The monitor rebuilds groups from the output timing. A sample leaving at core edge
k was read at edge r = k - 7, and slot p of its group starts at t = r - p. Groups
must start at least four cycles apart, and every output port must be 0 while
smp_valid is low.

The reference model in ``spc_tb_pkg`` is bit-exact and follows the read edges:
the NCO per group, bank addressing with bin 127 wrapping to bin 0, interpolation,
summing with rounding and saturation, the template update with saturation, the
two visibility rules (prediction at r including the same-cycle bypass, write-back
base after every earlier write), the PLL with its four-group delay and the mode
switch. After each MODE write the testbench reads MODE_GROUP and takes the switch
edge as S = t - 1 of that group, which gives the void window S - 11 < r <= S + 128
and the clear.

Every group is identified before it is compared. It must carry the instant after
the previous group, or after a restart the reference lane's next frame start. The
sample values decide which frame start it is, so no sample can be invented,
repeated or reordered without a mismatch. A path may leave the groups only where
the run has caused it (a reset, a lane disturbance or a deskew error), and may join
only at a frame start. At the end of each run the traffic is stopped and GROUPS
must equal the number of groups seen.

The latency of the reference lane is measured from the lane clock edge that
captures the word to the output edge, for each epoch between restarts.

Runs
----

All runs are built once with Verilator and take about 4 s together.

.. list-table::
   :header-rows: 1

   * - Plusargs
     - What is checked
     - Rules
   * - ``+test=workload``
     - Four lanes at nominal rate with ppm offsets, small skews and random fills,
       every engine on. Prints ``FIGURE output_msps``, which must be at least 983.0.
     - Data flow, canceller engines, summing stage
   * - ``+test=latency``
     - Ten resets, alternating core reset with a reset, a disable and a clock
       outage of reference lane 0, each with a new lane phase and ppm offset. The
       reference lane's latency must repeat within one core cycle over all of them.
     - Release delay line, restart, resets
   * - ``+test=lane_reset``
     - Each lane reset in traffic (lane 2 with its clock stopped), ERRORS read in
       the first bus cycle after the release, then lane 3's clock stops with its
       reset released and must time out while the others continue.
     - Core side of a buffer, resets, admission
   * - ``+test=core_reset``
     - Core reset during an access (pslverr), an access during the reset, one in the
       first cycle after it, reset values, and traffic again.
     - Resets, register bus crossing
   * - ``+test=bus_reset``
     - presetn during a table write in traffic. The dropped write may be performed
       once, never again after the next access, and traffic loses nothing.
     - Resets, register bus crossing
   * - ``+test=mode_change``
     - Mode changes in traffic that turn engines off and on, a MODE write during the
       clear of the previous one, and one while updates are in flight.
     - Mode changes and clearing
   * - ``+test=interpolation``
     - Engine e steps 2e + 1 bins per group, so that every bin of every path is
       predicted, including bin 127 with a learned bin 0.
     - NCO and interpolation, bank organisation
   * - ``+test=skew_12``
     - Lane 0 lags reference lane 3 by 12 words, then lane 0 becomes the reference
       with the others 12 words ahead. No deskew error and no overflow.
     - RELEASE and the buffer budget
   * - ``+test=skew_13``
     - With RELEASE at 58, lane 0 drifts to 13 words plus two fill words behind
       reference lane 3. It gets a deskew error and stays out, the others lose
       nothing.
     - Identity check and deskew error
   * - ``+test=registers``
     - Reset value and access type of every register, the table holding register,
       a table write to the mode in force, table accesses right after a MODE write,
       reserved addresses.
     - Register map
   * - ``+test=reference_change``
     - Lane 1 leads lane 0 by 12 words. REF_LANE moves to lane 1 and back, then lane
       0 is reset and lane 1 takes over. The latency of each reference lane must
       repeat.
     - Restart, seek and admission
   * - ``+test=workload +seed=7``
     - The workload with another frame length, skew and clock draw.
     - As the workload

Running
-------

Build from the project root and run one test:

.. code-block:: sh

   verilator --binary --timing -Mdir build/bench/rtl --top-module spc_tb \
       -f rtl/files.f -f macros/files.f -f tb/files.f -o spc_tb
   build/bench/rtl/spc_tb +test=workload +period_ns=0.7407

The last line is ``BENCH PASS`` or ``BENCH FAIL`` with the number of errors, and
every error is printed with its simulation time.
