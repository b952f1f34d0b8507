# ============================================================================
# replay_count_netlist_bit13.sed  REPLAY_COUNT[0] bit 13 flop tied to 0
# ============================================================================
# The flop drives QN, so a tie-high cell takes its place and the bit reads 0.
/^ SDFHx1_ASAP7_75t_L \\u_csr\.replay_count\[13\]\$_SDFF_PP0_  (/,/;$/{
  /\.QN(/!d
  s/^ *\.QN(\([^)]*\)).*$/ TIEHIx1_ASAP7_75t_L replay_count_bit13_tie (.H(\1));/
}
