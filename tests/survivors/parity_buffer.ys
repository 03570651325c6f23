read_slang design/rtl/mac_pkg.sv design/rtl/mac_result_buffer.sv design/rtl/mac_sram.sv design/tests/survivors/sram_blackbox.sv --top mac_result_buffer
rename mac_result_buffer design
read_slang mutant/rtl/mac_pkg.sv mutant/rtl/mac_result_buffer.sv mutant/rtl/mac_sram.sv mutant/tests/survivors/sram_blackbox.sv --top mac_result_buffer
rename mac_result_buffer mutant
memory_map
opt -fast

# Every signal but the parity select, with the SRAM macros matched by name.
equiv_make -blacklist design/tests/survivors/parity_select.blacklist design mutant equiv
hierarchy -top equiv
equiv_simple
equiv_status -assert
