Clock trees
===========

The clock tree stage (``flow/cts.tcl``) builds every tree from a CKINVDCx16 root that stands at its pin, takes
the 41 memory clock pins off their nets before the builder runs, and then hangs each memory on a copy of the
nearest leaf driver of its clock, so that it sees the flops' latency. Setup and hold are repaired at SS and FF
once the constraints are read again with ``clock_tree_built`` set.

The first tree used CKINVDC cells on every level. Insertion and skew met their targets, but the template banks
lost their high phase:

.. code-block:: text

   core_clk    14175  37  41   353.5   450.1   369.1   96.6  FAIL    (clock wires at 51 ohm/um)
   gen_engine[0].u_engine.gen_bank[1].u_bank.u_macro/rclk  419.4  408.1  11.3  high  284.3  -48.7  FAIL

The rise-minus-fall loss at each bank was only 8 to 13 ps, well inside the 37 ps budget. The timer's check,
however, takes the late rising edge and the early falling edge, and the CKINVDC cells' input capacitance
differs by about 25% between those two. The timer credits no part of that back, so 40 to 60 ps of the phase
went to it. The same estimate with clock wires on M5 still left 300 ps. A tree with the CKINVDCx16 root and
BUFx4 to BUFx12f below it, whose inputs are a quarter the size, keeps the same duty-cycle loss and passes.
Clock wires are now estimated on M5 in every stage.

=========================  ============================  ============================
Figure at SS (placement)   CKINVDC on every level        CKINVDC root, buffers below
=========================  ============================  ============================
core_clk insertion         364.5 ps                      307.5 ps
core_clk skew              48.6 ps                       44.0 ps
lane clocks skew           8 to 17 ps                    2 to 17 ps
worst bank high phase      299.6 ps                      334.0 ps
worst bank loss            13.0 ps                       8.1 ps
=========================  ============================  ============================

Hold repair at FF took 3,498 buffers, most of them on scan paths and memory inputs. Setup slack after the
repair was +32 ps at SS, and hold slack +5 ps at FF (the repair's margin).
