# the second core reset synchronizer flop has its scan input tied low, which cuts its chain
/ \\core_reset_sync\.stage\[1\]\$_DFF_P_ /,/;/ s/\.SI([^)]*)/.SI(1'b0)/
