# Each entry plants one change to the parity logic of the parity-protected
# derivative in the patched RTL copy, and the bench's fault-injection run must
# fail on it. The enables of the operand parity register, the check register,
# the word flag register and the row flag are left out stuck at 1: those
# registers are read only in the cycle after a load, or reload the value they
# hold, so the change is seen at no port. No register of this logic has a reset,
# since the row flag starts again at each row's first word.

# BANK PARITY
# Bits 32 and 33 as each word goes into the bank.
[[fault]]
name = "bank_parity_low_stuck0"
build = '''python3 scripts/plant_fault.py build/ras/src/rtl/gemv_bank_sram.sv "{^write_data[31:16], ^write_data[15:0], write_data}" "{^write_data[31:16], 1'b0, write_data}"'''
fails = "bench"

[[fault]]
name = "bank_parity_low_stuck1"
build = '''python3 scripts/plant_fault.py build/ras/src/rtl/gemv_bank_sram.sv "{^write_data[31:16], ^write_data[15:0], write_data}" "{^write_data[31:16], 1'b1, write_data}"'''
fails = "bench"

[[fault]]
name = "bank_parity_low_inverted"
build = '''python3 scripts/plant_fault.py build/ras/src/rtl/gemv_bank_sram.sv "{^write_data[31:16], ^write_data[15:0], write_data}" "{^write_data[31:16], ~^write_data[15:0], write_data}"'''
fails = "bench"

[[fault]]
name = "bank_parity_high_stuck0"
build = '''python3 scripts/plant_fault.py build/ras/src/rtl/gemv_bank_sram.sv "{^write_data[31:16], ^write_data[15:0], write_data}" "{1'b0, ^write_data[15:0], write_data}"'''
fails = "bench"

[[fault]]
name = "bank_parity_high_stuck1"
build = '''python3 scripts/plant_fault.py build/ras/src/rtl/gemv_bank_sram.sv "{^write_data[31:16], ^write_data[15:0], write_data}" "{1'b1, ^write_data[15:0], write_data}"'''
fails = "bench"

[[fault]]
name = "bank_parity_high_inverted"
build = '''python3 scripts/plant_fault.py build/ras/src/rtl/gemv_bank_sram.sv "{^write_data[31:16], ^write_data[15:0], write_data}" "{~^write_data[31:16], ^write_data[15:0], write_data}"'''
fails = "bench"

[[fault]]
name = "bank_parity_low_bit0_stuck0"
build = '''python3 scripts/plant_fault.py build/ras/src/rtl/gemv_bank_sram.sv "{^write_data[31:16], ^write_data[15:0], write_data}" "{^write_data[31:16], ^write_data[15:1], write_data}"'''
fails = "bench"

[[fault]]
name = "bank_parity_low_bit15_stuck1"
build = '''python3 scripts/plant_fault.py build/ras/src/rtl/gemv_bank_sram.sv "{^write_data[31:16], ^write_data[15:0], write_data}" "{^write_data[31:16], ^{1'b1, write_data[14:0]}, write_data}"'''
fails = "bench"

[[fault]]
name = "bank_parity_high_bit16_stuck0"
build = '''python3 scripts/plant_fault.py build/ras/src/rtl/gemv_bank_sram.sv "{^write_data[31:16], ^write_data[15:0], write_data}" "{^write_data[31:17], ^write_data[15:0], write_data}"'''
fails = "bench"

[[fault]]
name = "bank_parity_high_bit31_stuck1"
build = '''python3 scripts/plant_fault.py build/ras/src/rtl/gemv_bank_sram.sv "{^write_data[31:16], ^write_data[15:0], write_data}" "{^{1'b1, write_data[30:16]}, ^write_data[15:0], write_data}"'''
fails = "bench"

[[fault]]
name = "bank_parity_halves_swapped"
build = '''python3 scripts/plant_fault.py build/ras/src/rtl/gemv_bank_sram.sv "{^write_data[31:16], ^write_data[15:0], write_data}" "{^write_data[15:0], ^write_data[31:16], write_data}"'''
fails = "bench"

[[fault]]
name = "bank_read_parity_low_stuck0"
build = '''python3 scripts/plant_fault.py build/ras/src/rtl/gemv_bank.sv "read_data <= sram_data;" "read_data <= {sram_data[33], 1'b0, sram_data[31:0]};"'''
fails = "bench"

[[fault]]
name = "bank_read_parity_high_stuck1"
build = '''python3 scripts/plant_fault.py build/ras/src/rtl/gemv_bank.sv "read_data <= sram_data;" "read_data <= {1'b1, sram_data[32:0]};"'''
fails = "bench"

# LANE CHECK
# The two parity bits into the operand register and the check of each half.
[[fault]]
name = "operand_parity_enable_stuck0"
build = '''python3 scripts/plant_fault.py build/ras/src/rtl/gemv_lane.sv "operand_parity <= weight_word[33:32];" "operand_parity <= operand_parity;"'''
fails = "bench"

[[fault]]
name = "operand_parity_low_stuck0"
build = '''python3 scripts/plant_fault.py build/ras/src/rtl/gemv_lane.sv "operand_parity <= weight_word[33:32];" "operand_parity <= {weight_word[33], 1'b0};"'''
fails = "bench"

[[fault]]
name = "operand_parity_low_stuck1"
build = '''python3 scripts/plant_fault.py build/ras/src/rtl/gemv_lane.sv "operand_parity <= weight_word[33:32];" "operand_parity <= {weight_word[33], 1'b1};"'''
fails = "bench"

[[fault]]
name = "operand_parity_high_stuck0"
build = '''python3 scripts/plant_fault.py build/ras/src/rtl/gemv_lane.sv "operand_parity <= weight_word[33:32];" "operand_parity <= {1'b0, weight_word[32]};"'''
fails = "bench"

[[fault]]
name = "operand_parity_high_stuck1"
build = '''python3 scripts/plant_fault.py build/ras/src/rtl/gemv_lane.sv "operand_parity <= weight_word[33:32];" "operand_parity <= {1'b1, weight_word[32]};"'''
fails = "bench"

[[fault]]
name = "check_low_stuck0"
build = '''python3 scripts/plant_fault.py build/ras/src/rtl/gemv_lane.sv "(^{operand_parity[0], operand_weight[15:0]}) |" "1'b0 |"'''
fails = "bench"

[[fault]]
name = "check_low_stuck1"
build = '''python3 scripts/plant_fault.py build/ras/src/rtl/gemv_lane.sv "(^{operand_parity[0], operand_weight[15:0]}) |" "1'b1 |"'''
fails = "bench"

[[fault]]
name = "check_high_stuck0"
build = '''python3 scripts/plant_fault.py build/ras/src/rtl/gemv_lane.sv "| (^{operand_parity[1], operand_weight[31:16]})" "| 1'b0"'''
fails = "bench"

[[fault]]
name = "check_high_stuck1"
build = '''python3 scripts/plant_fault.py build/ras/src/rtl/gemv_lane.sv "| (^{operand_parity[1], operand_weight[31:16]})" "| 1'b1"'''
fails = "bench"

[[fault]]
name = "check_low_parity_inverted"
build = '''python3 scripts/plant_fault.py build/ras/src/rtl/gemv_lane.sv "operand_parity[0], operand_weight[15:0]" "~operand_parity[0], operand_weight[15:0]"'''
fails = "bench"

[[fault]]
name = "check_high_parity_inverted"
build = '''python3 scripts/plant_fault.py build/ras/src/rtl/gemv_lane.sv "operand_parity[1], operand_weight[31:16]" "~operand_parity[1], operand_weight[31:16]"'''
fails = "bench"

[[fault]]
name = "check_low_bit0_stuck0"
build = '''python3 scripts/plant_fault.py build/ras/src/rtl/gemv_lane.sv "operand_parity[0], operand_weight[15:0]" "operand_parity[0], operand_weight[15:1], 1'b0"'''
fails = "bench"

[[fault]]
name = "check_high_bit31_stuck1"
build = '''python3 scripts/plant_fault.py build/ras/src/rtl/gemv_lane.sv "operand_parity[1], operand_weight[31:16]" "operand_parity[1], 1'b1, operand_weight[30:16]"'''
fails = "bench"

[[fault]]
name = "check_or_as_and"
build = '''python3 scripts/plant_fault.py build/ras/src/rtl/gemv_lane.sv "(^{operand_parity[0], operand_weight[15:0]}) | (^{operand_parity[1], operand_weight[31:16]})" "(^{operand_parity[0], operand_weight[15:0]}) & (^{operand_parity[1], operand_weight[31:16]})"'''
fails = "bench"

[[fault]]
name = "check_or_as_xor"
build = '''python3 scripts/plant_fault.py build/ras/src/rtl/gemv_lane.sv "(^{operand_parity[0], operand_weight[15:0]}) | (^{operand_parity[1], operand_weight[31:16]})" "(^{operand_parity[0], operand_weight[15:0]}) ^ (^{operand_parity[1], operand_weight[31:16]})"'''
fails = "bench"

[[fault]]
name = "product_poison_enable_stuck0"
build = '''python3 scripts/plant_fault.py build/ras/src/rtl/gemv_lane.sv "product_poison <= (^{operand_parity[0], operand_weight[15:0]}) | (^{operand_parity[1], operand_weight[31:16]});" "product_poison <= product_poison;"'''
fails = "bench"

[[fault]]
name = "tree_poison_enable_stuck0"
build = '''python3 scripts/plant_fault.py build/ras/src/rtl/gemv_lane.sv "tree_poison <= product_poison;" "tree_poison <= tree_poison;"'''
fails = "bench"

[[fault]]
name = "tree_poison_stuck1"
build = '''python3 scripts/plant_fault.py build/ras/src/rtl/gemv_lane.sv "tree_poison <= product_poison;" "tree_poison <= 1'b1;"'''
fails = "bench"

# ROW FLAG
# The flag that gathers the checks of a row's words and restarts at its first word.
[[fault]]
name = "row_flag_never_restarts"
build = '''python3 scripts/plant_fault.py build/ras/src/rtl/gemv_lane.sv "(~tree_first & row_poison)" "(row_poison)"'''
fails = "bench"

[[fault]]
name = "row_flag_restarts_every_word"
build = '''python3 scripts/plant_fault.py build/ras/src/rtl/gemv_lane.sv "(~tree_first & row_poison)" "(1'b0 & row_poison)"'''
fails = "bench"

[[fault]]
name = "row_flag_restart_inverted"
build = '''python3 scripts/plant_fault.py build/ras/src/rtl/gemv_lane.sv "(~tree_first & row_poison)" "(tree_first & row_poison)"'''
fails = "bench"

[[fault]]
name = "row_flag_input_inverted"
build = '''python3 scripts/plant_fault.py build/ras/src/rtl/gemv_lane.sv "(~tree_first & row_poison)" "(~tree_first & ~row_poison)"'''
fails = "bench"

[[fault]]
name = "row_flag_word_input_stuck0"
build = '''python3 scripts/plant_fault.py build/ras/src/rtl/gemv_lane.sv "assign row_poison_next = (~tree_first & row_poison) | tree_poison;" "assign row_poison_next = (~tree_first & row_poison) | 1'b0;"'''
fails = "bench"

[[fault]]
name = "row_flag_word_input_inverted"
build = '''python3 scripts/plant_fault.py build/ras/src/rtl/gemv_lane.sv "assign row_poison_next = (~tree_first & row_poison) | tree_poison;" "assign row_poison_next = (~tree_first & row_poison) | ~tree_poison;"'''
fails = "bench"

[[fault]]
name = "row_flag_or_as_and"
build = '''python3 scripts/plant_fault.py build/ras/src/rtl/gemv_lane.sv "assign row_poison_next = (~tree_first & row_poison) | tree_poison;" "assign row_poison_next = (~tree_first & row_poison) & tree_poison;"'''
fails = "bench"

[[fault]]
name = "row_flag_or_as_xor"
build = '''python3 scripts/plant_fault.py build/ras/src/rtl/gemv_lane.sv "assign row_poison_next = (~tree_first & row_poison) | tree_poison;" "assign row_poison_next = (~tree_first & row_poison) ^ tree_poison;"'''
fails = "bench"

[[fault]]
name = "row_flag_stuck0"
build = '''python3 scripts/plant_fault.py build/ras/src/rtl/gemv_lane.sv "assign row_poison_next = (~tree_first & row_poison) | tree_poison;" "assign row_poison_next = 1'b0;"'''
fails = "bench"

[[fault]]
name = "row_flag_stuck1"
build = '''python3 scripts/plant_fault.py build/ras/src/rtl/gemv_lane.sv "assign row_poison_next = (~tree_first & row_poison) | tree_poison;" "assign row_poison_next = 1'b1;"'''
fails = "bench"

[[fault]]
name = "row_flag_enable_stuck0"
build = '''python3 scripts/plant_fault.py build/ras/src/rtl/gemv_lane.sv "row_poison <= row_poison_next;" "row_poison <= row_poison;"'''
fails = "bench"

[[fault]]
name = "hold_poison_stuck0"
build = '''python3 scripts/plant_fault.py build/ras/src/rtl/gemv_lane.sv "hold_poison <= row_poison_next;" "hold_poison <= 1'b0;"'''
fails = "bench"

[[fault]]
name = "hold_poison_stuck1"
build = '''python3 scripts/plant_fault.py build/ras/src/rtl/gemv_lane.sv "hold_poison <= row_poison_next;" "hold_poison <= 1'b1;"'''
fails = "bench"

[[fault]]
name = "hold_poison_enable_stuck0"
build = '''python3 scripts/plant_fault.py build/ras/src/rtl/gemv_lane.sv "hold_poison <= row_poison_next;" "hold_poison <= hold_poison;"'''
fails = "bench"

[[fault]]
name = "hold_poison_enable_stuck1"
build = '''python3 scripts/plant_fault.py build/ras/src/rtl/gemv_lane.sv "      hold_poison <= row_poison_next;\n    end\n  end\n" "    end\n  end\n\n  always_ff @(posedge clk_lane) begin\n    hold_poison <= row_poison_next;\n  end\n"'''
fails = "bench"

[[fault]]
name = "hold_poison_last_word_lost"
build = '''python3 scripts/plant_fault.py build/ras/src/rtl/gemv_lane.sv "hold_poison <= row_poison_next;" "hold_poison <= row_poison;"'''
fails = "bench"

# ROB FLAG AND RESULT
# The flag into the ROB entry, and the poison that inverts bit 46.
[[fault]]
name = "entry_flag_stuck0"
build = '''python3 scripts/plant_fault.py build/ras/src/rtl/gemv_rob.sv "{hold_poison[l], hold_row[l], hold_sum[l]}" "{1'b0, hold_row[l], hold_sum[l]}"'''
fails = "bench"

[[fault]]
name = "entry_flag_stuck1"
build = '''python3 scripts/plant_fault.py build/ras/src/rtl/gemv_rob.sv "{hold_poison[l], hold_row[l], hold_sum[l]}" "{1'b1, hold_row[l], hold_sum[l]}"'''
fails = "bench"

[[fault]]
name = "arrive_poison_stuck0"
build = '''python3 scripts/plant_fault.py build/ras/src/rtl/gemv_rob.sv "assign arrive_poison = read_entry[ENTRY_BITS] | read_error;" "assign arrive_poison = 1'b0;"'''
fails = "bench"

[[fault]]
name = "arrive_poison_stuck1"
build = '''python3 scripts/plant_fault.py build/ras/src/rtl/gemv_rob.sv "assign arrive_poison = read_entry[ENTRY_BITS] | read_error;" "assign arrive_poison = 1'b1;"'''
fails = "bench"

[[fault]]
name = "arrive_flag_input_stuck0"
build = '''python3 scripts/plant_fault.py build/ras/src/rtl/gemv_rob.sv "assign arrive_poison = read_entry[ENTRY_BITS] | read_error;" "assign arrive_poison = 1'b0 | read_error;"'''
fails = "bench"

[[fault]]
name = "arrive_flag_input_inverted"
build = '''python3 scripts/plant_fault.py build/ras/src/rtl/gemv_rob.sv "assign arrive_poison = read_entry[ENTRY_BITS] | read_error;" "assign arrive_poison = ~read_entry[ENTRY_BITS] | read_error;"'''
fails = "bench"

[[fault]]
name = "arrive_error_input_stuck0"
build = '''python3 scripts/plant_fault.py build/ras/src/rtl/gemv_rob.sv "assign arrive_poison = read_entry[ENTRY_BITS] | read_error;" "assign arrive_poison = read_entry[ENTRY_BITS] | 1'b0;"'''
fails = "bench"

[[fault]]
name = "arrive_error_input_inverted"
build = '''python3 scripts/plant_fault.py build/ras/src/rtl/gemv_rob.sv "assign arrive_poison = read_entry[ENTRY_BITS] | read_error;" "assign arrive_poison = read_entry[ENTRY_BITS] | ~read_error;"'''
fails = "bench"

[[fault]]
name = "arrive_or_as_and"
build = '''python3 scripts/plant_fault.py build/ras/src/rtl/gemv_rob.sv "assign arrive_poison = read_entry[ENTRY_BITS] | read_error;" "assign arrive_poison = read_entry[ENTRY_BITS] & read_error;"'''
fails = "bench"

[[fault]]
name = "arrive_or_as_xor"
build = '''python3 scripts/plant_fault.py build/ras/src/rtl/gemv_rob.sv "assign arrive_poison = read_entry[ENTRY_BITS] | read_error;" "assign arrive_poison = read_entry[ENTRY_BITS] ^ read_error;"'''
fails = "bench"

[[fault]]
name = "result_parity_poison_stuck0"
build = '''python3 scripts/plant_fault.py build/ras/src/rtl/gemv_rob.sv "read_entry[ENTRY_BITS-1:0], arrive_poison};" "read_entry[ENTRY_BITS-1:0], 1'b0};"'''
fails = "bench"

[[fault]]
name = "result_parity_poison_inverted"
build = '''python3 scripts/plant_fault.py build/ras/src/rtl/gemv_rob.sv "read_entry[ENTRY_BITS-1:0], arrive_poison};" "read_entry[ENTRY_BITS-1:0], ~arrive_poison};"'''
fails = "bench"

# ROB ENTRY PARITY
# Bit 47 of an entry as it is written, and the check of bits 47:0 as it is read.
[[fault]]
name = "entry_parity_stuck0"
build = '''python3 scripts/plant_fault.py build/ras/src/rtl/gemv_rob_sram.sv "{{SPARE_BITS{1'b0}}, ^write_data, write_data}" "{{SPARE_BITS{1'b0}}, 1'b0, write_data}"'''
fails = "bench"

[[fault]]
name = "entry_parity_stuck1"
build = '''python3 scripts/plant_fault.py build/ras/src/rtl/gemv_rob_sram.sv "{{SPARE_BITS{1'b0}}, ^write_data, write_data}" "{{SPARE_BITS{1'b0}}, 1'b1, write_data}"'''
fails = "bench"

[[fault]]
name = "entry_parity_inverted"
build = '''python3 scripts/plant_fault.py build/ras/src/rtl/gemv_rob_sram.sv "{{SPARE_BITS{1'b0}}, ^write_data, write_data}" "{{SPARE_BITS{1'b0}}, ~^write_data, write_data}"'''
fails = "bench"

[[fault]]
name = "entry_parity_without_flag"
build = '''python3 scripts/plant_fault.py build/ras/src/rtl/gemv_rob_sram.sv "{{SPARE_BITS{1'b0}}, ^write_data, write_data}" "{{SPARE_BITS{1'b0}}, ^write_data[ENTRY_BITS-1:0], write_data}"'''
fails = "bench"

[[fault]]
name = "entry_parity_bit0_stuck0"
build = '''python3 scripts/plant_fault.py build/ras/src/rtl/gemv_rob_sram.sv "{{SPARE_BITS{1'b0}}, ^write_data, write_data}" "{{SPARE_BITS{1'b0}}, ^write_data[ENTRY_BITS:1], write_data}"'''
fails = "bench"

[[fault]]
name = "entry_check_stuck0"
build = '''python3 scripts/plant_fault.py build/ras/src/rtl/gemv_rob_sram.sv "assign read_error = ^macro_read_data[ENTRY_BITS+1:0];" "assign read_error = 1'b0;"'''
fails = "bench"

[[fault]]
name = "entry_check_stuck1"
build = '''python3 scripts/plant_fault.py build/ras/src/rtl/gemv_rob_sram.sv "assign read_error = ^macro_read_data[ENTRY_BITS+1:0];" "assign read_error = 1'b1;"'''
fails = "bench"

[[fault]]
name = "entry_check_without_parity"
build = '''python3 scripts/plant_fault.py build/ras/src/rtl/gemv_rob_sram.sv "assign read_error = ^macro_read_data[ENTRY_BITS+1:0];" "assign read_error = ^macro_read_data[ENTRY_BITS:0];"'''
fails = "bench"

[[fault]]
name = "entry_check_with_unused_bit"
build = '''python3 scripts/plant_fault.py build/ras/src/rtl/gemv_rob_sram.sv "assign read_error = ^macro_read_data[ENTRY_BITS+1:0];" "assign read_error = ^macro_read_data[ENTRY_BITS+2:0];"'''
fails = "bench"

[[fault]]
name = "entry_read_flag_stuck0"
build = '''python3 scripts/plant_fault.py build/ras/src/rtl/gemv_rob_sram.sv "assign read_data = macro_read_data[ENTRY_BITS:0];" "assign read_data = {1'b0, macro_read_data[ENTRY_BITS-1:0]};"'''
fails = "bench"

[[fault]]
name = "entry_read_flag_stuck1"
build = '''python3 scripts/plant_fault.py build/ras/src/rtl/gemv_rob_sram.sv "assign read_data = macro_read_data[ENTRY_BITS:0];" "assign read_data = {1'b1, macro_read_data[ENTRY_BITS-1:0]};"'''
fails = "bench"
