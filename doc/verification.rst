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
scan_en and scan_in are held at 0, and test_mode is set only in the registers run.

Every run starts with core_rst_n, presetn and the lane resets asserted. They fall
at time 0 rather than being low from the start, because an asynchronous reset flop
acts on the falling edge, and without one the synchronizers would clear only at
the first clock edge. The power-on reset is held for 40 ns, and the run fails if it
is released before both the sample and the bus outputs are judged (see below).
Every bench variable has a defined start value, and the random choices come from
``+seed`` alone, so a run takes the same course from any initial memory contents.

Each lane has a transmitter that sends a marker and then FRAME_LEN samples per frame.
The markers take their own place in a schedule shared by all lanes, so every lane
carries the same sample instants at 245.76 MS/s and stays within one word of them.
A lane is then delayed by its skew in words, and some runs add random fill words
(never more than three control words in a row). A lane can also send a fill word
in place of the marker of a chosen frame, which the receiver must take as a
missing marker. Samples hold a spur at the frequency of each engine of the mode in
force, with a random phase per path, plus noise of up to 300 counts.

Checking
--------

The outputs are undefined after power-up until reset has acted, so the testbench
judges no output before then. The sample outputs are judged from the third rising
core_clk edge after core_rst_n falls at time 0, and the bus outputs from the third
rising pclk edge after presetn falls. An edge at the very time of the fall is not
counted. From then on they are checked in every cycle until the end of the run.

.. list-table::
   :header-rows: 1

   * - Outputs
     - Must be 0
     - Sampled
   * - smp_valid, smp_tag, smp_data
     - from the third core_clk edge after core_rst_n falls until it rises
     - at every falling core_clk edge
   * - pready, pslverr, prdata
     - from the third pclk edge after presetn falls until it rises
     - 1 ps after every pclk edge and every change of these outputs or presetn

These rules apply to every reset in a run, not only to the first. The 1 ps delay
lets the netlist's zero-delay logic settle before the bus outputs are sampled.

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
edge as S = t - 1 of that group. A read at S - 11 < r <= S + 128 is void and
updates nothing. Its prediction is 0 only when it is read after S - 4, because an
earlier read has already left the engine with the old mode's prediction. Where a
MODE write is not followed by a MODE_GROUP read, the switch edge is found from the
first zero prediction, which is read at S - 3.

Every group is identified before it is compared. It must carry the instant after
the previous group, or after a restart the reference lane's next frame start. The
sample values decide which frame start it is, so no sample can be invented,
repeated or reordered without a mismatch. A path may leave the groups only where
the run has caused it (a reset, a lane disturbance or a deskew error), and may join
only at a frame start. At the end of each run the traffic is stopped and GROUPS
must equal the number of groups seen.

After a restart, a lane that lags the reference lane by two words or more must
join at the reference lane's first frame start, and any other lane at the next
one. A lane that is disabled while a group that admitted it is in progress may
get a deskew error for that group, so reference_change clears the flag after the
disable and then requires that no deskew error is set while the lane is out.

The latency of the reference lane is measured for every sample from the lane
clock edge at which the word is at the pin to the output edge. It must lie in a
window one core cycle wide that starts at RELEASE + 7 + p core cycles plus one
period of that lane's clock. At RELEASE 64 and p = 0 this is 75.32 to 76.32
cycles. The tolerance is 3 ps, for the rounding of the clock edges to the time
precision.

Runs
----

All runs are built once with Verilator and take about 5 s together.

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
       reference lane's latency must stay within 75.32 to 76.32 cycles.
     - Release delay line, restart, resets, sample output
   * - ``+test=lane_reset``
     - Each lane reset in traffic, lanes 1 and 2 with their clocks stopped. ERRORS
       is read in the first bus cycle after the release and must show lock lost,
       no timeout and no deskew error while the lane was out. Each lane then
       misses two markers two frames apart and nothing may be lost, and then two
       markers in a row, which must unlock it until it locks again and rejoins.
       Lane 3's clock stops with its reset released and must time out while the
       others continue.
     - Lock, core side of a buffer, resets, admission
   * - ``+test=core_reset``
     - Core reset during an access (pslverr), an access during the reset, one in the
       first cycle after it, reset values, and traffic again.
     - Resets, register bus crossing
   * - ``+test=bus_reset``
     - presetn during a table write in traffic. The bus outputs are checked at least
       ten times during the reset, a RELEASE write offered during the reset is not
       taken, the dropped write may be performed once and never again, and traffic
       loses nothing.
     - Resets, register bus crossing
   * - ``+test=mode_change``
     - Mode changes in traffic that turn engines off and on, a mode with a loop
       gain high enough to move the interpolation weights, a MODE write during the
       clear of the previous one, and one while updates are in flight.
     - Mode changes and clearing, phase detector and PLL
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
     - Reset value and access type of every register (ID 0x5350_0144 for four
       engines), the table holding register, a table write to the mode in force,
       table accesses right after a MODE write, reserved addresses, and register
       accesses and a core reset with test_mode set.
     - Register map, resets
   * - ``+test=reference_change``
     - Lane 1 leads lane 0 by 12 words. REF_LANE moves to lane 1 and back. A LANES
       write that keeps REF_LANE must not restart, a disabled lane 2 rejoins within
       five frames, lane 0 is reset and lane 1 takes over, and RELEASE 60 and 64
       each restart. The latency of each reference lane must repeat.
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

With ``+trace`` the checker also prints the lines that the reference model's
replay command reads (see the model document). ``TRACE slot`` is printed for every
identified output sample, and ``TRACE cfg`` with ``TRACE switch`` for every mode
switch, with edges counted from the start of the run. A core reset is printed as
a switch to a mode with no engine. You check a run against the model as follows:

.. code-block:: sh

   build/bench/rtl/spc_tb +test=mode_change +trace +period_ns=0.7407 > mode_change.log
   python3 -m model replay mode_change.log

Gate-level runs
---------------

The sign-off gate-level check (``signoff run signoff/spc.toml --only gatesim``)
runs every plusargs entry above on the synthesized and on the final netlist, each
from three random starts and from all ones, and takes about 6 minutes. Before the
outputs were judged from reset, every run from all ones failed at 1.5 ns with a
group overlap, and the final netlist also failed at 0.7 ns from the second random
start because smp_data was not 0 while smp_valid was low. Both were outputs seen
before reset had acted.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Runs passed before
     - Runs passed now
   * - Synthesized
     - 36 of 48
     - 48 of 48
   * - Final
     - 24 of 48
     - 48 of 48

The RTL runs behave the same from all ones and from random starts as from zeros,
with the same groups and samples checked. You repeat one gate-level run with the
``.cmd`` file beside its log.

Mutants
-------

The sign-off mutant check (``signoff run signoff/spc.toml --only mutants``) takes
about five minutes. With the runs above it gives the following.

.. list-table::
   :header-rows: 1

   * - Draw
     - Bar
     - Before the tests of lanes, markers, test mode and loop gain
     - Now
   * - All modules
     - 26 of 30
     - 23 of 30
     - 27 of 30
   * - Control logic
     - 14 of 20
     - 16 of 20
     - 18 of 20

Five mutants survive. The read enable of lane 1's buffer memory held at 1 and
engine 3's clock gate enable held at 1 are expected to change no port value that
the specification defines. The NCO's two-bit index that runs backwards most
likely still visits the four stored corrections in a cycle of four, which keeps
the correction delay at four groups. The unpacked sample flag of the scheduler
held at 1 and the live flag of one stage of engine 2 held at 1 were not reached
by any run.

