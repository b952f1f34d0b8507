# ============================================================================
# replay_count_bit13.sed  REPLAY_COUNT bit 13 stuck at 0
# ============================================================================
s/^\( *replay_count\[link\] <= \)saturating_add(replay_count\[link\], {1'b0, replay_started_pulse\[link\]});$/\1saturating_add(replay_count[link], {1'b0, replay_started_pulse[link]}) \& 16'hDFFF;/
