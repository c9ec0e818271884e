# mux-scan flops in place of every register
scan_replace
