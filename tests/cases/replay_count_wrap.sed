# ============================================================================
# replay_count_wrap.sed  REPLAY_COUNT wraps to 0 past FFFFh
# ============================================================================
s/^\( *replay_count\[link\] <= \)saturating_add(replay_count\[link\], {1'b0, replay_started_pulse\[link\]});$/\1replay_count[link] + {15'b0, replay_started_pulse[link]};/
