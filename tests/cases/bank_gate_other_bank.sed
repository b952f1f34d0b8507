# ============================================================================
# bank_gate_other_bank.sed  SRAM clock gates opened by the other bank
# ============================================================================
s/\.enable      (command_enable\[b\]),/.enable      (command_enable[1 - b]),/
