Colesberg-SPC interface
=======================

This document gives what is seen at the ports and registers of ``spc`` in
release 1.2. The function behind them is described in the Colesberg-SPC
specification. Release 1.1 adds the adaptation hold (register CONTROL and STATUS
bit 12) and a new version number in ID, and is otherwise the same as release
1.0 at its ports and registers. Release 1.2 keeps release 1.1's ports, registers
and ID, and mends the elastic buffers' crossings, so that ERRORS reads 0 after a
core reset until a new event and no flush sets a false overflow.

Parameters
----------

.. list-table::
   :header-rows: 1

   * - Parameter
     - Value
     - Meaning
   * - ENGINE_COUNT
     - 4 (3 to 8)
     - number of canceller engines
   * - SCAN_CHAINS
     - 12
     - number of scan chains

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Edge
     - Description
   * - core_clk
     - in
     - 1
     -
     - north, centre
     - core clock, 1.35 GHz
   * - core_rst_n
     - in
     - 1
     - asynchronous
     - north, centre
     - core reset, active low
   * - lane_clkN (N = 0 to 3)
     - in
     - 1
     -
     - west, lane N's quarter
     - recovered clock of lane N, 312.5 MHz
   * - lane_rst_nN
     - in
     - 1
     - asynchronous
     - west
     - reset of lane N, active low
   * - lane_dataN
     - in
     - 32
     - lane_clkN
     - west
     - lane word, valid from 0.25 ns to 1.4 ns after the rising edge at the pin
   * - smp_valid
     - out
     - 1
     - core_clk
     - east
     - a sample is on smp_tag and smp_data
   * - smp_tag
     - out
     - 2
     - core_clk
     - east
     - path number of the sample
   * - smp_data
     - out
     - 32
     - core_clk
     - east
     - residual, I in 31:16 and Q in 15:0
   * - pclk
     - in
     - 1
     -
     - north, east third
     - register bus clock, 100 MHz
   * - presetn
     - in
     - 1
     - asynchronous
     - north, east third
     - register bus reset, active low
   * - psel, penable, pwrite
     - in
     - 1
     - pclk
     - north, east third
     - APB3 control
   * - paddr
     - in
     - 12
     - pclk
     - north, east third
     - byte address
   * - pwdata
     - in
     - 32
     - pclk
     - north, east third
     - write data
   * - prdata
     - out
     - 32
     - pclk
     - north, east third
     - read data
   * - pready, pslverr
     - out
     - 1
     - pclk
     - north, east third
     - APB3 response
   * - scan_en
     - in
     - 1
     - every clock
     - south
     - scan shift enable, also the engines' clock gate test enable
   * - test_mode
     - in
     - 1
     - static
     - south
     - bypasses the reset synchronizers
   * - scan_in
     - in
     - 12
     - chain's clock
     - south
     - scan chain inputs
   * - scan_out
     - out
     - 12
     - chain's clock
     - south
     - scan chain outputs, 0 until the chains are stitched

Sample output
-------------

One sample leaves per valid cycle, with no backpressure. Every output of the
sample interface is 0 in a cycle in which smp_valid is 0. Samples of one path
leave in the order in which they arrived, and at least four cycles apart. A
group's samples leave in consecutive cycles in path order, with a gap where a
path is not admitted. The core's resets are synchronous behind their
synchronizer, so the sample outputs are undefined after power-up until reset
acts. From the third core_clk edge after core_rst_n falls, and for as long as
the core is in reset, every output of the sample interface is 0.

The latency of the reference lane is RELEASE + 7 + p core cycles from the
cycle in which its entry became visible to the core, where p is the lane
number. From the lane clock edge at which the word is at the pin, it is
RELEASE + 7 + p core cycles plus one lane cycle, plus up to one core cycle for
the sampling of the pointer synchronizer, so it repeats to within one core
cycle.

Register bus
------------

The register bus is APB3. Every access inserts wait states: pready is low in
the first cycle of the access phase and rises when the core has performed the
access, usually after three to five pclk cycles. pslverr is set for an access
to a reserved address and for any access while the core is in reset. From the
third pclk edge after presetn falls until it rises, pready, pslverr and prdata
are 0 and no access is taken, because the bus side's resets are synchronous.
paddr[1:0] are ignored. Reserved addresses read as 0 and ignore writes.

Register map
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x5350_0244
     - [31:16] 0x5350, [15:8] version 0x02, [7:4] ENGINE_COUNT, [3:0] lane count 4
   * - 0x004
     - MODE
     - RW
     - 0x0000_0000
     - [4:0] mode number, [8] a mode is loaded (RO)
   * - 0x008
     - LANES
     - RW
     - 0x0100_0000
     - [3:0] ENABLE per lane, [5:4] REF_LANE, [27:16] FRAME_LEN
   * - 0x00C
     - RELEASE
     - RW
     - 0x0000_0040
     - [6:0] RELEASE in core cycles, 16 to 127
   * - 0x010
     - STATUS
     - RO
     - 0x0000_0000
     - [3:0] locked in the core's view, [7:4] admitted, [9:8] active reference lane, 0 while no lane is
       locked in the core's view, [10] scheduler running, from the first group after a restart until the
       next restart, [11] clear in progress, [12] HOLD, the level that the engines sample,
       [23:16] engine enables in force
   * - 0x014
     - ERRORS
     - RW1C
     - 0x0000_0000
     - [3:0] deskew error, [7:4] overflow, [11:8] parity error, [15:12] lock lost,
       [19:16] timeout
   * - 0x018
     - GROUPS
     - RO
     - 0x0000_0000
     - number of groups released since core reset, a group whose slots were all empty included,
       modulo 2^32
   * - 0x01C
     - MODE_GROUP
     - RO
     - 0x0000_0000
     - the number of groups issued before the first group of the mode in force
   * - 0x020
     - CONTROL
     - RW
     - 0x0000_0000
     - [0] HOLD
   * - 0x800 to 0xFFF
     - TABLE
     - RW
     - undefined
     - mode table, entry j = paddr[10:3], paddr[2] selects the half

Register details
~~~~~~~~~~~~~~~~

ID. The version is 0x02 in releases 1.1 and 1.2, so the register reads 0x5350_0244 with
four engines. Releases 1.0 and 1.0.1 read 0x5350_0144 (version 0x01) and have
no CONTROL register. In those releases 0x020 is a reserved address.

MODE. A write loads mode pwdata[4:0] as the specification describes and
completes only after the new mode has taken effect and its clear has started.
The read value gives the mode last loaded and bit 8 set once a mode has been
loaded since core reset.

LANES. ENABLE bit N enables lane N; a disabled lane stays unlocked and writes
nothing. REF_LANE selects the reference lane. FRAME_LEN is the number of
samples per frame, 4 to 4095. A write changes FRAME_LEN only if every ENABLE bit
was 0 before the write, so that the lanes see a static value, and ENABLE can be
set in the same write. A write to LANES that changes REF_LANE restarts the
scheduler.

RELEASE. The release delay in core cycles. Values below 16 act as 16 and read
back as written. Values above 66 can overflow a buffer when the skew reaches 12
words. A write restarts the scheduler, and the value takes effect at that
restart.

ERRORS. Each bit is set by its event and cleared by writing 1 to it. Deskew
error N: lane N's entry was missing or failed its identity check in a group.
Overflow N: lane N's overflow level was seen. Parity error N: an entry of lane
N failed its parity check. Lock lost N: lane N stopped being locked in the
core's view while it was enabled. Timeout N: lane N timed out.

CONTROL. A group that samples HOLD at 1 teaches no template and no loop of any
engine, and cancellation goes on, as the specification describes (section
Adaptation hold). Bits 31:1 read 0 and ignore writes. A write completes like any
register write, and HOLD takes its value one core_clk edge after the edge that
takes the write. STATUS bit 12 is the HOLD flop itself, so it reads the same
level as CONTROL, also while no group runs.

TABLE. Entry j holds a 64-bit word. A write to the low half (paddr[2] = 0)
only loads a holding register. A write to the high half writes {pwdata, holding
register} into entry j. A read of either half reads entry j and returns that
half.

Mode table word
~~~~~~~~~~~~~~~

Word 8m + e holds engine e's settings in mode m.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 39:0
     - F, NCO frequency word (phase step per group, one aggressor cycle = 2^40)
   * - 44:40
     - kp, proportional shift
   * - 49:45
     - ki, integral shift
   * - 53:50
     - mu, template step shift
   * - 54
     - engine enable
   * - 63:55
     - not used, kept as written

Six-engine derivative spc6
~~~~~~~~~~~~~~~~~~~~~~~~~~

The level ``spc6`` has the same ports and register map with ENGINE_COUNT = 6.
These fields depend on the engine count.

.. list-table::
   :header-rows: 1

   * - Register or word
     - Field
     - spc6
   * - ID
     - [7:4] ENGINE_COUNT
     - 6, so ID reads 0x5350_0264
   * - STATUS
     - [23:16] engine enables in force
     - bits 21:16 for engines 0 to 5, bits 23:22 read 0
   * - TABLE
     - word 8m + e, engine e's settings in mode m
     - all eight words are read at a mode load, as with four engines, and
       engines 0 to 5 take words 8m + 0 to 8m + 5. Words 8m + 6 and 8m + 7 are
       kept as written and set nothing
   * - Mode table word
     - [54] engine enable
     - takes effect for engines 0 to 5

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - A table access and a mode load on the single-port table
     - They never overlap, because both come from the register bus and a MODE
       write completes only after its load. A table write to the words of the
       mode in force changes nothing until the next MODE write.
   * - A MODE write during a clear
     - The new mode takes effect at its own switch edge and the clear restarts
       from address 0.
   * - A read and a write of one bin in one cycle
     - The read returns the value being written (bypass).
   * - Two updates of one bin in flight
     - The later write-back adds its correction to the earlier one's result.
   * - An update in flight at a clear's start
     - It is discarded, so the cleared bin stays 0.
   * - A register access during a core reset
     - It ends at once with pslverr and is not performed.
   * - An access in progress when core_rst_n is asserted
     - It ends with pslverr if it has not ended by the third pclk edge after the
       fall (the fourth where the fall is close to an edge), and otherwise it
       ends as usual. Either way it may have been performed before the reset.
   * - An access in progress when presetn is asserted
     - It is dropped on the bus side. It may have been performed, and is never
       performed twice.
   * - A CONTROL write near a group's NCO step
     - Only the pins are seen, so the take edge T is the fourth or fifth core_clk
       edge after the pclk edge that ends the setup phase (specification,
       section Register bus crossing). The one group whose NCO step falls on the
       edge between may be held or not. Every group before it keeps the old
       level and every group after it takes the new one.
   * - A change of reference lane during traffic
     - The group in progress finishes and the new reference lane's buffer is
       flushed (specification, section Restart, seek and admission). The
       scheduler restarts at the first frame start of the new reference lane
       that becomes visible after that flush. Samples between are discarded.
   * - A write of LANES that sets ENABLE and FRAME_LEN while every lane is
       disabled
     - Both take effect.
   * - A MODE write while HOLD is 1
     - The mode switches, clears and voids as in release 1.0, and HOLD stays 1.
