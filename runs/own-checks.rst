Own checks
==========

The project's own checks cover the targets that the sign-off command does not measure. Each was run on the
final layout of the freeze (commit 6c83ea4, rebuilt byte for byte at 41b7a60) or on the frozen RTL, and each
was seen to fail once on a bad input.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Check (make target)
     - What it holds
     - Result on the final layout or RTL
     - Seen to fail on
   * - Floorplan (``check-floorplan``)
     - outline 2:1, utilization 63 +-3%, memory places, orientation and keep-outs, pin sides and lane order,
       supplies, supply pins on M7, routing layers, scan flops
     - every item passes
     - the first placement: outline 1.979 and 41,924 unconnected supply pins (``runs/floorplan-check.rst``)
   * - Gray pointer buses (``gray-buses``)
     - 600 ps per bit and 100 ps of skew per bus, for the eight buses
     - 123.9 ps worst bit, 18.6 ps worst skew, on extracted wires (85.6 and 3.0 ps before the loader read the
       extraction back, commit 407f236)
     - a database with one bus bit renamed, and a skew limit of 10 ps
   * - Clock trees (``clock-tree``)
     - insertion at most 380 ps and skew at most 60 ps per clock, memory pins included; duty-cycle loss at most
       37 ps and 333 ps of pulse width at every bank clock pin
     - core_clk 229.8 to 270.0 ps, skew 40.2 ps; lane clocks at most 116.3 ps, skew at most 17.3 ps; banks 7.4 ps
       of loss, 337.8 ps of width, on extracted wires (without wires before commit 407f236)
     - the placed database (no clock tree), and limits of 30 ps skew and 345 ps width
   * - Clock trees at each corner (``clock-corners``)
     - the same insertion and skew limits at SS on the whole sign-off run's SPEF, one session for each of SS,
       TT and FF, registers, memory pins and clock gates apart
     - core_clk 231.3 to 273.9 ps, skew 42.7 ps; lane clocks at most 117.7 ps, skew at most 17.9 ps (SS)
     - a folder without SPEF files, a SPEF without the clock nets, the placed database, and a 30 ps skew limit
   * - Latency in cycles (``latency``)
     - buffer read to output register at most 8 cycles, template read to write-back at most 12
     - 7 cycles on every lane, 11 in every bank
     - an RTL copy with two more output stages (9 cycles)
   * - Four-state reset (``xcheck``)
     - no control output unknown after each reset
     - 12,797 core and 943 bus cycles checked, no unknown bit
     - an RTL copy without the reset of smp_tag
   * - SLVT share (``slvt``)
     - at most 35% of the logic cells of the final netlist, with the synthesized netlist's share beside it
     - 10.64% of the 77,440 cells of the final netlist, 3.5% of the synthesized netlist (``make slvt`` at
       commit 7aa3656; before it the step of ``make signoff`` judged the synthesized netlist only)
     - a netlist with two thirds SLVT cells (``tests/cases/slvt_over_limit.v``)
   * - Scan shift (``scan-shift``)
     - every chain traced from scan_in to scan_out, one clock each, no end on a synchronizer's first stage, and a
       pattern shifted through every chain
     - 12 chains, 14,576 flops, every bit out as shifted in
     - a netlist copy with one SI pin reconnected, and one flop moved to another clock
   * - Equivalence (``equivalence``)
     - the last netlist of the flow proved equal to the RTL in functional mode
     - EQUIVALENT, 2,916 compare points
     - a netlist copy with one AND gate turned into an OR gate
   * - Latency repeatability (``bench-latency``)
     - the bench's pin-to-output spread over 10 resets and re-locks at most one core cycle
     - 0.74 ns (0.999 cycles)
     - a sign-off report without the figure
   * - Mutant proofs (``mutant-proofs``)
     - the surviving mutants 106, 13 and 100 equal to the design at every port and memory pin, by induction on
       the committed RTL with the mutant's logic beside it
     - PASS for all three at commit 03636ae (53 s, 411 s and 3 s of proof, 8 minutes in all)
     - a copy with engine 2's index stuck at 0, mutant 13's harness with the flag at 0, and the live flag's next
       value held at 1
   * - Route gate (``route-gate``)
     - no unrouted net, router marker, short or negative slack that ``signoff/pending`` does not list
     - passes with an empty pending list
     - the pending list with each of its rows removed in turn, while the layout still had markers
   * - Abstract (``views``, ``flow/check_views.py``)
     - the abstract's size, pin names, directions, and each pin's shapes, layers and places to 1 nm against the
       layout's DEF, supplies included; every wire and via of the layout inside the abstract's obstructions and
       pins on its layer
     - 284 pins equal, every one of 5,165,542 routed shapes on M1 to M7 and V1 to V6 inside (commit 7aa3656)
     - lane_clk0 moved up one M4 track; an M4 obstruction cut back under a wire (384 shapes outside); the
       abstract as written, with no cut-layer obstruction (every via outside)
   * - Models against flat timing (``views``, ``flow/compare_models.py``)
     - a chip-level wrapper timed flat and with each model at SS, TT and FF in func and shift: every port's
       setup and hold slack, clock-to-output arc and pulse width within 2 ps optimistic (pulse width 0 ps), and
       within 5 ps pessimistic or with a named cause
     - every one of 8,856 figures within 1.6 ps, at most 0.4 ps optimistic, pulse width never optimistic
       (``runs/views.rst``)
     - the models as written (pulse width 18.7 ps and reset arcs 110 ps optimistic); a copy with core_clk's
       high pulse width 3 ps low; a copy with smp_data[0]'s arcs 20 ps fast (``make views-bad``)
