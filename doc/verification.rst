Colesberg-SPC verification
==========================

The top-level testbench ``spc_tb`` (``tb/spc_tb.sv``, with ``tb/spc_tb_pkg.sv`` and
``tb/spc_tb_tests.svh``, listed in ``tb/files.f``) drives ``spc`` at its ports with
default parameters and checks every sample that leaves it. It is written from the
specification and the interface document alone, so it checks the RTL independently.
A second build of the same bench adds ``tb/spc_tb_ports.sv``, whose checkers are bound
to the buffer memories and the engine clock gates (see Port checks).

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

A fill word or a marker in the reference lane leaves a gap of eight or more cycles
between two groups. If the table load ends in such a gap, the 16-edge limit can place
S before the NCO step of the next group. The 16 edges count from the edge at which
the load starts (Colesberg-SPC specification, section Mode changes and clearing): in
``+test=mode_change`` the switch of MODE_GROUP 1800 came at edge 21236, two edges
before the NCO step of the first group of the new mode. The load
lasts eight cycles and
the group before the gap (start t') was announced no later than its end, so S lies
from t' + 6 to t - 1. The checker then runs one copy of the model for each of these
edges and keeps the copies whose predictions match the outputs. The first zero
prediction usually decides S at once. Copies that still agree at the next switch are
dropped, because that switch clears every bank and restarts every loop, and their
outputs were the same up to then.

Every group is identified before it is compared. It must carry the instant after
the previous group, or after a restart the reference lane's next frame start. The
sample values decide which frame start it is, so no sample can be invented,
repeated or reordered without a mismatch. A path may leave the groups only where
the run has caused it (a reset, a lane disturbance or a deskew error), and may join
only at a frame start. At the end of each run the traffic is stopped and GROUPS
must equal the number of groups seen.

After a restart, a lane that lags the reference lane by two words or more must
join at the reference lane's first frame start, and any other lane at the next
one, because every lead in the tests is shorter than a frame. A lane that is
disabled or reset while a group that admitted it is in progress may get a deskew
error for that group, so reference_change clears the flag after the disable of
lane 2 and after the reset of lane 0, and then requires that no deskew error is
set while the lane is out. Until REF_LANE's lane has locked, the lowest-numbered
locked lane is the reference (Colesberg-SPC specification, section Reference
lane), so where REF_LANE's lane may still be unlocked the checker takes the
lowest-numbered lane of a restart's first group as its reference.

The latency of the reference lane is measured for every sample from the lane
clock edge at which the word is at the pin to the output edge. It must lie in a
window one core cycle wide that starts at RELEASE + 7 + p core cycles plus one
period of that lane's clock. At RELEASE 64 and p = 0 this is 75.32 to 76.32
cycles. The tolerance is 3 ps, for the rounding of the clock edges to the time
precision.

Port checks
-----------

The checkers of ``tb/spc_tb_ports.sv`` are bound to every instance of the buffer memory
and of the engine clock gate, which the specification names in its section Instances.
They judge the pins of these cells against the rules of the specification.

.. list-table::
   :header-rows: 1

   * - Cells
     - Rule
     - How it is judged
   * - fakeregfile_32x46, ``gen_lane[N].u_buffer.u_ram.u_macro``
     - A buffer memory is read only at a visible entry, one that the write side has
       written and the read pointer has not yet passed. A kept head may be read again.
     - At every rclk edge with ren_in high, the address must have been written since the
       read pointer last passed it. An address counts as passed when a later read is at
       another address further on, and then only for writes seen before the read that
       left it, because a later write may belong to the next lap. From 20 ns after a
       reset of the lane or of the core falls, no entry written before the reset may be
       read. An unknown enable or address fails.
   * - ICGx8DC_ASAP7_75t_L, ``gen_engine[E].u_engine.u_clock_gate.u_cell``
     - ENA is low while engine E is disabled in the mode in force, the core is out of
       reset and no clear is in progress.
     - At every falling CLK edge. The engine number comes from the instance path. The
       mode in force is taken from the bus: the engine enables of the table words that
       the bus wrote, when a MODE write completes. A MODE write leaves ENA free from its
       start until 144 edges after it completes, because the switch lies within the
       write and the clear ends 128 edges after it. A core reset leaves ENA free from
       its fall until 160 edges after its release, for the reset synchronizer and the
       clear that follows.

The checks are armed when the sample outputs start to be judged after the power-on
reset. Each failure is printed with its time and counts as a bench error. With
``+port_checks`` the run also fails unless four memory checkers and ENGINE_COUNT gate
checkers are bound and each memory had reads checked and each gate was checked closed,
so a bind that finds no cell cannot pass unnoticed.

The main bench may not reach inside the design, so the port checks run in an extra bench
of the sign-off (``[[extra_bench]]`` in ``signoff/spc.toml``). It has the same top and
files plus ``tb/spc_tb_ports.sv``, and runs the tests below with ``+port_checks``. The
extra bench counts for the coverage and mutant checks, but not at a release.

.. list-table::
   :header-rows: 1

   * - Plusargs
     - What is checked
   * - ``+test=engine_enable +port_checks``
     - With fill words, mode 2 turns engines 1 and 3 off and mode 1 turns them on again,
       then mode 3 turns engines 0 and 2 off while lane 2 is disabled and enabled, and
       mode 1 turns every engine on. The samples are checked as in every run.
   * - ``+test=lane_reset +port_checks``
     - Lane resets, clock stops and missing markers, as in the main run
   * - ``+test=skew_12 +port_checks``
     - The fullest buffers, with 12 words of skew
   * - ``+test=reference_change +port_checks``
     - Restarts, flushes and seeks at every change of reference lane

Each rule was seen to fail. The sign-off's mutant check caught its mutant 18 (the read
enable of lane 1's memory held at 1, read at 1.9 ns at an address never written) and
its mutant 20 (the enable of engine 3's gate held at 1, at 159.3 ns, before the first
MODE write) in every run of the extra bench. A scratch test that forced lane
2's read address three entries back for one cycle, another that read lane 1's memory
at an entry written before its reset, and a third that forced engine 1's ENA high
while mode 2 was in force each gave one failure of the matching rule.

Runs
----

All runs are built once with Verilator. In the sign-off bench run on the working tree
they took 4.2 s together, and the four runs of the extra bench 2.1 s.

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
       reference lane's latency must stay within 75.32 to 76.32 cycles. One line per
       re-lock gives what was reset or lost, lane 0's clock phase within the core
       cycle and its ppm offset, and the latency range in ns and in core cycles, and
       the last line the spread over the ten against one core cycle.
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
     - Mode changes in traffic with fill words that turn engines off and on, a mode
       with a loop gain high enough to move the interpolation weights, a MODE write
       during the clear of the previous one, and one while updates are in flight.
       Engine 2 then learns a spur of 8000 counts in mode 6 and stays on in mode 7,
       where its void reads of the trained template must leave the cleared bins and
       the new loop untouched. In mode 7 its loop runs at kp 2 and ki 6, and its four
       stored corrections must differ pairwise by 2^20 or more in at least 100 groups,
       so that a wrong order of the corrections would move the weights. Mode 8 turns
       engine 1 off while engine 2's loop runs and gives engine 2 a slow NCO, so that
       a path's first sample after the clear reads the bins of its last void one.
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

For the port checks, build with ``tb/spc_tb_ports.sv`` added and run with
``+port_checks``:

.. code-block:: sh

   verilator --binary --timing -Mdir build/bench/ports --top-module spc_tb \
       -f rtl/files.f -f macros/files.f -f tb/files.f tb/spc_tb_ports.sv -o spc_tb
   build/bench/ports/spc_tb +test=engine_enable +port_checks +period_ns=0.7407

With ``+trace`` the checker also prints the lines that the reference model's
replay command reads (see the model document). ``TRACE slot`` is printed for every
identified output sample, and ``TRACE cfg`` with ``TRACE switch`` for every mode
switch, with edges counted from the start of the run. Where the switch edge is open
(see Checking), the switch and the slots after it are printed once the outputs have
decided the edge. A core reset is printed as a switch to a mode with no engine. You
check a run against the model as follows:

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
about seven minutes. It runs the main bench and the extra bench of the port checks,
while a release counts the main bench alone.

.. list-table::
   :header-rows: 1

   * - Draw
     - Bar
     - Before the port checks (third whole run)
     - With the port checks (fourth whole run, commit 41b7a60)
     - Main bench alone, as at a release
   * - All modules
     - 26 of 30
     - 27 of 30
     - 29 of 30
     - 27 of 30
   * - Control logic
     - 14 of 20
     - 18 of 20
     - 18 of 20
     - 18 of 20

The five survivors of the last whole run fared as follows.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Outcome
     - Runs
   * - 18, read enable of lane 1's buffer memory held at 1
     - Caught by the buffer memory check, which sees a read of an address that was never
       written as soon as the checks are armed (1.9 ns).
     - every run of the extra bench, ``+test=skew_12 +port_checks`` in the sign-off run
   * - 20, enable of engine 3's clock gate held at 1
     - Caught by the clock gate check while no mode is loaded after the power-on reset
       (159.3 ns).
     - every run of the extra bench, ``+test=skew_12 +port_checks`` in the sign-off run
   * - 106, the two-bit index of engine 2's four stored corrections runs backwards
     - Survives, proved equivalent (below). Engine 2's stored corrections differ
       pairwise by 2^20 or more in 240 groups of mode 7 and every output is compared
       exactly, yet no output changes.
     - ``+test=mode_change`` (modes 6 to 8), ``+test=interpolation``
   * - 13, the scheduler's per-cycle slot flag held at 1
     - Survives, proved equivalent (below). The runs have fill words and markers
       between groups, engines turned off by mode changes while loops run, clears and
       a loop gain that moves the weights, and every output is compared exactly.
     - ``+test=mode_change``, ``+test=engine_enable +port_checks``, ``+test=workload``
   * - 100, the enable of engine 2's live flag at stage 1 held at 1, so the core
       reset no longer clears it
     - Survives, proved equivalent (below). Engine 2 learns a spur of 8000 counts in
       mode 6 and stays on in mode 7, whose clear reads bins that are not yet
       cleared, and in mode 8 a slow NCO makes a path's first sample after the clear
       read the bins of its last void one. Every group near each switch is identified
       and compared exactly, and no output changes.
     - ``+test=mode_change`` (modes 1 to 2 and 6 to 8), ``+test=engine_enable +port_checks``

For each of mutants 13, 100 and 106, every output sample and every pin of every
template bank was the same as without the mutant in all twelve runs and in
``+test=engine_enable``. This was compared in scratch builds of the mutated design
that the sign-off writes, with ``+trace`` and a bind that logged the banks' pins.

Proofs
~~~~~~

``make mutant-proofs`` proves mutants 106, 13 and 100 equivalent. For each it reads the
committed RTL with only the mutant's changed logic added beside it, and shows by
four-step induction (sby with Yosys and yices) that the outputs of the changed
logic equal the design's in every cycle after a core reset, with scan_en and
test_mode at 0. Nothing else of the mutant differs, so every port of spc and every
memory pin agrees. The lane and bus clock domains, the memories, the resets, the
residual and the template slopes are free inputs, so the proofs hold for any values
that they take. The engine clock gates are modelled exactly, as enables. The
equivalence checker, tried first on a synthesized mutated copy against the RTL,
gave no answer on 106 and 13 (exit 2 after 1,506 s and 1,570 s). The setup fails, as it
must, on a copy with engine 2's index stuck at 0, and on mutant 13's harness with
the flag held at 0.

Mutant 106 inverts bit 1 of engine 2's correction index at its increment, so the
index fills the four slots in the opposite order: slot k of the design is slot
(n + m - k) mod 4 of the mutant, where n and m are the two next indexes, whose sum
stays 0 or 2. Only the first group after a switch at an announce falls outside
this pairing. It is read in the first four cycles of the void window, so it writes
0 into stores and an integrator that the switch has just cleared. The proof runs
the mutant's NCO, the group numbers that engine 2 carries from it and a second
phase detector beside the design, and shows that both NCO phases agree in every
cycle (151 assertions, 34 s).

Mutant 13 holds the scheduler's slot flag at 1. The mutant then clears its running
sum in every cycle between groups, where the path is 0, while the design keeps its
sum. This never reaches a correction, because a group's four slots follow each
other in path order, so every slot whose sum is used comes right after its group's
earlier slots, the first of which clears both sums. The proof does not rest on the
detector being 0 between groups. It runs the mutant's slot pipeline and a second
phase detector beside each engine, and shows that both give the same correction
writes, values and integrator (285 assertions, 325 s).

Mutant 100 holds at 1 the enable of the assignment to live[1] in engine 2. That
assignment follows the reset branch, so the core reset no longer clears the flag,
which takes live[0] && !mode_switch at every engine edge. live[1] is read only by
live[2], and live[2] only by the engine's output enable, so the proof runs the
mutant's two flags beside engine 2 and shows that both output enables agree in
every cycle after a core reset (5 assertions, 2 s). live[1] can differ only in the
cycle after a reset edge, and live[2] only in the cycle after the next edge. The
same reset clears the unpack stage and starts the clear, so the engine clock runs
at that edge and sample_valid is 0 in that cycle, which holds both output enables
at 0. The reset is a free input, so this also covers a reset of one cycle. Setting
the assignment's right-hand side to 1 instead is not equivalent: void samples of
engine 2 read from S - 2 to S + 128 then take their prediction and write-back from
banks that the clear has not reached, ``+test=mode_change`` and
``+test=engine_enable`` fail on that copy, and so does the proof setup.

Seeds outside the registered runs
---------------------------------

Seeds 1 to 100 of ``+test=workload`` and of ``+test=reference_change`` were run
once as a probe. Three faults of the testbench showed and are fixed: it took
REF_LANE's lane as the first reference while that lane was still unlocked (workload
seeds 12 and 46), it did not clear the deskew error that lane 0's reset may set in
the group in progress (reference_change seeds 2, 8, 34, 48 and 61), and its
transmitter skipped a sample when an extra fill word left an item a fraction of a
picosecond more than two lane periods late (workload seeds 36, 70 and 82). In each
case the design did what the specification says.

One miss remains: ``+test=workload +seed=59`` reports an output rate of 982.991 MS/s
against the limit of 983.0. The workload run counts, over the measured window, the
samples that entered on each lane and those that left on the sample port, each
output identified with its lane and instant by the checker's bit-exact match. At
seed 59, 11,836 samples entered (2,959, 2,958, 2,960 and 2,959 on lanes 0 to 3),
11,840 left (2,960 a lane), 63 were in flight at the start of the window and 59 at
its end, and none was lost. A lost sample fails the run and is named.

The figure is the reference lane's own pin rate over the same groups, and it does
not follow the lane clocks: seed 59's reference lane runs 23.8 ppm fast, and with
every lane clock forced to 312.5 MHz the same run reads 983.058 MS/s. Its frame
length of 58 lines the transmitter's sample instants up with the lane clock edges,
so the average wait of a reference lane sample for its edge drifts by 0.567 ns over
the 12,041 ns window, which reads 47 ppm low (specification, section Data flow).
Over seeds 1 to 400 that relation matches the figure to 0.007 MS/s, seed 59 is the
only one below the limit, and no seed lost a sample. The registered runs keep the
limit as it stands.

Release 1.1 runs
----------------

Release 1.1's testbench is the released one with ``eco/tb.patch`` applied in ``build/eco1/src``. Its reference
model follows the hold rule: a CONTROL write is placed on the fourth or fifth core_clk edge after the pclk edge
that ends its setup phase, and the one group whose NCO step falls between may be held or not (review H4), so the
checker keeps both outcomes for that group only. Every release 1.0 run stays as it is and passes. A bench may
have twelve runs, and release 1.0's bench has twelve, so in release 1.1's design bench ``+test=hold_sweep``
takes the place of the second workload seed (``+test=workload +seed=7``), which moves to the ECO's extra
bench unchanged. The release bars and the gate-level runs on the synthesized and the final netlist then include
a hold run. The extra bench repeats hold_sweep with the port checks on and holds the other hold runs.

.. list-table::
   :header-rows: 1

   * - Run
     - What it checks
   * - test=hold_sweep
     - HOLD set and cleared at random points of traffic until every offset from the NCO step has been met for
       both levels, with a MODE write before every three pairs to time the bus-to-core delay; held groups
       write no bank (pin check of every bank's write enable) and their outputs follow the reference
   * - test=hold_restart
     - HOLD written while the scheduler restarts after a REF_LANE or a RELEASE write
   * - test=hold_mode
     - mode loads under hold, one during the clear of the other: each switches, clears and voids as released,
       HOLD and STATUS bit 12 stay set, and every output equals its input until HOLD clears
   * - test=hold_reset
     - presetn alone keeps HOLD, core_rst_n clears it, and CONTROL is read and written in the first bus cycle
       after each reset; ID reads 0x5350_0244 and CONTROL's bits 31:1 read 0

``eco/tests.patch`` moves the four-state check and the unit benches to the new ID and the engine's new input.
In the ECO's whole sign-off run the bench (12 runs) and the extra bench (10 runs) passed on the patched RTL.
With hold_sweep in the design bench, a trial of the bench and gate-level checks (``signoff run --only
bench,gatesim``) passed all 20 and 24 items, hold_sweep from every start on both netlists.

The ECO's whole sign-off run left mutants 106, 13 and 100 alive, with the same changes as in release 1.0 at
their shifted lines (spc_scheduler_unpack.sv line 84 and spc_engine.sv line 219 of the patched copy). You prove
them on the patched copy with ``make mutant-proofs-eco1``, which runs ``make eco-src`` and then the induction
proofs of section Proofs with MUTANT_RTL set to ``build/eco1/src/rtl``. Mutant 13 is written as the engines'
sample_slot port tied to 1, which is the same logic as the register held at 1 because the engines' slot[3] is
still its only reader. The hold clears only the engine's valid[3], which feeds the residual and the template
update but no slot, live flag or NCO state, so the harnesses and lemmas are used as they are. The proofs passed in
58 s (106), 463 s (13) and 2 s (100), and the two copies that must fail (engine 2's index stuck at 0, and the
right-hand side of mutant 100's assignment set to 1) gave no proof because the induction step failed, after 21 s
and 6 s.

Buffer crossing runs
--------------------

Releases 1.2 and 2.2 mend two faults of the elastic buffers' crossings (specification, sections Buffer entry
and Resets), and ``eco/crossings-tb.patch`` and ``eco/crossings-tests.patch`` add the tests that find them. Each
failed on the RTL before the mend and passes on the mended RTL, at four and at six engines.

``+test=core_reset`` gains two cases after its own checks, at the ports only. In the first, lane 0 and then
lane 2 leads the others by 12 words with RELEASE at 127 and FRAME_LEN at 40, so its buffer overflows. Once
ERRORS shows the overflow and STATUS shows the lane still unlocked, the lane's clock stops with its reset
released, and 20 ns later core_rst_n is held low for 50 ns. ERRORS must read 0 at 100 ns and at 400 ns after
the release. In the second, every clock runs while lane 3 overflows, and core_rst_n is held low for 0.3, 1, 2,
4, 6 and 8.5 ns in turn, each followed by a read of ERRORS 100 ns after the release that must give 0. The
bench's checker marks no reset shorter than about six core cycles, so each case starts with a 50 ns reset that
sets the new skews, and the run ends with aligned traffic at RELEASE 64 and the usual comparison of GROUPS. A
reset of 8.5 ns came out clean before the mend as well, and 6 ns failed at about six seeds in ten, because the
lane side then leaves its reset within the same core cycles as the core side.

The four-state reset check starts with core_clk and pclk running, no lane clock and every reset asserted, and
requires the first read of ERRORS after core_rst_n and presetn are released to be exactly 0. Before the mend it
read 0x000000x0, because lane 0's overflow flop holds its power-up value, which the simulator starts at X. The
lane resets stay asserted until the lane clocks start. With them released first, the mended RTL also reads X,
because its mask depends on the lane side's reset level, which no lane clock has cleared. In two states that
mask holds the level at 0 whichever value the level starts at, which the simulator's random two-state starts
confirmed in 12 of 12 starts.

The front end unit bench (``tests/unit/spc_frontend_tb.sv``, run on the patched sources by ``make eco1-unit``)
checks on every core_clk edge that each buffer's read pointer Gray register, which feeds the lane side's
synchronizer, changes in at most one bit, except in the edge after its read side was in reset. It flushes buffers
with up to 22 entries at a reference lane change, a restart with RELEASE unchanged (the bench has no register
block, so its restart input stands in for the write) and a stopped lane clock, and it disables a lane during
traffic. It prints the entries that each flush steps over and fails unless at least one flush and one lock fall
stepped over 17 or more. Before the mend it found 18 changes of four to six bits over 679,465 edges; after it,
none. A capture of such a change in the middle would give the lane side a pointer that the core never held,
and in two of the 18 one that shows a full buffer, which no simulation with ideal flops can show at the ports.

The crossing mend adds lines to the buffer and moves the numbers of the drawn mutants. In the whole sign-off runs
of ``make signoff`` at commit 51f4e91, release 1.2's design bench caught 27 of 30 and 18 of 20, and 29 of 30 with
the extra bench; the survivors are 13 (all), 101 and 107 (control), the same changes at the same lines as release
1.1's 13, 100 and 106. spc6's design bench caught 27 of 30 and 17 of 20, and 29 of 30 with the extra bench; the
survivors are 14 (all), 106 and 108 (control), the same three changes, and 101 (control), the engine 5 change
that section Six-engine derivative spc6 gives as mutant 100. The proof harnesses are keyed by the change, not by
the number: ``make mutant-proofs-eco1`` on release 1.2's patched RTL passed 106, 13 and 100 of section Proofs
(38 s, 485 s and 2 s), and ``make mutant-proofs-spc6`` on release 2.2's sources passed spc6-100 in 215 s, with
its control giving a counterexample. The four-engine harnesses were not run at six engines. Coverage rose to
99.7% of lines and 97.9% of branches at both levels, by the design's bench alone.

Six-engine derivative spc6
--------------------------

The derivative runs release 1.1's testbench at six engines. ``spc6/tb.patch`` sets the bench's engine count,
the top and the ID value (0x5350_0264), and adds one check to ``+test=workload``: over its rate window it counts
the groups that start exactly four cycles after the previous one, and fails with fewer than a tenth. Groups that
close follow each other before a path's previous sample is written back, so the model's forwarding and
visibility rules decide the residuals that ``check_group`` compares (review D1). At seed 1, 1,483 of 2,959
groups came back to back. The reference model takes the engine count from the bench.

The twelve runs of the design bench take 6.5 s at six engines (4.2 s at four). The extra bench binds its pin
checks to the 4 buffer memories, the 6 engine clock gates and, in the hold runs, the 24 template banks, and
fails unless it finds that many. Mutants and coverage run at the bars of spc: 27 of 30 and 17 of 20 by the
design bench alone, 29 of 30 with the extra bench, 99.1% of lines and 97.6% of branches. Mutants 18 and 20 are
again caught by the extra bench only, and survivors 14, 105 and 107 are release 1.1's 13, 100 and 106 under
new numbers (section Proofs). The record of these runs is ``runs/spc6-function.rst``.

Mutant 100 of spc6's draw is new. It holds at 1 the term ``!mode_switch`` of engine 5's template write enable,
so a write-back can pass in the cycle after a switch edge, when the clear has just started and owns every bank's
write port, and the words it changes belong to void samples. Logging all 24 banks' pins and the outputs in every
run of both benches showed no difference, so no test was written for it. ``make mutant-proofs-spc6`` runs the
mutated update, forwarding and interpolator beside engine 5 and compares the four banks' write pins and both
predictions by induction (46 assertions). At the release's depth of four, the induction step passed in
4 min 20 s but the base case did not finish step 3 within 3,000 s. The induction step closes after one step, so
this harness runs at depth two, which keeps that step and shortens the base case to steps 0 and 1; k-induction
with the same depth for both is sound at any depth. The resets, the residual and the other engines' slopes are
free in the model, so engines 0 to 4 drop out of it. The proof passed in 403 s (base case 1 min 13 s, step
6 min 38 s), and the control, with the whole write enable held at 1, gives a counterexample at step 1 in 6 s.
The release proofs keep depth four, and mutant 100 of release 1.1 still passes in 2 s.
