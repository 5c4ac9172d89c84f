# the first ring reset synchronizer flop samples a constant, so the ring domain is never reset
/ \\ring_reset_sync\.stage\[0\]\$_DFF_P_ /,/;/ s/\.D([^)]*)/.D(1'b0)/
