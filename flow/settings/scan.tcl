set scan_chains 16
