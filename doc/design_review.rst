Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and were given only the statement of work and the plan. They worked concrete
cases through it and reported the faults that they could show. A second
reading of the plan and the requirements found cases R10 to R14, and writing
the specification, the reference model and the RTL found R15 to R21. Each finding is fixed in the
specification and covered by a test or a run. Runs of the top-level testbench
are named by their plusargs (see the verification plan).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - R1
     - Lane 2 runs with write pointer 45 and read pointer 40 and is reset
       alone. The Gray write pointer jumps from 111011 to 000000, so the core
       can capture 111000 and read two words that were never written.
     - high
     - The pointers of a buffer are reset together. Either reset holds both
       sides, and each side leaves reset only when both are released.
     - test=lane_reset, test=core_reset
   * - R2
     - A toggle handshake loses a write when the core is reset alone, and
       repeats the last access when the bus side is reset alone.
     - high
     - Four-phase level handshake. An access during a core reset ends with
       pslverr and is not performed.
     - test=core_reset, test=bus_reset
   * - R3
     - After reset every engine gate is closed, so no engine flop sees its
       reset and the clear never reaches the banks. A disabled engine's
       unknown output is subtracted from every sample.
     - high
     - Gate enable is the engine enable, the core reset or a clear in
       progress. The output is zero before the gate closes and is masked by an
       ungated copy of the enable. The clear starts at the switch edge.
     - test=mode_change, four-state run after reset
   * - R4
     - Path 0 at bin 5 needs bins 5 and 6, but the even bank at {0, 2} holds
       bin 4. At bin 127 the even address carries into path 1's bin 0.
     - medium
     - Odd bank at {p, b[6:1]}, even bank at {p, ((b + 1) mod 128)[6:1]} for
       an odd b, operands swapped. The same addresses for write-back and
       forwarding.
     - test=interpolation
   * - R5
     - The one-cycle residual stage (carry-save sum, 19-bit add, saturation)
       needs about 784 ps against 740.7 ps.
     - high
     - Carry-save pair registered at cycle 5, add and saturation at cycle 6,
       output register at cycle 7, bins written at cycle 11.
     - placed timing at SS, latency report (7 and 11 cycles)
   * - R6
     - An ICGx1 gate takes 23 ps of the high phase and adds 116 ps of delay,
       which breaks the 333 ps pulse width and the 380 ps insertion cap.
     - medium
     - ICGx8DC gate, first clock inverter at the pin, one leaf driver per bank
       and a duty-cycle budget per stage that sums to 37 ps.
     - pulse-width slack at every bank clock pin, insertion and skew report
   * - R7
     - With REF_LANE 0 in reset alone no release starts and the other buffers
       overflow. A lane whose clock stops under reset keeps its lock flag.
     - medium
     - Groups take locked and admitted lanes only, the lowest-numbered locked
       lane triggers while the reference lane is unlocked, and a lane in reset
       is unlocked in the core without its clock.
     - test=lane_reset
   * - R8
     - scan_en held at 1 hides the engines' shift paths from the flow's hold
       repair, while sign-off times them.
     - medium
     - The flow's constraints leave scan_en free. Only sign-off's shift mode
       holds it.
     - sign-off hold in shift at FF, scan shift simulation
   * - R9
     - A flat level of about 100,000 placed cells would take 145 to 170
       minutes in CI.
     - not upheld
     - The layout tool takes minutes at this size. ENGINE_COUNT is set on the
       placed count, and hardening the engine is the fallback.
     - CI wall time in the run records
   * - R10
     - REF_LANE 0 unlocks while lane 1 leads by 12 samples. Lane 1's words
       n+1 to n+12 were seen before it became the reference, so 12 groups
       never issue or the latency grows by about 66 cycles, and groups are
       triggered twice when lane 0 returns. Two groups can overlap.
     - high
     - Every change of reference lane restarts the scheduler: the group in
       progress finishes, the stamps are discarded, the new reference lane is
       flushed once that group has left the scheduler, and the first trigger
       is its first frame start visible after the flush. Groups start only
       when the previous one has ended.
     - test=reference_change, test=latency
   * - R11
     - lane_clk0 stops while lane_rst_n0 stays high. Its lock level stays 1,
       no release starts and the other buffers overflow.
     - high
     - A lane whose synchronized write pointer stands still for 64 core
       cycles while locked is treated as unlocked until the pointer moves.
     - test=lane_reset
   * - R12
     - Lane 2's write pointer is 21 when its clock stops, and its reset is
       pulsed. The core side leaves reset at once and sees 21 entries that do
       not exist. The first lane edge then changes five Gray bits at once.
     - high
     - The lane side's reset synchronizer output, synchronized into core_clk,
       also holds the read side in reset.
     - test=lane_reset
   * - R13
     - An asynchronously asserted reset synchronizer output drives the
       synchronous logic of the running scheduler. Some of its flops can take
       the lane as locked and others as unlocked in one cycle.
     - medium
     - Each reset synchronizer is followed by two plain flops, and only their
       output drives synchronous resets and the unlocked rule.
     - structure of spc_reset_sync, crossings check, test=lane_reset
   * - R14
     - A sample reads address 125 at cycle 120 of a clear. The clear writes
       zero there at cycle 125, and the sample's write-back at cycle 131
       restores the old value plus a correction.
     - medium
     - Samples read from 11 cycles before the switch edge to the clear's last
       write are void: no write-back, no forwarding and no phase detector
       value, and zero prediction where it has not yet left the engine.
     - test=mode_change, model self-test
   * - R15
     - A mode switch at an arbitrary cycle cannot be placed by the testbench
       against the pipeline, so a cycle-aware check of the void window is not
       possible from the ports.
     - low
     - The switch edge is the NCO step of the next announced group, and
       MODE_GROUP gives the number of groups issued before it.
     - test=mode_change
   * - R16
     - With RELEASE above 66 and 12 words of skew, the leading lane's buffer
       can overflow.
     - low
     - The reset value is 64 and the register description gives the limit.
       The specification derives the occupancy budget (31 of 32 entries).
     - test=skew_12
   * - R17
     - A seeking lane's head is older than the group's frame number at a frame
       start. It is discarded, but the next head is found after that
       comparison and is one frame old at the next one, so the lane is never
       admitted again.
     - high
     - A head is compared in every cycle with the next frame start to be
       released and discarded as soon as it is older.
     - model self-test (late head catches next frame start),
       test=reference_change
   * - R18
     - After a restart, lanes that hold a head on an old frame start wait for
       the new reference lane's first trigger, up to a frame plus RELEASE, and
       their buffers overflow when FRAME_LEN is above about 15.
     - high
     - The other lanes are flushed until the reference lane has its head. A
       lane that leads it joins at the first frame start left in its buffer.
     - front-end unit bench (no overflow), test=reference_change
   * - R19
     - The void rule zeroes the prediction of reads from S - 11, but a read
       at S - 4 or earlier has left the engine before the switch is known.
     - medium
     - Such a read keeps its old prediction and loses only its write-back and
       phase detector value.
     - test=mode_change, model self-test
   * - R20
     - The release budget leaves 6.8 cycles for the latest lane, but its head
       must be found before the admission, which is three cycles before the
       read, with a two-cycle seek.
     - low
     - The budget counts the seek and the admission, which leaves 1.8 cycles
       at the reset value of RELEASE.
     - test=skew_12, test=skew_13
   * - R21
     - The identity check compares only the frame number and the frame start
       flag, so a lane that loses words inside a frame issues misaligned
       samples until its next frame start.
     - low
     - None. The next frame start fails the check and the lane leaves the
       groups, so at most one frame is affected. Carrying the position in the
       entry would widen the buffer.
     - not tested

Release 1.1: adaptation hold
----------------------------

The hold was reviewed as a change of the plan, by a reader who had no part in it and was given the statement
of work, the specification change and the released design. The plan's own review of the change found H1 to H3
first. The reader found no fault of high severity, and reported H4 to H8. Each is fixed in the specification or
the ECO stage and covered by a test or a run.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - H1
     - The ECO stage had no repair step. The HOLD net spans about 170 um from the register column to every
       engine slice, and the closest unbuffered flop pairs have 6 ps of hold slack at FF.
     - high
     - The ECO stage repairs slew, capacitance, setup and hold on the new nets with every start cell and every
       other net kept (3 buffers in the trial).
     - make eco1 (repair step), sign-off of spc_eco1 (slack at SS and FF in both modes)
   * - H2
     - The nearest clock leaf for a new flop can be a bank's own leaf driver, whose one extra load eats into
       the 4.8 ps of pulse-width margin at the worst bank.
     - medium
     - A new flop takes the leaf of its nearest flop of the same ungated clock, and a leaf that clocks a
       memory is passed over.
     - make eco1 (flops.txt names each leaf), make eco1-clock-tree (32 bank pins, 337.9 ps worst)
   * - H3
     - The first held group follows the edge rule, not a fixed count of cycles or groups after the write.
     - medium
     - The specification states the rule in edges (section Adaptation hold), the model samples HOLD at the
       NCO step, and the RTL takes HOLD at T + 1.
     - test=hold_sweep, model self-test (hold follows the edge rule)
   * - H4
     - The take edge T depends on an internal synchronizer edge, so a bench that sees only the pins cannot
       place it, and one group near the write may be held or not (about 1 in 5.5 writes in traffic).
     - medium
     - The specification gives T from the pins as the fourth or fifth core_clk edge after the pclk edge that
       ends the setup phase, and the interface lists the one group between as either.
     - test=hold_sweep
   * - H5
     - "While HOLD is 1, no template and no loop learns" is false for 15 edges: a group stepped at T + 1
       writes back up to T + 16.
     - low
     - The rule is stated per group, with the guarantee that every update of a group sampled before the hold
       ends before the write completes on the bus.
     - test=hold_sweep, model self-test (held group keeps templates and loop)
   * - H6
     - STATUS bit 12 as "the level the engines sample" allows a sampled copy that differs from HOLD with no
       traffic.
     - low
     - Bit 12 is the HOLD flop itself.
     - test=hold_reset (register reads)
   * - H7
     - The figures of release 1.0 (endpoints under the reset bounds, cells, registers) are presented as current
       for release 1.1.
     - low
     - The ECO's own sign-off run records its figures; the specification's figures stay those of release 1.0.
     - sign-off of spc_eco1
   * - H8
     - The specification does not say whether the ECO's new flops are on a scan chain.
     - low
     - They are scan flops stitched into the core_clk chains ahead of their nearest flop (section Adaptation
       hold).
     - make eco1-scan-shift (12 chains, 14,581 flops)

The reader also worked these cases through and found that they hold: a write at every phase of a group, the
boundary at minimum group spacing, a held group reading a bin that an unheld group is about to write (the
bypass and forwarding serve it as in release 1.0), the first group after the hold clears, the PLL when the hold
sets and clears, a long hold, writes during a scheduler restart, a MODE write under hold and the groups whose
cycle 14 falls after the switch, engines enabled under hold, gated engines, a core reset and presetn with HOLD
set, an access to CONTROL right after either reset, the reads of CONTROL and STATUS, ID and the old reserved
address, latency and throughput, the timing exceptions, and the new flops' clock load on the banks.

Release 2.0: the six-engine derivative spc6
-------------------------------------------

The derivative was reviewed in two readings. The plan's own review found D1 to D5. A reader who had no part in
the plan or the design, and was given the statement of work, the derivative's specification change and the
released design, found no fault of high severity and reported D6 to D10. Each finding is fixed in the
specification, the flow or the checks, or has its reason for no fix, and is covered by a test or a run.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - D1
     - Write-back is at cycle 11 and the correction is registered at cycle 14. One stage added in the summing
       stage or the residual broadcast registers the correction at cycle 15 and misses the NCO step of the
       group four later, which back-to-back groups can put at cycle 15.
     - high
     - No stage was added: the long paths of six engines met timing by placement (section Loop cycles at six
       engines). Any added stage must keep output at cycle 8, write-back at 12 and the correction at 14.
     - make spc6-latency (7, 11 and 14 at every bank, fails on a target of 13 and on a copy with one more
       stage), test=workload (every group against the model, and at least a tenth of the groups back to
       back)
   * - D2
     - The tree plan repeated release 1.0's CKINVDC-only structure, and the pulse-width budget counted
       rise-minus-fall delay only, while the release's worst bank had lost 25 ps outside that model.
     - high
     - The tree keeps the release's structure. The budget was derived from the timer's pulse-width figure on a
       trial tree, stage by stage, and the clock tree check takes its bounds from it (section Clock tree of
       spc6). The account of the check is corrected (section Clock trees and power).
     - make spc6-pulse-budget, make spc6-clock-tree (48 bank pins), sign-off pulse-width slack at the bank pins
   * - D3
     - A cells ceiling of twice the placed estimate (228,000) let sign-off allow 342,000 synthesized cells.
     - medium
     - The ceiling is 198,000, twice the 99,000 synthesized. The machine's 110,000 is watched by the synthesis
       record.
     - sign-off size check of spc6 (98,932 of 198,000), first synthesis record (99,336 cells)
   * - D4
     - The die area window of 37,600 to 40,800 um2 did not match its comment and passed a die at 60.3%.
     - minor
     - 37,510 to 40,630 um2, to narrow to the frozen outline.
     - sign-off goals of spc6 (39,121.6 um2), make spc6-check-floorplan (63.0%)
   * - D5
     - spc6's steps would add about 20 minutes to CI in series, past the 30-minute aim.
     - minor
     - spc6's steps run beside spc's at pinned core counts, and the first landing records the wall time.
     - CI wall time in the CI record
   * - D6
     - The check that gates make signoff reads the timer's width, which leaves the early/late spread in. At
       release 1.0.1's measured loss, any bank later than about 316 ps would fail although every stated budget
       held, and spc6's tree is longer.
     - medium
     - As D2. The stage table now budgets the widths that the timer loses, and the check bounds the width at
       each engine gate and the width lost after it.
     - make spc6-pulse-budget, make spc6-clock-tree
   * - D7
     - "Correction registered by cycle 14" is one cycle tighter than needed: four groups span at least 17.28
       cycles, so the NCO step four groups later is at edge 16 at the earliest, and one added stage would fit.
     - medium
     - None taken. No stage was needed, and the plan's bound of 14 keeps a cycle for the synchronizer's spread
       and for restarts. The latency check reports the distance from the correction to its step, so a later
       change can use the cycle only with that figure in hand.
     - make spc6-latency (correction to step at least 2 cycles)
   * - D8
     - The integration notes, the chip wrapper's mean clock arrivals and the duty-cycle allowance at the pin are
       spc's, so a chip team would carry 41 memory clock pins of pulse-width checks instead of spc6's 57.
     - medium
     - Fixed for release 2.0. spc6's views, its wrapper's constraints (``constraints/spc6_chip.sdc``) and the
       integration notes' section on spc6 take their mean arrivals, insertion, duty-cycle allowance and the 57
       memory clock pins from spc6's own sign-off run and views.
     - ``make spc6-views`` (models against flat timing under spc6's arrivals); integration notes, section
       Six-engine derivative spc6
   * - D9
     - The interface said that six table words are read at a mode load. All eight are, so a checker written from
       it would expect the switch two cycles early.
     - minor
     - The interface now says all eight words are read and engines 0 to 5 take words 8m + 0 to 8m + 5.
     - test=mode_change
   * - D10
     - CI with spc6 in series would take about 39 minutes.
     - minor
     - As D5.
     - CI wall time in the CI record

The reader also recomputed these and found that they hold: the synthesized size against the machine, the
memory area, the outline and its 2:1 ratio against the die area goal, the slice and channel widths and the
engine logic's share of a slice, the pins of each lane band and of the north, south and east edges, the 22-bit
range of the seven-term sum and its four carry-save levels, output at cycle 7 and write-back at 11, the hold's
last write-back before the bus completes, ID and STATUS at six engines, the IR drop (about 1.6%), the scan chain
lengths, the bench's time, the insertion delay and skew, and the lengths of the residual broadcast and the engine
outputs (218 um, up from 166 um).

Release 2.1: spare cells of spc6
--------------------------------

The review of release 2.1's plan found S1 to S4. Each is fixed in the specification (section Spare cells) or
the flow and is covered by a test or a run. The results are those of the release 2.1 layout (DEF
44b4ea86b2cc) built at commit f0b4013.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - S1
     - Spare cells placed after global placement meet the repair of placement and of the tree stage, which
       can remove a buffer without a load or resize a gate, so spares could be lost or changed unseen.
     - high
     - The spares go in right after the trees are built, before the tree stage's repair. Each is tied and
       dont_touch as it is made, with its group's tie nets, and held (FIRM) once the stage has legalized it.
     - the census in the log of every stage after the tree stage (1,176 spares in each of global route,
       route and ECO, none removed, resized or moved), make spc6-spare-census-bad (a spare removed, resized,
       moved or no longer dont_touch each stops the stage), make spc6-check-floorplan (every spare item
       passes on the final layout)
   * - S2
     - Spare flops without scan cannot serve an ECO that adds a pipeline flop, because the flop would stay
       off the chains.
     - medium
     - The spare flops are SDFHx1 scan flops with D, SI, SE and CLK tied low. The floorplan check's scan item
       and the scan chain script exempt a spare flop only while its CLK is on a tie net, so a used one must be
       stitched into a chain.
     - make spc6-check-floorplan (168 spare flops exempt with their clock tied, 0 scan flops outside a
       chain), make spc6-spares-bad (a spare flop with its clock on a clock net fails the spare_flops and
       scan_flops items and the scan trace), make spc6-scan-shift
   * - S3
     - Releases 2.0 and 2.1 would share one build folder, so building one release's layout would overwrite
       the other's.
     - medium
     - Release 2.0's layout is built in build/spc6-2.0 with spare cells off, and release 2.1's in build/spc6.
       The setting stands in every stage's stamp.
     - make spc6-release-2.0 (DEF SHA-256 3cee417ec771..., rebuilt byte for byte in build/spc6-2.0), which
       make signoff ran with the layouts until commit f567aee; from release 2.2 the build holds release 2.1's
       layout and its ECO only
   * - S4
     - The group count did not follow from its rule.
     - minor
     - One group per 400 um2 of row area outside the memories and their halos, on a 20 um grid, and at least
       two in every region.
     - the tree stage's log (28,789 um2, so at least 72 groups; 74 on the grid, 84 in all), make
       spc6-check-floorplan (84 groups; every row point within 19.78 um of a group)
