# ============================================================================
# ring_request_two_stages.sed  Request synchronizer back to two stages
# ============================================================================
/u_request_sync (/s/, \.STAGES(4))/)/
