# balance the tree again once the memories hang on it
repair_clock_tree -max_skew $::env(CTS_MAX_SKEW)
