# CLOCK AND SCAN OF NEW REGISTERS
# Every new register of the retry-limit change sits in the register file. They take the clock
# leaf and scan enable of the register file's fault flop, which is ungated, and join its chain.
set eco_clock_reference {u_register_file.fault$_DFF_P_}

# LEGALIZATION
# New cells may move this far, in microns, from the mean place of their pins.
set eco_max_displacement 40
