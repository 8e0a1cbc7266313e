# Constraints that named replaced or new instances are read afresh, so that
# they hold the scan flops and the lockup latches.
sta::clear_sta
read_sdc $::env(FLOW_SDC)
