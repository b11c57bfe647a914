# Clock tree settings of spc6

source flow/settings/cts.tcl

# A buffer between core_clk's pin and the root inverter. The port's driver model saw the inverter's 6.4 fF
# early and 9.2 fF late, and that spread alone cost the banks' high phase 11.5 ps; a BUFx12f shows it 0.6 fF
# of spread and drives the inverter's range itself.
set clock_port_buffers {core_clk BUFx12f_ASAP7_75t_L}

# Spare cells (turned on for release 2.1's build folder)
source $::settings/spares.tcl
