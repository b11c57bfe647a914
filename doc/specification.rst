Colesberg-SPC specification
===========================

Colesberg-SPC is the receive spur canceller of a multimode handset modem. It sits
between the four serial lanes of the RF transceiver and the channel filters.
Each lane delivers 32-bit words on its own recovered clock. The block deletes
fill words, aligns the four lanes, and issues one complex sample per core cycle.
Canceller engines (ENGINE_COUNT of them, four in this design) each track one
aggressor clock with a numerically controlled oscillator (NCO) and a
second-order phase-locked loop (PLL), and predict that aggressor's spur from a
learned template. The summing stage subtracts every prediction from the sample.
The residual leaves on the east edge and also updates every template and every
loop. From release 1.1 the modem can hold these updates while cancellation goes
on.

The block is one flat level, ``spc``, on ASAP7 with routing on M1 to M7, at
1.35 GHz. The ports and registers are specified in the interface document
(Colesberg-SPC interface). This document describes the function, the pipeline,
the clocking and the floorplan.

.. contents::
   :local:
   :depth: 1

Data flow
---------

.. code-block:: text

   lane_dataN --> lane receiver N --> elastic buffer N (32 x 46)          (lane_clkN)
                                           |
   ------------------------------------------------------------------------ core_clk
                                           v
                   deskew and slot scheduler (release delay line)
                                           |
                            sample x, path p, slot timing
                          /                                 \
            canceller engines 0..E-1                  sample delay
          (NCO, PLL, 4 template banks)                      |
                          \                                 /
                           summing stage: e = x - sum(y) --> smp_*
                                           |
                           residual e broadcast to every engine

Four paths at 245.76 MS/s give 983.04 million samples per second, which fill
983 of every 1,350 million core cycles. The block issues every sample that
arrives, so the output rate is the transceiver's sample rate as the reference
lane delivers it. It does not scale with the lane clocks, because a lane clock
away from 312.5 MHz (within its 100 ppm) changes only the number of fill words.

A rate that you measure over a short time also moves with the wait of each
reference lane sample for its lane clock edge, which is up to one word (3.2 ns),
or two behind a fill word. If the average wait grows by D over a measurement
that lasts M, the measurement reads

.. math::

   R = 983.04 \ \text{MS/s} \times (1 - D / M)

The average wait drifts most where the sample instants and the lane clock edges
nearly line up, by up to about 0.9 ns. Over 12 us that reads up to 0.07 MS/s
off 983.04 MS/s with every sample delivered, so the rate of 983.04 MS/s is an
average and not a bound on each such measurement.

Lane words and receivers
------------------------

Word format
~~~~~~~~~~~

A lane word is 32 bits. A sample carries I in bits 31:16 and Q in bits 15:0,
both two's complement and limited to -32767 to +32767. A word whose upper half
is 0x8000 is therefore never a sample. Such a control word is decoded from its
lower half.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits 31:16
     - Bits 15:12
     - Bits 11:0
   * - Sample
     - I, not 0x8000
     - Q[15:12]
     - Q[11:0]
   * - Alignment marker
     - 0x8000
     - 0x1
     - frame number
   * - Fill
     - 0x8000
     - any value but 0x1
     - any

The transmitter sends a marker, then FRAME_LEN samples, then the next marker,
with frame numbers that count up by one modulo 4096. Fill words are inserted
anywhere for rate matching and are deleted. The link carries at most three
control words in a row. All four lanes carry the same sample instants with
markers at the same instants, and differ only by their skew and by their fill.

Lock
~~~~

Each receiver captures its lane's word on every rising edge of its lane clock,
classifies it in the next cycle and writes samples into its elastic buffer.
``count`` is the number of samples received since the last marker.

While unlocked, the receiver searches. A marker that arrives with ``count``
equal to FRAME_LEN increments a marker counter, and any other marker sets the
counter to 1. A sample that arrives with ``count`` equal to FRAME_LEN sets the
counter to 0. Every marker sets ``count`` to 0 and takes its frame number. When
the counter reaches 3 the lane is locked, and the next sample is the first
sample of a frame.

While locked, every sample is written. A sample with ``count`` equal to
FRAME_LEN means that the marker is missing: it starts the next frame, with the
frame number incremented, and counts as an error. A marker with ``count``
below FRAME_LEN is misplaced: it counts as an error and is otherwise ignored. A
marker in its place clears the error count and takes its frame number. A
second error in a row unlocks the lane. The word that causes it is not written,
and the search starts over with it (a marker sets the counter to 1).

A write into a full buffer (32 entries) is dropped. It unlocks the lane and sets
the lane's overflow level, which stays set until the lane locks again. The lane
is realigned at a frame start after it locks again.

A disabled lane (LANES.ENABLE clear) stays unlocked and writes nothing.
FRAME_LEN is static while every lane is disabled, so the receivers read it
without a synchronizer.

Buffer entry
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31:0
     - sample
   * - 43:32
     - frame number
   * - 44
     - frame start (first sample after its marker, or after a missing one)
   * - 45
     - parity, the exclusive OR of bits 44:0

The write pointer is six bits (five address bits and a wrap bit) and crosses to
the core in Gray code. The read pointer crosses back the same way. Both cross
through two-flop synchronizers.

A Gray code can be synchronized only while it changes by one bit at a time, but
a flush moves the read pointer by as many entries as the buffer holds, up to 31,
in one cycle. The code that crosses to the lane side is therefore taken from a
copy of the read pointer that moves by at most one entry per core cycle toward
it. While the core reads normally the copy equals the read pointer. After a
flush it lags by the flushed entries and catches up in at most 31 core cycles,
plus one for each entry read meanwhile. A read pointer seen late only makes the
write side see the buffer fuller than it is.

Core side of a buffer
~~~~~~~~~~~~~~~~~~~~~

The core converts the synchronized write pointer to binary. An entry is visible
to the core from the cycle in which the synchronized pointer passes it, and the
occupancy is the difference of the two pointers.

A lane is locked in the core's view when all of the following hold: the lane is
enabled, its synchronized lock level is 1, the core side of its buffer is out of
reset, and it has not timed out. A lane times out when its synchronized lock
level is 1 and its synchronized write pointer has not moved for 64 core cycles.
The longest legal run without a sample is four words (three control words and
the marker run), 17.3 core cycles, so 64 leaves margin for the synchronizer and
the ppm offset. The timeout clears when the pointer moves again. This keeps a
lane whose clock stopped with its reset released from stalling the other paths.

While a lane is not locked in the core's view, its read pointer follows the
synchronized write pointer, so its buffer is flushed.

The core reads a buffer memory only in a cycle that takes an entry, by a seek
or in the lane's slot, and only at a visible entry: one that the write side has
written and that the read pointer has not yet passed. The memory's read enable
is low in every other cycle, so an empty, flushed or disabled lane's memory is
never read. A head that a seek keeps is read again in its slot.

Deskew and slot scheduler
-------------------------

Reference lane
~~~~~~~~~~~~~~

The active reference lane is LANES.REF_LANE when that lane is locked in the
core's view, and otherwise the lowest-numbered locked lane. The scheduler needs
an active reference lane. Its words time the release of groups.

Groups and slots
~~~~~~~~~~~~~~~~

A group is the samples of one sample instant. It takes four consecutive core
cycles, called slots, one for each path in path order (path p is lane p). Slot p
reads lane p's buffer if lane p is admitted, and is empty otherwise. Groups
never overlap: a group starts only when the previous one has ended. Lane words
arrive at least 4.32 core cycles apart, so one path's samples are at least four
cycles apart.

The scheduler keeps the identity of the next group, a frame number F and a
position i within the frame (0 to FRAME_LEN - 1). After each group i is
incremented, and it wraps to 0 with F incremented at FRAME_LEN.

Release delay line
~~~~~~~~~~~~~~~~~~

The scheduler stamps each entry of the active reference lane with the core
cycle (an 8-bit count) in which it became visible. A group is released when all
of these hold:

* the reference lane's entry at its read pointer is visible,
* its age (the cycle count minus its stamp, modulo 256) is at least RELEASE,
* the previous group has ended.

The group's entry of the reference lane therefore issues exactly RELEASE core
cycles after it became visible, because entries arrive more than four cycles
apart. The latency from the reference lane's pin to the output is RELEASE plus a
fixed pipeline, and it repeats to within one core cycle, the sampling
uncertainty of the pointer synchronizer. RELEASE is read from its register at
every restart.

Restart, seek and admission
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A restart happens when the active reference lane changes (including from none
or to none), when RELEASE is written or REF_LANE is changed, and when the reference lane's
entry fails its identity check or is missing at release. At a restart the group
in progress finishes. Once it has left the scheduler, at most nine core_clk
edges after the cause (edges T + 2 to T + 9 for a register write that the core
takes at edge T), the stamps are discarded, the reference lane's buffer is
flushed of every visible entry, and every lane leaves the groups and seeks.

A locked lane that is not admitted seeks. It reads the entry at its read pointer
whenever one is visible and no read of its own is in flight. An entry without
the frame start flag is discarded. An entry with the flag is kept at the head
(the read pointer stays on it) with its frame number H.

After a restart the scheduler waits until the reference lane has a head. That
entry is the first trigger: its group is released by the rule above with the
identity (H, 0), and the scheduler runs. Samples between the restart and that
frame start are discarded. This keeps the latency of the new reference lane at
RELEASE plus the pipeline, and prevents groups from being lost, repeated or
overlapped when the reference lane changes.

While the scheduler runs, the next frame start to be released has the frame
number N, which is F when i = 0 and F + 1 otherwise. A head is compared with N
in every cycle. A head older than N (N - H modulo 4096 from 1 to 2047) is
discarded and the lane seeks on, so a lane that found its head too late for
one frame start catches the next one. At the start of every group with i = 0,
each lane whose head equals F is admitted and reads that entry in its slot. A
lane whose head is newer waits.

From a restart until the reference lane has its head, the other lanes are
flushed, because a head parked on an old frame start would fill its buffer
while the reference lane looks for a frame start. Once the reference lane has
its head H, N is H and the other lanes seek. A lane that leads the reference
lane may have flushed its entries of frame H and of any later frame that began
within its lead, and it is admitted at the first frame start left in its
buffer.

Identity check and deskew error
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every entry that a group reads is checked two cycles after its read. Its frame
number must equal F and its frame start flag must equal (i = 0). An admitted
lane whose entry is not visible at its slot, or fails the check, gets a deskew
error (a sticky flag), its slot is empty, and it leaves the groups and seeks
again. For the reference lane the same case also sets its flag and causes a
restart. A lane that leaves the groups for any reason is admitted again at a
later frame start. A lane that is disabled, reset or unlocked while it is
admitted leaves the groups at once. The group in progress at that moment may
find its entry missing and set its deskew error flag, and no later group does. A parity error sets a sticky flag and the sample is still
issued.

The check compares only the frame number and the frame start flag. A lane that
loses words inside a frame therefore issues misaligned samples until its next
frame start, which then arrives at a group with i other than 0 and fails the
check. At most one frame of such samples can leave.

RELEASE and the buffer budget
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A lane word takes 1/312.5 MHz = 3.2 ns, or 4.32 core cycles. RELEASE must cover
the latest lane's lag behind the reference lane, which is at most 12 words of
skew plus one word of fill difference, plus one core cycle for the difference
between the two lanes' synchronizer sampling:

.. math::

   13 \times 4.32 + 1 = 57.2 \ \text{cycles}

A lane that joins the groups must also have found its head before the
admission, which is decided three cycles before the first slot's read, and a
seek takes two cycles, so it needs 62.2 cycles. The reset value of RELEASE is
64, which leaves 1.8 cycles of margin. A lane that is later than that is not
admitted, or gets a deskew error.

The fullest buffer belongs to a lane that leads the reference lane by the same
13 words. Its entry for a group is read RELEASE + 3 + 57.2 cycles after it
became visible, at most 124.2 cycles. At one word every 4.32 cycles this is
28.8 word times, so at most 29 entries have arrived after it, and 30 entries
are occupied with the one being read. The write side sees the read pointer
through its own synchronizer, two lane cycles late, which adds at most one
more entry: 31 of 32. The copy that crosses lags the read pointer only after a
flush, while the entries that the write side still counts are ones it has
already written, so the lag adds nothing to this budget. RELEASE above 66 can overflow a buffer at full skew, and
the interface document gives the register's range.

Canceller engines
-----------------

Each engine owns one NCO, one PLL and a template for each of the four paths.

Fixed-point formats
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
   * - Sample x, residual e (I and Q each)
     - 16-bit two's complement integer, -32767 to +32767
   * - Template bin T (I and Q each)
     - 32-bit two's complement, 16 fractional bits (s15.16)
   * - hi(v), coarse bin value
     - v[31:14], 18 bits, 2 fractional bits (s15.2)
   * - Prediction y (I and Q each)
     - 18 bits, 2 fractional bits (s15.2)
   * - NCO phase, frequency word F, correction c, integrator
     - 40-bit unsigned, modulo 2^40, one cycle of the aggressor is 2^40
   * - Phase detector value
     - 38-bit two's complement

A bank word holds one bin, with I in bits 63:32 and Q in bits 31:0.

Template and bank organisation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A template has 128 bins over one aggressor period. Each engine has four
128 x 64 banks:

.. list-table::
   :header-rows: 1

   * - Bank
     - Contents
   * - 0
     - even bins of paths 0 and 1
   * - 1
     - odd bins of paths 0 and 1
   * - 2
     - even bins of paths 2 and 3
   * - 3
     - odd bins of paths 2 and 3

Bin b of path p lies in bank (2 p[1] + b[0]) at address {p[0], b[6:1]}. A
sample at bin b needs bins b and b + 1 (modulo 128, so bin 127 wraps to bin 0
of the same path). They are always in the two banks of one pair, so one read
of both banks gives both, and one write stores both:

* b even: both banks at {p[0], b[6:1]}, bin b from the even bank.
* b odd: the odd bank at {p[0], b[6:1]} and the even bank at
  {p[0], ((b + 1) mod 128)[6:1]}, bin b from the odd bank.

The interpolator swaps its operands for an odd b. Write-back and forwarding use
the same addresses.

NCO and interpolation
~~~~~~~~~~~~~~~~~~~~~

The NCO steps once per group, so every sample of a group uses the same phase
phi(g). The bin is b = phi[39:33] and the weight is w = phi[32:24] (0 to 511).
With A = T_p[b] and B = T_p[b + 1], for each of I and Q:

.. math::

   d = hi(B) - hi(A), \qquad y = hi(A) + \lfloor d\,w / 512 \rfloor

d has 19 bits and y stays between hi(A) and hi(B), so it fits 18 bits. The
engine's output is y for a sample that is valid and not void (see mode changes)
while the engine is enabled, and 0 otherwise.

Summing stage
~~~~~~~~~~~~~

For each of I and Q, with the sum over all engines:

.. math::

   s = 4x - \sum_e y_e, \qquad r = \lfloor (s + 2) / 4 \rfloor, \qquad
   e = \min(\max(r, -32767), 32767)

s needs 22 bits with eight engines. The residual e is the output sample
(smp_data = {e_I, e_Q}, smp_tag = p) and is the error for every update. A slot
that is empty or fails its identity check produces no output, and every output
port is 0 in such a cycle. With no engine enabled the output equals the input.

Template update
~~~~~~~~~~~~~~~

Every valid, non-void sample of an enabled engine updates bins b and b + 1 of
its path with the step shift mu (0 to 15). For each of I and Q:

.. math::

   \Delta_A = \lfloor e\,(512 - w)\,2^{7} / 2^{\mu} \rfloor, \qquad
   \Delta_B = \lfloor e\,w\,2^{7} / 2^{\mu} \rfloor

   A' = \mathrm{sat}_{32}(A_{base} + \Delta_A), \qquad
   B' = \mathrm{sat}_{32}(B_{base} + \Delta_B)

sat32 clamps to -2^31 and 2^31 - 1. Both words are written in one cycle, also
when w is 0. A_base and B_base are the newest values, as the visibility rules
below define. Release 1.1 can stop these updates (section Adaptation hold).

Visibility and forwarding
~~~~~~~~~~~~~~~~~~~~~~~~~

Let a sample's bank read be at edge r (cycle 0 of the pipeline). Its write-back
is at edge r + 11. The value of a bin at an edge is the last value written at
that edge or before.

* Prediction: A and B are the values at edge r, including a write at edge r
  itself. A read in the cycle that writes the same entry takes the written value
  through a bypass, never the memory's own read-during-write result.
* Write-back: A_base and B_base are the values at edge r + 10, that is, after
  every write before this sample's own. The engine forwards in-flight writes to
  get them.

Because one path's samples are at least four cycles apart, the next two samples
of a path predict from values that do not hold this sample's update, and the
third one does (r + 12 or later). Their own write-backs still add to the newest
value, so no update is lost. The reference model implements both rules.

Phase detector and PLL
~~~~~~~~~~~~~~~~~~~~~~

For each valid, non-void sample of an enabled engine, with d from the
interpolation, the phase detector value is

.. math::

   pd = e_I\,d_I + e_Q\,d_Q

the real part of the residual times the conjugate of the template slope. A
group's error P(g) is the sum of pd over its slots (38 bits). With the shifts kp
and ki (0 to 31) from the mode table, and sign extension to 40 bits before the
shifts:

.. math::

   I(g) = I(g-1) + \lfloor P(g) / 2^{ki} \rfloor, \qquad
   c(g) = \lfloor P(g) / 2^{kp} \rfloor + I(g)

   \phi(g+1) = \phi(g) + F + c(g-3)

all modulo 2^40. The correction of group g is applied to the NCO exactly four
groups later, so the loop does not depend on the spacing of the slots. A
positive P means that the aggressor's phase leads the NCO, and the correction
speeds the NCO up. Release 1.1 can stop the phase detector while the NCO keeps
stepping (section Adaptation hold).

Mode changes and clearing
-------------------------

The mode table holds 32 modes. Word 8m + e holds engine e's settings in mode m
(see the interface document). Words of engines at or above ENGINE_COUNT are
ignored.

A write to MODE loads mode m. The load starts at the edge L at which the core
takes the write, and the table words 8m to 8m + 7 are read in the eight
cycles after it. The new settings take effect at the switch edge S. This is
the edge at which the engines step their NCOs for the next group announced
once the eighth word has arrived (cycle -1 of its first slot, at L + 10 at the
earliest), or edge L + 16 if no group is announced by then. S therefore lies
between L + 10 and L + 16, and a switch at L + 16 can fall one or two edges
ahead of the NCO step of the next group, which is then the new mode's first
group. At the switch edge, in every engine:

* the enables, F, kp, ki and mu of the new mode take effect,
* phi is set so that the first group of the new mode has phi = F, and I and the
  four stored corrections are set to 0,
* the clear starts. Clear cycle k (k = 0 to 127, at edge S + 1 + k after the
  switch edge S) writes zero to address k of every bank of every engine.

A sample whose bank read is at an edge in S - 11 < r <= S + 128 is void. It
has no write-back, no forwarding and no phase detector value. This covers
updates in flight at the switch, which would otherwise write old values back
after the clear. The prediction of a void sample is 0 when it is read after
S - 4. A read at S - 4 or earlier has already left the engine (at edge
r + 3) with the old mode's prediction, which it keeps. Groups issued before the switch do not change
I or the stored corrections after it. Samples keep flowing uncorrected during
the clear. MODE_GROUP records the number of groups issued before the first
group of the new mode.

A MODE write completes on the register bus after the switch. A mode change that
arrives during a clear restarts the clear from address 0 at its own switch edge.
After core reset a clear runs with every engine disabled, and no mode is loaded.

Each engine has one clock gate, an ICGx8DC cell. Its enable is the engine's
enable, or the core reset, or a clear in progress, so that reset and clearing
reach every flop and bank. The enable is low in every other cycle: an engine
that is disabled, out of reset and not clearing has its clock stopped. An engine's output register is zero before its gate
closes, because its output is forced to zero while it is disabled and the clear
runs with the clock on. The summing stage also masks each engine's output with
an ungated copy of its enable.

Adaptation hold
---------------

Release 1.1 adds an adaptation hold. A group that samples HOLD (bit 0 of the
CONTROL register, see the interface document) at 1 teaches no template and no
loop, and cancellation goes on with what they have learned. You set HOLD while the
transmitter changes its power or the receive gain steps, so that the canceller
does not learn the transient. Release 1.0 has no hold, and release 1.1 with HOLD
at 0 behaves as the rest of this document describes.

Sampling edge
~~~~~~~~~~~~~

Every engine samples HOLD at the NCO step of each group, which is cycle -1 of
its first slot (section Pipeline). The group keeps the sampled value for its
four slots and its whole pipeline, up to its last write-back and its phase
detector sum. A group that samples 1 is held.

Let T be the edge at which the core takes a CONTROL write (section Register bus
crossing). HOLD takes the written value at edge T + 1, so a group whose NCO step
is at edge T + 1 or earlier samples the old value, and a group whose NCO step is
at edge T + 2 or later samples the new one. A write that sets HOLD therefore
holds exactly the groups whose NCO step is at edge T + 2 or later, until a write
that clears HOLD releases the groups by the same rule. The rule is given in
edges and not as a number of groups, because the scheduler releases groups at
no fixed spacing.

Held group
~~~~~~~~~~

A held group predicts, subtracts and outputs exactly as in release 1.0, from the
bin values that the visibility rules give. Its samples have no template
write-back, no forwarding entry and no phase detector value. For a held group g
the equations of section Phase detector and PLL then give

.. math::

   P(g) = 0, \qquad I(g) = I(g-1), \qquad c(g) = I(g)

   \phi(g+1) = \phi(g) + F + c(g-3)

so the NCO keeps stepping at the frequency that the integrator has learned, and
the corrections of the groups before the hold still reach it four groups after
each of them.
Groups that sampled 0 finish their write-backs and their P as usual, also when
these fall after edge T + 1, up to edge T + 16 for a group whose NCO step is at
T + 1. When HOLD clears, the first group that samples 0 adapts again, from the
bins and the integrator as the hold left them.

The bus side completes a CONTROL write only after the synchronized acknowledge
rises, at least three pclk cycles after T, which is later than T + 16. When a
write that sets HOLD completes, every group that sampled 0 has therefore made its
last update, and no update follows until a write clears HOLD.

Mode loads and resets
~~~~~~~~~~~~~~~~~~~~~

A mode load while HOLD is 1 switches, clears and voids as in release 1.0 (section
Mode changes and clearing), and HOLD stays 1. The groups of the new mode are
held from its first group, so its bins stay 0 and its output equals its input
until HOLD clears. core_rst_n clears HOLD with the rest of the core domain, and
presetn alone leaves it as it is.

Every engine samples the same level, so the block samples HOLD once for all
engines at the NCO step and carries the sampled level with the group's samples.
A disabled engine has no group to hold. The flops that release 1.1 adds are scan
flops on the core_clk chains, like every other functional flop (section Test).

Pipeline
--------

Cycle numbers count from the edge that registers the buffer read address
(cycle 0). The scheduler announces a group at cycle -2 of its first slot, and
the engines step their NCOs at cycle -1. In release 1.1 the engines also
sample HOLD at that edge.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Sample path
     - Template path
   * - -1
     - read address of slot
     - NCO holds phi(g), bank addresses from phi and p
   * - 0
     - buffer read
     - bank read of both neighbours
   * - 1
     - word registered
     - bank words registered (same-cycle write bypass applied)
   * - 2
     - parity and identity check, unpack, tag
     - d and d w registered
   * - 3
     - delay
     - y registered (engine output)
   * - 4
     - delay at the summing stage
     - engine outputs registered at the summing stage
   * - 5
     - sample and every prediction reduced to a carry-save pair
     -
   * - 6
     - residual added, rounded and saturated
     -
   * - 7
     - output register (at most 8)
     - residual registered in each engine
   * - 8
     -
     - update products and phase detector products
   * - 9
     -
     - products summed
   * - 10
     -
     - new bin values at the bank write port (forwarded base)
   * - 11
     -
     - bins written (at most 12)

The canceller loop from template read to write-back is 11 cycles, and a path's
sample three groups later sees the update. The phase detector sum of a group is
complete at cycle 13 of its first slot, and its correction at cycle 14, well
before the NCO step of the group four later (cycle 15 at the earliest).

Clocks, resets and crossings
----------------------------

Clocks
~~~~~~

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period (func)
     - Period (shift)
   * - core_clk
     - chip PLL, north centre
     - 0.7407 ns (1.35 GHz)
     - 10 ns
   * - lane_clk0 to lane_clk3
     - each lane's PHY, 312.5 MHz +-100 ppm
     - 3.1996 ns
     - 10 ns
   * - pclk
     - register bus
     - 10 ns
     - 10 ns

All six clocks are asynchronous to one another. Setup uncertainty is 25 ps on
core_clk, 100 ps on the lane clocks and 300 ps on pclk, and hold uncertainty is
8 ps on every clock.

Crossings
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Signal
     - Scheme
   * - lane_clkN
     - core_clk
     - write pointer, 6-bit Gray
     - two-flop synchronizer
   * - core_clk
     - lane_clkN
     - read pointer, 6-bit Gray, one bit per core cycle
     - two-flop synchronizer
   * - lane_clkN
     - core_clk
     - lock and overflow levels, lane-side reset done
     - two-flop synchronizer
   * - core_clk
     - lane_clkN
     - lane enable; frame length
     - enable synchronized; frame length static while disabled
   * - pclk
     - core_clk
     - request level; held address, write flag and data
     - synchronizer; data qualified by it
   * - core_clk
     - pclk
     - acknowledge level; held read data and error flag
     - synchronizer; data qualified by it
   * - core_clk
     - pclk
     - core reset level
     - reset synchronizer in pclk

The first two rows are the eight Gray pointer buses. Each bit must arrive
within 600 ps of its launch and the bits of one bus within 100 ps of each
other. Every crossing is bounded by a maximum delay of 600 ps at most.

Resets
~~~~~~

Each reset input is asserted asynchronously and released through a reset
synchronizer in the domain that it resets. The synchronizer's output then
passes through two more flops without an asynchronous clear, and only their
output drives the domain's synchronous resets and any logic that reads the
reset state. An asynchronous assertion therefore never reaches running logic in
the middle of a cycle. Every functional flop has a synchronous reset or none,
so every one of them can be a scan flop. In test mode the synchronizers are
bypassed by the reset input.

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain that it clears
   * - lane_rst_nN or core_rst_n
     - lane N's receiver and the write side of its buffer (lane_clkN)
   * - lane_rst_nN or core_rst_n, and then until the lane side is out of reset
     - the read side of lane N's buffer (core_clk)
   * - core_rst_n
     - the rest of the core domain
   * - presetn
     - the bus side of the register file (pclk)

The two pointers of a buffer are reset together, because a reset of one alone
makes the Gray pair jump by several bits and invents or repeats entries. A
lane's read side leaves reset only after the lane side has, because the
lane-side synchronizer's output, synchronized into core_clk, also holds it. That
output rises only after lane clock edges have cleared the write pointer and the
lock level, so the core never reads a stale pointer. The read side also waits
until it has seen that level low since its own reset began, because a level
left high from before a short lane reset, or from before the lane clock
stopped, would otherwise release it at once. For the same reason the lane's
synchronized overflow level reads 0 while the read side is in reset, so a level
left high on the lane side gives no overflow event after a core reset.

What a reset of one domain alone does:

* lane_rst_nN: lane N unlocks at once in the core's view and leaves the groups.
  If it was the reference lane, the scheduler restarts on the next locked lane.
  Lane N is admitted again at a frame start after it locks again. The other
  paths continue without loss. A lane whose clock stops while its reset is held
  is unlocked in the core without its clock.
* core_rst_n: the whole core domain and the lane side of every buffer are
  cleared. Every register returns to its reset value, no mode is loaded and the
  lanes are disabled, so no samples flow until the lanes are enabled again. A
  register access during the reset ends with an error and is not performed.
* presetn: the bus side returns to idle. An access in progress is dropped on the
  bus side. It may already have been performed in the core, and is never
  performed twice.

Register bus crossing
~~~~~~~~~~~~~~~~~~~~~

Every register is in the core domain. The bus side holds the address, write
flag and data and raises a request level. The core performs the access once the
synchronized request rises, holds the read data and raises an acknowledge
level. The bus side completes the access when the synchronized acknowledge
rises, and lowers the request. The core lowers the acknowledge when the
request has fallen, and the bus side starts the next access only when it sees
the acknowledge low. After its own reset each side waits until it sees the
other side's level low before it takes part again, so a reset on either side
returns both to idle without creating an edge, and no access is performed twice.

The core takes an access at the second core_clk edge after the edge at which
the synchronized request rises. At the first of the two edges the core
registers the held address, write flag and data, and at the second it performs
the access. This edge is the edge L of a MODE write (section Mode changes and
clearing) and the edge T of a CONTROL write (section Adaptation hold).

Seen from the pins, the bus side raises the request at the pclk edge that ends
the setup phase of an access, and the request's two-stage synchronizer makes
it rise at the second or third core_clk edge after that pclk edge, as the first
stage captures it. T is therefore the fourth or fifth core_clk edge after the
pclk edge that ends the setup phase, and a testbench that sees only the pins
must allow both.

Floorplan
---------

.. code-block:: text

                 north: core_clk, core_rst_n (centre), APB and pclk (east third)
   +------+-------------------------------------------------------+-----------+
   | L0   | banks 0 and 1 of engines 0..3, paths 0 and 1           | mode      |
   | EB0  |                                                        | table,    |
   | L1   | engine slices 0..3, west to east                       | registers |
   | EB1  | sample delay line along the centre  ---->              | summing   |  east:
   | L2   |                                                        | stage,    |  smp_*
   | EB2  |                                                        | output    |
   | L3   | banks 2 and 3 of engines 0..3, paths 2 and 3           | registers |
   | EB3  |                                                        |           |
   +------+-------------------------------------------------------+-----------+
                 south: scan_in, scan_out, scan_en, test_mode

The outline is 2:1, long east to west, and sized for 63% utilization. Each
lane owns a quarter of the west edge: its pins, capture registers, receiver,
buffer and synchronizers stay in that band, with the buffer's pin edge facing
the core. Each engine is a vertical slice with two banks against the north edge
and two against the south edge, mirrored in pairs so that their pin edges face
one shared channel. The summing stage and the output registers sit in front of
the east pins.

Instances
~~~~~~~~~

The floorplan, the clock tree scripts and the testbench's port checks find the
memories and clock gates by these instance names, which stay the same from the
RTL to the final netlist.

.. list-table::
   :header-rows: 1

   * - Instance
     - Cell
     - Function
   * - ``gen_lane[N].u_buffer.u_ram.u_macro``
     - fakeregfile_32x46
     - elastic buffer of lane N (read port on core_clk, write port on lane_clkN)
   * - ``gen_engine[E].u_engine.gen_bank[B].u_bank.u_macro``
     - fakeregfile_128x64
     - template bank B of engine E
   * - ``u_mode_table.u_ram.u_macro``
     - fakeram_256x64
     - mode table
   * - ``gen_engine[E].u_engine.u_clock_gate.u_cell``
     - ICGx8DC_ASAP7_75t_L
     - clock gate of engine E

Sizes
-----

Each engine holds about 15,000 cells after synthesis, and the rest of the level
about 7,600, so the level holds 7,600 + 15,000 x ENGINE_COUNT cells before
layout. Placement adds about 5% in port and repair buffers, and the clock tree
stage adds hold buffers at the memory inputs and on the scan paths. ENGINE_COUNT
is 4, the value that comes nearest to 85,000 placed cells with those buffers
counted (see the engine count record in runs/).

.. list-table::
   :header-rows: 1

   * - Item
     - Size
   * - Cells after synthesis, four engines
     - 68,177, of which 14,598 registers
   * - Cells after placement
     - 71,684
   * - Template banks, fakeregfile_128x64
     - 16 x 8.36 x 33.6 um
   * - Elastic buffers, fakeregfile_32x46
     - 4 x 6.08 x 16.8 um
   * - Mode table, fakeram_256x64
     - 16.72 x 42.0 um
   * - Memory area
     - 5,605 um2
   * - Standard cell area at the floorplan, grown by 15%
     - 9,707 um2 x 1.15
   * - Core at 63% utilization, 2:1
     - 232.2 x 115.0 um
   * - Die, with a 1.08 um margin
     - 234.4 x 117.2 um

The core area is the cell area, grown by the 15% that placement showed for scan
flops, taps, port buffers and repair, plus the memory area, divided by 0.63.
Each engine slice is (232.2 - 21.6 - 40.0) / 4 = 42.7 um wide, which leaves a
26 um channel between its two banks for the engine's logic. The west column of
21.6 um holds the lane receivers and buffers, and the east column of 40 um the
mode table, the register file and the summing stage.

Clock trees and power
---------------------

The core tree is built from the north-centre pin with inverting or balanced
clock cells. Memory clock pins join the register tree, so they see the same
latency as the flops. Each lane's tree stays in its band. Insertion delay must
be at most 380 ps and skew at most 60 ps on core_clk and on each lane clock at
SS.

The template banks' clock pins need high and low phases of at least 0.333 ns
(45% of the core cycle). The memories' abstract views carry no pulse-width
figure, so the constraints set this one. The timer checks a phase as the half
cycle plus the early arrival of the closing edge, less the late arrival of the
opening edge, plus its credit for reconvergent pessimism. The credit gives back
the derates on the shared path and nothing else. A bank pin therefore loses
more than the rise-minus-fall delay of its path. It also loses the spread
between early and late arrival that remains without derates, because the timer
times early arrivals with the low end of each clock pin's capacitance range and
late ones with the high end, and the part of the derates that the credit leaves
at the engine clock gate, whose open and closed falling arcs keep up to 2 ps of
its derate. At release 1.0.1's worst bank the first of these is about 24 ps
(the budget record of spc6 in runs/). The table below is release 1.0's budget of
rise-minus-fall delay alone, which its tree meets. The widths lost in the
timer's check are budgeted for ``spc6`` (section Clock tree of spc6).

.. list-table::
   :header-rows: 1

   * - Stage to a bank clock pin
     - Duty-cycle loss at SS
   * - Port driver model (BUFx2) and the first clock inverter, root net 10 fF or less
     - 10 ps
   * - Trunk and branches to the engine gate, inverters or CKINVDC cells only
     - 10 ps
   * - Engine clock gate, ICGx8DC
     - 3 ps
   * - Levels after the gate and the leaf, one leaf driver per bank
     - 10 ps
   * - Margin
     - 4 ps

The power grid uses M1 rails, M5 and M6 straps and M7 straps as the supply
pins. M5 straps over the template banks join their M4 supply pins. The static
drop must be at most 3% per rail with 2.0 mW per template bank, 0.5 mW per
elastic buffer and 0.2 mW for the mode table. These rest on abstract macros, so
the drop figures are estimates.

Constraints
-----------

One constraints file, ``constraints/spc.sdc``, serves the layout and both
sign-off modes. Sign-off names the mode, and the layout reads the file with
none. Sign-off times each mode at SS, TT and FF.

.. list-table::
   :header-rows: 1

   * - Mode
     - Clock periods
     - scan_en and test_mode
     - What it holds
   * - func
     - as in the section Clocks
     - held at 0 by case analysis
     - normal operation, with every reset released through its synchronizer
   * - shift
     - 10 ns on every clock
     - held at 1 by case analysis
     - scan shift through the chains, with the engines' clock gates open and
       the reset synchronizers bypassed by the reset inputs
   * - layout (no mode)
     - as in func
     - free
     - the paths of both modes at once, so that repair also sees the shift
       paths

The clocks and their setup and hold uncertainties are those of the section
Clocks, and every clock is propagated once the tree is built. Cell and wire
delays are derated by 5% early and late, and the memories' cell delays by 10%.
Each memory clock pin has a minimum pulse width of 333 ps in both phases
(section Clock trees and power). Every input is driven by a BUFx2 model and
every output drives 4 fF.

Port budgets
~~~~~~~~~~~~

An input's budget is the time after the clock edge at which its data
arrives, and an output's budget is the time that the outside needs before the
next edge. Except where the table says otherwise, a budget counts from the mean
clock arrival at the registers of the port's domain, so that the tree's own
insertion delay is left out.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - func, late / early
     - shift, late / early
   * - lane_dataN
     - lane_clkN
     - 1,400 / 250 ps from the clock pin
     - 3,000 / 0 ps
   * - smp_valid, smp_tag, smp_data
     - core_clk
     - 300 / 0 ps
     - 3,000 / 0 ps
   * - psel, penable, pwrite, paddr, pwdata, prdata, pready, pslverr
     - pclk
     - 4,500 / 0 ps
     - 3,000 / 0 ps
   * - scan_in[n], scan_out[n]
     - the chain's clock (section Test)
     - 30% of its period / 0 ps
     - 3,000 / 0 ps
   * - scan_en, test_mode
     - core_clk
     - held constant
     - held constant
   * - core_rst_n, lane_rst_nN, presetn
     - none
     - at most 600 ps from the pin, no hold check
     - at most 600 ps from the pin, no hold check

The layout also adds shift mode's early budget on the lane inputs, because once
the tree is built it is the tighter of the two.

Exceptions
~~~~~~~~~~

The table gives every exception of the constraints, with the endpoints that it
covers in each mode, as the third and fourth runs of the whole sign-off counted
them (Whole sign-off record; the Timing exceptions record lists each call). Where one line is repeated for each reset input
or each lane, the counts are given for each. The last column names what takes
the place of the timing that the exception removes.

.. list-table::
   :header-rows: 1
   :widths: 24 9 9 29 29

   * - Command
     - Func
     - Shift
     - Reason
     - Check that stands in
   * - ``set_case_analysis`` on scan_en and on test_mode (sign-off only)
     - both held at 0
     - both held at 1
     - Each sign-off mode times only its own paths.
     - The other sign-off mode, which times those paths.
   * - ``set_max_delay 600 -ignore_clock_latency -from`` scan_en and test_mode
       (layout only)
     - not read
     - not read
     - The layout leaves both controls free, and both stand still while the
       clocks run. Timed against core_clk they would cross into every other
       domain.
     - The case analysis of the sign-off modes.
   * - ``set_false_path -hold -from`` scan_en and test_mode (layout only)
     - not read
     - not read
     - Neither control changes near a clock edge.
     - The case analysis of the sign-off modes.
   * - ``set_max_delay 600 -ignore_clock_latency -from`` each reset input
     - core_rst_n 24, lane_rst_nN 5 each, presetn 3
     - core_rst_n 2,283, lane_rst_nN 49 each, presetn 37
     - A reset is asserted asynchronously and has no clock, so its wires are
       bounded by the crossing budget.
     - The reset synchronizer structure (section Resets), and the crossings
       check's reset scheme for core_rst_n.
   * - ``set_false_path -hold -from`` each reset input
     - as above
     - as above
     - The reset is released through a synchronizer of its own domain.
     - As above.
   * - ``set_max_delay 600 -ignore_clock_latency -from`` lane_clkN ``-to``
       core_clk
     - 9 per lane
     - 9 per lane
     - The write pointer, the lock and overflow levels and the lane side's
       reset level reach the core through two-flop synchronizers.
     - The crossings check (synchronizer scheme). The Gray bus check (``make
       gray-buses``) for the pointer bits: each bit within 600 ps, the bits of
       a bus within 100 ps.
   * - ``set_false_path -hold -from`` lane_clkN ``-to`` core_clk
     - 9 per lane
     - 9 per lane
     - The synchronizers take the place of a hold check.
     - As above.
   * - ``set_max_delay 600 -ignore_clock_latency -from`` core_clk ``-to``
       lane_clkN
     - 64 per lane
     - 64 per lane
     - The read pointer and the lane enable reach the lane through
       synchronizers. FRAME_LEN is static while every lane is disabled.
     - The crossings check (synchronizer scheme) and the Gray bus check, as
       above. Nothing verifies the frame length: the crossings check lists it
       as static, with its reason.
   * - ``set_false_path -hold -from`` core_clk ``-to`` lane_clkN
     - 64 per lane
     - 64 per lane
     - As above.
     - As above.
   * - ``set_max_delay 600 -ignore_clock_latency -from`` pclk ``-to`` core_clk
     - 44
     - 44
     - The request level reaches the core through a synchronizer, and the held
       address, write flag and data are qualified by it.
     - The crossings check (synchronizer scheme for the request, qualified
       scheme for the held words).
   * - ``set_false_path -hold -from`` pclk ``-to`` core_clk
     - 44
     - 44
     - The held words are stable when the core samples them.
     - As above.
   * - ``set_max_delay 600 -ignore_clock_latency -from`` core_clk ``-to`` pclk
     - 34
     - 34
     - The acknowledge level reaches the bus side through a synchronizer, and
       the held read data and error flag are qualified by it.
     - The crossings check (synchronizer scheme for the acknowledge, qualified
       scheme for the read data).
   * - ``set_false_path -hold -from`` core_clk ``-to`` pclk
     - 34
     - 34
     - The read data are stable when the bus side samples them.
     - As above.

The same run counts 14 exceptions and 6,606 excepted endpoints over 61,712
timed endpoints. The timer merges the 32 calls that each mode makes into 14
commands (11 maximum delays and 3 hold false paths). The excepted endpoints are
the counts above added up over every call of both modes, 834 in func and 5,772
in shift, so an endpoint under a maximum delay and its hold false path counts
twice. The timed endpoints are those of func (30,860) and shift (30,852) added
up.

Two exceptions cover more endpoints than their reasons name.

In shift mode, test_mode makes each reset synchronizer pass its reset input
straight to the domain (section Resets). The 600 ps bound from a reset input
then reaches every synchronously reset flop of the domains that it clears, not
only the synchronizers: 2,283 endpoints from core_rst_n, 49 from each
lane_rst_nN and 37 from presetn, for each of the two commands. A timing session
on the same run's netlist and extraction finds 2,285 distinct endpoints in all.
On those paths the bound is the only setup constraint, and their hold is not
timed, because the hold false path from the same input covers them. The test
program keeps every reset input still while the clocks run (section Test), so
no hold check is lost. The worst
of them leaves 142 ps at SS (core_rst_n to an NCO phase register). Four of
these endpoints, the lane side's reset level flops
(``gen_lane[N].u_buffer.write_ready``), have no other path in shift: their data
input is the inverted lane reset, which the bypass takes straight from the
reset inputs. The sign-off's audit, which looks at the paths before any
exception, therefore lists these four as unconstrained in shift. Under the
bound their setup leaves 355 ps to 392 ps at SS. In func they are timed from
the last stage of the lane's reset synchronizer.

From core_clk to each lane, only 7 of the 64 endpoints are the synchronizer
inputs that the reason names (six read pointer bits and the lane enable). The
other 57 are reached from the frame length register: the lane receiver's
counters and flags, the buffer's write pointers, and the frame number, frame
start, parity and write enable inputs of the buffer memory. These are held to
the 600 ps bound like the synchronized bits, although the frame length does not
change while they run. One of them has the worst setup slack in shift (42.9 ps
at SS, to the parity bit of lane 3's buffer) and the fifth worst in func.


ECOs of releases 1.2 and 2.2
----------------------------

Release 1.2 of spc is release 1.1's adaptation hold together with the buffer
crossing mend (sections Buffer entry and Resets), built as one ECO on the
routed layout of release 1.0.1, which stays buildable as it is. Release 2.2 of
spc6 is the crossing mend as an ECO on release 2.1's routed layout, whose spare
cells it keeps. In both, the patched RTL is synthesized with the release's own
script, and the cones of the registers and memory pins whose function changed
are copied into the layout beside the new flops. Every start cell keeps its
place and size, the new cells go into free sites near their loads, and only the
new nets may be buffered. Each level's sign-off configuration holds the pins,
their order, the outline, the placement and the clock tree frozen against the
start layout, with the swept gates and the new flops listed.

The goals come from each patch's synthesized size. On spc the cones of 41
changed endpoints and 29 new flops (5 hold registers and the 24 flops of the
four buffers' read pointer copies) hold 560 cells, and on spc6 the cones of 32
endpoints and 24 new flops hold 446. With room for repair buffers and tie cells,
the ECOs add at most 650 and 600 cells. Each added cell touches about three nets,
and the router moves some neighbours, so at most 1,800 and 1,500 nets are
rerouted. A trial of each ECO stage ran before these goals were written down,
and gave 568 cells and 1,123 nets on spc, 503 cells and 779 nets on spc6.

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal, release 1.2
     - Goal, release 2.2
   * - cells_added (repair buffers included)
     - at most 650
     - at most 600
   * - nets_rerouted
     - at most 1,800
     - at most 1,500

Release 2.0: the six-engine derivative spc6
-------------------------------------------

A second product of the modem tracks six aggressor clocks, so the block is also
built with ENGINE_COUNT = 6 as a level of its own, ``spc6``. It has release
1.1's function, adaptation hold included, and the same ports, clocks, modes,
register map and targets. It holds 24 template banks and 29 memories in all,
and ID reads 0x5350_0264. The top and its views are named ``spc6``, so one chip
library can hold both blocks. Its limits are those of ``spc`` with its own
cells ceiling and die area goal.

The derivative is built from spc's patched sources, release 1.1's for its
release 2.1 layout and release 1.2's for the ECO of release 2.2. Its own patches
rename the top, set ENGINE_COUNT to 6 and set the testbenches to six engines,
and no RTL change of function is its own. Release 1.0.1 is built from the same
checkout and its layout does not change.

Sizes at six engines
~~~~~~~~~~~~~~~~~~~~

Both levels are synthesized with the release's script. The sign-off machine
takes about 110,000 synthesized cells in one level, and ``spc6`` stays below
that.

.. list-table::
   :header-rows: 1

   * - Item
     - spc, release 1.1, four engines
     - spc6, six engines
   * - Cells after synthesis
     - 68,249
     - 99,336
   * - Registers
     - 14,603
     - 20,989
   * - Area after synthesis, memories included
     - 15,149.4 um2
     - 21,720.3 um2
   * - SLVT share after synthesis
     - 3.91%
     - 3.39%
   * - Memories
     - 21, 5,605 um2
     - 29, 7,852 um2

Each added engine brings about 15,500 cells. The cells ceiling of the limits is
twice the synthesized estimate, 198,000. At the floorplan the netlist of
``spc6`` holds 14,098 um2 of standard cells by their LEF areas.

Outline of spc6
~~~~~~~~~~~~~~~

The outline is sized as for ``spc``. The cell area grows from the synthesized
netlist to placement by scan flops, taps, port buffers and repair, and this
growth was measured again at six engines (1.150, as at four engines; see the
floorplan record of spc6 in runs/). The core is then (14,098 x 1.15 + 7,852) / 0.63 =
38,200 um2 at 2:1.

.. list-table::
   :header-rows: 1

   * - Item
     - Size
   * - Core
     - 277.56 x 137.70 um
   * - Die, with a 1.08 um margin
     - 279.72 x 139.86 um, 39,121.6 um2
   * - Engine slices
     - 6 x 35.99 um, from x = 22.68 to 238.64 um
   * - Channel between the two bank columns of a slice
     - 19.27 um
   * - West column (lanes and buffers)
     - 21.6 um
   * - East column (mode table, registers, summing stage, output registers)
     - 40.0 um

The outline is frozen since the first full pass of ``spc6`` routed. Placement
measured 63.0% utilization in it, with 104,378 cells (16,030 um2), 6,081 taps
(177 um2) and the memories, so the growth from the synthesized netlist is 1.150
with taps counted. The die area goal of the limits can narrow to this die.

The floorplan follows the data flow as for ``spc``. Each slice is
(277.56 - 21.6 - 40.0) / 6 = 35.99 um wide, with two banks against the north
edge and two against the south edge, mirrored so that each pair's pin edges
face the channel. The lane buffers are placed in their lane's quarter of the
west edge, and the mode table against the north edge at the west side of the
east column.

The pins keep their sides and order. Each lane's pins lie in its quarter of
the west edge (34.4 um), off the rows of its buffer. The sample outputs lie on
the east edge. core_clk and core_rst_n lie in the middle 10 um of the north
edge, and the register bus with pclk in the north edge's east third. The scan
and test ports lie on the south edge.

Clock tree of spc6
~~~~~~~~~~~~~~~~~~

The core tree keeps the release's structure, a CKINVDC root at the pin with
balanced buffers below it, because CKINVDC cells on every level lost 40 to 60 ps
of pulse width at the banks in release 1.0. A BUFx12f sits between the core_clk
pin and the root inverter, so that the port's driver sees 1.7 to 2.3 fF and not
the inverter's 6.4 to 9.2 fF. The tree reaches 139 um west and east of the
north-centre pin and 140 um south. The 37.35 ps between the half cycle and 333
ps are shared out as widths lost in the timer's check at SS, derived stage by
stage from the timer's own pulse-width figure (the budget record of spc6 in
runs/).

.. list-table::
   :header-rows: 1

   * - Stage to a bank clock pin
     - Worst bank, first trial tree
     - Worst bank, with the pin buffer
     - Width lost
   * - Port driver model (BUFx2), pin buffer, root inverter and their nets
     - 13.4 ps
     - 6.0 ps
     - 13.5 ps
   * - Trunk and branches to the engine gate's clock pin
     - 9.6 ps
     - 8.4 ps
     - 9.85 ps
   * - Engine clock gate (ICGx8DC), the levels after it, the leaf driver and
       the bank's net
     - 12.9 ps
     - 12.9 ps
     - 14.0 ps

Without the pin buffer the port driver model alone took 11.5 ps, since the
BUFx2 model saw the root inverter's capacitance range. The width at each engine
gate's clock pin must be at least 347 ps, and the width lost from there to each
of its bank pins at most 14 ps. The rise-minus-fall delay at a bank pin is at
most 10 ps. The clock tree check takes these three bounds beside the 333 ps at
every bank pin. With the pin buffer the worst bank keeps 343.1 ps at placement
and 344.4 ps on the routed layout.

Loop cycles at six engines
~~~~~~~~~~~~~~~~~~~~~~~~~~

The long paths grow with the die. The summing stage reduces the sample and six
predictions (seven terms, one carry-save level more than with four engines),
the residual travels about 220 um to the westmost slice, and every engine
output travels as far back. Each of these already has a cycle of its own
(cycles 4, 5 and 7 in section Pipeline), so they are closed by placement and
logic depth first. A pipeline stage added for six engines must keep the output
register at cycle 8 at most, the write-back at cycle 12 at most, the correction
registered by cycle 14, and the same stage count in every slice. The latency
check reports all three for every bank.

Spare cells
~~~~~~~~~~~

Release 2.1 of ``spc6`` adds groups of spare cells to the layout, so that a
late change of function can be made in the metal layers alone. The late
changes expected in this block are small: a register field or its decode, an
enable or gating term in an engine's update or in the scheduler, a status bit,
or a pipeline flop. Each needs a few two-input gates, an and-or term, an
inverter and at times a flop, and a group holds exactly that mix.

.. list-table::
   :header-rows: 1

   * - Cell
     - In a group
     - Use in an ECO
   * - NAND2x1, NOR2x1
     - 2 each
     - decode and enable terms
   * - INVx1
     - 2
     - the polarity of a term
   * - AOI22x1, OAI21x1
     - 1 each
     - a select or a gating term in one cell
   * - XOR2x1
     - 1
     - a compare or a toggle
   * - BUFx4
     - 1
     - a new net with a long run or many loads
   * - SDFHx1
     - 2
     - a status bit or a pipeline flop
   * - TIEHIx1, TIELOx1
     - 1 each
     - the group's high and low levels
   * - Group
     - 14
     - 1.79 um2 by the cell LEF

All are LVT cells. The gates are the smallest drives that synthesis may use,
and the flop is the scan flop of the chains, so that a used spare flop can be
stitched into a chain in metal. A group is placed as two short rows around its
point, the flops and ties on one row and the gates on the row above.

The count follows from the row area outside the memories and their halos
(1.08 um on every side), with one group for each 400 um2 of it. The tree stage
lays a 20 um grid over the core and places a group in every tile whose rows
are at least half free, at the free point nearest the tile's centre. It then
adds groups to every region that holds fewer than two, counting a group only
when it lies 2 um inside the region, because the region's registers still move
a little in later repair. Last, it adds a group at the row point farthest from
every group until no point lies more than 22 um from one, which keeps 3 um of
the 25 um bound for legalization. The ends of the two outer engine channels
need this, because their tiles are mostly memory.

.. list-table::
   :header-rows: 1

   * - Item
     - spc6
   * - Row area outside the memories and halos
     - 28,789 um2
   * - Groups at one per 400 um2
     - at least 72
   * - Groups on the 20 um grid
     - 74
   * - Groups added so that every region has two
     - 7
   * - Groups added for the 25 um bound
     - 3
   * - Groups
     - 84
   * - Spare cells
     - 1,176, 150.6 um2

The regions are the parts of the block where a late change is most likely, and
they are found from the design, not from fixed coordinates. A region of
registers is the middle 80% of the spread of its registers' places in x and in
y. An engine's region is the channel between its two bank columns, clear of the
halos, over the height of the core.

.. list-table::
   :header-rows: 1

   * - Region
     - Found from
   * - Lane receiver N (0 to 3)
     - the registers of ``gen_lane[N].u_receiver``
   * - Scheduler
     - the registers of ``u_scheduler``
   * - Engine slice E (0 to 5)
     - the channel between ``gen_engine[E].u_engine.gen_bank[0]`` and
       ``gen_bank[1]``
   * - Summing stage and output registers
     - the registers of ``u_summing``
   * - Register block
     - the registers of ``u_registers``

Every region must hold at least two groups, so that a change there still finds
a group nearby when the nearest one is used. No point of a row outside the
memories and halos may lie more than 25 um from the nearest group. The corner
of a 20 um tile lies 14.1 um from its centre, and the bound leaves room for a
group moved off a halo and for tiles mostly covered by memory, which get no
group. The floorplan check takes the count, the mix, the regions and the
distance on the final layout.

Every input of a group's cells, the flops' D, SI, SE and CLK included, is tied
low through the group's own TIELO, so no spare input floats and no tie net
leaves its group. The outputs are left open. The TIEHI drives a net of its own
with no load, and is kept for an ECO that needs a high level. A group's TIELO
drives 28 pins. The cell libraries and the constraints set no fan-out limit, so
the timer holds the tie net to the TIELO's max_capacitance of 46.08 fF, which
the sign-off's electrical check judges. Spares are named
``spare_GG_KIND_N`` (GG the group), and the tie nets ``spare_GG_lo`` and
``spare_GG_hi``.

The spares are placed at the clock tree stage, right after the trees are
built, so that the builder never sees a spare flop and the stage's repair, the
router and every later step see the spares in place. Each spare is set
dont_touch as it is made, with its group's tie nets, because repair would
otherwise remove a buffer without a load or resize a gate (design review, S1).
The stage's detailed placement legalizes the spares, and they are then held
(FIRM), so no later legalization moves them. Each later stage counts its
spares against the tree stage's list when it saves, and stops if a spare was
removed, changed cell, moved or lost dont_touch. Its log reads, for example:

.. code-block:: text

   Spare cells: 1176 in this stage, 1176 in the tree stage's list, 0 removed, 0 resized, moved or no longer dont_touch

A spare flop is exempt from the floorplan check's scan item and from the scan
chain script only while its CLK is on a tie net. To take a spare into use in a
metal-only ECO, you:

* remove its inputs from the group's tie net in metal,
* wire its inputs and output to the logic,
* for a flop, stitch it into the nearest chain of its clock, with SI from the
  chain and SE on scan_en, and hang its CLK on the nearest leaf of that clock
  that drives registers (a leaf that clocks a memory is passed over, as for
  release 1.1's flops).

Once its CLK is on a clock net, the floorplan check's scan item and the scan
chain script count a used spare flop again, so it must then be on a chain.

The setting stands in each stage's stamp, so a layout with spare cells and one
without never share a database. Release 2.1's layout, which release 2.2's ECO
starts from, is built with them in build/spc6.

Test
----

Scan flops replace the functional flops after the floorplan, and the chains
are stitched by location after the first global placement. There are 12 chains:
chains 0 to 6 on core_clk, chains 7 to 10 on lane_clk0 to lane_clk3 and chain
11 on pclk. No chain ends on a synchronizer's first stage. scan_en drives the
test enable of the engines' clock gates. The flow's own constraints leave
scan_en free, so that shift paths behind the engine gates get hold repair, and
only the sign-off shift mode holds it at 1.

In test mode each reset input drives its domain's synchronous resets directly.
The test program changes a reset input only while every clock is stopped, and
holds all of them high while scan_en is high.
