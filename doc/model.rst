Colesberg-SPC reference model
=============================

The reference model in ``model/`` is written from the specification alone, in
Python 3 with the standard library. It computes the residual of every sample
bit for bit from the sample, the slot timing and the mode settings, and it
gives the groups that the lane receivers and the scheduler form from a set of
lane words. You run it from the project root, either as ``python3 -m model``
or as ``python3 model/spc_model.py``.

Commands
--------

.. list-table::
   :header-rows: 1

   * - Command
     - Input
     - Output
   * - ``selftest``
     - none
     - one line per directed case and a final ``N passed, N failed``
   * - ``replay [FILE]``
     - simulation log, standard input if no file is given
     - the first ten mismatches and ``N passed, N failed``
   * - ``run [FILE]``
     - canceller event file
     - ``r path e`` for every valid slot
   * - ``lanes [--slots] FILE``
     - lane word file
     - groups and lane events, or slot lines for ``run``

``replay`` and ``run`` take ``--engines N`` (6 by default). Every command
exits with 1 on a failure.

Canceller events
----------------

The canceller is driven by core edges. A ``cfg`` line gives one engine's
settings for the next ``switch`` line, and an engine without a ``cfg`` line
is disabled in that mode. Numbers are decimal, while F and the samples are
hexadecimal.

.. code-block:: text

   cfg <engine> <enable> <F> <kp> <ki> <mu>
   switch <S>
   slot <r> <path> <valid> <x>

Slots with the same start ``t = r - path`` form one group, and the NCO of
every engine steps once per group, also when every slot of the group is
invalid. A group belongs to the mode whose switch edge is at or before
``t - 1``, so the first group of a new mode has phi = F. The model applies
bank writes in edge order before the reads of the same edge, so a prediction
sees a write at its own edge. A write-back adds its step to the bin as it
stands just before its own edge, so two updates of one bin in flight both
count. A read at S - 11 < r <= S + 128 is void, and the clear writes zero to
address k at edge S + 1 + k. The model raises an error when two groups
overlap or the edges go backwards.

Replay
------

``replay`` looks for ``TRACE`` anywhere in a line and ignores every other
line, so you can feed it the whole simulator log.

.. code-block:: text

   TRACE cfg <engine> <enable 0|1> <F hex> <kp> <ki> <mu>
   TRACE switch <S>
   TRACE slot <r> <path> <x hex8> <e hex8>

Edges can count from any origin. Slots that are absent from the log are
empty, and a group that appears with one slot still steps the NCO once. A
mismatch is printed with the log line number, the sample and both residuals
as hexadecimal and as I and Q. A ``TRACE`` line that does not parse counts
as a failure.

Lane words
----------

The lane file sets FRAME_LEN, RELEASE, REF_LANE and ENABLE, schedules
register writes, and lists words with the core cycle in which the entry
they would write becomes visible.

.. code-block:: text

   frame_len 8
   release 64
   ref_lane 1
   enable 0xf
   at <cycle> release|ref_lane|enable <value>
   word <lane> <cycle> <word hex>

A lane is locked in the core's view in the same cycle as its receiver, and
its timeout counts only while it is locked. A group starts in the cycle in
which the reference lane's entry is RELEASE cycles old and the previous group
has ended, and slot p reads an entry that is visible by cycle t + p. A
restart requested during a group takes effect after its last slot.

Self-test
---------

.. list-table::
   :header-rows: 1

   * - Case
     - Rule
   * - bank addresses of every bin
     - bank and address of every bin of every path, the pair read with the
       bin 127 wrap and the operand swap
   * - same cycle bypass
     - a read at r + 11 sees the write-back, a read at r + 10 does not
   * - two updates in flight
     - the second write-back adds to the first
   * - update in flight at clear
     - a void sample writes nothing, and the cleared bin stays 0
   * - correction reaches nco four groups later
     - phi of eight groups after one group with a known P
   * - mode switch restarts nco and voids
     - phi = F in the first new group, zero prediction in the void window
   * - rounding and saturation
     - (s + 2) >> 2, +-32767, floors of hi, d w and the steps, 32-bit clamp
   * - lock after three markers, search restarts on bad spacing
     - marker counter, including a count that wraps at 4096
   * - missing and misplaced markers
     - frame increment, error count, unlock on the second error
   * - overflow unlocks until lock
     - 33rd write dropped, overflow level held until the next lock
   * - entry fields and parity
     - entry packing, even parity, a disabled lane writes nothing
   * - admission at frame start, heads compared at frame start
     - group identity, RELEASE timing, equal heads admitted, older heads
       discarded and newer heads kept
   * - stalled lane gets deskew error, wrong frame number gets deskew error
     - a late entry and a failed identity check, then readmission
   * - reference change restarts
     - restart on the new reference lane without lost or repeated instants
   * - replay flags a wrong residual
     - a clean log passes, one changed residual and one bad line fail

Each case was checked to fail with its rule broken in a copy of the model.

Limits
------

The model leaves out the register bus, resets, the mode table and the load
timing (you give the switch edge), MODE_GROUP and GROUPS, and every clock
domain crossing. The lane side is not cycle-exact beyond the RELEASE rule, and
it takes one visibility time per word in place of the pointer synchronizers,
so overflow uses the occupancy in the core's view. A group whose slots are all
empty leaves no line in a simulation log, so ``replay`` cannot step the NCO for
it, and it will then report mismatches from that group onward.

While searching, the receiver's count wraps at 4096. A marker in its place
takes its own frame number without a check, and a write dropped for overflow
restarts the search with that sample. A lane whose head is older than F at a
group with i = 0 finds its next head only after that group has started, so
it stays one frame behind until its buffer overflows. The model keeps this
behaviour as the specification states it.

Release 1.1
-----------

``eco/model.patch`` adds the adaptation hold to a copy of the model in ``build/eco1/src/model`` (``make
eco-src``); the released model stays as it is. Two events join the canceller's input: ``control T DATA``, a
CONTROL write that the core takes at edge T, whose bit 0 becomes HOLD at T + 1, and ``reset EDGE core|bus``. A
core reset clears HOLD and disables every engine with a clear, and a bus reset changes nothing in the canceller.
Each group samples HOLD at its NCO step, one edge before its start, and a held group predicts and outputs as
before with no phase detector value and no write-back, so P = 0 and I and c stay. ``replay`` reads ``TRACE
control`` and ``TRACE reset`` lines, and ``write_trace`` writes them. The patched self-test adds six cases (the
edge rule over writes at every edge from 190 to 249, a held group, the first group after the hold, a mode load
under hold, a core reset and a bus reset with HOLD set), 25 cases in all, and each new case was seen to fail on
a copy of the model with its rule broken. With these events the patched model has resets; the register bus,
ID, STATUS and CONTROL reads stay outside it.

