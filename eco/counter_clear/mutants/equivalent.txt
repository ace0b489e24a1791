request_reset_lost  With test_mode low the slave's reset changes only at aclk edges, so a request that a write sets at the edge that samples aresetn low is blocked by bank_reset_n at both core edges that see it and is cleared at the next aclk edge, because write_ready is held low in reset; eco/counter_clear/proof proves the mutant equivalent in functional mode.
