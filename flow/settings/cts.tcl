# Clock trees

# A CKINVDC root at the pin, with 9.2 fF of input so that the port's net stays under 10 fF, and balanced
# buffers below it. CKINVDC cells all the way down lost 30 ps of the banks' high phase to the spread between
# their early and late input capacitance, which the timer's pulse-width check does not credit back.
set clock_root_cell CKINVDCx16_ASAP7_75t_L
set clock_cells {CKINVDCx16_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

# Memory clock drivers, by the polarity of the leaf that they copy. A bank's two clock pins load 50 fF.
set memory_clock_inverter CKINVDCx20_ASAP7_75t_L
set memory_clock_buffer BUFx24_ASAP7_75t_L

# Skew bound for the builder, below the 60 ps target so that routing has some to spend
set tree_skew 40
set tree_sink_slew 60

# Repair after the tree
set setup_margin 0
set hold_margin 5
