# The flow leaves test_mode and scan_en free, so that the scan paths get hold repair in the functional clocks.
source constraints/clocks_func.sdc
source constraints/environment.sdc
source constraints/interfaces_func.sdc
